// Register port half on clk_reg: port registers and the host handshake.
module grp_reg_port_host (
  input  logic        clk_reg,
  input  logic        port_rst_n,      // rst_reg_n only
  input  logic        rst_n,           // rst_reg_n or rst_n
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,         // level toward the clk half
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,     // level from the clk half
  input  logic [31:0] response_rdata   // held by the clk half while acknowledge is high
);

  // INPUT PORT REGISTERS
  // Address, write select and data are stable while reg_req is high, and the clk half
  // takes them only after it has seen the request, so they cross as held data.

  logic request_port;

  always_ff @(posedge clk_reg) begin
    if (!port_rst_n) begin
      request_port <= 1'b0;
    end else begin
      request_port <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    access_write <= reg_write;
    access_addr  <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // ACKNOWLEDGE FROM CLK

  logic acknowledge_seen;

  sync_cell u_acknowledge_sync (
    .clk (clk_reg),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // REQUEST TOWARD CLK
  // A request is forwarded only while the acknowledge from the clk half is low, so an
  // acknowledge left over from before a reset is never taken for a new request. While
  // reg_ack is high the access is done, and nothing is forwarded until reg_req falls.

  logic forward;
  logic complete;

  assign forward  = request_port & ~reg_ack & ~acknowledge_seen & ~request;
  assign complete = request & acknowledge_seen;

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (complete) begin
      request <= 1'b0;
    end else if (forward) begin
      request <= 1'b1;
    end
  end

  // ACKNOWLEDGE TO THE HOST
  // Reset by rst_reg_n alone. After a reset of clk alone an acknowledge already given
  // stays high until reg_req falls, so the held request is not run again.

  always_ff @(posedge clk_reg) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else if (!request_port) begin
      reg_ack <= 1'b0;
    end else if (complete && rst_n) begin
      reg_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!port_rst_n) begin
      reg_rdata <= 32'd0;
    end else if (complete && rst_n) begin
      reg_rdata <= response_rdata;
    end
  end

endmodule
