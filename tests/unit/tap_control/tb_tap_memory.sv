// Behavioural 32x46 tap SRAM with one read and one write port, and BIST's access.
module tb_tap_memory (
  input  logic        clk,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        bist_run,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [4:0]  bist_word,
  input  logic [45:0] bist_data
);

  logic [45:0] memory [32];

  // Read data comes one cycle after the read and holds until the next read.
  // While bist_run is high the macro takes BIST's accesses and ignores the unit's.
  always @(posedge clk) begin
    if (bist_run) begin
      if (bist_read) begin
        rdata <= memory[bist_word];
      end
      if (bist_write) begin
        memory[bist_word] <= bist_data;
      end
    end else begin
      if (re) begin
        rdata <= memory[raddr];
      end
      if (we) begin
        memory[waddr] <= wdata;
      end
    end
  end

endmodule
