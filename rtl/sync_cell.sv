// Two-flop synchronizer for one signal from another clock domain.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, because the reset synchronizers are built from this cell too.

  logic first;

  always_ff @(posedge clk) begin
    first <= d;
    q     <= first;
  end

endmodule
