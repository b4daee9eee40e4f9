// Unit testbench of grp_pilot_timing against vectors from the reference model.
module tb_pilot_timing;

  localparam int MAX_CYCLES = 100000;

  logic        clk;
  logic        rst_n;
  logic        enable;
  logic        in_valid;
  logic        in_pilot;
  logic        out_pilot;
  logic [15:0] early_count;
  logic [15:0] late_count;
  logic [15:0] missing_count;
  logic [15:0] move_count;

  grp_pilot_timing dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .in_valid      (in_valid),
    .in_pilot      (in_pilot),
    .out_pilot     (out_pilot),
    .early_count   (early_count),
    .late_count    (late_count),
    .missing_count (missing_count),
    .move_count    (move_count)
  );

  // VECTORS
  logic [31:0] count_word [1];
  logic [3:0]  stimulus [MAX_CYCLES];
  logic [67:0] expected [MAX_CYCLES];
  string       folder;
  int          cycles;
  int          errors;
  int          markers;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    logic [64:0] seen;
    logic [64:0] want;

    errors = 0;
    markers = 0;
    rst_n = 1'b0;
    {enable, in_valid, in_pilot} = '0;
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
      enable = stimulus[cycle][1];
      in_valid = stimulus[cycle][2];
      in_pilot = stimulus[cycle][3];
      @(posedge clk);
      #1;
      if (expected[cycle][0]) begin
        seen = {move_count, missing_count, late_count, early_count, out_pilot};
        want = {expected[cycle][67:4], expected[cycle][1]};
        markers += out_pilot;
        if (seen !== want) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: marker %b counts %h %h %h %h, expected %h", cycle, out_pilot,
                     early_count, late_count, missing_count, move_count, want);
          end
        end
      end
    end

    if (errors == 0 && markers > 0) begin
      $display("%0d cycles, %0d markers compared", cycles, markers);
      $display("BENCH PASS");
    end else begin
      $display("%0d cycles, %0d markers, %0d errors", cycles, markers, errors);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
