// Subcarrier equalizer group: eight partitions with fan-out, gather, register port and test.
module eq_group (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_pilot,
  output logic [319:0] sym_data,
  output logic         sym_valid,
  output logic         sym_pilot,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS

  logic [7:0] partition_rst_n;
  logic       clk_rst_n;
  logic       core_rst_n;
  logic       clk_reg_rst_n;
  logic       host_rst_n;

  grp_reset u_reset (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .rst_n           (rst_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (test_mode),
    .partition_rst_n (partition_rst_n),
    .clk_rst_n       (clk_rst_n),
    .core_rst_n      (core_rst_n),
    .clk_reg_rst_n   (clk_reg_rst_n),
    .host_rst_n      (host_rst_n)
  );

  // SAMPLE INPUT PORT REGISTERS

  logic [383:0] port_smp_data;
  logic         port_smp_valid;
  logic         port_smp_pilot;

  always_ff @(posedge clk) begin
    port_smp_data <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      port_smp_valid <= 1'b0;
      port_smp_pilot <= 1'b0;
    end else begin
      port_smp_valid <= smp_valid;
      port_smp_pilot <= smp_pilot;
    end
  end

  // PILOT TIMING
  // The grid marker leaves the pilot timing one cycle after its sample, in step with
  // the sample's copy in the fan-out stage.

  logic        pilot_enable;
  logic        grid_pilot;
  logic [15:0] pilot_early;
  logic [15:0] pilot_late;
  logic [15:0] pilot_missing;
  logic [15:0] pilot_moves;

  grp_pilot_timing u_pilot_timing (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .enable        (pilot_enable),
    .in_valid      (port_smp_valid),
    .in_pilot      (port_smp_pilot),
    .out_pilot     (grid_pilot),
    .early_count   (pilot_early),
    .late_count    (pilot_late),
    .missing_count (pilot_missing),
    .move_count    (pilot_moves)
  );

  // SAMPLE FAN-OUT

  logic [383:0] fan_data;
  logic [7:0]   fan_valid;
  logic [7:0]   fan_pilot;

  grp_sample_fanout u_sample_fanout (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_data    (port_smp_data),
    .in_valid   (port_smp_valid),
    .grid_pilot (grid_pilot),
    .out_data   (fan_data),
    .out_valid  (fan_valid),
    .out_pilot  (fan_pilot)
  );

  // REGISTER PORT

  logic        port_request;
  logic        port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        port_acknowledge;
  logic [31:0] port_rdata;
  logic        cmd_valid;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_idle;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;

  grp_reg_port_host u_reg_port_host (
    .clk_reg        (clk_reg),
    .port_rst_n     (clk_reg_rst_n),
    .rst_n          (host_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (port_request),
    .access_write   (port_write),
    .access_addr    (port_addr),
    .access_wdata   (port_wdata),
    .acknowledge    (port_acknowledge),
    .response_rdata (port_rdata)
  );

  grp_reg_port_core u_reg_port_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (port_request),
    .access_write   (port_write),
    .access_addr    (port_addr),
    .access_wdata   (port_wdata),
    .acknowledge    (port_acknowledge),
    .response_rdata (port_rdata),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_idle       (cmd_idle),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata)
  );

  // CFG BUS

  logic         top_valid;
  logic         top_ready;
  logic [31:0]  top_rdata;
  logic [7:0]   cfg_valid;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   cfg_ready;
  logic [255:0] cfg_rdata;

  grp_cfg_bus u_cfg_bus (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .cmd_valid (cmd_valid),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .cmd_idle  (cmd_idle),
    .rsp_valid (rsp_valid),
    .rsp_rdata (rsp_rdata),
    .top_valid (top_valid),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .top_ready (top_ready),
    .top_rdata (top_rdata),
    .cfg_ready (cfg_ready),
    .cfg_rdata (cfg_rdata)
  );

  // TOP REGISTERS

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [23:0] bist_fail;

  grp_regs u_regs (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .valid         (top_valid),
    .write         (cfg_write),
    .addr          (cfg_addr),
    .wdata         (cfg_wdata),
    .ready         (top_ready),
    .rdata         (top_rdata),
    .pilot_enable  (pilot_enable),
    .pilot_early   (pilot_early),
    .pilot_late    (pilot_late),
    .pilot_missing (pilot_missing),
    .pilot_moves   (pilot_moves),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // MEMORY BIST

  logic        bist_run;
  logic        bist_write;
  logic        bist_read;
  logic [6:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic        bist_last;
  logic [7:0]  part_bist_done;
  logic [23:0] part_bist_fail;

  grp_bist_ctrl u_bist_ctrl (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .start      (bist_start),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_run   (bist_run),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_last  (bist_last),
    .part_done  (part_bist_done),
    .part_fail  (part_bist_fail)
  );

  // PARTITIONS
  // u_sc0 to u_sc7 take subcarriers 0 to 7. Scan chains 0 to 3 run through u_sc0 to u_sc3 and
  // chains 4 to 7 through u_sc4 to u_sc7, each partition's chain i of the row in turn.

  logic [319:0] part_sym_data;
  logic [7:0]   part_sym_valid;
  logic [7:0]   part_sym_pilot;
  logic [31:0]  part_scan_out;

  subcarrier_eq u_sc0 (
    .clk        (clk),
    .rst_n      (partition_rst_n[0]),
    .smp_data   (fan_data[47:0]),
    .smp_valid  (fan_valid[0]),
    .smp_pilot  (fan_pilot[0]),
    .sym_data   (part_sym_data[39:0]),
    .sym_valid  (part_sym_valid[0]),
    .sym_pilot  (part_sym_pilot[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[0]),
    .cfg_rdata  (cfg_rdata[31:0]),
    .bist_run   (bist_run),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_last  (bist_last),
    .bist_fail  (part_bist_fail[2:0]),
    .bist_done  (part_bist_done[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (part_scan_out[3:0])
  );

  subcarrier_eq u_sc1 (
    .clk        (clk),
    .rst_n      (partition_rst_n[1]),
    .smp_data   (fan_data[95:48]),
    .smp_valid  (fan_valid[1]),
    .smp_pilot  (fan_pilot[1]),
    .sym_data   (part_sym_data[79:40]),
    .sym_valid  (part_sym_valid[1]),
    .sym_pilot  (part_sym_pilot[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[1]),
    .cfg_rdata  (cfg_rdata[63:32]),
    .bist_run   (bist_run),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_last  (bist_last),
    .bist_fail  (part_bist_fail[5:3]),
    .bist_done  (part_bist_done[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[3:0]),
    .scan_out   (part_scan_out[7:4])
  );

  subcarrier_eq u_sc2 (
    .clk        (clk),
    .rst_n      (partition_rst_n[2]),
    .smp_data   (fan_data[143:96]),
    .smp_valid  (fan_valid[2]),
    .smp_pilot  (fan_pilot[2]),
    .sym_data   (part_sym_data[119:80]),
    .sym_valid  (part_sym_valid[2]),
    .sym_pilot  (part_sym_pilot[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[2]),
    .cfg_rdata  (cfg_rdata[95:64]),
    .bist_run   (bist_run),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_last  (bist_last),
    .bist_fail  (part_bist_fail[8:6]),
    .bist_done  (part_bist_done[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[7:4]),
    .scan_out   (part_scan_out[11:8])
  );

  subcarrier_eq u_sc3 (
    .clk        (clk),
    .rst_n      (partition_rst_n[3]),
    .smp_data   (fan_data[191:144]),
    .smp_valid  (fan_valid[3]),
    .smp_pilot  (fan_pilot[3]),
    .sym_data   (part_sym_data[159:120]),
    .sym_valid  (part_sym_valid[3]),
    .sym_pilot  (part_sym_pilot[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[3]),
    .cfg_rdata  (cfg_rdata[127:96]),
    .bist_run   (bist_run),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_last  (bist_last),
    .bist_fail  (part_bist_fail[11:9]),
    .bist_done  (part_bist_done[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[11:8]),
    .scan_out   (part_scan_out[15:12])
  );

  subcarrier_eq u_sc4 (
    .clk        (clk),
    .rst_n      (partition_rst_n[4]),
    .smp_data   (fan_data[239:192]),
    .smp_valid  (fan_valid[4]),
    .smp_pilot  (fan_pilot[4]),
    .sym_data   (part_sym_data[199:160]),
    .sym_valid  (part_sym_valid[4]),
    .sym_pilot  (part_sym_pilot[4]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[4]),
    .cfg_rdata  (cfg_rdata[159:128]),
    .bist_run   (bist_run),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_last  (bist_last),
    .bist_fail  (part_bist_fail[14:12]),
    .bist_done  (part_bist_done[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (part_scan_out[19:16])
  );

  subcarrier_eq u_sc5 (
    .clk        (clk),
    .rst_n      (partition_rst_n[5]),
    .smp_data   (fan_data[287:240]),
    .smp_valid  (fan_valid[5]),
    .smp_pilot  (fan_pilot[5]),
    .sym_data   (part_sym_data[239:200]),
    .sym_valid  (part_sym_valid[5]),
    .sym_pilot  (part_sym_pilot[5]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[5]),
    .cfg_rdata  (cfg_rdata[191:160]),
    .bist_run   (bist_run),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_last  (bist_last),
    .bist_fail  (part_bist_fail[17:15]),
    .bist_done  (part_bist_done[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[19:16]),
    .scan_out   (part_scan_out[23:20])
  );

  subcarrier_eq u_sc6 (
    .clk        (clk),
    .rst_n      (partition_rst_n[6]),
    .smp_data   (fan_data[335:288]),
    .smp_valid  (fan_valid[6]),
    .smp_pilot  (fan_pilot[6]),
    .sym_data   (part_sym_data[279:240]),
    .sym_valid  (part_sym_valid[6]),
    .sym_pilot  (part_sym_pilot[6]),
    .cfg_valid  (cfg_valid[6]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[6]),
    .cfg_rdata  (cfg_rdata[223:192]),
    .bist_run   (bist_run),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_last  (bist_last),
    .bist_fail  (part_bist_fail[20:18]),
    .bist_done  (part_bist_done[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[23:20]),
    .scan_out   (part_scan_out[27:24])
  );

  subcarrier_eq u_sc7 (
    .clk        (clk),
    .rst_n      (partition_rst_n[7]),
    .smp_data   (fan_data[383:336]),
    .smp_valid  (fan_valid[7]),
    .smp_pilot  (fan_pilot[7]),
    .sym_data   (part_sym_data[319:280]),
    .sym_valid  (part_sym_valid[7]),
    .sym_pilot  (part_sym_pilot[7]),
    .cfg_valid  (cfg_valid[7]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready[7]),
    .cfg_rdata  (cfg_rdata[255:224]),
    .bist_run   (bist_run),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_last  (bist_last),
    .bist_fail  (part_bist_fail[23:21]),
    .bist_done  (part_bist_done[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[27:24]),
    .scan_out   (part_scan_out[31:28])
  );

  // SYMBOL GATHER

  logic [319:0] gather_data;
  logic         gather_valid;
  logic         gather_pilot;

  grp_symbol_gather u_symbol_gather (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .in_data   (part_sym_data),
    .in_valid  (part_sym_valid),
    .in_pilot  (part_sym_pilot),
    .out_data  (gather_data),
    .out_valid (gather_valid),
    .out_pilot (gather_pilot)
  );

  // SYMBOL OUTPUT PORT REGISTERS

  always_ff @(posedge clk) begin
    sym_data <= gather_data;
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      sym_valid <= 1'b0;
      sym_pilot <= 1'b0;
    end else begin
      sym_valid <= gather_valid;
      sym_pilot <= gather_pilot;
    end
  end

  // SCAN OUTPUTS
  // Chain 8 holds the clk_reg registers and is stitched after placement, like the top
  // segments of the other chains, so the RTL leaves it low.

  assign scan_out[3:0] = part_scan_out[15:12];
  assign scan_out[7:4] = part_scan_out[31:28];
  assign scan_out[8]   = 1'b0;

endmodule
