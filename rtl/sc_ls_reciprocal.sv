// Reciprocal of an LS pivot by table seed and two Newton steps.
module sc_ls_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [20:0] in_pivot,       // positive pivot, Q18.4
  output logic        out_valid,
  output logic [20:0] out_mantissa,   // 1/m, Q2.19, m in [0.5, 1)
  output logic [4:0]  out_shift       // U = (B * mantissa) >> shift, rounded
);

  // SEED TABLE
  // 1/m at the middle of each of 32 intervals of m, value / 2^9

  function automatic logic [9:0] seed_of(input logic [4:0] index);
    case (index)
      5'd0:    seed_of = 10'd1008;
      5'd1:    seed_of = 10'd978;
      5'd2:    seed_of = 10'd950;
      5'd3:    seed_of = 10'd923;
      5'd4:    seed_of = 10'd898;
      5'd5:    seed_of = 10'd874;
      5'd6:    seed_of = 10'd851;
      5'd7:    seed_of = 10'd830;
      5'd8:    seed_of = 10'd809;
      5'd9:    seed_of = 10'd790;
      5'd10:   seed_of = 10'd771;
      5'd11:   seed_of = 10'd753;
      5'd12:   seed_of = 10'd736;
      5'd13:   seed_of = 10'd720;
      5'd14:   seed_of = 10'd705;
      5'd15:   seed_of = 10'd690;
      5'd16:   seed_of = 10'd676;
      5'd17:   seed_of = 10'd662;
      5'd18:   seed_of = 10'd649;
      5'd19:   seed_of = 10'd636;
      5'd20:   seed_of = 10'd624;
      5'd21:   seed_of = 10'd612;
      5'd22:   seed_of = 10'd601;
      5'd23:   seed_of = 10'd590;
      5'd24:   seed_of = 10'd580;
      5'd25:   seed_of = 10'd570;
      5'd26:   seed_of = 10'd560;
      5'd27:   seed_of = 10'd551;
      5'd28:   seed_of = 10'd542;
      5'd29:   seed_of = 10'd533;
      5'd30:   seed_of = 10'd524;
      default: seed_of = 10'd516;
    endcase
  endfunction

  // NORMALISE

  logic [4:0]  zeros;
  logic [20:0] normal;

  always_comb begin
    zeros = 5'd20;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      if (in_pivot[bit_index]) begin
        zeros = 5'(20 - bit_index);
      end
    end
  end

  assign normal = in_pivot << zeros;

  logic        valid0;
  logic [20:0] normal0;
  logic [4:0]  zeros0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      normal0 <= normal;
      zeros0 <= zeros;
    end
  end

  // SEED AND FIRST ERROR

  logic [9:0]  seed;
  logic [22:0] seed_product;
  logic [21:0] error0;

  assign seed = seed_of(normal0[19:15]);
  assign seed_product = normal0[20:9] * seed;
  assign error0 = 22'(23'h40_0000 - seed_product);

  logic        valid1;
  logic [9:0]  seed1;
  logic [21:0] error1_first;
  logic [20:0] normal1;
  logic [4:0]  zeros1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid0) begin
      seed1 <= seed;
      error1_first <= error0;
      normal1 <= normal0;
      zeros1 <= zeros0;
    end
  end

  // FIRST NEWTON STEP
  // error0 is 2^21 plus a deviation of 17 bits, so seed * error0 >> 15 is
  // seed * 2^6 plus the deviation term.

  logic signed [22:0] deviation_full;
  logic signed [16:0] deviation;
  logic signed [27:0] deviation_product;
  logic signed [27:0] deviation_term;
  logic [15:0]        first;

  assign deviation_full = $signed({1'b0, error1_first}) - 23'sd2097152;
  assign deviation = deviation_full[16:0];
  assign deviation_product = $signed({1'b0, seed1}) * deviation;
  assign deviation_term = deviation_product >>> 15;
  assign first = {seed1, 6'd0} + deviation_term[15:0];

  logic        valid2;
  logic [15:0] first2;
  logic [20:0] normal2;
  logic [4:0]  zeros2;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      first2 <= first;
      normal2 <= normal1;
      zeros2 <= zeros1;
    end
  end

  // SECOND ERROR

  logic [36:0]        check_product;
  logic signed [37:0] second_error_full;
  logic signed [13:0] second_error;

  assign check_product = normal2 * first2;
  assign second_error_full = 38'sh10_0000_0000 - $signed({1'b0, check_product});
  assign second_error = 14'(second_error_full >>> 12);

  logic               valid3;
  logic [15:0]        first3;
  logic signed [13:0] second_error3;
  logic [4:0]         zeros3;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      first3 <= first2;
      second_error3 <= second_error;
      zeros3 <= zeros2;
    end
  end

  // SECOND NEWTON STEP
  // The correction is below 2^-11 of the result, so its first factor is cut
  // to 10 bits.

  logic signed [24:0] correction;
  logic signed [35:0] mantissa_full;

  assign correction = $signed({1'b0, first3[15:6]}) * second_error3;
  assign mantissa_full = $signed({2'b0, first3, 18'd0}) + 36'(correction) + 36'sd8192;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      out_mantissa <= mantissa_full[34:14];
      out_shift <= 5'(5'd22 - zeros3);
    end
  end

endmodule
