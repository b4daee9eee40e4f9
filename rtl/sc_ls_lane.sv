// Pipelined complex multiply-accumulate lane of the LS solver.
module sc_ls_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               in_valid,
  input  logic [1:0]         in_mode,     // 0 scale, 1 update, 2 start, 3 term
  input  logic signed [21:0] in_x_i,
  input  logic signed [21:0] in_x_q,
  input  logic signed [21:0] in_y_i,
  input  logic signed [21:0] in_y_q,
  input  logic signed [21:0] in_add_i,
  input  logic signed [21:0] in_add_q,
  input  logic [4:0]         in_shift,
  output logic signed [21:0] out_i,
  output logic signed [21:0] out_q
);

  localparam logic [1:0] SCALE = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;
  localparam logic [1:0] TERM = 2'd3;

  // OPERANDS
  // x y = (a + jb)(c + jd) from three products: k1 = c (a + b), k2 = a (d - c),
  // k3 = b (c + d), re = k1 - k3, im = k1 + k2. Update takes conj(x) y, which
  // is the same with -b in k1 and +k3 in re.

  logic               conjugate;
  logic signed [22:0] sum_ab;
  logic signed [22:0] sum_dc;
  logic signed [22:0] sum_cd;

  assign conjugate = (in_mode == UPDATE);
  assign sum_ab = conjugate ? 23'(in_x_i) - 23'(in_x_q) : 23'(in_x_i) + 23'(in_x_q);
  assign sum_dc = 23'(in_y_q) - 23'(in_y_i);
  assign sum_cd = 23'(in_y_i) + 23'(in_y_q);

  logic               valid1;
  logic [1:0]         mode1;
  logic [4:0]         shift1;
  logic signed [21:0] a1;
  logic signed [21:0] b1;
  logic signed [21:0] c1;
  logic signed [22:0] ab1;
  logic signed [22:0] dc1;
  logic signed [22:0] cd1;
  logic signed [21:0] add_i1;
  logic signed [21:0] add_q1;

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
      shift1 <= in_shift;
      a1 <= in_x_i;
      b1 <= in_x_q;
      c1 <= in_y_i;
      ab1 <= sum_ab;
      dc1 <= sum_dc;
      cd1 <= sum_cd;
      add_i1 <= in_add_i;
      add_q1 <= in_add_q;
    end
  end

  // HALF PRODUCTS
  // Each 22 x 23 product is split at bit 12 of its second operand, so this
  // stage holds 22 x 12 and 22 x 11 products.

  function automatic logic signed [33:0] low_product(input logic signed [21:0] left,
                                                     input logic signed [22:0] right);
    low_product = 34'(left) * 34'($signed({1'b0, right[11:0]}));
  endfunction

  function automatic logic signed [32:0] high_product(input logic signed [21:0] left,
                                                      input logic signed [22:0] right);
    high_product = 33'(left) * 33'($signed(right[22:12]));
  endfunction

  logic               valid2;
  logic [1:0]         mode2;
  logic [4:0]         shift2;
  logic signed [33:0] k1_low;
  logic signed [32:0] k1_high;
  logic signed [33:0] k2_low;
  logic signed [32:0] k2_high;
  logic signed [33:0] k3_low;
  logic signed [32:0] k3_high;
  logic signed [21:0] add_i2;
  logic signed [21:0] add_q2;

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
      shift2 <= shift1;
      k1_low <= low_product(c1, ab1);
      k1_high <= high_product(c1, ab1);
      k2_low <= low_product(a1, dc1);
      k2_high <= high_product(a1, dc1);
      k3_low <= low_product(b1, cd1);
      k3_high <= high_product(b1, cd1);
      add_i2 <= add_i1;
      add_q2 <= add_q1;
    end
  end

  // SUM
  // acc_i and acc_q are the accumulator of a term sequence. The rounding
  // constant and the start value of update and start ops enter here.

  logic signed [47:0] k1;
  logic signed [47:0] k2;
  logic signed [47:0] k3;
  logic signed [47:0] product_i;
  logic signed [47:0] product_q;
  logic signed [47:0] base_i;
  logic signed [47:0] base_q;
  logic signed [47:0] acc_i;
  logic signed [47:0] acc_q;

  assign k1 = (48'(k1_high) <<< 12) + 48'(k1_low);
  assign k2 = (48'(k2_high) <<< 12) + 48'(k2_low);
  assign k3 = (48'(k3_high) <<< 12) + 48'(k3_low);
  assign product_i = (mode2 == UPDATE) ? k1 + k3 : k1 - k3;
  assign product_q = k1 + k2;

  always_comb begin
    case (mode2)
      SCALE: begin
        base_i = 48'sd1 <<< (shift2 - 5'd1);
        base_q = 48'sd1 <<< (shift2 - 5'd1);
      end
      TERM: begin
        base_i = acc_i;
        base_q = acc_q;
      end
      default: begin
        base_i = (48'(add_i2) <<< 18) + 48'sd131072;
        base_q = (48'(add_q2) <<< 18) + 48'sd131072;
      end
    endcase
  end

  logic [1:0] mode3;
  logic [4:0] shift3;

  always_ff @(posedge clk) begin
    if (valid2) begin
      mode3 <= mode2;
      shift3 <= shift2;
      if (mode2 == UPDATE || mode2 == TERM) begin
        acc_i <= base_i - product_i;
        acc_q <= base_q - product_q;
      end else begin
        acc_i <= base_i + product_i;
        acc_q <= base_q + product_q;
      end
    end
  end

  // ROUND AND SATURATE

  logic [4:0]         shift;
  logic signed [47:0] shifted_i;
  logic signed [47:0] shifted_q;

  assign shift = (mode3 == SCALE) ? shift3 : 5'd18;
  assign shifted_i = acc_i >>> shift;
  assign shifted_q = acc_q >>> shift;

  function automatic logic signed [21:0] saturate(input logic signed [47:0] value);
    if (value > 48'sd2097151) begin
      saturate = 22'sd2097151;
    end else if (value < -48'sd2097152) begin
      saturate = -22'sd2097152;
    end else begin
      saturate = value[21:0];
    end
  endfunction

  assign out_i = saturate(shifted_i);
  assign out_q = saturate(shifted_q);

endmodule
