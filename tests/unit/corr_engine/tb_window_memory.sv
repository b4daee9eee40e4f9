// Behavioural 128 x 64 single-port memory with one cycle of read latency.
module tb_window_memory (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] memory [128];

  // Read data is unknown in every cycle that does not follow a read.
  always @(posedge clk) begin
    if (ce && we) begin
      memory[addr] <= wdata;
    end
    if (ce && !we) begin
      rdata <= memory[addr];
    end else begin
      rdata <= 'x;
    end
  end

endmodule
