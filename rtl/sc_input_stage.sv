// Sample history and regressor register of one subcarrier.
module sc_input_stage #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_pilot,
  input  logic [47:0]          in_data,
  input  logic                 delay_x,
  input  logic                 delay_y,
  output logic                 out_valid,
  output logic                 out_pilot,
  output logic [2*TAPS*12-1:0] out_regr
);

  localparam int NR = 2 * TAPS * 12;
  localparam int KEPT = TAPS - 1;

  // SAMPLE WINDOW
  // Per polarization the window holds the TAPS + 1 newest samples, newest
  // first: s(2n+1), s(2n), then the kept history.
  logic [KEPT*12-1:0]        history [2];
  logic [(TAPS+1)*12-1:0]    newest [2];
  logic [TAPS*12-1:0]        selected [2];
  logic [NR-1:0]             regressor;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      newest[q] = {history[q], in_data[24*q +: 12], in_data[24*q+12 +: 12]};
    end
  end

  // one-sample delay per polarization
  assign selected[0] = delay_x ? newest[0][12 +: TAPS*12] : newest[0][0 +: TAPS*12];
  assign selected[1] = delay_y ? newest[1][12 +: TAPS*12] : newest[1][0 +: TAPS*12];
  assign regressor = {selected[1], selected[0]};

  // HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history[0] <= '0;
      history[1] <= '0;
    end else if (in_valid) begin
      history[0] <= newest[0][0 +: KEPT*12];
      history[1] <= newest[1][0 +: KEPT*12];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pilot <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_pilot <= in_valid & in_pilot;
    end
  end

  always_ff @(posedge clk) begin
    out_regr <= regressor;
  end

endmodule
