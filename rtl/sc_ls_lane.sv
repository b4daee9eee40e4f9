// Pipelined complex multiply-accumulate lane of the LS solver.
module sc_ls_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               in_valid,
  input  logic [1:0]         in_mode,     // 0 scale, 1 update, 2 start, 3 term
  input  logic signed [19:0] in_bank_i,   // bank word as stored
  input  logic signed [19:0] in_bank_q,
  input  logic [4:0]         in_normal,   // the bank word counts as in_bank x 2^(in_normal - 3)
  input  logic signed [17:0] in_factor_i,
  input  logic signed [17:0] in_factor_q,
  input  logic signed [17:0] in_other_i,  // reciprocal, pivot row entry or solved tap
  input  logic signed [17:0] in_other_q,
  input  logic signed [6:0]  in_base,     // scale: right shift of the product is in_base - in_zeros
  input  logic [4:0]         in_zeros,
  output logic signed [17:0] norm_i,      // normalised bank word, in the cycle after issue
  output logic signed [17:0] norm_q,
  output logic signed [17:0] out_i,       // result, four cycles after issue
  output logic signed [17:0] out_q
);

  localparam logic [1:0] SCALE = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;
  localparam logic [1:0] START = 2'd2;
  localparam logic [1:0] TERM = 2'd3;

  // ISSUE

  logic               valid1;
  logic [1:0]         mode1;
  logic signed [19:0] bank_i1;
  logic signed [19:0] bank_q1;
  logic [4:0]         normal1;
  logic signed [17:0] factor_i1;
  logic signed [17:0] factor_q1;
  logic signed [17:0] other_i1;
  logic signed [17:0] other_q1;
  logic signed [6:0]  base1;
  logic [4:0]         zeros1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      mode1 <= in_mode;
      bank_i1 <= in_bank_i;
      bank_q1 <= in_bank_q;
      normal1 <= in_normal;
      factor_i1 <= in_factor_i;
      factor_q1 <= in_factor_q;
      other_i1 <= in_other_i;
      other_q1 <= in_other_q;
      base1 <= in_base;
      zeros1 <= in_zeros;
    end
  end

  // NORMALISE AND OPERANDS
  // x y = (a + jb)(c + jd) from three products: k1 = c (a + b), k2 = a (d - c),
  // k3 = b (c + d), re = k1 - k3, im = k1 + k2. Update takes conj(x) y, which
  // is the same with -b in k1 and +k3 in re.

  function automatic logic signed [17:0] normalise(input logic signed [19:0] value, input logic [4:0] shift);
    logic signed [39:0] shifted;
    shifted = 40'(value) <<< shift;
    return shifted[20:3];
  endfunction

  logic signed [17:0] x_i;
  logic signed [17:0] x_q;
  logic signed [17:0] y_i;
  logic signed [17:0] y_q;
  logic               conjugate;
  logic signed [18:0] sum_ab;
  logic signed [18:0] sum_dc;
  logic signed [18:0] sum_cd;

  assign norm_i = normalise(bank_i1, normal1);
  assign norm_q = normalise(bank_q1, normal1);

  always_comb begin
    case (mode1)
      UPDATE: begin
        x_i = factor_i1;
        x_q = factor_q1;
        y_i = other_i1;
        y_q = other_q1;
      end
      START: begin
        x_i = '0;
        x_q = '0;
        y_i = '0;
        y_q = '0;
      end
      default: begin
        x_i = norm_i;
        x_q = norm_q;
        y_i = other_i1;
        y_q = other_q1;
      end
    endcase
  end

  assign conjugate = (mode1 == UPDATE);
  assign sum_ab = conjugate ? 19'(x_i) - 19'(x_q) : 19'(x_i) + 19'(x_q);
  assign sum_dc = 19'(y_q) - 19'(y_i);
  assign sum_cd = 19'(y_i) + 19'(y_q);

  // A scale shift below zero saturates any product but zero, and one above
  // 35 rounds every product to zero, so the shift is held to 0 to 35.
  logic signed [7:0] scale_shift;
  logic [5:0]        shift;
  logic              overflow;

  always_comb begin
    scale_shift = 8'(base1) - 8'($signed({1'b0, zeros1}));
    if (mode1 != SCALE) begin
      shift = 6'd14;
      overflow = 1'b0;
    end else if (scale_shift < 0) begin
      shift = 6'd0;
      overflow = 1'b1;
    end else if (scale_shift > 8'sd35) begin
      shift = 6'd35;
      overflow = 1'b0;
    end else begin
      shift = 6'(scale_shift);
      overflow = 1'b0;
    end
  end

  logic               valid2;
  logic [1:0]         mode2;
  logic [5:0]         shift2;
  logic               overflow2;
  logic signed [17:0] a2;
  logic signed [17:0] b2;
  logic signed [17:0] c2;
  logic signed [18:0] ab2;
  logic signed [18:0] dc2;
  logic signed [18:0] cd2;
  logic signed [17:0] add_i2;
  logic signed [17:0] add_q2;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      mode2 <= mode1;
      shift2 <= shift;
      overflow2 <= overflow;
      a2 <= x_i;
      b2 <= x_q;
      c2 <= y_i;
      ab2 <= sum_ab;
      dc2 <= sum_dc;
      cd2 <= sum_cd;
      add_i2 <= norm_i;
      add_q2 <= norm_q;
    end
  end

  // HALF PRODUCTS
  // Each 18 x 19 product is split at bit 10 of its second operand.

  function automatic logic signed [27:0] low_product(input logic signed [17:0] left,
                                                     input logic signed [18:0] right);
    low_product = 28'(left) * 28'($signed({1'b0, right[9:0]}));
  endfunction

  function automatic logic signed [26:0] high_product(input logic signed [17:0] left,
                                                      input logic signed [18:0] right);
    high_product = 27'(left) * 27'($signed(right[18:10]));
  endfunction

  logic               valid3;
  logic [1:0]         mode3;
  logic [5:0]         shift3;
  logic               overflow3;
  logic signed [27:0] k1_low;
  logic signed [26:0] k1_high;
  logic signed [27:0] k2_low;
  logic signed [26:0] k2_high;
  logic signed [27:0] k3_low;
  logic signed [26:0] k3_high;
  logic signed [17:0] add_i3;
  logic signed [17:0] add_q3;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      mode3 <= mode2;
      shift3 <= shift2;
      overflow3 <= overflow2;
      k1_low <= low_product(c2, ab2);
      k1_high <= high_product(c2, ab2);
      k2_low <= low_product(a2, dc2);
      k2_high <= high_product(a2, dc2);
      k3_low <= low_product(b2, cd2);
      k3_high <= high_product(b2, cd2);
      add_i3 <= add_i2;
      add_q3 <= add_q2;
    end
  end

  // SUM
  // One sum per part of the start value and the half products. acc_i and
  // acc_q are also the accumulator of a term sequence. Update and term ops
  // subtract the product, and update takes +k3 in re, so a half is negated
  // as its complement and the ones go in with carry_i and carry_q.

  logic               negate;
  logic               negate_k3;
  logic signed [39:0] k1_low_x;
  logic signed [39:0] k1_high_x;
  logic signed [39:0] k2_low_x;
  logic signed [39:0] k2_high_x;
  logic signed [39:0] k3_low_x;
  logic signed [39:0] k3_high_x;
  logic signed [39:0] carry_i;
  logic signed [39:0] carry_q;
  logic signed [39:0] base_i;
  logic signed [39:0] base_q;
  logic signed [39:0] acc_i;
  logic signed [39:0] acc_q;

  assign negate = (mode3 == UPDATE) || (mode3 == TERM);
  assign negate_k3 = (mode3 != TERM);
  assign k1_low_x = 40'(k1_low) ^ {40{negate}};
  assign k1_high_x = (40'(k1_high) ^ {40{negate}}) <<< 10;
  assign k2_low_x = 40'(k2_low) ^ {40{negate}};
  assign k2_high_x = (40'(k2_high) ^ {40{negate}}) <<< 10;
  assign k3_low_x = 40'(k3_low) ^ {40{negate_k3}};
  assign k3_high_x = (40'(k3_high) ^ {40{negate_k3}}) <<< 10;
  assign carry_i = (negate ? 40'sd1025 : 40'sd0) + (negate_k3 ? 40'sd1025 : 40'sd0);
  assign carry_q = negate ? 40'sd2050 : 40'sd0;

  always_comb begin
    case (mode3)
      SCALE: begin
        base_i = (shift3 == 6'd0) ? 40'sd0 : 40'sd1 <<< (shift3 - 6'd1);
        base_q = base_i;
      end
      TERM: begin
        base_i = acc_i;
        base_q = acc_q;
      end
      default: begin
        base_i = (40'(add_i3) <<< 14) + 40'sd8192;
        base_q = (40'(add_q3) <<< 14) + 40'sd8192;
      end
    endcase
  end

  logic       overflow4;
  logic [5:0] shift4;

  always_ff @(posedge clk) begin
    if (valid3) begin
      shift4 <= shift3;
      overflow4 <= overflow3;
      acc_i <= base_i + k1_high_x + k1_low_x + k3_high_x + k3_low_x + carry_i;
      acc_q <= base_q + k1_high_x + k1_low_x + k2_high_x + k2_low_x + carry_q;
    end
  end

  // ROUND AND SATURATE

  function automatic logic signed [17:0] finish(input logic signed [39:0] value, input logic [5:0] right,
                                                input logic saturate_all);
    logic signed [39:0] shifted;
    shifted = value >>> right;
    if (saturate_all && value != '0) begin
      finish = value[39] ? -18'sd131072 : 18'sd131071;
    end else if (shifted > 40'sd131071) begin
      finish = 18'sd131071;
    end else if (shifted < -40'sd131072) begin
      finish = -18'sd131072;
    end else begin
      finish = shifted[17:0];
    end
  endfunction

  assign out_i = finish(acc_i, shift4, overflow4);
  assign out_q = finish(acc_q, shift4, overflow4);

endmodule
