// Register port testbench: four-phase protocol, resets of each domain alone, first access after reset.
module reg_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // +clk_ns and +clk_reg_ns set the periods. A run with clk slower than clk_reg checks
  // the rules that only matter when the acknowledge is slow to fall.
  real clk_ns = 0.941;
  real clk_reg_ns = 8.0;

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("clk_reg_ns=%f", clk_reg_ns));
    forever begin
      #(clk_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(clk_reg_ns / 2.0) clk_reg = ~clk_reg;
    end
  end

  // HOST PINS

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // DESIGN UNDER TEST

  logic [7:0]   partition_rst_n;
  logic         clk_rst_n;
  logic         core_rst_n;
  logic         clk_reg_rst_n;
  logic         host_rst_n;
  logic         port_request;
  logic         port_write;
  logic [15:0]  port_addr;
  logic [31:0]  port_wdata;
  logic         port_acknowledge;
  logic [31:0]  port_rdata;
  logic         cmd_valid;
  logic         cmd_write;
  logic [15:0]  cmd_addr;
  logic [31:0]  cmd_wdata;
  logic         cmd_idle;
  logic         rsp_valid;
  logic [31:0]  rsp_rdata;
  logic         top_valid;
  logic         top_ready;
  logic [31:0]  top_rdata;
  logic [7:0]   cfg_valid;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   cfg_ready;
  logic [255:0] cfg_rdata;
  logic         pilot_enable;
  logic         bist_start;
  int           delay [8];

  grp_reset u_reset (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .rst_n           (rst_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (1'b0),
    .partition_rst_n (partition_rst_n),
    .clk_rst_n       (clk_rst_n),
    .core_rst_n      (core_rst_n),
    .clk_reg_rst_n   (clk_reg_rst_n),
    .host_rst_n      (host_rst_n)
  );

  grp_reg_port_host u_host (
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

  grp_reg_port_core u_core (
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

  grp_cfg_bus u_bus (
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
    .pilot_early   (16'h0011),
    .pilot_late    (16'h0022),
    .pilot_missing (16'h0033),
    .pilot_moves   (16'h0044),
    .bist_start    (bist_start),
    .bist_busy     (1'b0),
    .bist_done     (1'b1),
    .bist_fail     (24'h000040)
  );

  for (genvar n = 0; n < 8; n++) begin : g_target
    cfg_target_model #(.BASE(32'h1000_0000 * (n + 1))) u_target (
      .clk       (clk),
      .rst_n     (partition_rst_n[n]),
      .cfg_valid (cfg_valid[n]),
      .cfg_write (cfg_write),
      .cfg_addr  (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .cfg_ready (cfg_ready[n]),
      .cfg_rdata (cfg_rdata[32*n +: 32]),
      .delay     (delay[n])
    );
  end

  // CHECKS

  int errors = 0;

  task automatic fail_check(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted)
      fail_check($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, wanted));
  endtask

  // PROTOCOL MONITOR
  // reg_ack may rise only for a request that waits for it, never while a reset pin has
  // been low for more than the two synchronizer cycles, and falls only after reg_req
  // falls or at a reset of clk_reg.

  logic waiting_ack = 1'b0;
  int   rst_low_cycles = 0;
  int   rst_reg_low_cycles = 0;

  always @(posedge clk_reg) begin
    rst_low_cycles     <= rst_n ? 0 : rst_low_cycles + 1;
    rst_reg_low_cycles <= rst_reg_n ? 0 : rst_reg_low_cycles + 1;
  end

  // The clk_reg half's own reset, as it stood before each edge
  logic host_rst_before = 1'b0;

  always @(posedge clk_reg) begin
    host_rst_before = host_rst_n;
  end

  // A host that drops its request as its own reset begins may still see reg_ack
  // rise until the clk_reg half has seen that reset.
  always @(posedge reg_ack) begin
    if (!waiting_ack && !(!rst_reg_n && rst_reg_low_cycles <= 2))
      fail_check("reg_ack rose with no request waiting for it");
    if (rst_low_cycles > 2 || rst_reg_low_cycles > 2 || !host_rst_before)
      fail_check("reg_ack rose while a domain was in reset");
  end

  always @(negedge reg_ack) begin
    if (reg_req && rst_reg_n)
      fail_check("reg_ack fell while reg_req was high");
  end

  // CFG ROUND TRIP

  int cfg_cycles = 0;
  int cfg_round_trip;

  always @(posedge clk) begin
    if (cmd_valid)
      cfg_cycles <= 1;
    else if (rsp_valid)
      cfg_round_trip <= cfg_cycles;
    else
      cfg_cycles <= cfg_cycles + 1;
  end

  // HOST
  // The host drives and samples on the falling edge of clk_reg, half a cycle away from
  // the port registers.

  realtime raise_time;
  realtime ack_time;
  int      latency_ns;

  always @(posedge reg_ack) begin
    ack_time = $realtime;
  end

  task automatic raise(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    reg_write   <= write;
    reg_addr    <= addr;
    reg_wdata   <= wdata;
    reg_req     <= 1'b1;
    waiting_ack <= 1'b1;
    raise_time  = $realtime;
  endtask

  task automatic wait_ack(output logic [31:0] rdata);
    int cycles = 0;
    while (!reg_ack) begin
      @(negedge clk_reg);
      cycles++;
      if (cycles > 200) begin
        fail_check("no reg_ack within 200 clk_reg cycles");
        break;
      end
    end
    latency_ns  = int'(ack_time - raise_time);
    rdata       = reg_rdata;
    waiting_ack <= 1'b0;
  endtask

  task automatic drop_and_wait();
    int cycles = 0;
    reg_req <= 1'b0;
    @(negedge clk_reg);
    while (reg_ack) begin
      @(negedge clk_reg);
      cycles++;
      if (cycles > 50) begin
        fail_check("reg_ack did not fall after reg_req fell");
        break;
      end
    end
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge clk_reg);
    raise(write, addr, wdata);
    @(negedge clk_reg);
    wait_ack(rdata);
    drop_and_wait();
  endtask

  task automatic write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
    expect_equal($sformatf("write response at 0x%04h", addr), rdata, 32'd0);
  endtask

  task automatic check_word(input logic [15:0] addr, input logic [31:0] wanted);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    expect_equal($sformatf("read at 0x%04h", addr), rdata, wanted);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  function automatic int executions(input int n);
    case (n)
      0: return g_target[0].u_target.executions;
      1: return g_target[1].u_target.executions;
      2: return g_target[2].u_target.executions;
      3: return g_target[3].u_target.executions;
      4: return g_target[4].u_target.executions;
      5: return g_target[5].u_target.executions;
      6: return g_target[6].u_target.executions;
      default: return g_target[7].u_target.executions;
    endcase
  endfunction

  // SEQUENCE

  logic [31:0] rdata;
  int          count_before;

  // Resets are held for six cycles of the slower clock
  real hold_ns;
  int  slow_delay;

  task automatic pulse_rst();
    rst_n <= 1'b0;
    #(hold_ns);
    @(negedge clk_reg);
    rst_n <= 1'b1;
  endtask

  task automatic hold_rst_reg();
    rst_reg_n   <= 1'b0;
    reg_req     <= 1'b0;
    waiting_ack <= 1'b0;
    #(hold_ns);
    @(negedge clk_reg);
    rst_reg_n <= 1'b1;
  endtask

  initial begin
    for (int n = 0; n < 8; n++)
      delay[n] = 3;
    #0.1;
    hold_ns    = 6.0 * ((clk_ns > clk_reg_ns) ? clk_ns : clk_reg_ns);
    slow_delay = int'(150.0 / clk_ns) + 3;

    // power-up reset of both domains
    idle(6);
    rst_n     <= 1'b1;
    rst_reg_n <= 1'b1;
    idle(6);

    // plain accesses to the top, the partitions and an absent partition
    access(1'b0, 16'h0000, 32'd0, rdata);
    expect_equal("ID", rdata, 32'h5E0A_0001);
    $display("reg_req to reg_ack, top register read: %0d ns; cmd_valid to rsp_valid: %0d cycles",
             latency_ns, cfg_round_trip);
    write_word(16'h0004, 32'h1234_5678);
    check_word(16'h0004, 32'h1234_5678);
    check_word(16'h0014, 32'h0000_0011);
    check_word(16'h0020, 32'h0000_0044);
    check_word(16'h0034, 32'h0000_4006);
    count_before = executions(2);
    write_word(16'h3014, 32'hCAFE_F00D);
    access(1'b0, 16'h3014, 32'd0, rdata);
    expect_equal("partition 2 word 5", rdata, 32'hCAFE_F00D);
    $display("reg_req to reg_ack, partition register read: %0d ns; cmd_valid to rsp_valid: %0d cycles",
             latency_ns, cfg_round_trip);
    if (executions(2) != count_before + 2)
      fail_check("partition 2 did not see exactly two accesses");
    for (int n = 0; n < 8; n++)
      check_word(16'((n + 1) << 12) | 16'h0008, 32'h1000_0000 * (n + 1) + 32'd2);
    check_word(16'h9000, 32'd0);
    check_word(16'hF03C, 32'd0);
    write_word(16'hA000, 32'hFFFF_FFFF);

    // an access raised in the first cycle after rst_n alone ends
    @(negedge clk_reg);
    pulse_rst();
    raise(1'b1, 16'h0004, 32'h1111_2222);
    @(negedge clk_reg);
    wait_ack(rdata);
    expect_equal("write response in the first cycle after rst_n", rdata, 32'd0);
    drop_and_wait();
    check_word(16'h0004, 32'h1111_2222);
    write_word(16'h1004, 32'h0101_0101);
    check_word(16'h1004, 32'h0101_0101);

    // an access raised in the first cycle after rst_reg_n alone ends
    @(negedge clk_reg);
    hold_rst_reg();
    raise(1'b1, 16'h2008, 32'h0202_0202);
    @(negedge clk_reg);
    wait_ack(rdata);
    expect_equal("write response in the first cycle after rst_reg_n", rdata, 32'd0);
    drop_and_wait();
    check_word(16'h2008, 32'h0202_0202);
    check_word(16'h0004, 32'h1111_2222);

    // rst_n alone while a slow write waits for its acknowledge: the held request runs
    // again once both domains are out of reset and is acknowledged once
    delay[4] = slow_delay;
    @(negedge clk_reg);
    raise(1'b1, 16'h500C, 32'hAAAA_5555);
    idle(3);
    pulse_rst();
    count_before = executions(4);
    wait_ack(rdata);
    expect_equal("write response after rst_n", rdata, 32'd0);
    drop_and_wait();
    if (executions(4) != count_before + 1)
      fail_check("held write was not run exactly once after rst_n");
    delay[4] = 3;
    check_word(16'h500C, 32'hAAAA_5555);

    // rst_n alone after the acknowledge, with reg_req still high: nothing runs again
    count_before = executions(1);
    @(negedge clk_reg);
    raise(1'b1, 16'h2008, 32'h3C3C_3C3C);
    @(negedge clk_reg);
    wait_ack(rdata);
    pulse_rst();
    idle(30);
    if (!reg_ack)
      fail_check("reg_ack fell at a reset of clk alone while reg_req was high");
    drop_and_wait();
    if (executions(1) != count_before + 1)
      fail_check("acknowledged write ran again after rst_n");
    check_word(16'h2008, 32'h2000_0002);

    // rst_reg_n alone while a slow read is in flight: the host drops its request in reset
    // and raises a read of another register in the first cycle after. It must get that
    // register's value and never the old read's, which finishes later on the cfg bus.
    delay[5] = slow_delay;
    write_word(16'h0004, 32'h5C5C_5C5C);
    count_before = executions(5);
    @(negedge clk_reg);
    raise(1'b0, 16'h6004, 32'd0);
    idle(3);
    hold_rst_reg();
    raise(1'b0, 16'h0004, 32'd0);
    @(negedge clk_reg);
    wait_ack(rdata);
    expect_equal("first read after rst_reg_n", rdata, 32'h5C5C_5C5C);
    drop_and_wait();

    // the same with a write to the slow partition, which must wait for the old access
    @(negedge clk_reg);
    raise(1'b0, 16'h6004, 32'd0);
    idle(3);
    hold_rst_reg();
    raise(1'b1, 16'h6008, 32'h7777_8888);
    @(negedge clk_reg);
    wait_ack(rdata);
    expect_equal("first write after rst_reg_n", rdata, 32'd0);
    drop_and_wait();
    delay[5] = 3;
    check_word(16'h6008, 32'h7777_8888);
    if (executions(5) < count_before + 2 || executions(5) > count_before + 4)
      fail_check("partition 5 did not see the write and the read-back, and at most the two old reads");

    // rst_reg_n alone after the acknowledge: reg_ack drops and the next access is normal
    @(negedge clk_reg);
    raise(1'b0, 16'h0000, 32'd0);
    @(negedge clk_reg);
    wait_ack(rdata);
    hold_rst_reg();
    idle(2);
    if (reg_ack)
      fail_check("reg_ack still high after a reset of clk_reg");
    check_word(16'h0000, 32'h5E0A_0001);

    // rst_n alone at every offset from a request's rise over four clk_reg cycles: each
    // request is acknowledged exactly once, never in reset (checked by the monitor)
    for (int step = 0; step < 32; step++) begin
      @(negedge clk_reg);
      raise(1'b0, 16'h0000, 32'd0);
      #(step * clk_reg_ns / 8.0);
      pulse_rst();
      wait_ack(rdata);
      expect_equal("read with rst_n in flight", rdata, 32'h5E0A_0001);
      drop_and_wait();
    end

    // rst_reg_n alone at every offset from a request's rise, followed by a read of
    // another register raised in the first cycle after
    write_word(16'h0004, 32'h0BAD_CAFE);
    for (int step = 0; step < 32; step++) begin
      @(negedge clk_reg);
      raise(1'b0, 16'h7000, 32'd0);
      #(step * clk_reg_ns / 8.0);
      hold_rst_reg();
      raise(1'b0, 16'h0004, 32'd0);
      @(negedge clk_reg);
      wait_ack(rdata);
      expect_equal("read raised as rst_reg_n ends", rdata, 32'h0BAD_CAFE);
      drop_and_wait();
    end

    // back-to-back accesses
    for (int i = 0; i < 8; i++)
      write_word(16'((i + 1) << 12), 32'h0F0F_0000 + 32'(i));
    for (int i = 0; i < 8; i++)
      check_word(16'((i + 1) << 12), 32'h0F0F_0000 + 32'(i));

    idle(10);
    if (errors != 0)
      $fatal(1, "BENCH FAIL (%0d errors)", errors);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG

  initial begin
    #200us;
    $fatal(1, "BENCH FAIL (watchdog)");
  end

endmodule
