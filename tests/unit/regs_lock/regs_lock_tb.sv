// Partition register file testbench: STATUS.lock_lost and the requests around word 0x008, cycle by cycle.
module regs_lock_tb;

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
  logic        locked = 1'b0;
  logic [5:0]  status_rest = 6'd0;  // STATUS bits [6:1]
  logic        tap_ack = 1'b0;
  logic [45:0] tap_rdata = 46'd0;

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
    .locked        (locked),
    .window_full   (status_rest[0]),
    .sweep_busy    (status_rest[1]),
    .solver_busy   (status_rest[2]),
    .ls_loaded     (status_rest[3]),
    .swapped       (status_rest[4]),
    .init_busy     (status_rest[5]),
    .err_level     (20'd0),
    .solve_accept  (1'b0),
    .solve_discard (1'b0),
    .revert        (1'b0),
    .sweep_done    (1'b0),
    .grid_fault    (1'b0),
    .mismatch      (1'b0),
    .tap_ack       (tap_ack),
    .tap_rdata     (tap_rdata),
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
  // The one-bit neighbours of 0x008 are CTRL, three counters, four unmapped words and TAP_I of tap word 4.

  localparam logic [9:0] WORD_CTRL   = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h008;
  localparam logic [9:0] WORD_TAP_I4 = 10'h108;
  localparam logic [9:0] WORD_TAP_Q4 = 10'h109;

  localparam int NEIGHBOURS = 10;

  logic [9:0] neighbours [NEIGHBOURS] = '{10'h009, 10'h00A, 10'h00C, 10'h000, 10'h018, 10'h028, 10'h048, 10'h088,
                                          10'h108, 10'h208};

  // MODEL
  // The events and err_level stay at zero, so the counters, ERROR_LEVEL and ERROR_PEAK read 0. The host side of a
  // tap access is kept here: tap_ack comes tap_delay cycles after the cycle that follows the start.

  logic [7:0]  model_control;
  logic        model_lost;
  logic        tap_busy;
  logic        tap_is_write;
  logic        tap_is_q;
  int          tap_wait;
  int          tap_delay;
  logic [31:0] model_rdata;

  function automatic logic tap_access(input logic valid, input logic write, input logic [9:0] addr);
    return valid & (addr[9:6] == 4'b0100) & ~(write & ~addr[0]);
  endfunction

  function automatic logic [31:0] model_read(input logic [9:0] addr);
    case (addr)
      10'h000: return {24'd0, model_control};
      10'h008: return {24'd0, model_lost, status_rest, locked};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] tap_value(input logic q_part, input logic [45:0] data);
    logic [22:0] part;
    part = q_part ? data[45:23] : data[22:0];
    return {{9{part[22]}}, part};
  endfunction

  // CHECKS

  int errors = 0;
  int cycle = 0;
  int status_reads = 0;
  int reads_of_one = 0;
  int reads_meeting_loss = 0;
  int writes_of_one = 0;
  int reads_at_tap_finish = 0;
  int reads_in_reset = 0;
  int neighbour_accesses = 0;
  int tap_accesses = 0;
  int resets = 0;

  task automatic fail_check(input string message);
    errors++;
    if (errors <= 20)
      $error("cycle %0d: %s", cycle, message);
  endtask

  // ONE CYCLE
  // The bench sets the inputs after a falling edge, and step() drives tap_ack, works out the response, moves the
  // model over the rising edge and checks the outputs at the next falling edge.

  logic [31:0] last_rdata;
  logic        last_ready;

  task automatic step();
    logic want_ready;
    logic tap_finish;
    logic tap_start;
    logic plain_done;
    logic status_read;

    tap_ack = 1'b0;
    if (tap_busy && tap_wait == 0) begin
      tap_ack   = 1'b1;
      tap_rdata = 46'({$urandom(), $urandom()});
    end

    tap_finish  = tap_busy & tap_ack;
    tap_start   = tap_access(cfg_valid, cfg_write, cfg_addr);
    plain_done  = cfg_valid & ~tap_start;
    status_read = rst_n & ~tap_finish & cfg_valid & ~cfg_write & (cfg_addr == WORD_STATUS);
    want_ready  = rst_n & (plain_done | tap_finish);

    if (status_read) begin
      status_reads++;
      if (model_lost === 1'b1)
        reads_of_one++;
      if (!locked)
        reads_meeting_loss++;
    end
    if (cfg_valid && !cfg_write && cfg_addr == WORD_STATUS) begin
      if (!rst_n)
        reads_in_reset++;
      else if (tap_finish)
        reads_at_tap_finish++;
    end
    if (rst_n && cfg_valid && cfg_write && cfg_addr == WORD_STATUS && model_lost === 1'b1)
      writes_of_one++;
    if (rst_n && cfg_valid && cfg_addr != WORD_STATUS && model_lost === 1'b1)
      neighbour_accesses++;
    if (rst_n && tap_start)
      tap_accesses++;

    // response of this edge
    if (!rst_n)
      model_rdata = 32'd0;
    else if (tap_finish)
      model_rdata = tap_is_write ? 32'd0 : tap_value(tap_is_q, tap_rdata);
    else if (plain_done)
      model_rdata = cfg_write ? 32'd0 : model_read(cfg_addr);

    // state after this edge
    model_lost = ~locked | (model_lost & ~status_read);
    if (!rst_n) begin
      model_control = 8'h07;
      tap_busy      = 1'b0;
    end else begin
      if (cfg_valid && cfg_write && cfg_addr == WORD_CTRL)
        model_control = cfg_wdata[7:0];
      if (tap_start) begin
        tap_busy     = 1'b1;
        tap_is_write = cfg_write;
        tap_is_q     = cfg_addr[0];
        tap_wait     = tap_delay;
      end else if (tap_ack) begin
        tap_busy = 1'b0;
      end else if (tap_busy) begin
        tap_wait--;
      end
    end

    @(negedge clk);
    cycle++;
    last_ready = cfg_ready;
    last_rdata = cfg_rdata;

    if (cfg_ready !== want_ready)
      fail_check($sformatf("cfg_ready %b, expected %b", cfg_ready, want_ready));
    if (want_ready && cfg_rdata !== model_rdata)
      fail_check($sformatf("response 0x%08h, expected 0x%08h", cfg_rdata, model_rdata));
  endtask

  // REQUESTS

  task automatic idle(input int cycles);
    cfg_valid = 1'b0;
    repeat (cycles) step();
  endtask

  task automatic request(input logic write, input logic [9:0] addr, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    step();
    cfg_valid = 1'b0;
  endtask

  task automatic read_word(input logic [9:0] addr);
    request(1'b0, addr, $urandom());
  endtask

  // A STATUS read whose lock_lost is also given here, beside the model's
  task automatic expect_status(input logic lost, input string what);
    logic [31:0] wanted;
    wanted = {24'd0, lost, status_rest, locked};
    read_word(WORD_STATUS);
    if (last_ready !== 1'b1 || last_rdata !== wanted)
      fail_check($sformatf("%s: STATUS read 0x%08h, expected 0x%08h", what, last_rdata, wanted));
  endtask

  // A tap word access and the cycles up to its response
  task automatic tap_request(input logic write, input logic [9:0] addr);
    request(write, addr, $urandom());
    while (tap_busy)
      step();
  endtask

  task automatic lose_lock(input int cycles);
    locked = 1'b0;
    idle(cycles);
    locked = 1'b1;
  endtask

  // RANDOM TRAFFIC

  function automatic logic [9:0] random_word();
    int pick;
    pick = $urandom_range(99);
    if (pick < 45)
      return WORD_STATUS;
    if (pick < 85)
      return neighbours[$urandom_range(NEIGHBOURS - 1)];
    if (pick < 95)
      return WORD_TAP_Q4;
    return 10'($urandom_range(31, 17));  // ERROR_PEAK and unmapped words
  endfunction

  // Lock drops now and then, a run of requests with tap accesses among them, and an rst_n now and then. In most
  // resets locked falls one cycle after rst_n, as the pilot tracker's register does. In the others it is random
  // throughout, which the partition never does but which the unit must follow exactly.
  task automatic random_traffic(input int cycles, input int request_percent, input int reset_per_mille);
    int   loss_left = 0;
    int   reset_left = 0;
    logic wild_reset = 1'b0;
    logic in_reset = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      if (reset_left > 0) begin
        reset_left--;
        rst_n = (reset_left == 0);
        if (rst_n)
          loss_left = $urandom_range(8);
      end else if ($urandom_range(999) < reset_per_mille) begin
        rst_n      = 1'b0;
        reset_left = $urandom_range(6, 1);
        wild_reset = ($urandom_range(9) == 0);
        resets++;
      end
      if (loss_left > 0)
        loss_left--;
      else if ($urandom_range(99) < 3)
        loss_left = $urandom_range(4, 1);
      if (!rst_n && wild_reset)
        locked = 1'($urandom_range(1));
      else if (!rst_n && in_reset)
        locked = 1'b0;
      else if (rst_n)
        locked = (loss_left == 0);
      in_reset = ~rst_n;
      if ($urandom_range(99) < 5)
        status_rest = 6'($urandom());
      tap_delay = $urandom_range(3);
      cfg_valid = ($urandom_range(99) < request_percent);
      cfg_write = ($urandom_range(99) < 25);
      cfg_addr  = random_word();
      cfg_wdata = $urandom();
      if (tap_busy && tap_access(cfg_valid, cfg_write, cfg_addr))
        cfg_addr = WORD_STATUS;
      step();
    end
    cfg_valid = 1'b0;
    rst_n     = 1'b1;
    locked    = 1'b1;
    while (tap_busy)
      step();
  endtask

  // SEQUENCE

  int          seed = 1;
  logic [31:0] write_values [4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0080, 32'hFFFF_FF7F};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_control = 8'h07;
    model_lost    = 1'bx;
    model_rdata   = 32'd0;
    tap_busy      = 1'b0;
    tap_is_write  = 1'b0;
    tap_is_q      = 1'b0;
    tap_wait      = 0;
    tap_delay     = 1;

    // power-up reset with locked low, a read in it, then the bit set and cleared by the first read
    status_rest = 6'b10_1001;
    idle(3);
    read_word(WORD_STATUS);
    idle(1);
    rst_n = 1'b1;
    idle(1);
    locked = 1'b1;
    expect_status(1'b1, "first read after power-up");
    expect_status(1'b0, "second read after power-up");
    expect_status(1'b0, "third read after power-up");

    // sticky over a recovery, cleared by the read that returns it
    lose_lock(1);
    idle(5);
    expect_status(1'b1, "after a one-cycle loss and recovery");
    expect_status(1'b0, "after that read");
    lose_lock(40);
    idle(1);
    expect_status(1'b1, "after a long loss and recovery");
    expect_status(1'b0, "after that read");
    lose_lock(2);
    idle(3);
    lose_lock(1);
    idle(2);
    expect_status(1'b1, "after two losses between reads");
    expect_status(1'b0, "after that read");

    // a read meeting a cycle with locked low returns the old value, and the set wins over its clear
    locked = 1'b0;
    expect_status(1'b0, "read in the first cycle of a loss, bit clear");
    locked = 1'b1;
    expect_status(1'b1, "read after a loss met by a read");
    expect_status(1'b0, "after that read");
    lose_lock(1);
    locked = 1'b0;
    expect_status(1'b1, "read in a loss, bit set");
    expect_status(1'b1, "read in the same loss, set again");
    locked = 1'b1;
    expect_status(1'b1, "read after the loss");
    expect_status(1'b0, "after that read");

    // a write of STATUS does nothing, whatever its data
    lose_lock(1);
    foreach (write_values[i]) begin
      request(1'b1, WORD_STATUS, write_values[i]);
      if (last_rdata !== 32'd0)
        fail_check("a write of STATUS returned data");
    end
    expect_status(1'b1, "after writes of STATUS, bit set");
    foreach (write_values[i])
      request(1'b1, WORD_STATUS, write_values[i]);
    expect_status(1'b0, "after writes of STATUS, bit clear");
    lose_lock(1);
    locked = 1'b0;
    request(1'b1, WORD_STATUS, 32'h0000_0080);
    locked = 1'b1;
    expect_status(1'b1, "after a write meeting a loss");
    expect_status(1'b0, "after that read");

    // the read must be valid: address and read held without cfg_valid
    lose_lock(1);
    cfg_write = 1'b0;
    cfg_addr  = WORD_STATUS;
    repeat (4) step();
    expect_status(1'b1, "after STATUS held on the bus without cfg_valid");
    expect_status(1'b0, "after that read");

    // reads of the one-bit neighbours of 0x008 and writes to them
    lose_lock(1);
    foreach (neighbours[i]) begin
      if (neighbours[i] == WORD_TAP_I4)
        tap_request(1'b0, neighbours[i]);
      else
        read_word(neighbours[i]);
    end
    expect_status(1'b1, "after reads of the neighbouring words");
    lose_lock(1);
    foreach (neighbours[i])
      request(1'b1, neighbours[i], 32'h0000_0080);
    expect_status(1'b1, "after writes to the neighbouring words");
    request(1'b1, WORD_CTRL, 32'h0000_0007);
    expect_status(1'b0, "after that read");

    // tap accesses and their responses
    lose_lock(1);
    for (int delay = 0; delay < 4; delay++) begin
      tap_delay = delay;
      tap_request(1'b0, WORD_TAP_I4);
      tap_request(1'b0, WORD_TAP_Q4);
      request(1'b1, WORD_TAP_I4, $urandom());
      tap_request(1'b1, WORD_TAP_Q4);
    end
    expect_status(1'b1, "after tap accesses");
    expect_status(1'b0, "after that read");

    // a STATUS read in the cycle of a tap response gets no response of its own and leaves the bit
    lose_lock(1);
    tap_delay = 0;
    read_word(WORD_TAP_Q4);
    read_word(WORD_STATUS);
    if (last_ready !== 1'b1 || last_rdata !== tap_value(1'b1, tap_rdata))
      fail_check("a STATUS read at a tap response changed the tap response");
    expect_status(1'b1, "after a STATUS read at a tap response");
    expect_status(1'b0, "after that read");
    tap_delay = 1;

    // every other STATUS bit follows its input
    for (int i = 0; i < 128; i++) begin
      {status_rest, locked} = 7'(i);
      read_word(WORD_STATUS);
    end
    locked = 1'b1;
    expect_status(1'b0, "after the walk through the other bits");
    for (int i = 0; i < 64; i++) begin
      status_rest = 6'(i);
      expect_status(1'b0, "with the other bits at each value");
    end

    // rst_n in mid-traffic: locked falls one cycle after rst_n, and a read held into reset gets no response
    expect_status(1'b0, "before a reset in mid-traffic");
    rst_n = 1'b0;
    resets++;
    read_word(WORD_STATUS);
    locked = 1'b0;
    read_word(WORD_STATUS);
    request(1'b1, WORD_STATUS, 32'd0);
    idle(2);
    rst_n = 1'b1;
    expect_status(1'b1, "read in the first cycle after rst_n in mid-traffic");
    locked = 1'b1;
    expect_status(1'b1, "read in the first cycle with locked high");
    expect_status(1'b0, "after that read");
    rst_n = 1'b0;
    resets++;
    locked = 1'b0;
    idle(3);
    rst_n = 1'b1;
    request(1'b1, WORD_STATUS, 32'hFFFF_FFFF);
    locked = 1'b1;
    expect_status(1'b1, "read after a write in the first cycle after rst_n");
    expect_status(1'b0, "after that read");

    // a reset with locked held high: the flop has no reset, and a read in reset does not clear it
    lose_lock(1);
    rst_n = 1'b0;
    resets++;
    read_word(WORD_STATUS);
    rst_n = 1'b1;
    expect_status(1'b1, "after a read in a reset with locked high");
    expect_status(1'b0, "after that read");
    rst_n = 1'b0;
    resets++;
    idle(3);
    rst_n = 1'b1;
    expect_status(1'b0, "after a reset with locked high throughout, bit clear");

    // random phase
    tap_delay = 1;
    random_traffic(6000, 60, 5);

    idle(4);
    $display("%0d cycles, %0d STATUS reads (%0d of a set bit, %0d meeting a loss), %0d writes of a set bit,",
             cycle, status_reads, reads_of_one, reads_meeting_loss, writes_of_one);
    $display("%0d reads at a tap response, %0d reads in reset, %0d other accesses with the bit set,",
             reads_at_tap_finish, reads_in_reset, neighbour_accesses);
    $display("%0d tap accesses, %0d resets", tap_accesses, resets);
    if (reads_of_one < 100 || reads_meeting_loss < 20 || writes_of_one < 20 || reads_at_tap_finish < 5 ||
        reads_in_reset < 10 || neighbour_accesses < 200 || tap_accesses < 100)
      fail_check("random phase fell short of one of its meetings");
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
