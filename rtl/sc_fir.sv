// Butterfly FIR with four complex filters and two outputs.
module sc_fir #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_pilot,
  input  logic [2*TAPS*12-1:0] in_regr,
  input  logic [4*TAPS*20-1:0] tap_copy,
  output logic                 out_valid,
  output logic                 out_pilot,
  output logic [39:0]          out_z,
  output logic [2*TAPS*12-1:0] out_regr
);

  localparam int NR = 2 * TAPS * 12;
  localparam int TERMS = 2 * TAPS;
  localparam int STAGES = 4;

  // PRODUCTS
  // Term t = q*TAPS + k of output p uses regressor element t and tap word
  // 2*p*TAPS + t, so the output sums XX and XY (or YX and YY) together.
  logic signed [9:0]  weight_i [2][TERMS];
  logic signed [9:0]  weight_q [2][TERMS];
  logic signed [5:0]  sample_i [TERMS];
  logic signed [5:0]  sample_q [TERMS];
  logic signed [16:0] product_re [2][TERMS];
  logic signed [16:0] product_im [2][TERMS];

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      sample_i[t] = in_regr[t*12 +: 6];
      sample_q[t] = in_regr[t*12+6 +: 6];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < TERMS; t++) begin
        weight_i[p][t] = tap_copy[(2*p*TAPS+t)*20 +: 10];
        weight_q[p][t] = tap_copy[(2*p*TAPS+t)*20+10 +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < TERMS; t++) begin
        product_re[p][t] <= weight_i[p][t] * sample_i[t] - weight_q[p][t] * sample_q[t];
        product_im[p][t] <= weight_i[p][t] * sample_q[t] + weight_q[p][t] * sample_i[t];
      end
    end
  end

  // SUMS
  // Balanced tree over eight terms, unused terms are zero. A product part
  // reaches 32768 (both products at -512 times -32), so eight of them need
  // 20 bits.
  logic signed [19:0] level1_re [2][4];
  logic signed [19:0] level1_im [2][4];
  logic signed [19:0] level2_re [2][2];
  logic signed [19:0] level2_im [2][2];
  logic signed [19:0] term_re [2][8];
  logic signed [19:0] term_im [2][8];
  logic signed [19:0] sum_re [2];
  logic signed [19:0] sum_im [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 8; t++) begin
        if (t < TERMS) begin
          term_re[p][t] = 20'(product_re[p][t]);
          term_im[p][t] = 20'(product_im[p][t]);
        end else begin
          term_re[p][t] = '0;
          term_im[p][t] = '0;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++) begin
        level1_re[p][i] = term_re[p][2*i] + term_re[p][2*i+1];
        level1_im[p][i] = term_im[p][2*i] + term_im[p][2*i+1];
      end
      for (int i = 0; i < 2; i++) begin
        level2_re[p][i] = level1_re[p][2*i] + level1_re[p][2*i+1];
        level2_im[p][i] = level1_im[p][2*i] + level1_im[p][2*i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      sum_re[p] <= level2_re[p][0] + level2_re[p][1];
      sum_im[p] <= level2_im[p][0] + level2_im[p][1];
    end
  end

  // ROUND
  logic signed [19:0] biased_re [2];
  logic signed [19:0] biased_im [2];
  logic signed [15:0] rounded_re [2];
  logic signed [15:0] rounded_im [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      biased_re[p] = sum_re[p] + 20'sd8;
      biased_im[p] = sum_im[p] + 20'sd8;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      rounded_re[p] <= biased_re[p][19:4];
      rounded_im[p] <= biased_im[p][19:4];
    end
  end

  // SATURATE
  function automatic logic [9:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd511) begin
      return 10'h1FF;
    end
    if (value < -16'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      out_z[20*p +: 10] <= saturate(rounded_re[p]);
      out_z[20*p+10 +: 10] <= saturate(rounded_im[p]);
    end
  end

  // VALID, PILOT AND REGRESSOR ALONGSIDE
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] pilot_pipe;
  logic [NR-1:0]     regr_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      pilot_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
      pilot_pipe <= {pilot_pipe[STAGES-2:0], in_pilot};
    end
  end

  always_ff @(posedge clk) begin
    regr_pipe[0] <= in_regr;
    for (int s = 1; s < STAGES; s++) begin
      regr_pipe[s] <= regr_pipe[s-1];
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_pilot = pilot_pipe[STAGES-1];
  assign out_regr = regr_pipe[STAGES-1];

endmodule
