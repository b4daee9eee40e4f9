// Unit testbench of the correlation engine against vectors from the model.
module tb_corr_engine;

  parameter int TAPS = 3;

  localparam int NR = 2 * TAPS * 12;
  localparam int MAX_CYCLES = 65536;
  localparam int SHOWN = 20;

  // DEVICE UNDER TEST

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          rec_valid = 1'b0;
  logic [NR-1:0] rec_regr = '0;
  logic [31:0]   rec_ref = '0;
  logic          clear = 1'b0;
  logic          force_ls = 1'b0;
  logic          bist_run = 1'b0;
  logic          win_ce;
  logic          win_we;
  logic [6:0]    win_addr;
  logic [63:0]   win_wdata;
  logic [63:0]   win_rdata;
  logic          corr_re;
  logic [5:0]    corr_raddr;
  logic [63:0]   corr_rdata;
  logic          corr_we;
  logic [5:0]    corr_waddr;
  logic [63:0]   corr_wdata;
  logic          snap_valid;
  logic [5:0]    snap_index;
  logic [47:0]   snap_data;
  logic          snap_last;
  logic          window_full;
  logic          busy;
  logic          sweep_done;

  always #5 clk = ~clk;

  sc_corr_engine #(.TAPS(TAPS)) u_corr_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .rec_valid   (rec_valid),
    .rec_regr    (rec_regr),
    .rec_ref     (rec_ref),
    .clear       (clear),
    .force_ls    (force_ls),
    .bist_run    (bist_run),
    .win_ce      (win_ce),
    .win_we      (win_we),
    .win_addr    (win_addr),
    .win_wdata   (win_wdata),
    .win_rdata   (win_rdata),
    .corr_re     (corr_re),
    .corr_raddr  (corr_raddr),
    .corr_rdata  (corr_rdata),
    .corr_we     (corr_we),
    .corr_waddr  (corr_waddr),
    .corr_wdata  (corr_wdata),
    .snap_valid  (snap_valid),
    .snap_index  (snap_index),
    .snap_data   (snap_data),
    .snap_last   (snap_last),
    .window_full (window_full),
    .busy        (busy),
    .sweep_done  (sweep_done)
  );

  tb_window_memory u_window_memory (
    .clk   (clk),
    .ce    (win_ce),
    .we    (win_we),
    .addr  (win_addr),
    .wdata (win_wdata),
    .rdata (win_rdata)
  );

  tb_correlation_memory u_correlation_memory (
    .clk   (clk),
    .re    (corr_re),
    .raddr (corr_raddr),
    .rdata (corr_rdata),
    .we    (corr_we),
    .waddr (corr_waddr),
    .wdata (corr_wdata)
  );

  // VECTORS
  // Stimulus word: [95:0] regressor, [127:96] references, [128] rec_valid,
  // [129] clear, [130] force_ls, [131] bist_run, [132] rst_n, [135] marker.
  // Expected word: [47:0] snap_data, [53:48] snap_index, [54] snap_valid,
  // [55] snap_last, [56] sweep_done, [57] busy, [58] window_full,
  // [62] compare this cycle, [63] marker.

  logic [135:0] stimulus [MAX_CYCLES];
  logic [63:0]  expected [MAX_CYCLES];
  logic [31:0]  settings [2];
  logic [63:0]  window_initial [128];
  logic [63:0]  window_final [128];
  logic [63:0]  corr_initial [64];
  logic [63:0]  corr_final [64];

  int errors = 0;
  int snapshot_entries = 0;
  int sweeps = 0;
  int compared_cycles = 0;
  bit running = 1'b0;

  task automatic mismatch(input string text);
    if (errors < SHOWN) begin
      $display("mismatch: %s", text);
    end
    errors++;
  endtask

  // PORT CHECKS

  logic [63:0] expect_word;

  task automatic check_outputs(input int cycle);
    expect_word = expected[cycle];
    if (expect_word[62]) begin
      compared_cycles++;
      if (busy !== expect_word[57] || window_full !== expect_word[58] || sweep_done !== expect_word[56]
          || snap_valid !== expect_word[54]) begin
        mismatch($sformatf("cycle %0d busy %b full %b done %b snap %b, expected %b %b %b %b", cycle, busy,
                           window_full, sweep_done, snap_valid, expect_word[57], expect_word[58],
                           expect_word[56], expect_word[54]));
      end
      if (expect_word[54]) begin
        snapshot_entries++;
        if (snap_index !== expect_word[53:48] || snap_data !== expect_word[47:0]
            || snap_last !== expect_word[55]) begin
          mismatch($sformatf("cycle %0d snapshot %0d %h last %b, expected %0d %h %b", cycle, snap_index,
                             snap_data, snap_last, expect_word[53:48], expect_word[47:0], expect_word[55]));
        end
      end
      if (expect_word[56]) begin
        sweeps++;
      end
    end
  endtask

  // SRAM RULES

  always @(posedge clk) begin
    if (running && bist_run && (win_ce || corr_re || corr_we)) begin
      mismatch($sformatf("SRAM access while bist_run at %0t", $time));
    end
    if (running && corr_re && corr_we && corr_raddr == corr_waddr) begin
      mismatch($sformatf("read and write of correlation entry %0d in one cycle at %0t", corr_raddr, $time));
    end
  end

  // SEQUENCE

  string folder;
  int    cycles;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "BENCH FAIL, no +vectors=FOLDER");
    end
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/window_initial.hex"}, window_initial);
    $readmemh({folder, "/window_final.hex"}, window_final);
    $readmemh({folder, "/corr_initial.hex"}, corr_initial);
    $readmemh({folder, "/corr_final.hex"}, corr_final);
    if (settings[0] !== TAPS) begin
      $fatal(1, "BENCH FAIL, vectors for TAPS %0d, bench built with %0d", settings[0], TAPS);
    end
    cycles = settings[1];
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "BENCH FAIL, cycle count %0d", cycles);
    end

    // The memories are loaded after the first clock edge, which the vectors
    // hold in reset.
    @(negedge clk);
    for (int i = 0; i < 128; i++) begin
      u_window_memory.memory[i] = window_initial[i];
    end
    for (int i = 0; i < 64; i++) begin
      u_correlation_memory.memory[i] = corr_initial[i];
    end
    running = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      if (stimulus[cycle][135] !== 1'b1 || expected[cycle][63] !== 1'b1) begin
        $fatal(1, "BENCH FAIL, vector files end before cycle %0d", cycle);
      end
      check_outputs(cycle);
      rec_regr  = stimulus[cycle][NR-1:0];
      rec_ref   = stimulus[cycle][127:96];
      rec_valid = stimulus[cycle][128];
      clear     = stimulus[cycle][129];
      force_ls  = stimulus[cycle][130];
      bist_run  = stimulus[cycle][131];
      rst_n     = stimulus[cycle][132];
    end

    // FINAL MEMORY CONTENTS

    @(posedge clk);
    #1;
    for (int i = 0; i < 128; i++) begin
      if (u_window_memory.memory[i] !== window_final[i]) begin
        mismatch($sformatf("window word %0d %h, expected %h", i, u_window_memory.memory[i], window_final[i]));
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (u_correlation_memory.memory[i] !== corr_final[i]) begin
        mismatch($sformatf("correlation word %0d %h, expected %h", i, u_correlation_memory.memory[i],
                           corr_final[i]));
      end
    end

    $display("cycles %0d, compared %0d, sweeps %0d, snapshot entries %0d", cycles, compared_cycles, sweeps,
             snapshot_entries);
    if (errors == 0 && sweeps > 0 && snapshot_entries > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL, %0d mismatches", errors);
    end
  end

endmodule
