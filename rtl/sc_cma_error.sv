// Blind error with the running mean of z squared, and the running error level.
module sc_cma_error #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 z_valid,
  input  logic [39:0]          z,
  input  logic [2*TAPS*12-1:0] z_regr,
  input  logic [15:0]          modulus,
  input  logic [3:0]           mean_shift,
  input  logic                 clear,
  output logic                 e_valid,
  output logic [47:0]          err,
  output logic [2*TAPS*12-1:0] e_regr,
  output logic [19:0]          err_level
);

  localparam int NR = 2 * TAPS * 12;
  localparam int STAGES = 4;

  logic [STAGES:0] valid_pipe;  // square, mean, products, error, total
  logic [NR-1:0]   regr_pipe [STAGES];

  // SQUARES AND MODULUS DIFFERENCE
  logic signed [7:0]  zh_i [2];
  logic signed [7:0]  zh_q [2];
  logic signed [17:0] modulus_signed;
  logic signed [15:0] square_re [2];
  logic signed [15:0] product_iq [2];
  logic signed [17:0] difference [2];
  logic signed [7:0]  square_zh_i [2];
  logic signed [7:0]  square_zh_q [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      zh_i[p] = z[20*p+2 +: 8];
      zh_q[p] = z[20*p+12 +: 8];
    end
  end

  assign modulus_signed = signed'({2'b00, modulus});

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      square_re[p] <= zh_i[p] * zh_i[p] - zh_q[p] * zh_q[p];
      product_iq[p] <= zh_i[p] * zh_q[p];
      difference[p] <= zh_i[p] * zh_i[p] + zh_q[p] * zh_q[p] - modulus_signed;
      square_zh_i[p] <= zh_i[p];
      square_zh_q[p] <= zh_q[p];
    end
  end

  // RUNNING MEAN
  // The mean closes a one-cycle loop per valid symbol through the shifter and
  // a three-input add. The drive terms 2 dv - mI and 2 dv + mI come from the
  // same operands, so the product stage needs two products a part.
  logic signed [17:0] square_full_re [2];
  logic signed [17:0] square_full_im [2];
  logic signed [17:0] square_shifted_re [2];
  logic signed [17:0] square_shifted_im [2];
  logic signed [17:0] mean_re [2];
  logic signed [17:0] mean_im [2];
  logic signed [17:0] mean_shifted_re [2];
  logic signed [17:0] mean_shifted_im [2];
  logic signed [17:0] mean_sum_re [2];
  logic signed [17:0] mean_sum_im [2];
  logic signed [18:0] twice_difference [2];
  logic signed [18:0] drive_sum_i [2];
  logic signed [18:0] drive_sum_q [2];
  logic signed [18:0] drive_i [2];
  logic signed [18:0] drive_q [2];
  logic signed [7:0]  drive_zh_i [2];
  logic signed [7:0]  drive_zh_q [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      square_full_re[p] = 18'(square_re[p]);
      square_full_im[p] = 18'(signed'({product_iq[p], 1'b0}));
      square_shifted_re[p] = square_full_re[p] >>> mean_shift;
      square_shifted_im[p] = square_full_im[p] >>> mean_shift;
      mean_shifted_re[p] = mean_re[p] >>> mean_shift;
      mean_shifted_im[p] = mean_im[p] >>> mean_shift;
      mean_sum_re[p] = mean_re[p] + square_shifted_re[p] - mean_shifted_re[p];
      mean_sum_im[p] = mean_im[p] + square_shifted_im[p] - mean_shifted_im[p];
      twice_difference[p] = {difference[p], 1'b0};
      drive_sum_i[p] = twice_difference[p] - 19'(mean_re[p]) - 19'(square_shifted_re[p]) + 19'(mean_shifted_re[p]);
      drive_sum_q[p] = twice_difference[p] + 19'(mean_re[p]) + 19'(square_shifted_re[p]) - 19'(mean_shifted_re[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n || clear) begin
        mean_re[p] <= '0;
        mean_im[p] <= '0;
      end else if (valid_pipe[0]) begin
        mean_re[p] <= mean_sum_re[p];
        mean_im[p] <= mean_sum_im[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (clear) begin
        drive_i[p] <= twice_difference[p];
        drive_q[p] <= twice_difference[p];
      end else begin
        drive_i[p] <= drive_sum_i[p];
        drive_q[p] <= drive_sum_q[p];
      end
      drive_zh_i[p] <= square_zh_i[p];
      drive_zh_q[p] <= square_zh_q[p];
    end
  end

  // PRODUCTS
  // e = 2 dv zh - m conj(zh), as (2 dv - mI) zhI - mQ zhQ and
  // (2 dv + mI) zhQ - mQ zhI
  logic signed [25:0] full_re [2];
  logic signed [25:0] full_im [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      full_re[p] <= drive_i[p] * drive_zh_i[p] - mean_im[p] * drive_zh_q[p];
      full_im[p] <= drive_q[p] * drive_zh_q[p] - mean_im[p] * drive_zh_i[p];
    end
  end

  // SHIFT AND SATURATE
  function automatic logic [11:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'h7FF;
    end
    if (value < -18'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      err[24*p +: 12] <= saturate(full_re[p][25:8]);
      err[24*p+12 +: 12] <= saturate(full_im[p][25:8]);
    end
  end

  // ERROR LEVEL
  // The level never passes 8192, the largest sum, so 14 bits hold it.
  logic [11:0] magnitude [4];
  logic [13:0] total;
  logic [13:0] level;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] = err[12*i+11] ? 12'(-err[12*i +: 12]) : err[12*i +: 12];
    end
  end

  always_ff @(posedge clk) begin
    total <= 14'(magnitude[0]) + 14'(magnitude[1]) + 14'(magnitude[2]) + 14'(magnitude[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      level <= '0;
    end else if (valid_pipe[STAGES]) begin
      level <= level + (total >> 4) - (level >> 4);
    end
  end

  assign err_level = 20'(level);

  // VALID AND REGRESSOR ALONGSIDE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:0], z_valid};
    end
  end

  always_ff @(posedge clk) begin
    regr_pipe[0] <= z_regr;
    for (int s = 1; s < STAGES; s++) begin
      regr_pipe[s] <= regr_pipe[s-1];
    end
  end

  assign e_valid = valid_pipe[STAGES-1];
  assign e_regr = regr_pipe[STAGES-1];

endmodule
