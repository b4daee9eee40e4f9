// Vector testbench of the blind error and error level.
module tb_cma_error #(
  parameter int TAPS = 3
);

  localparam int NR = 2 * TAPS * 12;
  localparam int DEPTH = 8192;
  localparam int IN_BITS = NR + 63;
  localparam int OUT_BITS = NR + 69;

  logic                clk;
  logic                rst_n;
  logic                z_valid;
  logic [39:0]         z;
  logic [NR-1:0]       z_regr;
  logic [15:0]         modulus;
  logic [3:0]          mean_shift;
  logic                clear;
  logic                e_valid;
  logic [47:0]         err;
  logic [NR-1:0]       e_regr;
  logic [19:0]         err_level;

  logic [IN_BITS-1:0]  stimulus [DEPTH];
  logic [OUT_BITS-1:0] expected [DEPTH];
  logic [31:0]         length [1];
  logic [31:0]         vector_taps [1];
  string               folder;
  int                  errors;
  int                  checked;

  sc_cma_error #(
    .TAPS(TAPS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .z_valid(z_valid),
    .z(z),
    .z_regr(z_regr),
    .modulus(modulus),
    .mean_shift(mean_shift),
    .clear(clear),
    .e_valid(e_valid),
    .err(err),
    .e_regr(e_regr),
    .err_level(err_level)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // COMPARE
  task automatic compare(input int cycle);
    logic [OUT_BITS-1:0] want;
    want = expected[cycle];
    if (e_valid !== want[NR+68] || err_level !== want[NR+48 +: 20]) begin
      errors++;
      $display("MISMATCH cycle %0d: valid %b level %h, expected %b %h", cycle, e_valid, err_level, want[NR+68], want[NR+48 +: 20]);
    end else if (want[NR+68]) begin
      checked++;
      if (err !== want[NR +: 48]) begin
        errors++;
        $display("MISMATCH cycle %0d: err %h, expected %h", cycle, err, want[NR +: 48]);
      end
      if (e_regr !== want[NR-1:0]) begin
        errors++;
        $display("MISMATCH cycle %0d: regr %h, expected %h", cycle, e_regr, want[NR-1:0]);
      end
    end
  endtask

  // DRIVE
  initial begin
    errors = 0;
    checked = 0;
    length[0] = 'x;
    vector_taps[0] = 'x;
    {rst_n, z_valid, clear, mean_shift, modulus, z, z_regr} = '0;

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
          {rst_n, z_valid, clear, mean_shift, modulus, z, z_regr} = stimulus[cycle];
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
