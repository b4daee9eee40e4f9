// Unit testbench of sc_pilot_track against vectors from the reference model.
module tb_pilot_track;

  localparam int TAPS = 3;
  localparam int NR = 2 * TAPS * 12;
  localparam int MAX_CYCLES = 200000;

  logic              clk;
  logic              rst_n;
  logic              z_valid;
  logic              z_pilot;
  logic [39:0]       z;
  logic [NR-1:0]     z_regr;
  logic              enable;
  logic              force_ls;
  logic              restart;
  logic [3:0]        phase_gain;
  logic [3:0]        freq_gain;
  logic              rec_valid;
  logic [NR-1:0]     rec_regr;
  logic [31:0]       rec_ref;
  logic              locked;
  logic              swap_req;
  logic [1:0]        orth_req;
  logic              window_clear;
  logic              grid_fault;
  logic              mismatch;

  sc_pilot_track #(.TAPS(TAPS)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .z_valid      (z_valid),
    .z_pilot      (z_pilot),
    .z            (z),
    .z_regr       (z_regr),
    .enable       (enable),
    .force_ls     (force_ls),
    .restart      (restart),
    .phase_gain   (phase_gain),
    .freq_gain    (freq_gain),
    .rec_valid    (rec_valid),
    .rec_regr     (rec_regr),
    .rec_ref      (rec_ref),
    .locked       (locked),
    .swap_req     (swap_req),
    .orth_req     (orth_req),
    .window_clear (window_clear),
    .grid_fault   (grid_fault),
    .mismatch     (mismatch)
  );

  // VECTORS
  logic [31:0]  count_word [1];
  logic [159:0] stimulus [MAX_CYCLES];
  logic [127:0] expected [MAX_CYCLES];
  string        folder;
  int           cycles;
  int           errors;
  int           records;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic check(input int cycle);
    logic [127:0] want;
    logic [7:0]   control;
    logic [7:0]   seen;
    want = expected[cycle];
    control = want[8:1];
    seen = {mismatch, grid_fault, window_clear, orth_req, swap_req, locked, rec_valid};
    if (seen !== control) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: controls %b, expected %b", cycle, seen, control);
      end
    end else if (rec_valid) begin
      records++;
      if (rec_ref !== want[40:9] || rec_regr !== want[41 +: NR]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: record ref %h regr %h, expected ref %h regr %h",
                   cycle, rec_ref, rec_regr, want[40:9], want[41 +: NR]);
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    records = 0;
    rst_n = 1'b0;
    {z_valid, z_pilot, enable, force_ls, restart} = '0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "BENCH FAIL no +vectors=FOLDER");
    end
    count_word[0] = 'x;
    $readmemh({folder, "/count.hex"}, count_word);
    $readmemh({folder, "/inputs.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    if ($isunknown(count_word[0]) || count_word[0] == 0 || count_word[0] > MAX_CYCLES) begin
      $fatal(1, "BENCH FAIL no vectors in %s", folder);
    end
    cycles = count_word[0];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      rst_n = stimulus[cycle][0];
      z_valid = stimulus[cycle][1];
      z_pilot = stimulus[cycle][2];
      enable = stimulus[cycle][3];
      force_ls = stimulus[cycle][4];
      restart = stimulus[cycle][5];
      phase_gain = stimulus[cycle][9:6];
      freq_gain = stimulus[cycle][13:10];
      z = stimulus[cycle][53:14];
      z_regr = stimulus[cycle][54 +: NR];
      @(posedge clk);
      #1;
      if (expected[cycle][0]) begin
        check(cycle);
      end
    end

    if (errors == 0 && records > 0) begin
      $display("%0d cycles, %0d records compared", cycles, records);
      $display("BENCH PASS");
    end else begin
      $display("%0d cycles, %0d records, %0d errors", cycles, records, errors);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
