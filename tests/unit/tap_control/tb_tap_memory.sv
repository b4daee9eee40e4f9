// Behavioural 32x46 tap SRAM with one read and one write port.
module tb_tap_memory (
  input  logic        clk,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  logic [45:0] memory [32];

  // Read data comes one cycle after the read and holds until the next read.
  always @(posedge clk) begin
    if (re) begin
      rdata <= memory[raddr];
    end
    if (we) begin
      memory[waddr] <= wdata;
    end
  end

endmodule
