// Vector testbench of the input stage.
module tb_input_stage #(
  parameter int TAPS = 3
);

  localparam int NR = 2 * TAPS * 12;
  localparam int DEPTH = 8192;
  localparam int IN_BITS = 53;
  localparam int OUT_BITS = NR + 2;

  logic                clk;
  logic                rst_n;
  logic                in_valid;
  logic                in_pilot;
  logic [47:0]         in_data;
  logic                delay_x;
  logic                delay_y;
  logic                out_valid;
  logic                out_pilot;
  logic [NR-1:0]       out_regr;

  logic [IN_BITS-1:0]  stimulus [DEPTH];
  logic [OUT_BITS-1:0] expected [DEPTH];
  logic [31:0]         length [1];
  logic [31:0]         vector_taps [1];
  string               folder;
  int                  errors;
  int                  checked;

  sc_input_stage #(
    .TAPS(TAPS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_pilot(in_pilot),
    .in_data(in_data),
    .delay_x(delay_x),
    .delay_y(delay_y),
    .out_valid(out_valid),
    .out_pilot(out_pilot),
    .out_regr(out_regr)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // COMPARE
  task automatic compare(input int cycle);
    logic [OUT_BITS-1:0] want;
    want = expected[cycle];
    if (out_valid !== want[NR+1] || out_pilot !== want[NR]) begin
      errors++;
      $display("MISMATCH cycle %0d: valid %b pilot %b, expected %b %b", cycle, out_valid, out_pilot, want[NR+1], want[NR]);
    end else if (want[NR+1]) begin
      checked++;
      if (out_regr !== want[NR-1:0]) begin
        errors++;
        $display("MISMATCH cycle %0d: regr %h, expected %h", cycle, out_regr, want[NR-1:0]);
      end
    end
  endtask

  // DRIVE
  initial begin
    errors = 0;
    checked = 0;
    length[0] = 'x;
    vector_taps[0] = 'x;
    {rst_n, in_valid, in_pilot, delay_x, delay_y, in_data} = '0;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("no vector folder given (+vectors=FOLDER)");
      errors++;
    end else begin
      $readmemh({folder, "/length.hex"}, length);
      $readmemh({folder, "/taps.hex"}, vector_taps);
      $readmemh({folder, "/input.hex"}, stimulus);
      $readmemh({folder, "/expected.hex"}, expected);
      if ($isunknown(length[0]) || length[0] == 0 || length[0] > DEPTH) begin
        $display("vector length missing or out of range");
        errors++;
      end else if (vector_taps[0] != TAPS) begin
        $display("vectors are for TAPS %0d, bench has %0d", vector_taps[0], TAPS);
        errors++;
      end else begin
        for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
          @(negedge clk);
          if (cycle > 0) begin
            compare(cycle - 1);
          end
          {rst_n, in_valid, in_pilot, delay_x, delay_y, in_data} = stimulus[cycle];
        end
        @(negedge clk);
        compare(int'(length[0]) - 1);
      end
    end

    if (checked == 0) begin
      $display("no valid output was compared");
      errors++;
    end
    $display("%0d cycles, %0d outputs compared, %0d errors", length[0], checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
