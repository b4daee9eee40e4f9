// Behavioural clock gate with a latch that is open while the clock is low.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | test_en;
    end
  end

  assign gclk = clk & enable_latch;

endmodule
