// Partition register file testbench: ERROR_PEAK and the plain words around it, cycle by cycle.
module regs_peak_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK

  logic clk = 1'b0;

  always begin
    #0.4705 clk = ~clk;
  end

  // DESIGN UNDER TEST

  logic        rst_n = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = 10'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic [6:0]  status = 7'd0;      // in STATUS bit order
  logic [19:0] err_level = 20'd0;
  logic [5:0]  events = 6'd0;      // in counter order, SOLVE_COUNT first

  logic [7:0]  control;
  logic        restart;
  logic [15:0] modulus;
  logic [3:0]  step_shift;
  logic [3:0]  mean_shift;
  logic [3:0]  phase_gain;
  logic [3:0]  freq_gain;
  logic [19:0] revert_level;
  logic [23:0] pivot_level;
  logic [15:0] holdoff;
  logic        inject_enable;
  logic [1:0]  inject_select;
  logic        tap_req;
  logic        tap_write;
  logic [4:0]  tap_word;
  logic [45:0] tap_wdata;

  sc_regs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_rdata     (cfg_rdata),
    .locked        (status[0]),
    .window_full   (status[1]),
    .sweep_busy    (status[2]),
    .solver_busy   (status[3]),
    .ls_loaded     (status[4]),
    .swapped       (status[5]),
    .init_busy     (status[6]),
    .err_level     (err_level),
    .solve_accept  (events[0]),
    .solve_discard (events[1]),
    .revert        (events[2]),
    .sweep_done    (events[3]),
    .grid_fault    (events[4]),
    .mismatch      (events[5]),
    .tap_ack       (1'b0),
    .tap_rdata     (46'd0),
    .ctrl_run      (control[0]),
    .ctrl_blind_en (control[1]),
    .ctrl_ls_en    (control[2]),
    .ctrl_delay_x  (control[3]),
    .ctrl_delay_y  (control[4]),
    .ctrl_force_ls (control[5]),
    .ctrl_hold_fir (control[6]),
    .ctrl_qpsk     (control[7]),
    .restart       (restart),
    .modulus       (modulus),
    .step_shift    (step_shift),
    .mean_shift    (mean_shift),
    .phase_gain    (phase_gain),
    .freq_gain     (freq_gain),
    .revert_level  (revert_level),
    .pivot_level   (pivot_level),
    .holdoff       (holdoff),
    .inject_enable (inject_enable),
    .inject_select (inject_select),
    .tap_req       (tap_req),
    .tap_write     (tap_write),
    .tap_word      (tap_word),
    .tap_wdata     (tap_wdata)
  );

  // WORDS

  localparam logic [9:0] WORD_CTRL           = 10'h000;
  localparam logic [9:0] WORD_MODULUS        = 10'h001;
  localparam logic [9:0] WORD_SHIFTS         = 10'h002;
  localparam logic [9:0] WORD_REVERT_LEVEL   = 10'h003;
  localparam logic [9:0] WORD_PIVOT_LEVEL    = 10'h004;
  localparam logic [9:0] WORD_HOLDOFF        = 10'h005;
  localparam logic [9:0] WORD_STATUS         = 10'h008;
  localparam logic [9:0] WORD_SOLVE_COUNT    = 10'h009;
  localparam logic [9:0] WORD_MISMATCH_COUNT = 10'h00E;
  localparam logic [9:0] WORD_ERROR_LEVEL    = 10'h00F;
  localparam logic [9:0] WORD_BIST_INJECT    = 10'h010;
  localparam logic [9:0] WORD_ERROR_PEAK     = 10'h011;
  localparam logic [9:0] WORD_UNMAPPED       = 10'h012;

  localparam int LEVEL_MAX = 8192;

  // MODEL
  // err_level keeps bits [19:14] at zero in the design, and the peak that such a level
  // leaves is not defined. peak_known therefore falls while the bench drives those bits,
  // so that only bits [31:14] of a read are checked, and rises again at the next clear or
  // rst_n.

  logic [7:0]  model_control;
  logic [15:0] model_modulus;
  logic [31:0] model_shifts;
  logic [19:0] model_revert_level;
  logic [23:0] model_pivot_level;
  logic [15:0] model_holdoff;
  logic [2:0]  model_inject;
  logic [31:0] model_count [6];
  logic [13:0] model_peak;
  logic        peak_known;
  logic        model_restart;
  logic        model_lost;

  task automatic reset_model();
    model_control      = 8'h07;
    model_modulus      = 16'd2016;
    model_shifts       = 32'h0804_060A;
    model_revert_level = 20'hF_FFFF;
    model_pivot_level  = 24'd16;
    model_holdoff      = 16'd256;
    model_inject       = 3'd0;
    for (int i = 0; i < 6; i++)
      model_count[i] = 32'd0;
    model_peak = 14'd0;
    peak_known = 1'b1;
  endtask

  // Value of a word as held before the edge that takes the read
  function automatic logic [31:0] model_read(input logic [9:0] addr);
    case (addr)
      10'h000: return {24'd0, model_control};
      10'h001: return {16'd0, model_modulus};
      10'h002: return model_shifts;
      10'h003: return {12'd0, model_revert_level};
      10'h004: return {8'd0, model_pivot_level};
      10'h005: return {16'd0, model_holdoff};
      10'h008: return {24'd0, model_lost, status};
      10'h009: return model_count[0];
      10'h00A: return model_count[1];
      10'h00B: return model_count[2];
      10'h00C: return model_count[3];
      10'h00D: return model_count[4];
      10'h00E: return model_count[5];
      10'h00F: return {12'd0, err_level};
      10'h010: return {29'd0, model_inject};
      10'h011: return {18'd0, model_peak};
      default: return 32'd0;
    endcase
  endfunction

  task automatic model_write(input logic [9:0] addr, input logic [31:0] data);
    case (addr)
      10'h000: model_control = data[7:0];
      10'h001: model_modulus = data[15:0];
      10'h002: model_shifts = data & 32'h0F0F_0F0F;
      10'h003: model_revert_level = data[19:0];
      10'h004: model_pivot_level = data[23:0];
      10'h005: model_holdoff = data[15:0];
      10'h010: model_inject = data[2:0];
      default: ;
    endcase
  endtask

  // One clock edge of the model, from the inputs of the cycle before it
  task automatic model_edge();
    if (!rst_n) begin
      reset_model();
    end else begin
      for (int i = 0; i < 6; i++)
        if (events[i])
          model_count[i] = model_count[i] + 32'd1;
      if (cfg_valid && cfg_write)
        model_write(cfg_addr, cfg_wdata);
      if (cfg_valid && cfg_write && cfg_addr == WORD_ERROR_PEAK) begin
        model_peak = 14'd0;
        peak_known = 1'b1;
      end else if (err_level[19:14] != 6'd0) begin
        peak_known = 1'b0;
      end else if (err_level[13:0] > model_peak) begin
        model_peak = err_level[13:0];
      end
    end
    model_restart = rst_n & cfg_valid & cfg_write & (cfg_addr == WORD_CTRL) & cfg_wdata[8];
    model_lost    = ~status[0] | (model_lost & ~(rst_n & cfg_valid & ~cfg_write & (cfg_addr == WORD_STATUS)));
  endtask

  // CHECKS

  int errors = 0;
  int cycle = 0;
  int peak_reads = 0;
  int peak_clears = 0;
  int write_meets_rise = 0;
  int read_meets_rise = 0;
  int resets = 0;

  task automatic fail_check(input string message);
    errors++;
    if (errors <= 20)
      $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic check_outputs();
    if (control !== model_control)
      fail_check($sformatf("ctrl outputs 0x%02h, expected 0x%02h", control, model_control));
    if (restart !== model_restart)
      fail_check($sformatf("restart %b, expected %b", restart, model_restart));
    if (modulus !== model_modulus)
      fail_check($sformatf("modulus %0d, expected %0d", modulus, model_modulus));
    if ({4'd0, freq_gain, 4'd0, phase_gain, 4'd0, mean_shift, 4'd0, step_shift} !== model_shifts)
      fail_check("shift outputs differ from SHIFTS");
    if (revert_level !== model_revert_level)
      fail_check($sformatf("revert_level 0x%05h, expected 0x%05h", revert_level, model_revert_level));
    if (pivot_level !== model_pivot_level)
      fail_check($sformatf("pivot_level %0d, expected %0d", pivot_level, model_pivot_level));
    if (holdoff !== model_holdoff)
      fail_check($sformatf("holdoff %0d, expected %0d", holdoff, model_holdoff));
    if ({inject_select, inject_enable} !== model_inject)
      fail_check($sformatf("inject outputs %0d, expected %0d", {inject_select, inject_enable}, model_inject));
    if (tap_req !== 1'b0)
      fail_check("tap_req raised with no tap word access");
  endtask

  // ONE CYCLE
  // The bench sets the inputs after a falling edge, and step() works out the response to
  // them, moves the model over the rising edge and checks the outputs at the next falling
  // edge. A counter read may return the count before or after an event of its own cycle.

  logic [31:0] last_rdata;

  task automatic step();
    logic        want_ready;
    logic        peak_read;
    logic        high_bits_only;
    logic [31:0] want_rdata;
    logic [31:0] other_rdata;

    want_ready     = rst_n & cfg_valid;
    peak_read      = want_ready & ~cfg_write & (cfg_addr == WORD_ERROR_PEAK);
    high_bits_only = peak_read & ~peak_known;
    want_rdata     = 32'd0;
    other_rdata    = 32'd0;
    if (want_ready && !cfg_write) begin
      want_rdata  = model_read(cfg_addr);
      other_rdata = want_rdata;
      if (cfg_addr >= WORD_SOLVE_COUNT && cfg_addr <= WORD_MISMATCH_COUNT)
        other_rdata = want_rdata + 32'(events[3'(cfg_addr - WORD_SOLVE_COUNT)]);
    end

    if (rst_n && cfg_valid && cfg_addr == WORD_ERROR_PEAK && peak_known && err_level[13:0] > model_peak) begin
      if (cfg_write)
        write_meets_rise++;
      else
        read_meets_rise++;
    end
    if (rst_n && cfg_valid && cfg_write && cfg_addr == WORD_ERROR_PEAK)
      peak_clears++;
    if (peak_read)
      peak_reads++;

    model_edge();
    @(negedge clk);
    cycle++;

    check_outputs();
    if (cfg_ready !== want_ready)
      fail_check($sformatf("cfg_ready %b, expected %b", cfg_ready, want_ready));
    if (want_ready) begin
      last_rdata = cfg_rdata;
      if (high_bits_only) begin
        if (cfg_rdata[31:14] !== 18'd0)
          fail_check($sformatf("ERROR_PEAK read 0x%08h, bits [31:14] not zero", cfg_rdata));
      end else if (cfg_rdata !== want_rdata && cfg_rdata !== other_rdata) begin
        fail_check($sformatf("%s word 0x%03h: 0x%08h, expected 0x%08h", cfg_write ? "write response," : "read of",
                             cfg_addr, cfg_rdata, want_rdata));
      end
    end
  endtask

  // REQUESTS

  task automatic idle(input int cycles);
    cfg_valid = 1'b0;
    repeat (cycles) step();
  endtask

  task automatic read_word(input logic [9:0] addr);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = addr;
    cfg_wdata = $urandom();
    step();
    cfg_valid = 1'b0;
  endtask

  task automatic write_word(input logic [9:0] addr, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = addr;
    cfg_wdata = data;
    step();
    cfg_valid = 1'b0;
  endtask

  // A read whose value is also given here, beside the model's
  task automatic expect_read(input logic [9:0] addr, input logic [31:0] wanted, input string what);
    read_word(addr);
    if (last_rdata !== wanted)
      fail_check($sformatf("%s: word 0x%03h read 0x%08h, expected 0x%08h", what, addr, last_rdata, wanted));
  endtask

  task automatic expect_peak(input int level, input int wanted, input string what);
    err_level = 20'(level);
    expect_read(WORD_ERROR_PEAK, 32'(wanted), what);
  endtask

  // RANDOM TRAFFIC

  function automatic logic [19:0] next_level(input logic [19:0] level);
    int pick;
    int value;
    pick = $urandom_range(99);
    if (pick < 4)
      value = $urandom_range(LEVEL_MAX);
    else if (pick < 5)
      value = LEVEL_MAX;
    else if (pick < 6)
      value = 0;
    else
      value = int'(level) + int'($urandom_range(600)) - 300;
    if (value < 0)
      value = 0;
    if (value > LEVEL_MAX)
      value = LEVEL_MAX;
    return 20'(value);
  endfunction

  function automatic logic [9:0] random_word();
    int pick;
    pick = $urandom_range(99);
    if (pick < 35)
      return WORD_ERROR_PEAK;
    if (pick < 45)
      return WORD_ERROR_LEVEL;
    if (pick < 52)
      return WORD_BIST_INJECT;
    if (pick < 58)
      return WORD_UNMAPPED;
    if (pick < 94)
      return 10'($urandom_range(31));
    case ($urandom_range(3))
      0: return 10'h211;
      1: return 10'h091;
      2: return 10'h140;
      default: return 10'h3FF;
    endcase
  endfunction

  // Random levels, status, events, requests and an rst_n now and then
  task automatic random_traffic(input int cycles, input int request_percent, input int reset_per_mille);
    for (int i = 0; i < cycles; i++) begin
      err_level = next_level(err_level);
      if ($urandom_range(99) < 5)
        status = 7'($urandom());
      for (int e = 0; e < 6; e++)
        events[e] = ($urandom_range(99) < 10);
      if (rst_n && $urandom_range(999) < reset_per_mille) begin
        rst_n = 1'b0;
        resets++;
      end else if (!rst_n && $urandom_range(1) == 0) begin
        rst_n = 1'b1;
      end
      cfg_valid = ($urandom_range(99) < request_percent);
      cfg_write = ($urandom_range(99) < 30);
      cfg_addr  = random_word();
      cfg_wdata = $urandom();
      step();
    end
    cfg_valid = 1'b0;
    events    = 6'd0;
    rst_n     = 1'b1;
  endtask

  // SEQUENCE

  int          seed = 1;
  logic [31:0] clear_values [4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_3FFF, 32'h8000_0001};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_model();
    model_restart = 1'b0;

    // power-up reset, then every word at its reset value
    // locked is low in reset, as in the partition, so STATUS.lock_lost reads 1 after it.
    status    = 7'b101_0010;
    err_level = 20'd0;
    idle(4);
    rst_n  = 1'b1;
    status = 7'b101_0011;
    expect_peak(0, 0, "ERROR_PEAK in the first cycle after rst_n");
    expect_read(WORD_CTRL, 32'h0000_0007, "CTRL reset");
    expect_read(WORD_MODULUS, 32'd2016, "MODULUS reset");
    expect_read(WORD_SHIFTS, 32'h0804_060A, "SHIFTS reset");
    expect_read(WORD_REVERT_LEVEL, 32'h000F_FFFF, "REVERT_LEVEL reset");
    expect_read(WORD_PIVOT_LEVEL, 32'd16, "PIVOT_LEVEL reset");
    expect_read(WORD_HOLDOFF, 32'd256, "HOLDOFF reset");
    expect_read(WORD_STATUS, 32'h0000_00D3, "STATUS");
    for (int w = 9; w <= 14; w++)
      expect_read(10'(w), 32'd0, "counter reset");
    expect_read(WORD_ERROR_LEVEL, 32'd0, "ERROR_LEVEL reset");
    expect_read(WORD_BIST_INJECT, 32'd0, "BIST_INJECT reset");
    expect_read(WORD_ERROR_PEAK, 32'd0, "ERROR_PEAK reset");
    for (int w = 6; w <= 7; w++)
      expect_read(10'(w), 32'd0, "unmapped word");
    for (int w = 18; w <= 31; w++)
      expect_read(10'(w), 32'd0, "unmapped word");

    // the peak follows a rising level and holds while it falls
    for (int level = 100; level <= 3000; level += 100)
      expect_peak(level, level - 100, "rising level, peak one cycle behind");
    for (int level = 2900; level >= 0; level -= 290)
      expect_peak(level, 3000, "falling level, peak held");
    err_level = 20'd1500;
    idle(5);
    expect_peak(1500, 3000, "lower bump, peak held");
    err_level = 20'(LEVEL_MAX);
    idle(1);
    expect_peak(200, LEVEL_MAX, "peak at the top of the level's range");
    expect_peak(200, LEVEL_MAX, "peak at the top of the level's range, held");

    // a write of any value clears it, it reads 0 right after and then follows the level
    foreach (clear_values[i]) begin
      err_level = 20'd500;
      write_word(WORD_ERROR_PEAK, clear_values[i]);
      expect_peak(600, 0, "first read after a clear");
      expect_peak(400, 600, "second read after a clear");
      expect_peak(400, 600, "third read after a clear");
      err_level = 20'd7000;
      idle(1);
      expect_peak(0, 7000, "level after a clear");
    end

    // a write meets a higher level in the same cycle: the write wins
    err_level = 20'd0;
    write_word(WORD_ERROR_PEAK, 32'd0);
    expect_peak(1000, 0, "read after a clear at level 0");
    expect_peak(1000, 1000, "peak at level 1000");
    err_level = 20'd5000;
    write_word(WORD_ERROR_PEAK, 32'h0000_1FFF);
    expect_peak(200, 0, "write against a rising level");
    expect_peak(100, 200, "level of the next cycle taken");
    expect_peak(0, 200, "level of the write's cycle never taken");

    // a read meets a rising level in the same cycle: the read returns the value before the edge
    expect_peak(4000, 200, "read against a rising level");
    expect_peak(4000, 4000, "the level now seen");
    expect_peak(4001, 4000, "read against a rise of one");
    expect_peak(0, 4001, "after a rise of one");

    // bits above the level's width
    // The design keeps err_level[19:14] at zero, so the peak's low bits are not checked while
    // they are driven, and only bits [31:14] of the read must be zero.
    for (int i = 0; i < 64; i++) begin
      err_level = (20'(i) << 14) | 20'($urandom_range(LEVEL_MAX));
      if (i % 2 == 0)
        read_word(WORD_ERROR_PEAK);
      else
        read_word(WORD_ERROR_LEVEL);
    end
    err_level = 20'hF_FFFF;
    read_word(WORD_ERROR_PEAK);
    expect_read(WORD_ERROR_LEVEL, 32'h000F_FFFF, "ERROR_LEVEL with every level bit set");
    read_word(WORD_ERROR_PEAK);
    if (last_rdata[31:14] !== 18'd0)
      fail_check("ERROR_PEAK bits [31:14] not zero with err_level at 0xFFFFF");
    err_level = 20'd0;
    write_word(WORD_ERROR_PEAK, 32'hFFFF_FFFF);
    expect_peak(2500, 0, "clear after the out-of-range levels");
    expect_peak(2500, 2500, "peak at level 2500");

    // writes to other words, the one-bit neighbours of 0x011 among them, leave the peak
    err_level = 20'd3000;
    write_word(WORD_ERROR_LEVEL, 32'd0);
    write_word(WORD_BIST_INJECT, 32'h0000_0005);
    write_word(WORD_UNMAPPED, 32'hFFFF_FFFF);
    write_word(10'h013, 32'hFFFF_FFFF);
    write_word(10'h015, 32'hFFFF_FFFF);
    write_word(10'h019, 32'hFFFF_FFFF);
    write_word(WORD_MODULUS, 32'h0000_1234);
    write_word(10'h031, 32'hFFFF_FFFF);
    write_word(10'h051, 32'hFFFF_FFFF);
    write_word(10'h091, 32'hFFFF_FFFF);
    write_word(10'h211, 32'hFFFF_FFFF);
    err_level = 20'd10;
    expect_read(WORD_ERROR_PEAK, 32'd3000, "peak after writes to other words");
    expect_read(WORD_BIST_INJECT, 32'h0000_0005, "BIST_INJECT");
    expect_read(WORD_UNMAPPED, 32'd0, "word 0x012");
    expect_read(WORD_MODULUS, 32'h0000_1234, "MODULUS");
    err_level = 20'd1234;
    expect_read(WORD_ERROR_LEVEL, 32'd1234, "ERROR_LEVEL");
    write_word(WORD_BIST_INJECT, 32'hFFFF_FFF8);
    expect_read(WORD_BIST_INJECT, 32'd0, "BIST_INJECT reserved bits");
    write_word(WORD_BIST_INJECT, 32'h0000_0003);
    expect_read(WORD_BIST_INJECT, 32'h0000_0003, "BIST_INJECT");
    expect_read(WORD_ERROR_PEAK, 32'd3000, "peak after the other words' accesses");

    // rst_n in mid-traffic, then a read and a write in the first cycle after it
    random_traffic(40, 70, 0);
    err_level = 20'd8000;
    idle(1);
    rst_n = 1'b0;
    resets++;
    err_level = 20'd6000;
    read_word(WORD_ERROR_PEAK);
    write_word(WORD_CTRL, 32'h0000_01FF);
    read_word(WORD_ERROR_LEVEL);
    rst_n = 1'b1;
    expect_peak(2500, 0, "ERROR_PEAK in the first cycle after rst_n in mid-traffic");
    expect_peak(2000, 2500, "peak after rst_n");
    expect_read(WORD_CTRL, 32'h0000_0007, "CTRL after rst_n");
    random_traffic(40, 70, 0);
    rst_n = 1'b0;
    resets++;
    err_level = 20'd6000;
    idle(1);
    rst_n = 1'b1;
    err_level = 20'd3000;
    write_word(WORD_ERROR_PEAK, 32'd1);
    expect_peak(700, 0, "read after a write in the first cycle after rst_n");
    expect_peak(0, 700, "peak after that write");
    rst_n = 1'b0;
    resets++;
    write_word(WORD_ERROR_PEAK, 32'd0);
    rst_n = 1'b1;
    expect_peak(100, 0, "peak after a write during rst_n");
    expect_peak(100, 100, "peak at level 100");

    // random phase
    err_level = 20'd0;
    random_traffic(6000, 60, 2);

    idle(4);
    $display("%0d cycles, %0d ERROR_PEAK reads, %0d clears, %0d writes and %0d reads meeting a rising level, %0d resets",
             cycle, peak_reads, peak_clears, write_meets_rise, read_meets_rise, resets);
    if (write_meets_rise == 0 || read_meets_rise == 0)
      fail_check("random phase did not reach both meetings of a request and a rising level");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL, %0d mismatches", errors);
      $error("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG

  initial begin
    #100us;
    $fatal(1, "BENCH FAIL (watchdog)");
  end

endmodule
