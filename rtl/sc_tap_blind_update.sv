// Blind tap update datapath, w - ((e conj(y)) >>> s) over three register stages.
module sc_tap_blind_update #(
  parameter int TAPS = 3
) (
  input  logic                       clk,
  input  logic [47:0]                err,
  input  logic [2*TAPS*12-1:0]       regr,
  input  logic [$clog2(4*TAPS)-1:0]  word,
  input  logic [45:0]                tap_read,
  input  logic [3:0]                 step_shift,
  output logic [45:0]                updated
);

  localparam int WORD_BITS = $clog2(4 * TAPS);

  // OPERAND SELECT
  // Words 0 to 2*TAPS-1 belong to output X, the rest to output Y.

  logic                 output_y;
  logic [WORD_BITS-1:0] element;
  logic [23:0]          error_selected;
  logic [11:0]          sample_selected;

  assign output_y = word >= WORD_BITS'(2 * TAPS);
  assign element = output_y ? word - WORD_BITS'(2 * TAPS) : word;
  assign error_selected = output_y ? err[47:24] : err[23:0];

  always_comb begin
    sample_selected = '0;
    for (int e = 0; e < 2 * TAPS; e++) begin
      if (element == WORD_BITS'(e)) begin
        sample_selected = regr[e*12 +: 12];
      end
    end
  end

  // OPERAND REGISTERS

  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic signed [5:0]  sample_i;
  logic signed [5:0]  sample_q;

  always_ff @(posedge clk) begin
    error_i <= error_selected[11:0];
    error_q <= error_selected[23:12];
    sample_i <= sample_selected[5:0];
    sample_q <= sample_selected[11:6];
  end

  // PRODUCT E CONJ(Y)
  // The shift is registered here so that the next stage starts from a local flop.

  logic signed [17:0] product_ii;
  logic signed [17:0] product_qq;
  logic signed [17:0] product_qi;
  logic signed [17:0] product_iq;
  logic signed [18:0] product_real;
  logic signed [18:0] product_imag;
  logic signed [22:0] held_i;
  logic signed [22:0] held_q;
  logic        [3:0]  shift;

  assign product_ii = error_i * sample_i;
  assign product_qq = error_q * sample_q;
  assign product_qi = error_q * sample_i;
  assign product_iq = error_i * sample_q;

  always_ff @(posedge clk) begin
    product_real <= 19'(product_ii) + 19'(product_qq);
    product_imag <= 19'(product_qi) - 19'(product_iq);
    held_i <= tap_read[22:0];
    held_q <= tap_read[45:23];
    shift <= step_shift;
  end

  // STEP

  logic signed [18:0] step_real;
  logic signed [18:0] step_imag;

  assign step_real = product_real >>> shift;
  assign step_imag = product_imag >>> shift;

  // SATURATING SUBTRACT

  logic signed [23:0] difference_i;
  logic signed [23:0] difference_q;
  logic        [22:0] new_i;
  logic        [22:0] new_q;

  assign difference_i = 24'(held_i) - 24'(step_real);
  assign difference_q = 24'(held_q) - 24'(step_imag);

  always_comb begin
    case (difference_i[23:22])
      2'b01:   new_i = 23'h3FFFFF;
      2'b10:   new_i = 23'h400000;
      default: new_i = difference_i[22:0];
    endcase
    case (difference_q[23:22])
      2'b01:   new_q = 23'h3FFFFF;
      2'b10:   new_q = 23'h400000;
      default: new_q = difference_q[22:0];
    endcase
  end

  always_ff @(posedge clk) begin
    updated <= {new_q, new_i};
  end

endmodule
