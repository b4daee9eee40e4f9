// Register bus from the register port to the top registers and the partitions.
module grp_cfg_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_addr,
  input  logic [31:0]  cmd_wdata,
  output logic         cmd_idle,
  output logic         rsp_valid,
  output logic [31:0]  rsp_rdata,
  output logic         top_valid,
  output logic [7:0]   cfg_valid,
  output logic         cfg_write,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         top_ready,
  input  logic [31:0]  top_rdata,
  input  logic [7:0]   cfg_ready,
  input  logic [255:0] cfg_rdata       // partition n in [32n+31:32n]
);

  // REQUEST STAGE IN THE SPINE
  // Byte address bits [15:12] pick the target: 0 the top, n+1 partition n. Targets 9 to
  // 15 do not exist and are answered with zero by the bus itself.

  logic [3:0] target;
  logic       absent_valid;

  assign target = cmd_addr[15:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_valid    <= 1'b0;
      cfg_valid    <= 8'd0;
      absent_valid <= 1'b0;
    end else begin
      top_valid <= cmd_valid & (target == 4'd0);
      for (int n = 0; n < 8; n++)
        cfg_valid[n] <= cmd_valid & (target == 4'(n + 1));
      absent_valid <= cmd_valid & (target > 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      cfg_write <= cmd_write;
      cfg_addr  <= cmd_addr[11:2];
      cfg_wdata <= cmd_wdata;
    end
  end

  // RESPONSE STAGE IN THE SPINE
  // Only the addressed target answers, so the responses are merged by OR.

  logic        answer;
  logic [31:0] answer_rdata;

  always_comb begin
    answer       = top_ready | absent_valid | (|cfg_ready);
    answer_rdata = top_ready ? top_rdata : 32'd0;
    for (int n = 0; n < 8; n++)
      answer_rdata = answer_rdata | (cfg_ready[n] ? cfg_rdata[32*n +: 32] : 32'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= 32'd0;
    end else begin
      rsp_valid <= answer;
      if (answer)
        rsp_rdata <= answer_rdata;
    end
  end

  // ONE ACCESS AT A TIME

  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (cmd_valid) begin
      busy <= 1'b1;
    end else if (answer) begin
      busy <= 1'b0;
    end
  end

  assign cmd_idle = ~busy;

endmodule
