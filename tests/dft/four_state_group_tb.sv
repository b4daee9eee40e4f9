// Four-state run of the group: no control output is unknown once reset has acted.
module four_state_group_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RUN_CYCLES = 600;  // core cycles checked after reset

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [383:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_pilot = 1'b0;
  logic [319:0] sym_data;
  logic         sym_valid;
  logic         sym_pilot;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;
  logic         checking = 1'b0;
  int           unknown_core = 0;
  int           unknown_register = 0;
  int           unknown_data = 0;
  int           symbols = 0;
  int           accesses = 0;

  eq_group dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_pilot (smp_pilot),
    .sym_data  (sym_data),
    .sym_valid (sym_valid),
    .sym_pilot (sym_pilot),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  always #0.4705 clk = ~clk;
  always #4 clk_reg = ~clk_reg;

  // PARTITION CONTROL OUTPUTS

  logic [7:0]  part_sym_valid;
  logic [7:0]  part_sym_pilot;
  logic [7:0]  part_cfg_ready;
  logic [7:0]  part_bist_done;
  logic [23:0] part_bist_fail;

  assign part_sym_valid = {dut.u_sc7.sym_valid, dut.u_sc6.sym_valid, dut.u_sc5.sym_valid, dut.u_sc4.sym_valid,
                           dut.u_sc3.sym_valid, dut.u_sc2.sym_valid, dut.u_sc1.sym_valid, dut.u_sc0.sym_valid};
  assign part_sym_pilot = {dut.u_sc7.sym_pilot, dut.u_sc6.sym_pilot, dut.u_sc5.sym_pilot, dut.u_sc4.sym_pilot,
                           dut.u_sc3.sym_pilot, dut.u_sc2.sym_pilot, dut.u_sc1.sym_pilot, dut.u_sc0.sym_pilot};
  assign part_cfg_ready = {dut.u_sc7.cfg_ready, dut.u_sc6.cfg_ready, dut.u_sc5.cfg_ready, dut.u_sc4.cfg_ready,
                           dut.u_sc3.cfg_ready, dut.u_sc2.cfg_ready, dut.u_sc1.cfg_ready, dut.u_sc0.cfg_ready};
  assign part_bist_done = {dut.u_sc7.bist_done, dut.u_sc6.bist_done, dut.u_sc5.bist_done, dut.u_sc4.bist_done,
                           dut.u_sc3.bist_done, dut.u_sc2.bist_done, dut.u_sc1.bist_done, dut.u_sc0.bist_done};
  assign part_bist_fail = {dut.u_sc7.bist_fail, dut.u_sc6.bist_fail, dut.u_sc5.bist_fail, dut.u_sc4.bist_fail,
                           dut.u_sc3.bist_fail, dut.u_sc2.bist_fail, dut.u_sc1.bist_fail, dut.u_sc0.bist_fail};

  // CHECKS
  // Control outputs in every cycle, data outputs only while their strobe is high

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({sym_valid, sym_pilot, part_sym_valid, part_sym_pilot, part_cfg_ready, part_bist_done,
                      part_bist_fail})) begin
        if (unknown_core < 5) begin
          $display("%t: unknown control output: sym_valid %b sym_pilot %b partitions sym_valid %b sym_pilot %b \
cfg_ready %b bist_done %b bist_fail %b", $realtime, sym_valid, sym_pilot, part_sym_valid, part_sym_pilot,
                   part_cfg_ready, part_bist_done, part_bist_fail);
        end
        unknown_core++;
      end
      if (sym_valid === 1'b1) begin
        symbols++;
        if ($isunknown(sym_data)) begin
          unknown_data++;
        end
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      if ($isunknown(reg_ack)) begin
        if (unknown_register < 5) begin
          $display("%t: unknown reg_ack", $realtime);
        end
        unknown_register++;
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        unknown_data++;
      end
    end
  end

  // SAMPLES
  // Full-scale random samples with a pilot strobe every 64 symbols and a gap now and then

  int valid_count = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      smp_valid <= ($urandom_range(15) != 0);
      for (int word = 0; word < 12; word++) begin
        smp_data[32 * word +: 32] <= $urandom;
      end
      smp_pilot <= 1'b0;
      if (smp_valid) begin
        valid_count <= valid_count + 1;
        smp_pilot   <= ((valid_count % 64) == 63);
      end
    end
  end

  // REGISTER PORT

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
    end
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
    end
    accesses++;
  endtask

  // SEQUENCE
  // Both resets for 16 register cycles, then traffic and a few register accesses

  initial begin
    fork
      begin
        #10us;
        $error("watchdog: run did not end");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    repeat (16) @(posedge clk_reg);
    rst_n     <= 1'b1;
    rst_reg_n <= 1'b1;
    checking  <= 1'b1;
    fork
      begin
        access(1'b0, 16'h0000, 32'd0);
        access(1'b1, 16'h0004, 32'hA5A5_0F0F);
        access(1'b0, 16'h0004, 32'd0);
        access(1'b0, 16'h1008, 32'd0);
        access(1'b0, 16'h8020, 32'd0);
      end
      repeat (RUN_CYCLES) @(posedge clk);
    join

    $display("%0d core cycles, %0d symbols, %0d register accesses", RUN_CYCLES, symbols, accesses);
    $display("unknown: %0d core control samples, %0d reg_ack samples, %0d data words under a strobe",
             unknown_core, unknown_register, unknown_data);
    if (unknown_core > 0 || unknown_register > 0 || unknown_data > 0 || symbols == 0 || accesses != 5) begin
      $error("four-state run failed");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
