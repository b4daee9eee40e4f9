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

  logic               valid1;
  logic [1:0]         mode1;
  logic [4:0]         shift1;
  logic signed [21:0] x_i1;
  logic signed [21:0] x_q1;
  logic signed [21:0] y_i1;
  logic signed [21:0] y_q1;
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
      x_i1 <= in_x_i;
      x_q1 <= in_x_q;
      y_i1 <= in_y_i;
      y_q1 <= in_y_q;
      add_i1 <= in_add_i;
      add_q1 <= in_add_q;
    end
  end

  // HALF PRODUCTS
  // The y operand is split into a signed high half and an unsigned low half of
  // 11 bits, so each stage holds a 22 x 11 product.

  logic signed [10:0] y_i_high;
  logic signed [10:0] y_q_high;
  logic signed [11:0] y_i_low;
  logic signed [11:0] y_q_low;

  assign y_i_high = y_i1[21:11];
  assign y_q_high = y_q1[21:11];
  assign y_i_low = $signed({1'b0, y_i1[10:0]});
  assign y_q_low = $signed({1'b0, y_q1[10:0]});

  logic signed [35:0] ii_low;
  logic signed [35:0] qq_low;
  logic signed [35:0] iq_low;
  logic signed [35:0] qi_low;
  logic signed [34:0] ii_high;
  logic signed [34:0] qq_high;
  logic signed [34:0] iq_high;
  logic signed [34:0] qi_high;

  assign ii_low = x_i1 * y_i_low;
  assign qq_low = x_q1 * y_q_low;
  assign iq_low = x_i1 * y_q_low;
  assign qi_low = x_q1 * y_i_low;
  assign ii_high = x_i1 * y_i_high;
  assign qq_high = x_q1 * y_q_high;
  assign iq_high = x_i1 * y_q_high;
  assign qi_high = x_q1 * y_i_high;

  // Update takes conj(x) y, the other modes x y.
  logic               conjugate;
  logic               subtract;
  logic signed [35:0] re_low;
  logic signed [35:0] im_low;
  logic signed [34:0] re_high;
  logic signed [34:0] im_high;

  assign conjugate = (mode1 == UPDATE);
  assign subtract = (mode1 == UPDATE) || (mode1 == TERM);
  assign re_low = conjugate ? ii_low + qq_low : ii_low - qq_low;
  assign im_low = conjugate ? iq_low - qi_low : iq_low + qi_low;
  assign re_high = conjugate ? ii_high + qq_high : ii_high - qq_high;
  assign im_high = conjugate ? iq_high - qi_high : iq_high + qi_high;

  // Rounding constant and start value go in with the low half.
  logic signed [41:0] base_i;
  logic signed [41:0] base_q;
  logic signed [41:0] round_scale;

  assign round_scale = 42'sd1 <<< (shift1 - 5'd1);

  always_comb begin
    case (mode1)
      SCALE: begin
        base_i = round_scale;
        base_q = round_scale;
      end
      TERM: begin
        base_i = '0;
        base_q = '0;
      end
      default: begin
        base_i = (42'(add_i1) <<< 18) + 42'sd131072;
        base_q = (42'(add_q1) <<< 18) + 42'sd131072;
      end
    endcase
  end

  logic               valid2;
  logic [1:0]         mode2;
  logic [4:0]         shift2;
  logic signed [41:0] low_i2;
  logic signed [41:0] low_q2;
  logic signed [34:0] high_i2;
  logic signed [34:0] high_q2;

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
      low_i2 <= subtract ? base_i - 42'(re_low) : base_i + 42'(re_low);
      low_q2 <= subtract ? base_q - 42'(im_low) : base_q + 42'(im_low);
      high_i2 <= subtract ? -re_high : re_high;
      high_q2 <= subtract ? -im_high : im_high;
    end
  end

  // SUM
  // acc_i and acc_q are the accumulator of a term sequence.

  logic signed [47:0] acc_i;
  logic signed [47:0] acc_q;
  logic signed [47:0] carry_i;
  logic signed [47:0] carry_q;

  assign carry_i = (mode2 == TERM) ? acc_i : '0;
  assign carry_q = (mode2 == TERM) ? acc_q : '0;

  logic [1:0] mode3;
  logic [4:0] shift3;

  always_ff @(posedge clk) begin
    if (valid2) begin
      mode3 <= mode2;
      shift3 <= shift2;
      acc_i <= carry_i + (48'(high_i2) <<< 11) + 48'(low_i2);
      acc_q <= carry_q + (48'(high_q2) <<< 11) + 48'(low_q2);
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
