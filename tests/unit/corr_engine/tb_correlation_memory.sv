// Behavioural 64 x 64 memory with one read and one write port and one cycle of read latency.
module tb_correlation_memory (
  input  logic        clk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic [63:0] memory [64];

  // Read data is unknown in every cycle that does not follow a read.
  always @(posedge clk) begin
    if (we) begin
      memory[waddr] <= wdata;
    end
    if (re) begin
      rdata <= memory[raddr];
    end else begin
      rdata <= 'x;
    end
  end

endmodule
