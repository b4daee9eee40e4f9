// Register port half on clk: runs each request as one access on the cfg bus.
module grp_reg_port_core (
  input  logic        clk,
  input  logic        rst_n,           // rst_n or rst_reg_n
  input  logic        request,         // level from the clk_reg half
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        acknowledge,     // level toward the clk_reg half
  output logic [31:0] response_rdata,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_idle,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  // REQUEST FROM CLK_REG

  logic request_seen;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // ISSUE
  // An access is started only when the cfg bus is idle. After a reset of rst_reg_n alone
  // the bus may still finish an access of the old request, and its response is dropped
  // because nothing is pending here.

  logic pending;
  logic start;
  logic finish;

  assign start  = request_seen & ~acknowledge & ~pending & cmd_idle;
  assign finish = pending & rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      pending   <= 1'b0;
    end else begin
      cmd_valid <= start;
      if (start)
        pending <= 1'b1;
      else if (finish)
        pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cmd_write <= access_write;
      cmd_addr  <= access_addr;
      cmd_wdata <= access_wdata;
    end
  end

  // ACKNOWLEDGE
  // Raised with the response, and lowered once the request has fallen.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish)
      response_rdata <= rsp_rdata;
  end

endmodule
