// Unit testbench of tap control against vectors from the model.
module tb_tap_control;

  parameter int TAPS = 3;

  localparam int WORDS = 4 * TAPS;
  localparam int NR = 2 * TAPS * 12;
  localparam int MAX_CYCLES = 16384;
  localparam int SHOWN = 20;

  // VECTOR LINES
  // Fields from the most significant end, as gen.py packs them from the least.

  typedef struct packed {
    logic [10:0] pad;
    logic [45:0] bist_data;
    logic [4:0]  bist_word;
    logic        bist_write;
    logic        bist_read;
    logic        bist_run;
    logic [45:0] tap_wdata;
    logic [4:0]  tap_word;
    logic        tap_write;
    logic        tap_req;
    logic [15:0] holdoff;
    logic [19:0] revert_level;
    logic [3:0]  step_shift;
    logic        hold_fir;
    logic        blind_en;
    logic        run;
    logic        init_req;
    logic [1:0]  orth_req;
    logic        swap_req;
    logic        sol_last;
    logic [45:0] sol_data;
    logic [4:0]  sol_word;
    logic        sol_valid;
    logic [19:0] err_level;
    logic [95:0] e_regr;
    logic [47:0] err;
    logic        e_valid;
    logic        rst_n;
  } stimulus_t;

  typedef struct packed {
    logic [2:0]   pad;
    logic [319:0] tap_copy;
    logic         ls_loaded;
    logic         init_busy;
    logic         revert;
    logic [45:0]  tap_rdata;
    logic         tap_ack;
    logic [45:0]  taps_wdata;
    logic [4:0]   taps_waddr;
    logic         taps_we;
    logic [4:0]   taps_raddr;
    logic         taps_re;
    logic         check;
  } expected_t;

  // DEVICE UNDER TEST

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 e_valid = 1'b0;
  logic [47:0]          err = '0;
  logic [NR-1:0]        e_regr = '0;
  logic [19:0]          err_level = '0;
  logic                 sol_valid = 1'b0;
  logic [4:0]           sol_word = '0;
  logic [45:0]          sol_data = '0;
  logic                 sol_last = 1'b0;
  logic                 swap_req = 1'b0;
  logic [1:0]           orth_req = '0;
  logic                 init_req = 1'b0;
  logic                 run = 1'b0;
  logic                 bist_run = 1'b0;
  logic                 blind_en = 1'b0;
  logic                 hold_fir = 1'b0;
  logic [3:0]           step_shift = '0;
  logic [19:0]          revert_level = '0;
  logic [15:0]          holdoff = '0;
  logic                 tap_req = 1'b0;
  logic                 tap_write = 1'b0;
  logic [4:0]           tap_word = '0;
  logic [45:0]          tap_wdata = '0;
  logic                 bist_read = 1'b0;
  logic                 bist_write = 1'b0;
  logic [4:0]           bist_word = '0;
  logic [45:0]          bist_data = '0;
  logic                 taps_re;
  logic [4:0]           taps_raddr;
  logic [45:0]          taps_rdata;
  logic                 taps_we;
  logic [4:0]           taps_waddr;
  logic [45:0]          taps_wdata;
  logic                 tap_ack;
  logic [45:0]          tap_rdata;
  logic [WORDS*20-1:0]  tap_copy;
  logic                 revert;
  logic                 init_busy;
  logic                 ls_loaded;

  always #5 clk = ~clk;

  sc_tap_control #(.TAPS(TAPS)) u_tap_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .e_valid      (e_valid),
    .err          (err),
    .e_regr       (e_regr),
    .err_level    (err_level),
    .sol_valid    (sol_valid),
    .sol_word     (sol_word),
    .sol_data     (sol_data),
    .sol_last     (sol_last),
    .swap_req     (swap_req),
    .orth_req     (orth_req),
    .init_req     (init_req),
    .run          (run),
    .bist_run     (bist_run),
    .blind_en     (blind_en),
    .hold_fir     (hold_fir),
    .step_shift   (step_shift),
    .revert_level (revert_level),
    .holdoff      (holdoff),
    .tap_req      (tap_req),
    .tap_write    (tap_write),
    .tap_word     (tap_word),
    .tap_wdata    (tap_wdata),
    .taps_re      (taps_re),
    .taps_raddr   (taps_raddr),
    .taps_rdata   (taps_rdata),
    .taps_we      (taps_we),
    .taps_waddr   (taps_waddr),
    .taps_wdata   (taps_wdata),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata),
    .tap_copy     (tap_copy),
    .revert       (revert),
    .init_busy    (init_busy),
    .ls_loaded    (ls_loaded),
    .test_en      (1'b0)
  );

  tb_tap_memory u_tap_memory (
    .clk        (clk),
    .re         (taps_re),
    .raddr      (taps_raddr),
    .rdata      (taps_rdata),
    .we         (taps_we),
    .waddr      (taps_waddr),
    .wdata      (taps_wdata),
    .bist_run   (bist_run),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_word  (bist_word),
    .bist_data  (bist_data)
  );

  // VECTORS

  logic [383:0] stimulus [MAX_CYCLES];
  logic [431:0] expected [MAX_CYCLES];
  logic [31:0]  setup [2];
  logic [45:0]  memory_initial [32];
  logic [45:0]  memory_final [32];

  int errors = 0;
  int compared = 0;
  int acks = 0;
  int reverts = 0;
  bit running = 1'b0;

  task automatic mismatch(input string text);
    if (errors < SHOWN) begin
      $display("mismatch: %s", text);
    end
    errors++;
  endtask

  // PORT CHECKS

  expected_t want;

  task automatic check_outputs(input int cycle);
    want = expected[cycle];
    if (!want.check) begin
      return;
    end
    compared++;
    if (taps_re !== want.taps_re || (want.taps_re && taps_raddr !== want.taps_raddr)) begin
      mismatch($sformatf("cycle %0d read %b word %0d, expected %b word %0d", cycle, taps_re, taps_raddr,
                         want.taps_re, want.taps_raddr));
    end
    if (taps_we !== want.taps_we || (want.taps_we && (taps_waddr !== want.taps_waddr
                                                      || taps_wdata !== want.taps_wdata))) begin
      mismatch($sformatf("cycle %0d write %b word %0d data %h, expected %b word %0d data %h", cycle, taps_we,
                         taps_waddr, taps_wdata, want.taps_we, want.taps_waddr, want.taps_wdata));
    end
    if (tap_ack !== want.tap_ack || (want.tap_ack && tap_rdata !== want.tap_rdata)) begin
      mismatch($sformatf("cycle %0d ack %b data %h, expected %b data %h", cycle, tap_ack, tap_rdata,
                         want.tap_ack, want.tap_rdata));
    end
    if (revert !== want.revert || init_busy !== want.init_busy || ls_loaded !== want.ls_loaded) begin
      mismatch($sformatf("cycle %0d revert %b init_busy %b ls_loaded %b, expected %b %b %b", cycle, revert,
                         init_busy, ls_loaded, want.revert, want.init_busy, want.ls_loaded));
    end
    if (tap_copy !== want.tap_copy[WORDS*20-1:0]) begin
      mismatch($sformatf("cycle %0d FIR copies %h, expected %h", cycle, tap_copy, want.tap_copy[WORDS*20-1:0]));
    end
    acks += int'(want.tap_ack);
    reverts += int'(want.revert);
  endtask

  // SRAM RULE
  // The design never reads and writes one word in the same cycle while it owns the SRAM.

  always @(posedge clk) begin
    if (running && !bist_run && taps_re && taps_we && taps_raddr == taps_waddr) begin
      mismatch($sformatf("read and write of tap word %0d in one cycle at %0t", taps_raddr, $time));
    end
  end

  // SEQUENCE

  string     folder;
  int        cycles;
  stimulus_t line;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "BENCH FAIL, no +vectors=FOLDER");
    end
    setup[0] = '0;
    setup[1] = '0;
    $readmemh({folder, "/setup.hex"}, setup);
    $readmemh({folder, "/inputs.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/memory_init.hex"}, memory_initial);
    $readmemh({folder, "/memory_final.hex"}, memory_final);
    cycles = setup[0];
    if (setup[1] !== TAPS) begin
      $fatal(1, "BENCH FAIL, vectors for TAPS %0d, bench built with %0d", setup[1], TAPS);
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "BENCH FAIL, cycle count %0d", cycles);
    end

    for (int i = 0; i < 32; i++) begin
      u_tap_memory.memory[i] = memory_initial[i];
    end
    running = 1'b1;

    // Inputs change at the falling edge, outputs are compared just after.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if ($isunknown(stimulus[cycle]) || $isunknown(expected[cycle])) begin
        $fatal(1, "BENCH FAIL, vector files end before cycle %0d", cycle);
      end
      line = stimulus[cycle];
      rst_n = line.rst_n;
      e_valid = line.e_valid;
      err = line.err;
      e_regr = line.e_regr[NR-1:0];
      err_level = line.err_level;
      sol_valid = line.sol_valid;
      sol_word = line.sol_word;
      sol_data = line.sol_data;
      sol_last = line.sol_last;
      swap_req = line.swap_req;
      orth_req = line.orth_req;
      init_req = line.init_req;
      run = line.run;
      bist_run = line.bist_run;
      blind_en = line.blind_en;
      hold_fir = line.hold_fir;
      step_shift = line.step_shift;
      revert_level = line.revert_level;
      holdoff = line.holdoff;
      tap_req = line.tap_req;
      tap_write = line.tap_write;
      tap_word = line.tap_word;
      tap_wdata = line.tap_wdata;
      bist_read = line.bist_read;
      bist_write = line.bist_write;
      bist_word = line.bist_word;
      bist_data = line.bist_data;
      #1;
      check_outputs(cycle);
    end

    // SRAM CONTENTS
    @(posedge clk);
    #1;
    for (int i = 0; i < 32; i++) begin
      if (u_tap_memory.memory[i] !== memory_final[i]) begin
        mismatch($sformatf("tap word %0d holds %h, expected %h", i, u_tap_memory.memory[i], memory_final[i]));
      end
    end

    $display("%0d cycles compared, %0d tap acknowledges, %0d reverts", compared, acks, reverts);
    if (errors == 0 && compared > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL, %0d mismatches", errors);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
