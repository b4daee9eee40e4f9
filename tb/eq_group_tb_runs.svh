  // REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0F0F_1E2D};
    int value_i;
    int value_q;

    // top
    reg_expect(TOP_ID, ID_VALUE, '1, "ID");
    reg_expect(TOP_SCRATCH, 32'h0, '1, "SCRATCH after reset");
    reg_expect(TOP_PILOT_CTRL, 32'h1, '1, "PILOT_CTRL after reset");
    reg_expect(TOP_BIST_CTRL, 32'h0, '1, "BIST_CTRL after reset");
    foreach (patterns[i]) begin
      reg_write32(TOP_SCRATCH, patterns[i]);
      reg_expect(TOP_SCRATCH, patterns[i], '1, "SCRATCH");
    end
    reg_write32(TOP_ID, 32'h0);
    reg_expect(TOP_ID, ID_VALUE, '1, "ID after a write");
    reg_write32(TOP_PILOT_CTRL, '1);
    reg_expect(TOP_PILOT_CTRL, 32'h1, '1, "PILOT_CTRL after writing all ones");
    reg_write32(TOP_PILOT_CTRL, 32'h0);
    reg_expect(TOP_PILOT_CTRL, 32'h0, '1, "PILOT_CTRL after writing zero");
    reg_write32(TOP_PILOT_EARLY, '1);
    reg_expect(TOP_PILOT_EARLY, 32'h0, '1, "PILOT_EARLY after a write, no strobes yet");
    reg_expect(TOP_PILOT_MOVES, 32'h0, '1, "PILOT_MOVES, no strobes yet");
    reg_expect(TOP_BIST_STATUS, 32'h0, 32'hFFFF_FF07, "BIST_STATUS after reset");

    // unmapped top and partition addresses
    reg_write32(16'h0008, '1);
    reg_expect(16'h0008, 32'h0, '1, "unmapped top address 0x0008");
    reg_expect(16'h0024, 32'h0, '1, "unmapped top address 0x0024");
    reg_expect(16'h0FFC, 32'h0, '1, "unmapped top address 0x0FFC");
    reg_expect(16'h9000, 32'h0, '1, "address of a ninth partition");
    reg_expect(16'hF004, 32'h0, '1, "address with select 15");
    part_write(4, 'h006, '1);
    reg_expect(part_addr(4, 'h006), 32'h0, '1, "unmapped partition word 0x006");
    reg_expect(part_addr(4, 'h012), 32'h0, '1, "unmapped partition word 0x012");
    reg_expect(part_addr(4, 'h0FF), 32'h0, '1, "unmapped partition word 0x0FF");
    reg_expect(part_addr(4, 'h140), 32'h0, '1, "unmapped partition word 0x140");
    reg_expect(part_addr(4, 'h3FF), 32'h0, '1, "unmapped partition word 0x3FF");

    // partition reset values, at both ends of the row
    for (int n = 0; n < SUBCARRIERS; n += 7) begin
      reg_expect(part_addr(n, CTRL), 32'h07, '1, $sformatf("partition %0d CTRL after reset", n));
      reg_expect(part_addr(n, MODULUS), 32'd2016, '1, $sformatf("partition %0d MODULUS after reset", n));
      reg_expect(part_addr(n, SHIFTS), 32'h0804_060A, '1, $sformatf("partition %0d SHIFTS after reset", n));
      reg_expect(part_addr(n, REVERT_LEVEL), 32'h000F_FFFF, '1, $sformatf("partition %0d REVERT_LEVEL after reset", n));
      reg_expect(part_addr(n, PIVOT_LEVEL), 32'd16, '1, $sformatf("partition %0d PIVOT_LEVEL after reset", n));
      reg_expect(part_addr(n, HOLDOFF), 32'd256, '1, $sformatf("partition %0d HOLDOFF after reset", n));
      reg_expect(part_addr(n, ERROR_LEVEL), 32'h0, '1, $sformatf("partition %0d ERROR_LEVEL after reset", n));
      reg_expect(part_addr(n, STATUS), STATUS_LOCK_LOST, '1, $sformatf("partition %0d STATUS after reset", n));
      reg_expect(part_addr(n, SOLVE_COUNT), 32'h0, '1, $sformatf("partition %0d SOLVE_COUNT after reset", n));
      reg_expect(part_addr(n, DISCARD_COUNT), 32'h0, '1, $sformatf("partition %0d DISCARD_COUNT after reset", n));
      reg_expect(part_addr(n, REVERT_COUNT), 32'h0, '1, $sformatf("partition %0d REVERT_COUNT after reset", n));
      reg_expect(part_addr(n, SWEEP_COUNT), 32'h0, '1, $sformatf("partition %0d SWEEP_COUNT after reset", n));
      reg_expect(part_addr(n, GRID_FAULT_COUNT), 32'h0, '1, $sformatf("partition %0d GRID_FAULT_COUNT after reset", n));
      reg_expect(part_addr(n, MISMATCH_COUNT), 32'h0, '1, $sformatf("partition %0d MISMATCH_COUNT after reset", n));
      reg_expect(part_addr(n, BIST_INJECT), 32'h0, '1, $sformatf("partition %0d BIST_INJECT after reset", n));
      reg_expect(part_addr(n, ERROR_PEAK), 32'h0, '1, $sformatf("partition %0d ERROR_PEAK after reset", n));
    end

    // field widths of the writable registers
    part_write(3, CTRL, '1);
    reg_expect(part_addr(3, CTRL), 32'hFF, '1, "partition 3 CTRL after writing all ones (restart reads 0)");
    part_write(3, CTRL, 32'h0);
    reg_expect(part_addr(3, CTRL), 32'h0, '1, "partition 3 CTRL after writing zero");
    part_write(3, MODULUS, '1);
    reg_expect(part_addr(3, MODULUS), 32'hFFFF, '1, "partition 3 MODULUS after writing all ones");
    part_write(3, SHIFTS, '1);
    reg_expect(part_addr(3, SHIFTS), 32'h0F0F_0F0F, '1, "partition 3 SHIFTS after writing all ones");
    part_write(3, REVERT_LEVEL, '1);
    reg_expect(part_addr(3, REVERT_LEVEL), 32'h000F_FFFF, '1, "partition 3 REVERT_LEVEL after writing all ones");
    part_write(3, PIVOT_LEVEL, '1);
    reg_expect(part_addr(3, PIVOT_LEVEL), 32'h00FF_FFFF, '1, "partition 3 PIVOT_LEVEL after writing all ones");
    part_write(3, HOLDOFF, '1);
    reg_expect(part_addr(3, HOLDOFF), 32'h0000_FFFF, '1, "partition 3 HOLDOFF after writing all ones");
    part_write(3, BIST_INJECT, 32'h5);
    reg_expect(part_addr(3, BIST_INJECT), 32'h5, '1, "partition 3 BIST_INJECT after writing 5");
    part_write(3, BIST_INJECT, 32'h0);
    part_write(3, STATUS, '1);
    reg_expect(part_addr(3, STATUS), STATUS_LOCK_LOST, '1, "partition 3 STATUS after a write, never locked");
    part_write(3, SOLVE_COUNT, '1);
    reg_expect(part_addr(3, SOLVE_COUNT), 32'h0, '1, "partition 3 SOLVE_COUNT after a write");
    part_write(3, ERROR_PEAK, '1);
    reg_expect(part_addr(3, ERROR_PEAK), 32'h0, '1, "partition 3 ERROR_PEAK after writing all ones, no symbols since reset");

    // partition decode: a distinct value in each
    for (int n = 0; n < SUBCARRIERS; n++)
      part_write(n, MODULUS, 32'h1000 + 32'(n * 257));
    for (int n = 0; n < SUBCARRIERS; n++)
      reg_expect(part_addr(n, MODULUS), 32'h1000 + 32'(n * 257), '1, $sformatf("partition %0d MODULUS", n));
    reg_expect(TOP_SCRATCH, patterns[4], '1, "SCRATCH after partition writes");

    // a write reaches only its own register
    for (int n = 0; n < SUBCARRIERS; n++) begin
      if (n == 3)
        continue;
      reg_expect(part_addr(n, CTRL), 32'h07, '1, $sformatf("partition %0d CTRL after MODULUS writes", n));
      reg_expect(part_addr(n, SHIFTS), 32'h0804_060A, '1, $sformatf("partition %0d SHIFTS after MODULUS writes", n));
      reg_expect(part_addr(n, REVERT_LEVEL), 32'h000F_FFFF, '1, $sformatf("partition %0d REVERT_LEVEL after MODULUS writes", n));
      reg_expect(part_addr(n, PIVOT_LEVEL), 32'd16, '1, $sformatf("partition %0d PIVOT_LEVEL after MODULUS writes", n));
      reg_expect(part_addr(n, HOLDOFF), 32'd256, '1, $sformatf("partition %0d HOLDOFF after MODULUS writes", n));
      reg_expect(part_addr(n, BIST_INJECT), 32'h0, '1, $sformatf("partition %0d BIST_INJECT after MODULUS writes", n));
    end

    // tap words: staging (cleared by reset, shared by all words), both areas, sign extension
    part_write(5, CTRL, 32'h0);
    reg_write32(tap_q_addr(5, 9), 32'h0000_0123);
    tap_read(5, 9, value_i, value_q);
    if (value_i != 0 || value_q != 32'h123)
      fail($sformatf("partition 5 tap 9 reads (%0d, %0d) after a TAP_Q write alone after reset, expected (0, %0d)",
                     value_i, value_q, 32'h123));
    reg_write32(tap_i_addr(5, 4), 32'h0000_0777);
    reg_write32(tap_q_addr(5, 11), 32'h0000_0456);
    tap_read(5, 11, value_i, value_q);
    if (value_i != 32'h777 || value_q != 32'h456)
      fail($sformatf("partition 5 tap 11 reads (%0d, %0d), expected the I part staged through word 4 (%0d, %0d)",
                     value_i, value_q, 32'h777, 32'h456));
    tap_write(5, 2, 32'h7FC0_0003, 32'h0040_0001);
    tap_read(5, 2, value_i, value_q);
    if (value_i != sign_extend(32'h7FC0_0003, TAP_BITS) || value_q != sign_extend(32'h0040_0001, TAP_BITS))
      fail($sformatf("partition 5 tap 2 reads (%0d, %0d), expected (%0d, %0d)", value_i, value_q,
                     sign_extend(32'h7FC0_0003, TAP_BITS), sign_extend(32'h0040_0001, TAP_BITS)));
    reg_write32(tap_i_addr(5, 2), 32'h0012_3456);
    tap_read(5, 2, value_i, value_q);
    if (value_i != sign_extend(32'h7FC0_0003, TAP_BITS))
      fail($sformatf("partition 5 tap 2 I reads %0d after a TAP_I write alone, expected the stored %0d",
                     value_i, sign_extend(32'h7FC0_0003, TAP_BITS)));
    reg_write32(tap_q_addr(5, 2), 32'h0065_4321);
    tap_read(5, 2, value_i, value_q);
    if (value_i != 32'h0012_3456 || value_q != sign_extend(32'h0065_4321, TAP_BITS))
      fail($sformatf("partition 5 tap 2 reads (%0d, %0d), expected (%0d, %0d)", value_i, value_q,
                     32'h0012_3456, sign_extend(32'h0065_4321, TAP_BITS)));

    for (int j = 0; j < 32; j += 3) begin
      int expected_i;
      int expected_q;
      expected_i = sign_extend(32'(j * 131071 + 5), TAP_BITS);
      expected_q = sign_extend(32'(-j * 65537 - 3), TAP_BITS);
      tap_write(6, j, expected_i, expected_q);
    end
    for (int j = 0; j < 32; j += 3) begin
      int expected_i;
      int expected_q;
      expected_i = sign_extend(32'(j * 131071 + 5), TAP_BITS);
      expected_q = sign_extend(32'(-j * 65537 - 3), TAP_BITS);
      tap_read(6, j, value_i, value_q);
      if (value_i != expected_i || value_q != expected_q)
        fail($sformatf("partition 6 tap word %0d reads (%0d, %0d), expected (%0d, %0d)",
                       j, value_i, value_q, expected_i, expected_q));
    end
    tap_read(7, CENTRE, value_i, value_q);
    if (value_i != TAP_ONE || value_q != 0)
      fail($sformatf("partition 7 start tap XX[%0d] reads (%0d, %0d), expected (%0d, 0)", CENTRE, value_i, value_q, TAP_ONE));
    tap_read(7, 16 + 3 * TAPS + CENTRE, value_i, value_q);
    if (value_i != TAP_ONE || value_q != 0)
      fail($sformatf("partition 7 LS start tap YY[%0d] reads (%0d, %0d), expected (%0d, 0)", CENTRE, value_i, value_q, TAP_ONE));
    tap_read(7, TAPS + CENTRE, value_i, value_q);
    if (value_i != 0 || value_q != 0)
      fail($sformatf("partition 7 start tap XY[%0d] reads (%0d, %0d), expected (0, 0)", CENTRE, value_i, value_q));

    // a working word and its LS word in every partition, so that no address bit is lost
    for (int n = 0; n < SUBCARRIERS; n++)
      part_write(n, CTRL, 32'h0);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      tap_write(n, n, 32'(n * 4099 + 1), -32'(n * 2053 + 7));
      tap_write(n, 16 + n, -32'(n * 8191 + 3), 32'(n * 1021 + 11));
    end
    for (int n = 0; n < SUBCARRIERS; n++) begin
      tap_read(n, n, value_i, value_q);
      if (value_i != n * 4099 + 1 || value_q != -(n * 2053 + 7))
        fail($sformatf("partition %0d tap word %0d reads (%0d, %0d), expected (%0d, %0d)",
                       n, n, value_i, value_q, n * 4099 + 1, -(n * 2053 + 7)));
      tap_read(n, 16 + n, value_i, value_q);
      if (value_i != -(n * 8191 + 3) || value_q != n * 1021 + 11)
        fail($sformatf("partition %0d tap word %0d reads (%0d, %0d), expected (%0d, %0d)",
                       n, 16 + n, value_i, value_q, -(n * 8191 + 3), n * 1021 + 11));
    end
  endtask

  // DATAPATH
  // Taps frozen (run off), random taps in two partitions, sample delays in three,
  // gaps in smp_valid. Every symbol is compared with the golden FIR.
  task automatic run_datapath();
    logic [31:0] random_state;
    int value_i;
    int value_q;
    random_state = 32'h0BAD_5EED;

    for (int n = 0; n < SUBCARRIERS; n++) begin
      logic [31:0] control;
      control = 32'h0;
      if (n == 2 || n == 6)
        control |= CTRL_DELAY_X;
      if (n == 3 || n == 6)
        control |= CTRL_DELAY_Y;
      part_write(n, CTRL, control);
      @(posedge clk);
      delay_on[n][0] = (control & CTRL_DELAY_X) != 0;
      delay_on[n][1] = (control & CTRL_DELAY_Y) != 0;
    end
    reg_write32(TOP_PILOT_CTRL, 32'h1);

    for (int n = 1; n < SUBCARRIERS; n += 5)
      for (int j = 0; j < TAP_WORDS; j++) begin
        value_i = sign_extend(next_random(random_state), TAP_BITS);
        value_q = sign_extend(next_random(random_state), TAP_BITS);
        if (j % 4 == 1) begin
          value_i = value_i >>> 3;
          value_q = value_q >>> 3;
        end
        tap_write(n, j, value_i, value_q);
        @(posedge clk);
        copy_i[n][j] = tap_copy(value_i);
        copy_q[n][j] = tap_copy(value_q);
      end

    // near unit gain in partition 4, so that many outputs fall just inside and just
    // outside both saturation limits
    for (int j = 0; j < TAP_WORDS; j++) begin
      value_i = int'(next_random(random_state) % 32'(TAP_ONE / 4)) - TAP_ONE / 8;
      value_q = int'(next_random(random_state) % 32'(TAP_ONE / 4)) - TAP_ONE / 8;
      if (start_tap_i(j) != 0)
        value_i = TAP_ONE + int'(next_random(random_state) % 32'(TAP_ONE / 4));
      tap_write(4, j, value_i, value_q);
      @(posedge clk);
      copy_i[4][j] = tap_copy(value_i);
      copy_q[4][j] = tap_copy(value_q);
    end

    // a zero stream, then an impulse stream with gaps
    check_data_on = 1;
    stream_zero();
    wait_valid_symbols(40);
    stream_random(70, 31);
    wait_valid_symbols(1500);
    stream_random(100, 9);
    wait_valid_symbols(600);

    // restart brings back the start taps
    stream_random(85, 31);
    data_check_off();
    part_write(1, CTRL, CTRL_RESTART);
    wait_status_clear(1, STATUS_INIT_BUSY, 20, "init_busy after restart");
    @(posedge clk);
    golden_set_start_taps(1);
    tap_read(1, 16 + CENTRE, value_i, value_q);
    if (value_i != TAP_ONE || value_q != 0)
      fail($sformatf("partition 1 LS tap XX[%0d] after restart reads (%0d, %0d), expected (%0d, 0)", CENTRE, value_i, value_q, TAP_ONE));
    reg_expect(part_addr(1, CTRL), 32'h0, '1, "partition 1 CTRL after restart (self-clearing)");
    data_check_on_after(20);
    wait_valid_symbols(600);

    // a missing and an early strobe, then the grid disabled and enabled again
    strobe_drop = 1;
    wait_valid_symbols(3 * PILOT_INTERVAL);
    strobe_extra_at = 40;
    wait_valid_symbols(3 * PILOT_INTERVAL);
    @(posedge clk);
    check_pilot_on = 0;
    reg_write32(TOP_PILOT_CTRL, 32'h0);
    @(posedge clk);
    pilot_grid_enable = 0;
    wait_clk(20);
    @(posedge clk);
    check_pilot_on = 1;
    strobe_extra_at = 21;
    wait_valid_symbols(3 * PILOT_INTERVAL);
    @(posedge clk);
    check_pilot_on = 0;
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    @(posedge clk);
    pilot_grid_enable = 1;
    wait_clk(20);
    @(posedge clk);
    check_pilot_on = 1;
    wait_valid_symbols(2 * PILOT_INTERVAL);
    reg_expect(TOP_PILOT_MISSING, 32'(count_missing), '1, "PILOT_MISSING after one missing strobe");
    reg_expect(TOP_PILOT_EARLY, 32'(count_early), '1, "PILOT_EARLY after one early strobe");
    reg_expect(TOP_PILOT_LATE, 32'(count_late), '1, "PILOT_LATE");
    if (count_missing != 1 || count_early != 1)
      fail($sformatf("the bench's pilot timing model counted %0d missing and %0d early strobes, expected 1 and 1",
                     count_missing, count_early));

    // delay select changed in flight
    data_check_off();
    part_write(6, CTRL, 32'h0);
    @(posedge clk);
    delay_on[6][0] = 0;
    delay_on[6][1] = 0;
    data_check_on_after(20);
    wait_valid_symbols(400);
    stream_stop();
  endtask

  // WORKLOAD
  // The power-virus run: full-scale uncorrelated samples, full-scale taps of
  // alternating sign held in the FIR copies, force_ls, and the largest blind step.
  task automatic run_workload();
    int sweeps_before [SUBCARRIERS];
    int sweeps_after [SUBCARRIERS];
    int solves_before [SUBCARRIERS];
    int solves_after [SUBCARRIERS];
    int discards_before [SUBCARRIERS];
    int discards_after [SUBCARRIERS];
    int faults_before [SUBCARRIERS];
    int faults_after [SUBCARRIERS];
    logic [31:0] data;
    localparam int PILOTS = 64;
    longint window_cycles;
    longint window_start;
    longint segment_start;
    real symbols_per_cycle;

    for (int n = 0; n < SUBCARRIERS; n++)
      for (int j = 0; j < TAP_WORDS; j++) begin
        int value_i;
        int value_q;
        value_i = (j % 2 == 0) ? TAP_MAX : TAP_MIN;
        value_q = (j % 2 == 0) ? TAP_MIN : TAP_MAX;
        tap_write(n, j, value_i, value_q);
        @(posedge clk);
        copy_i[n][j] = tap_copy(value_i);
        copy_q[n][j] = tap_copy(value_q);
      end

    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_read(n, SHIFTS, data);
      part_write(n, SHIFTS, data & ~32'hF);
      part_write(n, PIVOT_LEVEL, 32'h0);
      part_write(n, CTRL, CTRL_RUN | CTRL_BLIND | CTRL_LS | CTRL_FORCE_LS | CTRL_HOLD_FIR);
    end
    reg_write32(TOP_PILOT_CTRL, 32'h1);

    // warm-up, with ERROR_PEAK read while the levels climb, then counters at rest
    load_case("workload");
    load_expected("workload");
    load_levels("workload");
    load_limits("workload");
    check_data_on = 1;
    stream_file(1);
    for (int n = 0; valid_in_count < 8 * PILOT_INTERVAL - 100; n = (n + 1) % SUBCARRIERS)
      peak_read_in_stream(n);
    wait_valid_symbols(8 * PILOT_INTERVAL - valid_in_count);
    stream_stop();
    wait_clk(600);
    read_counter_all(SWEEP_COUNT, sweeps_before);
    read_counter_all(SOLVE_COUNT, solves_before);
    read_counter_all(DISCARD_COUNT, discards_before);
    read_counter_all(GRID_FAULT_COUNT, faults_before);
    // with force_ls every pilot is swept and pilots 4, 8 and so on after reset are solved
    for (int n = 0; n < SUBCARRIERS; n++)
      if (sweeps_before[n] != forwarded_count || solves_before[n] != forwarded_count / 4)
        fail($sformatf("partition %0d: %0d sweeps and %0d solves after %0d pilots with force_ls, expected %0d and %0d",
                       n, sweeps_before[n], solves_before[n], forwarded_count, forwarded_count, forwarded_count / 4));
    check_levels("after the warm-up");

    // sustained window of exactly PILOTS pilot intervals
    segment_start = valid_in_count;
    stream_file_continue();
    wait_clk(latency + 4);
    @(posedge clk);
    window_start = cycle;
    measure_valid_count = 0;
    measuring = 1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    window_cycles = PILOTS * PILOT_INTERVAL - 2 * (latency + 8);
    wait_clk(int'(window_cycles));
    @(posedge clk);
    measuring = 0;
    window_cycles = cycle - window_start;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    wait_valid_symbols(segment_start + PILOTS * PILOT_INTERVAL - valid_in_count);
    stream_stop();

    symbols_per_cycle = 8.0 * real'(measure_valid_count) / real'(window_cycles);
    $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);
    $display("FIGURE latency_cycles %0d", latency);
    if (measure_valid_count != window_cycles)
      fail($sformatf("%0d symbol cycles in a window of %0d cycles, expected one dual-polarization symbol per subcarrier every cycle",
                     measure_valid_count, window_cycles));

    // every pilot swept, every fourth pilot solved
    wait_clk(600);
    read_counter_all(SWEEP_COUNT, sweeps_after);
    read_counter_all(SOLVE_COUNT, solves_after);
    read_counter_all(DISCARD_COUNT, discards_after);
    read_counter_all(GRID_FAULT_COUNT, faults_after);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      if (sweeps_after[n] - sweeps_before[n] != PILOTS)
        fail($sformatf("partition %0d: SWEEP_COUNT went from %0d to %0d over %0d pilots, expected one sweep a pilot",
                       n, sweeps_before[n], sweeps_after[n], PILOTS));
      if (solves_after[n] - solves_before[n] != PILOTS / 4)
        fail($sformatf("partition %0d: SOLVE_COUNT went from %0d to %0d over %0d pilots, expected %0d (every fourth pilot)",
                       n, solves_before[n], solves_after[n], PILOTS, PILOTS / 4));
      if (discards_after[n] != discards_before[n])
        fail($sformatf("partition %0d: DISCARD_COUNT went from %0d to %0d with PIVOT_LEVEL 0",
                       n, discards_before[n], discards_after[n]));
      if (faults_after[n] != faults_before[n])
        fail($sformatf("partition %0d: GRID_FAULT_COUNT went from %0d to %0d on a regular grid",
                       n, faults_before[n], faults_after[n]));
    end
    reg_expect(TOP_PILOT_MISSING, 32'h0, '1, "PILOT_MISSING on a regular grid");
    reg_expect(TOP_PILOT_EARLY, 32'h0, '1, "PILOT_EARLY on a regular grid");
    check_levels("after the sustained window");

    // the LS area holds the model's solution of the 72nd pilot's snapshot, bit for bit
    if (forwarded_count / 4 != 18)
      fail($sformatf("%0d pilots sent, so the last snapshot is not the 72nd pilot's", forwarded_count));
    check_ls_area("workload");
    $display("FIGURE cycles %0d", cycle);

    // A restart clears the window, so the next snapshot holds four records, far
    // smaller than the full window before it. Its solution is exact only if the
    // solver's block exponents start afresh with the first entry of a snapshot.
    if (forwarded_count != 73)
      fail($sformatf("%0d pilots sent before the restart, expected 73", forwarded_count));
    if (valid_in_count != longint'(limit_memory[0]))
      fail($sformatf("%0d symbols sent before the restart, the model's error levels assume %0d", valid_in_count, limit_memory[0]));
    data_check_off();
    for (int n = 0; n < SUBCARRIERS; n++)
      part_write(n, CTRL, CTRL_RUN | CTRL_BLIND | CTRL_LS | CTRL_FORCE_LS | CTRL_HOLD_FIR | CTRL_RESTART);
    wait_clk(400);
    stream_file_continue();
    wait_valid_symbols(4 * PILOT_INTERVAL);
    stream_stop();
    wait_clk(600);
    read_counter_all(SOLVE_COUNT, solves_before);
    for (int n = 0; n < SUBCARRIERS; n++)
      if (solves_before[n] != solves_after[n] + 1)
        fail($sformatf("partition %0d: SOLVE_COUNT went from %0d to %0d over four pilots after a restart, expected one solve",
                       n, solves_after[n], solves_before[n]));
    check_ls_area("workload_restart");
    check_levels("after the restart, which zeroes the level but not the peak");
  endtask

  // ERROR_LEVEL and ERROR_PEAK of every partition against the model's after the symbols
  // sent so far, with the stream stopped and settled
  task automatic check_levels(string what);
    longint line;
    line = valid_in_count - 1;
    if (line < 0 || line >= LEVEL_DEPTH || level_memory[line][256] !== 1'b1) begin
      fail($sformatf("no model error level after %0d symbols", valid_in_count));
      return;
    end
    for (int n = 0; n < SUBCARRIERS; n++) begin
      int level;
      int peak;
      level_read(n, level);
      peak_read(n, peak);
      if (level != int'(level_memory[line][32 * n +: 16]))
        fail($sformatf("partition %0d ERROR_LEVEL reads %0d %s, expected the model's %0d after %0d symbols",
                       n, level, what, level_memory[line][32 * n +: 16], valid_in_count));
      if (peak != int'(level_memory[line][32 * n + 16 +: 16]))
        fail($sformatf("partition %0d ERROR_PEAK reads %0d %s, expected the model's highest level %0d over %0d symbols",
                       n, peak, what, level_memory[line][32 * n + 16 +: 16], valid_in_count));
    end
  endtask

  // A read in a running stream is taken at a clk edge that the bench does not know, so it
  // must return the model's peak after one of the symbol counts seen from the request to
  // the end of the access.
  task automatic peak_read_in_stream(int partition);
    longint first;
    int value;
    bit found;
    first = valid_in_count;
    peak_read(partition, value);
    found = 0;
    for (longint count = first; count <= valid_in_count && count <= LEVEL_DEPTH; count++)
      if (value == ((count == 0) ? 0 : int'(level_memory[count - 1][32 * partition + 16 +: 16])))
        found = 1;
    if (!found)
      fail($sformatf("partition %0d ERROR_PEAK reads %0d in the stream, not the model's peak after any of symbols %0d to %0d",
                     partition, value, first, valid_in_count));
  endtask

  // the LS area of every partition against the model's solution of the last snapshot of
  // the subcarrier whose samples it takes
  task automatic check_ls_area(string name);
    load_solutions(name);
    for (int n = 0; n < SUBCARRIERS; n++)
      for (int j = 0; j < TAP_WORDS; j++) begin
        int value_i;
        int value_q;
        int expected_i;
        int expected_q;
        int source;
        source = (input_source[n] >= 0) ? input_source[n] : n;
        tap_read(n, 16 + j, value_i, value_q);
        expected_i = sign_extend(32'(solution_memory[source * TAP_WORDS + j][22:0]), TAP_BITS);
        expected_q = sign_extend(32'(solution_memory[source * TAP_WORDS + j][45:23]), TAP_BITS);
        if (value_i != expected_i || value_q != expected_q)
          fail($sformatf("partition %0d LS word %0d reads (%0d, %0d), expected the model's (%0d, %0d) from the last snapshot",
                         n, 16 + j, value_i, value_q, expected_i, expected_q));
      end
  endtask

  // BIST
  task automatic bist_run_once(logic [23:0] expected_fail, string what);
    logic [31:0] data;
    longint start;
    longint elapsed;
    bit busy_seen;
    busy_seen = 0;

    @(posedge clk);
    check_data_on = 0;
    start = cycle;
    reg_write32(TOP_BIST_CTRL, 32'h1);
    for (int i = 0; i < 200; i++) begin
      reg_read32(TOP_BIST_STATUS, data);
      if (data[0])
        busy_seen = 1;
      if (!data[0])
        break;
    end
    elapsed = cycle - start;
    note($sformatf("%s: BIST_STATUS 0x%08h after %0d cycles", what, data, elapsed));
    if (!busy_seen)
      fail($sformatf("%s: BIST_STATUS never showed busy", what));
    if (data[0])
      fail($sformatf("%s: BIST still busy after %0d cycles", what, elapsed));
    if (elapsed < 1280)
      fail($sformatf("%s: BIST finished within %0d cycles, fewer than the 1280 operations of March C- over 128 words", what, elapsed));
    if (data[1] !== 1'b1)
      fail($sformatf("%s: BIST_STATUS done bit is %b, expected 1", what, data[1]));
    if (data[2] !== (expected_fail != 0))
      fail($sformatf("%s: BIST_STATUS fail bit is %b, expected %b", what, data[2], expected_fail != 0));
    if (data[31:8] !== expected_fail)
      fail($sformatf("%s: BIST_STATUS fail map is 0x%06h, expected 0x%06h", what, data[31:8], expected_fail));

    // every partition restarts on its start taps
    for (int n = 0; n < SUBCARRIERS; n++)
      wait_status_clear(n, STATUS_INIT_BUSY, 20, "init_busy after BIST");
    @(posedge clk);
    for (int n = 0; n < SUBCARRIERS; n++)
      golden_set_start_taps(n);
    data_check_on_after(20);
  endtask

  task automatic run_bist();
    logic [23:0] planted;
    int value_i;
    int value_q;
    logic [31:0] data;

    set_ctrl_all(32'h0);
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      tap_write(n, CENTRE, 1234567, -765432);
      @(posedge clk);
      copy_i[n][CENTRE] = tap_copy(1234567);
      copy_q[n][CENTRE] = tap_copy(-765432);
    end
    tap_write(2, 16 + CENTRE, -5, 7);
    check_data_on = 1;
    stream_random(90, 31);
    wait_valid_symbols(200);

    bist_run_once(24'h0, "BIST on good macros");
    wait_valid_symbols(200);
    for (int n = 0; n < SUBCARRIERS; n += 3) begin
      tap_read(n, CENTRE, value_i, value_q);
      if (value_i != TAP_ONE || value_q != 0)
        fail($sformatf("partition %0d tap XX[%0d] after BIST reads (%0d, %0d), expected the start tap (%0d, 0)",
                       n, CENTRE, value_i, value_q, TAP_ONE));
    end
    tap_read(2, 16 + CENTRE, value_i, value_q);
    if (value_i != TAP_ONE || value_q != 0)
      fail($sformatf("partition 2 LS tap XX[%0d] after BIST reads (%0d, %0d), expected the start tap (%0d, 0)",
                     CENTRE, value_i, value_q, TAP_ONE));
    tap_read(5, 2 * TAPS + CENTRE, value_i, value_q);
    if (value_i != 0 || value_q != 0)
      fail($sformatf("partition 5 tap YX[%0d] after BIST reads (%0d, %0d), expected (0, 0)", CENTRE, value_i, value_q));
    reg_expect(part_addr(4, STATUS), 32'h0, STATUS_LOCKED | STATUS_WINDOW_FULL | STATUS_LS_LOADED,
               "partition 4 STATUS after BIST");

    // one planted fault in each partition, on a different macro
    planted = '0;
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_write(n, BIST_INJECT, 32'(1 | ((n % 3) << 1)));
      planted[3 * n + (n % 3)] = 1'b1;
    end
    bist_run_once(planted, "BIST with a planted fault in every partition");
    for (int n = 0; n < SUBCARRIERS; n++)
      part_write(n, BIST_INJECT, 32'h0);
    wait_valid_symbols(200);

    bist_run_once(24'h0, "BIST after the planted faults are removed");
    reg_read32(TOP_BIST_CTRL, data);
    if (data[0] !== 1'b0)
      fail($sformatf("BIST_CTRL start bit reads %b after BIST, expected 0 (self-clearing)", data[0]));
    wait_valid_symbols(300);
    stream_stop();
  endtask

  // BIST IN TRAFFIC
  // The macros pass to BIST a few cycles after the start is raised, and a run lasts 1,288 cycles
  // from its start pulse, so the FIR copies hold from before the acknowledge until at least
  // BIST_HELD_CYCLES after the raise. Symbols are checked on the held copies over that span.
  localparam int BIST_HELD_CYCLES = 1250;
  localparam int BIST_PILOT_OFFSET = 78;
  localparam int BIST_RUN_CYCLES = 1288;
  localparam int BIST_SECOND_DELAY = 12;
  localparam int TAP_PART = 0;       // tap words written and read in BIST
  localparam int REVERT_PART = 1;    // reverts back to back when BIST starts
  localparam int CUT_PART = 2;       // a solve running when BIST starts
  localparam int SOLVED_PART = 3;    // a solve loaded before BIST
  longint bist_raise_cycle;

  task automatic wait_pilots(int count);
    int target;
    target = forwarded_count + count;
    while (forwarded_count < target)
      @(posedge clk);
  endtask

  // In BIST no sequence or solver word holds a tap access back, so it is acknowledged about as
  // soon as a plain register access.
  task automatic bist_tap_ack_check(string what);
    if (reg_ack_waited > 8)
      fail($sformatf("partition %0d tap %s in BIST acknowledged %0d register cycles after reg_req, expected 8 at most",
                     TAP_PART, what, reg_ack_waited));
  endtask

  task automatic bist_start();
    bist_raise_cycle = cycle;
    reg_write32(TOP_BIST_CTRL, 32'h1);
  endtask

  task automatic bist_held_end();
    while (cycle < bist_raise_cycle + BIST_HELD_CYCLES)
      @(posedge clk);
    data_check_off();
  endtask

  // Polls BIST_STATUS until busy falls. Every read while busy must show busy alone. Where the
  // polls begin late in the run, none may see busy.
  task automatic bist_wait_done(string what, logic [31:0] expected, bit busy_seen, output longint elapsed,
                                output int busy_reads);
    logic [31:0] data;
    busy_reads = 0;
    for (int i = 0; i < 200; i++) begin
      reg_read32(TOP_BIST_STATUS, data);
      if (!data[0])
        break;
      busy_reads++;
      if (data !== 32'h1)
        fail($sformatf("%s: BIST_STATUS reads 0x%08h while busy, expected 0x00000001 (done and fail bits cleared by the start)",
                       what, data));
    end
    elapsed = cycle - bist_raise_cycle;
    if (data !== expected)
      fail($sformatf("%s: BIST_STATUS reads 0x%08h after the run, expected 0x%08h", what, data, expected));
    if (busy_seen && busy_reads == 0)
      fail($sformatf("%s: BIST_STATUS never showed busy", what));
  endtask

  // After BIST every partition restarts on its start taps.
  task automatic bist_restart_settle();
    for (int n = 0; n < SUBCARRIERS; n++)
      wait_status_clear(n, STATUS_INIT_BUSY, 20, "init_busy after BIST");
    @(posedge clk);
    for (int n = 0; n < SUBCARRIERS; n++)
      golden_set_start_taps(n);
    data_check_on_after(20);
  endtask

  task automatic run_bist_traffic();
    logic [31:0] random_state;
    logic [31:0] data;
    logic [31:0] reverts_before;
    longint elapsed;
    longint pilot_cycle;
    longint first_edge;
    int gap;
    int busy_reads;
    int pilots_before;
    int sweeps;
    random_state = 32'hB157_0A11;
    data_check_off();
    pilots_before = forwarded_count;

    // SETUP
    // Blind update off everywhere. Partition 0 gets random working taps, and partition 1
    // random LS words, which reverts back to back copy into its working words as soon as
    // the error level is above 0. Partitions 2 and 3 solve with force_ls.
    set_ctrl_all(CTRL_RUN | CTRL_LS);
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    for (int j = 0; j < TAP_WORDS; j++) begin
      int value_i;
      int value_q;
      value_i = sign_extend(next_random(random_state), TAP_BITS) >>> 1;
      value_q = sign_extend(next_random(random_state), TAP_BITS) >>> 1;
      tap_write(TAP_PART, j, value_i, value_q);
      copy_i[TAP_PART][j] = tap_copy(value_i);
      copy_q[TAP_PART][j] = tap_copy(value_q);
      value_i = sign_extend(next_random(random_state), TAP_BITS) >>> 1;
      value_q = sign_extend(next_random(random_state), TAP_BITS) >>> 1;
      tap_write(REVERT_PART, 16 + j, value_i, value_q);
      copy_i[REVERT_PART][j] = tap_copy(value_i);
      copy_q[REVERT_PART][j] = tap_copy(value_q);
    end
    part_write(REVERT_PART, HOLDOFF, 32'd1);
    part_write(REVERT_PART, REVERT_LEVEL, 32'h0);
    for (int n = CUT_PART; n <= SOLVED_PART; n++) begin
      part_write(n, PIVOT_LEVEL, 32'h0);
      part_write(n, CTRL, CTRL_RUN | CTRL_LS | CTRL_FORCE_LS);
    end

    // PILOTS
    // Partition 3 takes its fourth pilot as the fourth of the stream. Partition 2 restarts
    // after the third, so its fourth is the seventh. The stream pauses for the restart and
    // again once partition 3 has loaded its solution, whose working taps are then read.
    stream_random(100, 31);
    wait_pilots(3);
    wait_valid_symbols(PILOT_INTERVAL - 6);
    stream_stop();
    part_write(CUT_PART, CTRL, CTRL_RUN | CTRL_LS | CTRL_FORCE_LS | CTRL_RESTART);
    wait_status_clear(CUT_PART, STATUS_INIT_BUSY, 20, "init_busy after restart");
    stream_random(100, 31);
    wait_pilots(1);
    wait_valid_symbols(3 * PILOT_INTERVAL - 6);
    stream_stop();
    part_read(SOLVED_PART, SOLVE_COUNT, data);
    if (data != 1)
      fail($sformatf("partition %0d SOLVE_COUNT reads %0d after its fourth pilot with force_ls, expected 1", SOLVED_PART, data));
    golden_taps_from_registers(SOLVED_PART);
    part_read(REVERT_PART, REVERT_COUNT, data);
    if (data == 0)
      fail($sformatf("partition %0d: no revert with REVERT_LEVEL 0", REVERT_PART));
    check_data_on = 1;
    stream_random(100, 31);

    // BIST
    // The macros must pass to BIST while partition 2 solves its seventh pilot's snapshot. At
    // TAPS = 2 that pilot's sweep ends about 75 cycles after the pilot goes in, its solution
    // would follow 78 cycles later, and the next pilot's sweep would end at 139 cycles. Raised
    // 78 cycles after the pilot, BIST begins about 100 cycles after it.
    wait_pilots(1);
    pilot_cycle = cycle;
    sweeps = forwarded_count - pilots_before;
    wait_clk(BIST_PILOT_OFFSET);
    note($sformatf("BIST raised %0d cycles after partition %0d's fourth pilot", cycle - pilot_cycle, CUT_PART));
    bist_start();

    // a working word of partition 0 written with 1.0 - 1.0j at about the 200th command, and read
    while (cycle < bist_raise_cycle + 200)
      @(posedge clk);
    tap_write(TAP_PART, TAP_WORDS - 1, TAP_ONE, -TAP_ONE);
    bist_tap_ack_check("write");
    tap_write(TAP_PART, 16 + CENTRE, -TAP_ONE, TAP_ONE);
    bist_tap_ack_check("write of an LS word");
    begin
      int value_i;
      int value_q;
      tap_read(TAP_PART, TAP_WORDS - 1, value_i, value_q);
    end
    bist_tap_ack_check("read");

    // no revert starts and no solve is counted in BIST
    part_read(REVERT_PART, REVERT_COUNT, reverts_before);
    part_read(CUT_PART, SOLVE_COUNT, data);
    if (data != 0)
      fail($sformatf("partition %0d SOLVE_COUNT reads %0d in BIST, expected 0: the solve running when BIST started is abandoned", CUT_PART, data));
    part_read(CUT_PART, DISCARD_COUNT, data);
    if (data != 0)
      fail($sformatf("partition %0d DISCARD_COUNT reads %0d in BIST, expected 0", CUT_PART, data));
    part_read(CUT_PART, SWEEP_COUNT, data);
    if (data != sweeps)
      fail($sformatf("partition %0d SWEEP_COUNT reads %0d in BIST, expected %0d: BIST did not start between the snapshot and its solution",
                     CUT_PART, data, sweeps));
    part_read(SOLVED_PART, SOLVE_COUNT, data);
    if (data != 1)
      fail($sformatf("partition %0d SOLVE_COUNT reads %0d in BIST, expected the 1 solution before it", SOLVED_PART, data));
    reg_expect(TOP_BIST_STATUS, 32'h1, '1, "BIST_STATUS while BIST runs");
    for (int n = CUT_PART; n <= SOLVED_PART; n++)
      part_write(n, CTRL, CTRL_RUN | CTRL_LS);
    part_read(REVERT_PART, REVERT_COUNT, data);
    if (data != reverts_before)
      fail($sformatf("partition %0d REVERT_COUNT went from %0d to %0d in BIST, where no revert may start", REVERT_PART, reverts_before, data));

    bist_held_end();
    bist_wait_done("BIST in traffic", 32'h2, 0, elapsed, busy_reads);
    bist_restart_settle();
    wait_valid_symbols(300);
    part_read(REVERT_PART, REVERT_COUNT, data);
    if (data == reverts_before)
      fail($sformatf("partition %0d REVERT_COUNT stays at %0d after BIST with REVERT_LEVEL 0", REVERT_PART, data));
    part_read(CUT_PART, SOLVE_COUNT, data);
    if (data != 0)
      fail($sformatf("partition %0d SOLVE_COUNT reads %0d after BIST, expected 0", CUT_PART, data));

    // A SECOND BIST IN THE START TAPS AFTER THE FIRST
    // Partition 0 holds random working taps. The register port takes the second start so
    // many register cycles after the first that the second BIST begins at the partitions
    // BIST_SECOND_DELAY cycles after the first ends there, while the start taps of its end
    // are written. Partition 0's copies must then hold start taps in the words written
    // before the second BIST and its old taps in the rest.
    stream_stop();
    set_ctrl_all(CTRL_RUN | CTRL_LS);
    for (int j = 0; j < TAP_WORDS; j++) begin
      cut_old_i[j] = sign_extend(next_random(random_state), TAP_BITS) >>> 1;
      cut_old_q[j] = sign_extend(next_random(random_state), TAP_BITS) >>> 1;
      tap_write(TAP_PART, j, cut_old_i[j], cut_old_q[j]);
      copy_i[TAP_PART][j] = tap_copy(cut_old_i[j]);
      copy_q[TAP_PART][j] = tap_copy(cut_old_q[j]);
    end
    cut_part = TAP_PART;
    cut_state = 0;
    cut_failed = 0;
    stream_random(100, 31);
    wait_valid_symbols(100);

    @(posedge clk_reg);
    first_edge = reg_cycle;
    bist_raise_cycle = cycle;
    reg_raise(1'b1, TOP_BIST_CTRL, 32'h1);
    expect_ack("first BIST start", REG_TIMEOUT, '0, 0);
    while (cycle < bist_raise_cycle + 600)
      @(posedge clk);
    check_subcarrier[TAP_PART] = 0;
    cut_on = 1;
    gap = int'($floor(real'(BIST_RUN_CYCLES + 1 + BIST_SECOND_DELAY) * period_ns / 8.0 + 0.5));
    while (reg_cycle < first_edge + gap)
      @(posedge clk_reg);
    bist_raise_cycle = cycle;
    reg_raise(1'b1, TOP_BIST_CTRL, 32'h1);
    expect_ack("second BIST start", REG_TIMEOUT, '0, 0);
    while (cycle < bist_raise_cycle + BIST_HELD_CYCLES)
      @(posedge clk);
    cut_on = 0;
    wait_clk(LATENCY_LIMIT + 8);
    note($sformatf("second BIST taken %0d register cycles after the first: partition %0d held %0d start-tap words",
                   gap, TAP_PART, cut_state));
    if (!cut_failed && (cut_state == 0 || cut_state == TAP_WORDS))
      fail($sformatf("partition %0d held %0d of %0d start-tap words in the second BIST, expected part of them",
                     TAP_PART, cut_state, TAP_WORDS));
    bist_wait_done("second BIST, started in the start taps", 32'h2, 0, elapsed, busy_reads);
    bist_restart_settle();
    check_subcarrier[TAP_PART] = 1;
    wait_valid_symbols(200);
    stream_stop();
  endtask

  // BIST_STATUS
  // A start clears done and the fail bits, which otherwise hold the last run's result.
  task automatic run_bist_status();
    logic [23:0] planted;
    logic [31:0] failed;
    longint elapsed;
    longint first_elapsed;
    int busy_reads;

    set_ctrl_all(32'h0);
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    check_data_on = 1;
    stream_random(100, 31);
    reg_expect(TOP_BIST_STATUS, 32'h0, '1, "BIST_STATUS after reset");

    planted = '0;
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_write(n, BIST_INJECT, 32'(1 | ((n % 3) << 1)));
      planted[3 * n + (n % 3)] = 1'b1;
    end
    failed = {planted, 8'h06};
    bist_start();
    bist_wait_done("BIST with a planted fault in every partition", failed, 1, first_elapsed, busy_reads);

    // held through other accesses, then cleared by the next start
    for (int n = 0; n < SUBCARRIERS; n++)
      part_write(n, BIST_INJECT, 32'h0);
    wait_clk(300);
    reg_expect(TOP_BIST_STATUS, failed, '1, "BIST_STATUS after the faults are removed, before the next start");
    bist_start();
    reg_expect(TOP_BIST_STATUS, 32'h1, '1, "BIST_STATUS in the first read after the next start");

    // a second start in mid-run is ignored
    while (cycle < bist_raise_cycle + 600)
      @(posedge clk);
    reg_write32(TOP_BIST_CTRL, 32'h1);
    bist_wait_done("BIST after the faults are removed", 32'h2, 1, elapsed, busy_reads);
    if (elapsed > first_elapsed + 150 || elapsed < first_elapsed - 150)
      fail($sformatf("BIST with a second start in mid-run ended %0d cycles after its start, the run before it %0d", elapsed, first_elapsed));
    note($sformatf("BIST_STATUS read busy %0d times in the second run", busy_reads));
    reg_expect(TOP_BIST_STATUS, 32'h2, '1, "BIST_STATUS held after the run");
    wait_valid_symbols(300);
    stream_stop();
  endtask

  // RESETS
  // A core reset in mid-traffic. The stream turns to zero samples at the reset so
  // that the reset-default CTRL (run, blind, ls) cannot move the taps, until CTRL
  // is written again.
  // A reset takes effect four cycles after rst_n falls and ends four cycles after
  // it rises. The output port register is reset at the fifth rising edge after
  // rst_n falls, so sym_valid is low from then on.
  task automatic core_reset_begin(bit zero_samples);
    @(posedge clk);
    check_valid_on = 0;
    check_data_on = 0;
    if (zero_samples)
      source_kind = SOURCE_ZERO;
    wait_clk(LATENCY_LIMIT + 4);
    core_reset_assert();
    @(posedge clk);
    golden_core_reset();
    wait_clk(CORE_RESET_OUTPUT_EDGES - 1);
    expect_quiet = 1;
  endtask

  // Symbols are checked again from samples that enter 6 cycles after the release,
  // and their data once the start taps have reached the FIR copies: 4 cycles of
  // reset, 8 x TAPS cycles of start taps, 2 cycles to the copies.
  task automatic core_reset_settle();
    wait_clk(6);
    @(posedge clk);
    history_cycles = 0;
    check_valid_on = 1;
    wait_clk(latency - 4);
    expect_quiet = 0;
    wait_clk(8 * TAPS + 6 + 4 - latency);
    @(posedge clk);
    check_data_on = 1;
  endtask

  // reset held for 64 core cycles, more than six register cycles
  task automatic core_reset_in_traffic(bit zero_samples);
    core_reset_begin(zero_samples);
    wait_clk(58);
    core_reset_release();
    core_reset_settle();
  endtask

  task automatic freeze_after_core_reset();
    set_ctrl_all(32'h0);
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    @(posedge clk);
    source_kind = SOURCE_RANDOM;
  endtask

  task automatic expect_ack(string what, int limit, logic [31:0] expected, bit check_data);
    bit seen;
    reg_wait_ack(seen, limit);
    if (!seen) begin
      fail($sformatf("%s: no reg_ack within %0d register cycles", what, limit));
      reg_req <= 1'b0;
      reg_wait_ack_low(seen, REG_TIMEOUT);
      return;
    end
    if (check_data && reg_last_rdata !== expected)
      fail($sformatf("%s: reg_rdata 0x%08h, expected 0x%08h", what, reg_last_rdata, expected));
    reg_req <= 1'b0;
    reg_wait_ack_low(seen, REG_TIMEOUT);
    if (!seen)
      fail($sformatf("%s: reg_ack stays high after reg_req fell", what));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit seen;
    int peaks [SUBCARRIERS];
    int level;
    int value;

    set_ctrl_all(32'h0);
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    part_write(2, MODULUS, 32'd1234);
    check_data_on = 1;
    stream_random(100, 31);
    wait_valid_symbols(300);

    note("read held through a core reset");
    fork
      core_reset_in_traffic(1);
      begin
        wait_clk(LATENCY_LIMIT + 12);
        reg_raise(1'b0, part_addr(2, MODULUS), '0);
        expect_ack("read held through a core reset", REG_TIMEOUT, 32'd2016, 1);
      end
    join
    freeze_after_core_reset();
    wait_valid_symbols(200);

    note("write held through a core reset");
    fork
      core_reset_in_traffic(1);
      begin
        wait_clk(LATENCY_LIMIT + 12);
        reg_raise(1'b1, TOP_SCRATCH, 32'hC0FF_EE01);
        expect_ack("write held through a core reset", REG_TIMEOUT, '0, 0);
      end
    join
    reg_expect(TOP_SCRATCH, 32'hC0FF_EE01, '1, "SCRATCH written by a request held through a core reset");
    freeze_after_core_reset();
    wait_valid_symbols(200);

    note("slow read in flight when rst_n falls: either result, exactly one acknowledge");
    part_write(2, MODULUS, 32'd1234);
    for (int offset = 0; offset < 3; offset++) begin
      fork
        begin
          reg_raise(1'b0, part_addr(2, MODULUS), '0);
          reg_wait_ack(seen, REG_TIMEOUT);
          if (!seen)
            fail($sformatf("read in flight at a core reset (offset %0d): no reg_ack", offset));
          else if (reg_last_rdata !== 32'd1234 && reg_last_rdata !== 32'd2016)
            fail($sformatf("read in flight at a core reset (offset %0d): reg_rdata 0x%08h, expected 1234 or 2016",
                           offset, reg_last_rdata));
          reg_req <= 1'b0;
          reg_wait_ack_low(seen, REG_TIMEOUT);
        end
        begin
          @(negedge clk_reg);
          repeat (offset * 2) @(negedge clk);
          core_reset_in_traffic(1);
        end
      join
      freeze_after_core_reset();
      part_write(2, MODULUS, 32'd1234);
      wait_valid_symbols(100);
    end

    note("rst_n just after reg_ack rose, reg_req held on: reg_ack stays, no second acknowledge");
    reg_write32(TOP_SCRATCH, 32'h0000_5A5A);
    reg_raise(1'b0, TOP_ID, '0);
    reg_wait_ack(seen, REG_TIMEOUT);
    if (!seen || reg_last_rdata !== ID_VALUE)
      fail($sformatf("read of ID before a core reset: acknowledge %b, reg_rdata 0x%08h", seen, reg_last_rdata));
    core_reset_in_traffic(1);
    wait_reg_clk(20);
    if (reg_ack !== 1'b1)
      fail("reg_ack fell in a core reset while reg_req was still high, expected it to stay high until reg_req falls");
    reg_req <= 1'b0;
    reg_wait_ack_low(seen, REG_TIMEOUT);
    if (!seen)
      fail("reg_ack high after the host dropped a request acknowledged before a core reset");

    note("access in the first register cycle after rst_n rises");
    core_reset_begin(1);
    wait_clk(58);
    core_reset_release();
    fork
      core_reset_settle();
      begin
        reg_raise(1'b1, TOP_SCRATCH, 32'h1357_9BDF);
        expect_ack("write in the first register cycle after rst_n", REG_TIMEOUT, '0, 0);
      end
    join
    reg_expect(TOP_SCRATCH, 32'h1357_9BDF, '1, "SCRATCH written in the first register cycle after rst_n");
    reg_expect(part_addr(6, CTRL), 32'h07, '1, "partition 6 CTRL after a core reset");
    freeze_after_core_reset();
    wait_valid_symbols(200);

    // The host's own reset drops reg_req; the first access after it must get its
    // own acknowledge and data, never the old one's.
    note("rst_reg_n alone in mid-access, then an access in its first cycle after");
    for (int offset = 1; offset <= 6; offset++) begin
      logic [31:0] marker;
      marker = 32'hB000_0000 | 32'(offset);
      reg_write32(TOP_SCRATCH, marker);
      part_write(5, MODULUS, 32'h0000_4321);
      reg_raise(1'b0, part_addr(5, MODULUS), '0);
      repeat (offset) @(negedge clk_reg);
      rst_reg_n = 1'b0;
      reset_events++;
      reg_req <= 1'b0;
      repeat (6) @(negedge clk_reg);
      rst_reg_n = 1'b1;
      reg_raise(1'b0, TOP_SCRATCH, '0);
      expect_ack($sformatf("read in the first register cycle after rst_reg_n (reset %0d cycles into a read)", offset),
                 REG_TIMEOUT, marker, 1);
    end
    reg_expect(part_addr(5, MODULUS), 32'h0000_4321, '1, "partition 5 MODULUS after register-port resets");

    note("write in flight at rst_reg_n, then both resets together");
    reg_raise(1'b1, part_addr(5, HOLDOFF), 32'h0000_0777);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reset_events++;
    reg_req <= 1'b0;
    repeat (6) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_raise(1'b0, TOP_ID, '0);
    expect_ack("read of ID right after rst_reg_n", REG_TIMEOUT, ID_VALUE, 1);

    core_reset_begin(1);
    reg_reset_assert();
    wait_reg_clk(8);
    reg_reset_release();
    core_reset_release();
    fork
      core_reset_settle();
      begin
        reg_raise(1'b0, TOP_ID, '0);
        expect_ack("read of ID in the first register cycle after both resets", REG_TIMEOUT, ID_VALUE, 1);
      end
    join
    freeze_after_core_reset();
    wait_valid_symbols(300);

    // In test_mode the resets come straight from the pins, so the output port
    // register is reset at the first rising edge. test_mode falls with rst_n still
    // low, once the synchronized reset has reached the reset tree.
    note("core reset in test_mode");
    reg_write32(TOP_SCRATCH, 32'h2468_ACE0);
    part_write(3, MODULUS, 32'd1234);
    @(posedge clk);
    check_valid_on = 0;
    check_data_on = 0;
    source_kind = SOURCE_ZERO;
    wait_clk(LATENCY_LIMIT + 4);
    @(negedge clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    reset_events++;
    @(posedge clk);
    golden_core_reset();
    expect_quiet = 1;
    wait_clk(8);
    @(negedge clk);
    test_mode = 1'b0;
    wait_clk(50);
    core_reset_release();
    core_reset_settle();
    reg_expect(TOP_SCRATCH, 32'h0, '1, "SCRATCH after a core reset in test_mode");
    reg_expect(part_addr(3, MODULUS), 32'd2016, '1, "partition 3 MODULUS after a core reset in test_mode");
    freeze_after_core_reset();
    wait_valid_symbols(300);

    // Full-scale samples leave peaks far above the level of the small samples that
    // follow, so the peaks hold still while samples flow through each reset.
    note("ERROR_PEAK through rst_reg_n alone, with a read and then a write in its first cycle after");
    stream_random(100, 31);
    wait_valid_symbols(200);
    stream_random(100, 3);
    wait_valid_symbols(200);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      level_read(n, level);
      peak_read(n, peaks[n]);
      if (peaks[n] <= level)
        fail($sformatf("partition %0d ERROR_PEAK %0d is not above ERROR_LEVEL %0d after full-scale samples, so a reset cannot be seen",
                       n, peaks[n], level));
    end
    reg_raise(1'b0, part_addr(1, ERROR_PEAK), '0);
    repeat (2) @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reset_events++;
    reg_req <= 1'b0;
    repeat (6) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_raise(1'b0, part_addr(1, ERROR_PEAK), '0);
    expect_ack("ERROR_PEAK read in the first register cycle after rst_reg_n", REG_TIMEOUT, 32'(peaks[1]), 1);
    rst_reg_n = 1'b0;
    reset_events++;
    repeat (6) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_raise(1'b1, part_addr(6, ERROR_PEAK), 32'h0000_5A5A);
    expect_ack("ERROR_PEAK write in the first register cycle after rst_reg_n", REG_TIMEOUT, '0, 1);
    level_read(6, level);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      peak_read(n, value);
      if (n == 6 && (value >= peaks[n] || value < level))
        fail($sformatf("partition 6 ERROR_PEAK reads %0d after its write, expected at least ERROR_LEVEL %0d read since and below the %0d before",
                       value, level, peaks[n]));
      if (n != 6 && value != peaks[n])
        fail($sformatf("partition %0d ERROR_PEAK reads %0d after two register port resets and a write to partition 6, expected %0d as before",
                       n, value, peaks[n]));
    end

    note("ERROR_PEAK through rst_n alone, with a read and then a write in its first cycle after");
    core_reset_begin(1);
    wait_clk(58);
    core_reset_release();
    fork
      core_reset_settle();
      begin
        reg_raise(1'b0, part_addr(2, ERROR_PEAK), '0);
        expect_ack("ERROR_PEAK read in the first register cycle after rst_n", REG_TIMEOUT, '0, 1);
      end
    join
    freeze_after_core_reset();
    wait_valid_symbols(100);
    core_reset_begin(1);
    wait_clk(58);
    core_reset_release();
    fork
      core_reset_settle();
      begin
        reg_raise(1'b1, part_addr(5, ERROR_PEAK), '1);
        expect_ack("ERROR_PEAK write in the first register cycle after rst_n", REG_TIMEOUT, '0, 1);
      end
    join
    for (int n = 0; n < SUBCARRIERS; n++)
      reg_expect(part_addr(n, ERROR_PEAK), 32'h0, '1, $sformatf("partition %0d ERROR_PEAK after rst_n, zero samples since", n));
    freeze_after_core_reset();
    stream_random(100, 31);
    wait_valid_symbols(200);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      level_read(n, level);
      peak_read(n, value);
      if (level == 0 || value < level)
        fail($sformatf("partition %0d ERROR_PEAK reads %0d after rst_n and 200 full-scale symbols, expected at least ERROR_LEVEL %0d read before it, and that above 0",
                       n, value, level));
    end
    stream_stop();
  endtask

  // TAPS
  task automatic run_taps();
    logic [31:0] random_state;
    logic [31:0] data;
    int moved;
    int solves [SUBCARRIERS];
    int solves_after [SUBCARRIERS];
    int discards [SUBCARRIERS];
    int discards_after [SUBCARRIERS];
    int reverts [SUBCARRIERS];
    int reverts_after [SUBCARRIERS];
    localparam int BOUND = 512;
    random_state = 32'h7A95_0001;

    // register writes and read-back while the blind update runs on every symbol;
    // hold_fir keeps the output on the start taps, so every symbol is still checked
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_read(n, SHIFTS, data);
      part_write(n, SHIFTS, (data & ~32'hF) | 32'hF);
      part_write(n, CTRL, CTRL_RUN | CTRL_BLIND | CTRL_HOLD_FIR);
    end
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    check_data_on = 1;
    stream_random(100, 20);
    wait_valid_symbols(300);

    moved = 0;
    for (int i = 0; i < 32; i++) begin
      int n;
      int j;
      int value_i;
      int value_q;
      int read_i;
      int read_q;
      n = i % SUBCARRIERS;
      j = (i * 5) % TAP_WORDS;
      value_i = (1 << 20) + int'(next_random(random_state) % (1 << 20));
      value_q = -(1 << 20) - int'(next_random(random_state) % (1 << 20));
      if (i % 2)
        value_i = -value_i;
      tap_write(n, j, value_i, value_q);
      tap_read(n, j, read_i, read_q);
      if (read_i - value_i > BOUND || value_i - read_i > BOUND || read_q - value_q > BOUND || value_q - read_q > BOUND)
        fail($sformatf("partition %0d tap word %0d reads (%0d, %0d) after writing (%0d, %0d): more than the blind steps since the write",
                       n, j, read_i, read_q, value_i, value_q));
      if (read_i != value_i || read_q != value_q)
        moved++;
    end
    if (moved == 0)
      fail("no tap moved between its write and its read-back, so the blind update did not run");
    note($sformatf("%0d of 32 written taps moved by the blind update before their read-back", moved));

    // revert threshold crossings at every phase of the solve cycle
    stream_stop();
    data_check_off();
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_write(n, PIVOT_LEVEL, 32'h0);
      part_write(n, HOLDOFF, 32'd16);
      part_write(n, CTRL, CTRL_RUN | CTRL_LS | CTRL_FORCE_LS);
    end
    stream_random(100, 20);
    for (int attempt = 0; attempt < 24; attempt++) begin
      wait_clk(13 * attempt % 256 + 300);
      reg_write32(part_addr(attempt % SUBCARRIERS, REVERT_LEVEL), 32'h0);
      reg_write32(part_addr(attempt % SUBCARRIERS, REVERT_LEVEL), 32'hF_FFFF);
    end
    stream_stop();
    wait_clk(600);
    set_ctrl_all(32'h0);
    read_counter_all(SOLVE_COUNT, solves);
    read_counter_all(REVERT_COUNT, reverts);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      if (solves[n] == 0)
        fail($sformatf("partition %0d: no LS solution with force_ls", n));
      if (reverts[n] == 0)
        fail($sformatf("partition %0d: no revert after REVERT_LEVEL went to 0", n));
    end
    for (int n = 0; n < SUBCARRIERS; n++)
      for (int j = 0; j < TAP_WORDS; j++) begin
        int working_i;
        int working_q;
        int ls_i;
        int ls_q;
        tap_read(n, j, working_i, working_q);
        tap_read(n, 16 + j, ls_i, ls_q);
        if (working_i != ls_i || working_q != ls_q)
          fail($sformatf("partition %0d tap word %0d is (%0d, %0d) but the last LS solution holds (%0d, %0d), with the blind update off",
                         n, j, working_i, working_q, ls_i, ls_q));
        @(posedge clk);
        copy_i[n][j] = tap_copy(working_i);
        copy_q[n][j] = tap_copy(working_q);
      end
    for (int n = 2; n < SUBCARRIERS; n++)
      check_subcarrier[n] = 0;
    data_check_on_after(10);
    stream_random(100, 31);
    wait_valid_symbols(400);
    stream_stop();

    // a revert is not held off by the blind update, with no LS load to start it
    for (int n = 0; n < SUBCARRIERS; n++)
      part_write(n, CTRL, CTRL_RUN | CTRL_BLIND | CTRL_HOLD_FIR);
    read_counter_all(REVERT_COUNT, reverts);
    stream_random(100, 31);
    wait_valid_symbols(300);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_write(n, REVERT_LEVEL, 32'h0);
      part_write(n, REVERT_LEVEL, 32'hF_FFFF);
    end
    stream_stop();
    wait_clk(100);
    read_counter_all(REVERT_COUNT, reverts_after);
    for (int n = 0; n < SUBCARRIERS; n++)
      if (reverts_after[n] == reverts[n])
        fail($sformatf("partition %0d: REVERT_COUNT stays at %0d after REVERT_LEVEL went to 0 with the blind update running",
                       n, reverts[n]));

    // a discarded solution leaves the next one free: every solution fails the pivot
    // check at the largest PIVOT_LEVEL, and every one passes again at 0
    for (int n = 0; n < 2; n++) begin
      part_write(n, CTRL, CTRL_RUN | CTRL_LS | CTRL_FORCE_LS | CTRL_HOLD_FIR);
      part_write(n, PIVOT_LEVEL, 32'hFF_FFFF);
    end
    read_counter_all(SOLVE_COUNT, solves);
    read_counter_all(DISCARD_COUNT, discards);
    stream_random(100, 31);
    wait_valid_symbols(8 * PILOT_INTERVAL);
    stream_stop();
    wait_clk(600);
    read_counter_all(SOLVE_COUNT, solves_after);
    read_counter_all(DISCARD_COUNT, discards_after);
    for (int n = 0; n < 2; n++)
      if (solves_after[n] != solves[n] || discards_after[n] < discards[n] + 2)
        fail($sformatf("partition %0d: SOLVE_COUNT %0d to %0d and DISCARD_COUNT %0d to %0d over 8 pilots at the largest PIVOT_LEVEL, expected no solution and 2 or more discards",
                       n, solves[n], solves_after[n], discards[n], discards_after[n]));
    for (int n = 0; n < 2; n++)
      part_write(n, PIVOT_LEVEL, 32'h0);
    stream_random(100, 31);
    wait_valid_symbols(8 * PILOT_INTERVAL);
    stream_stop();
    wait_clk(600);
    read_counter_all(SOLVE_COUNT, solves);
    read_counter_all(DISCARD_COUNT, discards);
    for (int n = 0; n < 2; n++)
      if (solves[n] < solves_after[n] + 2 || discards[n] != discards_after[n])
        fail($sformatf("partition %0d: SOLVE_COUNT %0d to %0d and DISCARD_COUNT %0d to %0d over 8 pilots at PIVOT_LEVEL 0 after discards, expected 2 or more solutions and no discard",
                       n, solves_after[n], solves[n], discards_after[n], discards[n]));
  endtask

  // PILOT FAULTS
  // Start taps held in the FIR copies and the blind update off, so every symbol is
  // still checked while the partitions lock to a far-end sequence at an arbitrary
  // phase, ride out early, doubled and missing strobes, and lock again after a grid move.
  // Each pair of partitions takes the samples of one subcarrier, one of the four with the
  // largest carrier offsets, and must end with the same LS area after the relock.
  task automatic check_top_pilot_counters(string what);
    reg_expect(TOP_PILOT_EARLY, 32'(count_early), '1, {"PILOT_EARLY ", what});
    reg_expect(TOP_PILOT_LATE, 32'(count_late), '1, {"PILOT_LATE ", what});
    reg_expect(TOP_PILOT_MISSING, 32'(count_missing), '1, {"PILOT_MISSING ", what});
    reg_expect(TOP_PILOT_MOVES, 32'(count_moves), '1, {"PILOT_MOVES ", what});
  endtask

  task automatic expect_locked_all(bit locked, string what);
    logic [31:0] data;
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_read(n, STATUS, data);
      if (data[0] !== locked)
        fail($sformatf("partition %0d STATUS.locked is %b %s, expected %b", n, data[0], what, locked));
    end
  endtask

  task automatic wait_line(int line);
    while (stream_on && case_index < line)
      @(posedge clk);
  endtask

  task automatic note_pilot_counters(string what);
    int faults [SUBCARRIERS];
    int mismatches [SUBCARRIERS];
    read_counter_all(GRID_FAULT_COUNT, faults);
    read_counter_all(MISMATCH_COUNT, mismatches);
    note($sformatf("%s: GRID_FAULT_COUNT %p, MISMATCH_COUNT %p", what, faults, mismatches));
  endtask

  task automatic run_pilot_faults();
    int faults [SUBCARRIERS];
    int sweeps [SUBCARRIERS];
    load_case("pilot_faults");
    load_limits("pilot_faults");

    set_ctrl_all(CTRL_RUN | CTRL_LS | CTRL_HOLD_FIR);
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    input_source = '{5, 5, 7, 7, 4, 4, 6, 6};
    check_data_on = 1;
    stream_file(0);

    // the stream pauses at each check, which holds the history and the grid
    wait_line(limit_memory[0]);
    stream_stop();
    expect_locked_all(1, "34 pilots into the stream");

    // every pilot from the model's lock pilot on is swept, and none before it
    read_counter_all(SWEEP_COUNT, sweeps);
    for (int n = 0; n < SUBCARRIERS; n++)
      if (sweeps[n] != forwarded_count - int'(limit_memory[4 + n]) + 1)
        fail($sformatf("partition %0d SWEEP_COUNT is %0d after %0d pilots, expected %0d for lock at pilot %0d",
                       n, sweeps[n], forwarded_count, forwarded_count - int'(limit_memory[4 + n]) + 1, limit_memory[4 + n]));
    read_counter_all(GRID_FAULT_COUNT, faults);
    for (int n = 0; n < SUBCARRIERS; n++)
      if (faults[n] != 0)
        fail($sformatf("partition %0d GRID_FAULT_COUNT is %0d 34 pilots into a regular stream, expected 0", n, faults[n]));
    check_top_pilot_counters("34 pilots into the stream");

    // from here every fourth pilot since lock is solved, so the references of the
    // tracked phase reach the LS area
    set_ctrl_all(CTRL_RUN | CTRL_LS | CTRL_HOLD_FIR | CTRL_FORCE_LS);
    stream_file_continue();

    wait_line(limit_memory[1]);
    stream_stop();
    note_pilot_counters("after early, doubled and missing strobes");
    expect_locked_all(1, "after early, doubled and missing strobes");
    read_counter_all(GRID_FAULT_COUNT, faults);
    for (int n = 0; n < SUBCARRIERS; n++)
      if (faults[n] != 0)
        fail($sformatf("partition %0d GRID_FAULT_COUNT is %0d before the grid moved, expected 0", n, faults[n]));
    check_top_pilot_counters("after early, doubled and missing strobes");
    if (count_early == 0 || count_missing == 0)
      fail($sformatf("stimulus gave %0d early and %0d missing strobes, expected some of each", count_early, count_missing));
    if (forwarded_count < 48 || forwarded_count > 49)
      fail($sformatf("%0d pilots sent at the second check, expected 48 or 49", forwarded_count));
    check_ls_area("pilot_faults");

    // An eighth of the sample size from here on, so that the sums of the acquisition after the
    // grid move stay small against anything that the start of that acquisition leaves in them.
    @(posedge clk);
    input_shift = 3;
    stream_file_continue();

    wait_case_done();
    wait_clk(100);
    note_pilot_counters("end");
    check_top_pilot_counters("after the grid move");
    if (count_moves != 1)
      fail($sformatf("the bench's pilot timing model saw %0d grid moves, expected 1", count_moves));
    read_counter_all(GRID_FAULT_COUNT, faults);
    for (int n = 0; n < SUBCARRIERS; n++)
      if (faults[n] != 1)
        fail($sformatf("partition %0d GRID_FAULT_COUNT is %0d after one grid move, expected 1", n, faults[n]));
    expect_locked_all(1, "at the end, after the grid move");
    for (int n = 0; n < SUBCARRIERS; n += 2)
      for (int j = 0; j < TAP_WORDS; j++) begin
        int first_i;
        int first_q;
        int second_i;
        int second_q;
        tap_read(n, 16 + j, first_i, first_q);
        tap_read(n + 1, 16 + j, second_i, second_q);
        if (first_i != second_i || first_q != second_q)
          fail($sformatf("LS word %0d reads (%0d, %0d) in partition %0d and (%0d, %0d) in partition %0d after the relock, with the same samples",
                         16 + j, first_i, first_q, n, second_i, second_q, n + 1));
      end
    input_source = '{default: -1};
    input_shift = 0;

    // A carrier phase that steps by 120 degrees at two pilots after lock, with both loop gains
    // at 0, drives the frequency of both outputs of every partition to its limit. The LS area
    // must then hold the model's solution of the snapshot at pilot 40, whose references
    // follow the limited frequency.
    core_reset_begin(1);
    wait_clk(58);
    core_reset_release();
    core_reset_settle();
    load_case("freq_limit");
    load_limits("freq_limit");
    for (int n = 0; n < SUBCARRIERS; n++)
      part_write(n, SHIFTS, 32'h0000_060A);
    set_ctrl_all(CTRL_RUN | CTRL_LS | CTRL_FORCE_LS | CTRL_HOLD_FIR);
    check_data_on = 1;
    stream_file(0);
    wait_case_done();
    wait_clk(600);
    expect_locked_all(1, "after two carrier phase steps");
    check_ls_area("freq_limit");
  endtask

  // CONVERGENCE
  // A DP-BPSK or DP-QPSK stream through polarization rotation, ISI, carrier offset,
  // phase noise and noise. After convergence the decisions must match the transmitted
  // symbols, with the carrier phase taken from the transmitted symbols per 64-symbol block.
  function automatic void transmitted(int line, int s, int p, bit qpsk, output real a_i, output real a_q);
    logic [1:0] bits;
    bits = transmit_memory[line][4 * s + 2 * p +: 2];
    a_i = bits[0] ? -1.0 : 1.0;
    a_q = bits[1] ? -1.0 : 1.0;
    if (!qpsk || transmit_memory[line][32])
      a_q = 0.0;
  endfunction

  function automatic int symbol_errors(int s, int p, int start, int stop, bit qpsk);
    int errors;
    errors = 0;
    for (int block = start; block + PILOT_INTERVAL <= stop; block += PILOT_INTERVAL) begin
      real c_i;
      real c_q;
      real magnitude;
      c_i = 0.0;
      c_q = 0.0;
      for (int n = block; n < block + PILOT_INTERVAL; n++) begin
        real a_i;
        real a_q;
        transmitted(n, s, p, qpsk, a_i, a_q);
        c_i += capture_i[s][p][n] * a_i + capture_q[s][p][n] * a_q;
        c_q += capture_q[s][p][n] * a_i - capture_i[s][p][n] * a_q;
      end
      magnitude = $sqrt(c_i * c_i + c_q * c_q);
      if (magnitude == 0.0)
        magnitude = 1.0;
      for (int n = block; n < block + PILOT_INTERVAL; n++) begin
        real a_i;
        real a_q;
        real z_i;
        real z_q;
        transmitted(n, s, p, qpsk, a_i, a_q);
        z_i = (capture_i[s][p][n] * c_i + capture_q[s][p][n] * c_q) / magnitude;
        z_q = (capture_q[s][p][n] * c_i - capture_i[s][p][n] * c_q) / magnitude;
        if ((z_i < 0.0) != (a_i < 0.0))
          errors++;
        if (a_q != 0.0 && (z_q < 0.0) != (a_q < 0.0))
          errors++;
      end
    end
    return errors;
  endfunction

  // output SNR with gain and phase fitted per 64-symbol block against the transmitted symbols
  function automatic real output_snr_db(int s, int p, int start, int stop, bit qpsk);
    real signal;
    real noise;
    signal = 0.0;
    noise = 0.0;
    for (int block = start; block + PILOT_INTERVAL <= stop; block += PILOT_INTERVAL) begin
      real c_i;
      real c_q;
      real energy;
      c_i = 0.0;
      c_q = 0.0;
      energy = 0.0;
      for (int n = block; n < block + PILOT_INTERVAL; n++) begin
        real a_i;
        real a_q;
        transmitted(n, s, p, qpsk, a_i, a_q);
        if (qpsk && !transmit_memory[n][32]) begin
          a_i = a_i / $sqrt(2.0);
          a_q = a_q / $sqrt(2.0);
        end
        c_i += capture_i[s][p][n] * a_i + capture_q[s][p][n] * a_q;
        c_q += capture_q[s][p][n] * a_i - capture_i[s][p][n] * a_q;
        energy += a_i * a_i + a_q * a_q;
      end
      c_i = c_i / energy;
      c_q = c_q / energy;
      for (int n = block; n < block + PILOT_INTERVAL; n++) begin
        real a_i;
        real a_q;
        real e_i;
        real e_q;
        transmitted(n, s, p, qpsk, a_i, a_q);
        if (qpsk && !transmit_memory[n][32]) begin
          a_i = a_i / $sqrt(2.0);
          a_q = a_q / $sqrt(2.0);
        end
        e_i = capture_i[s][p][n] - (c_i * a_i - c_q * a_q);
        e_q = capture_q[s][p][n] - (c_i * a_q + c_q * a_i);
        signal += (c_i * c_i + c_q * c_q) * (a_i * a_i + a_q * a_q);
        noise += e_i * e_i + e_q * e_q;
      end
    end
    if (noise <= 0.0)
      return 99.0;
    return 10.0 * $log10(signal / noise);
  endfunction

  function automatic real window_power(int s, int p, int start, int length);
    real sum;
    sum = 0.0;
    for (int n = start; n < start + length; n++)
      sum += real'(capture_i[s][p][n] * capture_i[s][p][n] + capture_q[s][p][n] * capture_q[s][p][n]);
    return sum / real'(length);
  endfunction

  task automatic run_converge(bit qpsk);
    string name;
    int start;
    int stop;
    int allowed;
    int reset_line;
    int total_errors;
    int solves [SUBCARRIERS];
    int pilots_before;
    logic [31:0] control;
    logic [31:0] data;

    name = qpsk ? "converge_qpsk" : "converge_bpsk";
    load_case(name);
    load_transmit(name);
    load_limits(name);
    start = limit_memory[0];
    stop = limit_memory[1];
    allowed = limit_memory[2];
    reset_line = limit_memory[3];

    control = CTRL_RUN | CTRL_BLIND | CTRL_LS | (qpsk ? CTRL_QPSK : 32'h0);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_write(n, MODULUS, qpsk ? 32'd4032 : 32'd2016);
      part_write(n, CTRL, control);
    end
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    check_data_on = 0;
    stream_file(0);

    // rst_n in mid-traffic after the first lock, during a sweep (DR-1, DR-4)
    if (reset_line > 0) begin
      wait_line(reset_line);
      for (int n = 0; n < SUBCARRIERS; n++)
        if (!limit_memory[4][n]) begin
          part_read(n, STATUS, data);
          if (data[0] !== 1'b1)
            fail($sformatf("partition %0d STATUS.locked is %b before the core reset, expected 1", n, data[0]));
        end
      // the reset reaches the partitions about 60 cycles after a pilot enters, in its sweep
      pilots_before = forwarded_count;
      while (forwarded_count == pilots_before)
        @(posedge clk);
      wait_clk(60 - LATENCY_LIMIT - 4 - 4);
      core_reset_begin(0);
      wait_clk(58);
      core_reset_release();
      core_reset_settle();
      check_data_on = 0;
      for (int n = 0; n < SUBCARRIERS; n++) begin
        part_write(n, MODULUS, qpsk ? 32'd4032 : 32'd2016);
        part_write(n, CTRL, control);
      end
      reg_write32(TOP_PILOT_CTRL, 32'h1);
    end

    wait_case_done();
    wait_clk(LATENCY_LIMIT + 4);

    read_counter_all(SOLVE_COUNT, solves);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_read(n, STATUS, data);
      if (!data[0] || !data[1] || !data[4])
        fail($sformatf("partition %0d STATUS 0x%02h at the end: expected locked, window full and an LS solution loaded", n, data));
      if (data[5] !== limit_memory[4][n])
        fail($sformatf("partition %0d STATUS.swapped is %b, expected %b for its channel", n, data[5], limit_memory[4][n]));
      if (solves[n] == 0)
        fail($sformatf("partition %0d SOLVE_COUNT is 0 at the end", n));
    end

    total_errors = 0;
    for (int n = start; n < stop; n++)
      if (!capture_seen[n]) begin
        fail($sformatf("no symbol captured for stimulus line %0d", n));
        break;
      end
    for (int s = 0; s < SUBCARRIERS; s++)
      for (int p = 0; p < 2; p++) begin
        int errors;
        real snr;
        real bound;
        errors = symbol_errors(s, p, start, stop, qpsk);
        total_errors += errors;
        snr = output_snr_db(s, p, start, stop, qpsk);
        bound = real'(int'(limit_memory[6 + 2 * s + p])) / 100.0;
        note($sformatf("subcarrier %0d polarization %s: %0d symbol errors, output SNR %0.1f dB (bound %0.1f dB) in lines %0d to %0d",
                       s, p ? "Y" : "X", errors, snr, bound, start, stop - 1));
        if (snr < bound)
          fail($sformatf("subcarrier %0d polarization %s: output SNR %0.1f dB, expected at least %0.1f dB (2 dB below the pilot-aided reference)",
                         s, p ? "Y" : "X", snr, bound));
        if (errors > (stop - start) / 50)
          fail($sformatf("subcarrier %0d polarization %s: %0d symbol errors in %0d symbols, limit %0d",
                         s, p ? "Y" : "X", errors, stop - start, (stop - start) / 50));
      end
    $display("FIGURE %s_errors %0d", name, total_errors);

    // LS off restarts acquisition and empties the window, without a marker
    for (int n = 0; n < SUBCARRIERS; n++)
      part_write(n, CTRL, control & ~CTRL_LS);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_read(n, STATUS, data);
      if (data & (STATUS_LOCKED | STATUS_WINDOW_FULL))
        fail($sformatf("partition %0d STATUS 0x%02h after CTRL.ls_en fell, expected neither locked nor window full", n, data));
    end
    if (total_errors > allowed)
      fail($sformatf("%0d symbol errors over all subcarriers, limit %0d from the reference equalizer", total_errors, allowed));

    // DR-7: output power steady across LS loads (every 256 symbols), within 1.5 dB
    // of its mean (the fault it covers gives 3 dB) and within 3 dB of the LS level of 254
    for (int s = 0; s < SUBCARRIERS; s++)
      for (int p = 0; p < 2; p++) begin
        real mean;
        mean = window_power(s, p, start, stop - start);
        if (mean < 64516.0 / 2.0 || mean > 64516.0 * 2.0)
          fail($sformatf("subcarrier %0d polarization %s: output power %0.0f, expected within 3 dB of 254^2", s, p ? "Y" : "X", mean));
        for (int w = start; w + PILOT_INTERVAL <= stop; w += PILOT_INTERVAL) begin
          real power;
          power = window_power(s, p, w, PILOT_INTERVAL);
          if (power > mean * 1.413 || power < mean / 1.413) begin
            fail($sformatf("subcarrier %0d polarization %s: output power %0.0f in lines %0d to %0d, more than 1.5 dB from the mean %0.0f",
                           s, p ? "Y" : "X", power, w, w + PILOT_INTERVAL - 1, mean));
            break;
          end
        end
      end
  endtask

  // BLIND
  // The FIR copies hold the start taps and the LS path is off, so the working taps
  // in the SRAM follow the blind update alone. The bench steps its own CMA error,
  // running mean, error level and blind update on every symbol, and at the end
  // ERROR_LEVEL and every working tap must match it exactly. Each partition has its
  // own modulus, mean shift and step, two have a sample delay, and a constant stream
  // drives the errors and the taps into saturation.
  task automatic run_blind();
    int moduli [SUBCARRIERS] = '{2016, 4032, 0, 65535, 1000, 3000, 2016, 500};
    int mean_shifts [SUBCARRIERS] = '{6, 6, 0, 15, 3, 9, 12, 1};
    int steps [SUBCARRIERS] = '{10, 4, 0, 2, 8, 1, 15, 6};
    int saturated;
    logic [31:0] data;

    for (int n = 0; n < SUBCARRIERS; n++) begin
      logic [31:0] control;
      control = CTRL_RUN | CTRL_BLIND | CTRL_HOLD_FIR;
      if (n == 6)
        control |= CTRL_DELAY_X;
      if (n == 5)
        control |= CTRL_DELAY_Y;
      part_write(n, MODULUS, 32'(moduli[n]));
      part_write(n, SHIFTS, 32'h0804_0000 | 32'(mean_shifts[n] << 8) | 32'(steps[n]));
      part_write(n, CTRL, control);
      @(posedge clk);
      delay_on[n][0] = (control & CTRL_DELAY_X) != 0;
      delay_on[n][1] = (control & CTRL_DELAY_Y) != 0;
      blind_model_reset(n, moduli[n], mean_shifts[n], steps[n]);
    end
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    check_data_on = 1;
    blind_model_on = 1;

    stream_random(100, 31);
    wait_valid_symbols(300);
    stream_random(60, 20);
    wait_valid_symbols(300);
    @(posedge clk);
    constant_samples = '0;
    for (int s = 0; s < SUBCARRIERS; s++)
      constant_samples[48 * s +: 48] = {6'sd27, -6'sd30, 6'sd27, -6'sd30, -6'sd29, 6'sd31, -6'sd29, 6'sd31};
    source_kind = SOURCE_CONSTANT;
    valid_percent = 100;
    wait_valid_symbols(600);
    stream_stop();
    wait_clk(LATENCY_LIMIT + 40);

    saturated = 0;
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_read(n, ERROR_LEVEL, data);
      if (data !== 32'(model_level[n]))
        fail($sformatf("partition %0d ERROR_LEVEL reads %0d, expected %0d from the CMA error of every symbol",
                       n, data, model_level[n]));
      for (int j = 0; j < TAP_WORDS; j++) begin
        int value_i;
        int value_q;
        tap_read(n, j, value_i, value_q);
        if (value_i != model_tap_i[n][j] || value_q != model_tap_q[n][j])
          fail($sformatf("partition %0d tap word %0d reads (%0d, %0d), expected (%0d, %0d) from the blind update of every symbol",
                         n, j, value_i, value_q, model_tap_i[n][j], model_tap_q[n][j]));
        if (value_i == TAP_MAX || value_i == TAP_MIN || value_q == TAP_MAX || value_q == TAP_MIN)
          saturated++;
      end
    end
    note($sformatf("%0d working tap words saturated", saturated));
    if (saturated == 0)
      fail("no working tap reached a saturation limit, so the stimulus is too weak");
    blind_model_on = 0;
  endtask

  // ORTHOGONAL RESTART
  // The inputs are changed so that the outputs cannot lock, on the BPSK channel.
  // Partitions 0 and 1 get X on both inputs and 3 and 4 Y on both, so both outputs
  // match one sequence. Partitions 2 and 6 have their Y input silent, and 5 and 7
  // (the exchanged channel) their X input, so one output matches and the other
  // shows no pilot for 64 pilots. Partitions 0 to 2 and 6 must rebuild the Y row
  // from the X row, and 3 to 5 and 7 the X row from the Y row. The FIR copies hold the start
  // taps, so every symbol is still checked, while the rows are rebuilt in the SRAM
  // from values written reverts_before, -1.0 among them.
  function automatic void orthogonal_row(int partition, int word, output int value_i, output int value_q);
    int base;
    base = partition * 97 + word * 31;
    value_i = (word % 2 == 0) ? TAP_MIN : base * 4099 - (1 << 20);
    value_q = (word % 3 == 0) ? TAP_MIN : (1 << 21) - base * 2053;
  endfunction

  task automatic run_orthogonal();
    logic [31:0] data;
    int value_i [SUBCARRIERS][TAP_WORDS];
    int value_q [SUBCARRIERS][TAP_WORDS];
    bit y_from_x [SUBCARRIERS] = '{1, 1, 1, 0, 0, 0, 1, 0};
    bit all_seen;

    load_case("converge_bpsk");
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_write(n, CTRL, CTRL_RUN | CTRL_LS | CTRL_HOLD_FIR);
      for (int j = 0; j < TAP_WORDS; j++) begin
        orthogonal_row(n, j, value_i[n][j], value_q[n][j]);
        tap_write(n, j, value_i[n][j], value_q[n][j]);
      end
    end
    input_copy = '{0, 0, -1, 1, 1, -1, -1, -1};
    input_silent = '{-1, -1, 1, -1, -1, 0, 1, 0};
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    check_data_on = 1;
    stream_file(0);

    // A match takes 28 pilots at the least, so a partition that waits 64 pilots
    // for its second output cannot restart before the 91st pilot.
    while (forwarded_count < 85)
      @(posedge clk);
    stream_stop();
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_read(n, STATUS, data);
      if (data[5] !== (input_copy[n] >= 0))
        fail($sformatf("partition %0d STATUS.swapped is %b after %0d pilots, expected %b", n, data[5],
                       forwarded_count, input_copy[n] >= 0));
    end
    stream_file_continue();

    all_seen = 0;
    while (!all_seen && !case_done) begin
      wait_clk(400);
      all_seen = 1;
      for (int n = 0; n < SUBCARRIERS; n++) begin
        part_read(n, STATUS, data);
        if (!(data & STATUS_SWAPPED))
          all_seen = 0;
      end
    end
    stream_stop();
    wait_clk(100);
    note($sformatf("all partitions swapped by stimulus line %0d", case_index));

    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_read(n, STATUS, data);
      if ((data & (STATUS_SWAPPED | STATUS_LOCKED)) != STATUS_SWAPPED)
        fail($sformatf("partition %0d STATUS 0x%02h with an input copied or silent, expected swapped and not locked", n, data));
      for (int j = 0; j < TAP_WORDS; j++) begin
        int read_i;
        int read_q;
        int expected_i;
        int expected_q;
        int filter;
        int position;
        filter = j / TAPS;
        position = j % TAPS;
        expected_i = value_i[n][j];
        expected_q = value_q[n][j];
        // YX = -conj(XY), YY = conj(XX); XX = conj(YY), XY = -conj(YX)
        if (y_from_x[n] && filter == 2) begin
          expected_i = saturate(-longint'(value_i[n][TAPS + position]), TAP_BITS);
          expected_q = value_q[n][TAPS + position];
        end else if (y_from_x[n] && filter == 3) begin
          expected_i = value_i[n][position];
          expected_q = saturate(-longint'(value_q[n][position]), TAP_BITS);
        end else if (!y_from_x[n] && filter == 0) begin
          expected_i = value_i[n][3 * TAPS + position];
          expected_q = saturate(-longint'(value_q[n][3 * TAPS + position]), TAP_BITS);
        end else if (!y_from_x[n] && filter == 1) begin
          expected_i = saturate(-longint'(value_i[n][2 * TAPS + position]), TAP_BITS);
          expected_q = value_q[n][2 * TAPS + position];
        end
        tap_read(n, j, read_i, read_q);
        if (read_i != expected_i || read_q != expected_q)
          fail($sformatf("partition %0d tap word %0d reads (%0d, %0d) after the orthogonal restart, expected (%0d, %0d)",
                         n, j, read_i, read_q, expected_i, expected_q));
      end
    end
    input_copy = '{default: -1};
    input_silent = '{default: -1};
  endtask

  // ERROR PEAK
  // Taps frozen on the start taps, so every symbol is still checked.
  localparam int SWEEP_PARTITION = 5;
  localparam int ACCESS_DELAY = 6;          // clk_reg edges from the chosen one to the one that takes the access
  localparam int BURST = 40;                // full-scale symbols, all on a rising level
  localparam int OFFSET_FIRST = 5;          // the top of the level meets the access near offset 10
  localparam int OFFSET_LAST = 15;
  localparam int SWEEP_OFFSETS = OFFSET_LAST - OFFSET_FIRST + 1;
  localparam real REG_PERIOD_NS = 8.0;

  // A clk_reg edge at this phase of clk (0 to 1 of a period after a rising clk edge) is
  // usable when the clk edges up to each of the next register edges of an access count
  // as they do at phase 0.25, none nearer than 2% of a period.
  function automatic bit phase_usable(real phase);
    for (int m = 0; m <= ACCESS_DELAY + 4; m++) begin
      real edges;
      edges = phase + REG_PERIOD_NS * m / period_ns;
      if ($floor(edges) != $floor(0.25 + REG_PERIOD_NS * m / period_ns))
        return 0;
      if (edges - $floor(edges) < 0.02 || edges - $floor(edges) > 0.98)
        return 0;
    end
    return 1;
  endfunction

  // One trial on the sweep partition, from a zero level (restart) and a peak cleared at
  // that level. At a clk_reg edge of usable phase the access is raised so that the edge
  // ACCESS_DELAY register cycles later takes it, and BURST full-scale symbols start offset
  // clk cycles after the first clk edge that follows the chosen clk_reg edge. The access
  // thus meets the burst at a clk edge fixed by the offset alone, and we take it that a
  // read and a write raised alike are taken at the same edge. A read of ERROR_LEVEL gives
  // the level held before that edge, and a write of ERROR_PEAK is followed by a read of
  // the peak once the level has passed its top.
  task automatic peak_trial(bit write, int offset, output int value);
    logic [31:0] data;
    part_write(SWEEP_PARTITION, CTRL, CTRL_RESTART);
    part_write(SWEEP_PARTITION, ERROR_PEAK, '0);
    do
      @(posedge clk_reg);
    while (!phase_usable(($realtime - clk_rise_ns) / period_ns));
    fork
      begin
        repeat (ACCESS_DELAY - 1) @(posedge clk_reg);
        reg_access(write, part_addr(SWEEP_PARTITION, write ? ERROR_PEAK : ERROR_LEVEL), '0, data);
      end
      begin
        @(posedge clk);
        wait_clk(offset);
        source_kind = SOURCE_CONSTANT;
        wait_clk(BURST);
        source_kind = SOURCE_ZERO;
      end
    join
    if (write)
      peak_read(SWEEP_PARTITION, value);
    else
      value = int'(data);
  endtask

  task automatic run_error_peak();
    logic [31:0] patterns [SUBCARRIERS] = '{32'hFFFF_FFFF, 32'h0, 32'h0000_3FFF, 32'hFFFF_C000,
                                            32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0001, 32'h8000_0000};
    int levels [SUBCARRIERS];
    int peaks [SUBCARRIERS];
    int probes [SWEEP_OFFSETS];
    int outcomes [SWEEP_OFFSETS];
    int value;
    int top;
    int top_at;

    set_ctrl_all(32'h0);
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    check_data_on = 1;

    // peaks from full-scale samples and lower levels from small samples after them, held
    // still once the stream stops
    stream_random(100, 31);
    wait_valid_symbols(200);
    stream_random(100, 3);
    wait_valid_symbols(100);
    stream_stop();
    wait_clk(LATENCY_LIMIT + 8);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      level_read(n, levels[n]);
      peak_read(n, peaks[n]);
      if (levels[n] == 0 || peaks[n] <= levels[n])
        fail($sformatf("partition %0d ERROR_PEAK %0d and ERROR_LEVEL %0d, expected a peak above a level above 0",
                       n, peaks[n], levels[n]));
    end

    // a restart zeroes the level and leaves the peak
    part_write(4, CTRL, CTRL_RESTART);
    wait_status_clear(4, STATUS_INIT_BUSY, 20, "init_busy after restart");
    level_read(4, levels[4]);
    if (levels[4] != 0)
      fail($sformatf("partition 4 ERROR_LEVEL reads %0d after a restart, expected 0", levels[4]));
    reg_expect(part_addr(4, ERROR_PEAK), 32'(peaks[4]), '1, "partition 4 ERROR_PEAK after a restart");

    // A write of any value clears the peak of its own partition, which then takes the
    // level held since the stream stopped. The other partitions keep theirs.
    for (int k = 0; k < SUBCARRIERS; k++) begin
      part_write(k, ERROR_PEAK, patterns[k]);
      for (int n = 0; n < SUBCARRIERS; n++) begin
        peak_read(n, value);
        if (n <= k && value != levels[n])
          fail($sformatf("partition %0d ERROR_PEAK reads %0d after its write of 0x%08h, expected the level %0d",
                         n, value, patterns[n], levels[n]));
        if (n > k && value != peaks[n])
          fail($sformatf("partition %0d ERROR_PEAK reads %0d after a write to partition %0d, expected its own %0d",
                         n, value, k, peaks[n]));
      end
      reg_expect(part_addr(k, ERROR_LEVEL), 32'(levels[k]), '1, $sformatf("partition %0d ERROR_LEVEL after a write of ERROR_PEAK", k));
    end

    // writes and reads swept over the rising level, one clk cycle a step
    @(posedge clk);
    for (int s = 0; s < SUBCARRIERS; s++)
      constant_samples[48 * s +: 48] = {4{6'(-30), 6'(29)}};
    stream_zero();
    for (int i = 0; i < SWEEP_OFFSETS; i++) begin
      peak_trial(0, OFFSET_FIRST + i, probes[i]);
      peak_trial(1, OFFSET_FIRST + i, outcomes[i]);
    end
    stream_stop();

    // A larger offset starts the burst later, so the access meets an earlier level. The
    // level must rise to one top inside the sweep and fall after it, so that some writes
    // meet a new peak and one meets the top itself.
    top_at = 0;
    for (int i = 1; i < SWEEP_OFFSETS; i++)
      if (probes[i] > probes[top_at])
        top_at = i;
    top = probes[top_at];
    note($sformatf("level %0d at the top, met by the access at offset %0d", top, OFFSET_FIRST + top_at));
    if (top_at < 1 || top_at > SWEEP_OFFSETS - 3)
      fail($sformatf("the top of the level is met at offset %0d, not inside the sweep with two rising steps after it",
                     OFFSET_FIRST + top_at));
    for (int i = 1; i < SWEEP_OFFSETS; i++)
      if (i != top_at && !(i < top_at ? probes[i - 1] < probes[i] : probes[i] < probes[i - 1]))
        fail($sformatf("ERROR_LEVEL met at offsets %0d and %0d is %0d and %0d, expected one step of a level that rises to %0d and then falls",
                       OFFSET_FIRST + i - 1, OFFSET_FIRST + i, probes[i - 1], probes[i], top));

    // A write that meets a rising level wins: the peak is 0 after that edge and then
    // follows the level, up to its top. A write that meets the top itself leaves the
    // level of the next edge, which the access one offset earlier reads.
    for (int i = 1; i < SWEEP_OFFSETS; i++) begin
      int expected;
      expected = (i > top_at) ? top : probes[i - 1];
      if (outcomes[i] != expected)
        fail($sformatf("ERROR_PEAK reads %0d after a write at offset %0d that met the level %0d, expected %0d",
                       outcomes[i], OFFSET_FIRST + i, probes[i], expected));
    end
    if (outcomes[0] >= probes[0])
      fail($sformatf("ERROR_PEAK reads %0d after a write at offset %0d that met the falling level %0d, expected below it",
                     outcomes[0], OFFSET_FIRST, probes[0]));
  endtask

  // LOCK LOSS
  // The pilot_faults stimulus with the start taps held in the FIR copies, so that every symbol
  // is still checked. The LS path of partition n is turned on just before pilot 2n + 1, so the
  // partitions lock one at a time, at pilot 2n + 28. Lock is lost at the grid move and again
  // when the stimulus starts over, and each time the partitions lock again.
  localparam int LOCK_STAGGER = 2;          // pilots between the locks of neighbouring partitions
  localparam int LOCK_HALT_LINES = 4;       // the stream halts this many lines before a lock pilot
  localparam int LOCK_OFFSET_FIRST = 4;     // puts the read at the last cycle with locked low near the middle of the sweep
  localparam real LOCK_GAP_NS = 1600.0;     // a lock lost and regained between two reads takes at least this

  // Line of a pilot of the pilot_faults stimulus before the far end slips, counted from the
  // line of pilot 35, which its limits give first.
  function automatic int pilot_line(int pilot);
    return int'(limit_memory[0]) + PILOT_INTERVAL * (pilot - 35);
  endfunction

  task automatic lost_expect(int partition, bit lost, bit locked, string what);
    reg_expect(part_addr(partition, STATUS), {24'd0, lost, 6'd0, locked}, STATUS_LOCK_LOST | STATUS_LOCKED,
               $sformatf("partition %0d STATUS %s", partition, what));
  endtask

  // A STATUS read of the partition that locks at the pilot after the halt. The read is raised so
  // that the register edge ACCESS_DELAY cycles after one of usable phase takes it, and the stream
  // goes on offset clk cycles after the clk edge that follows that register edge, as in the
  // ERROR_PEAK trials. A larger offset thus moves the read one clk cycle earlier against the lock.
  task automatic lock_edge_read(int partition, int offset, output logic [31:0] data);
    do
      @(posedge clk_reg);
    while (!phase_usable(($realtime - clk_rise_ns) / period_ns));
    fork
      begin
        repeat (ACCESS_DELAY - 1) @(posedge clk_reg);
        reg_access(1'b0, part_addr(partition, STATUS), '0, data);
      end
      begin
        @(posedge clk);
        wait_clk(offset);
        stream_on = 1;
      end
    join
  endtask

  // rst_reg_n alone while a read is in flight, with the stream running, and a read in the first
  // register cycle after it. The reset comes the given number of register cycles into the access.
  task automatic host_reset_in_read(logic [15:0] address, int cycles, logic [15:0] next_address, output logic [31:0] data);
    bit seen;
    @(posedge clk);
    stream_on = 1;
    reg_raise(1'b0, address, '0);
    repeat (cycles) @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reset_events++;
    reg_req <= 1'b0;
    repeat (6) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_raise(1'b0, next_address, '0);
    reg_wait_ack(seen, REG_TIMEOUT);
    data = reg_last_rdata;
    if (!seen) begin
      fail($sformatf("read of 0x%04h in the first register cycle after rst_reg_n: no reg_ack", next_address));
      data = 'x;
    end
    reg_req <= 1'b0;
    reg_wait_ack_low(seen, REG_TIMEOUT);
    @(posedge clk);
    stream_on = 0;
  endtask

  task automatic run_lock_lost();
    logic [31:0] first [SUBCARRIERS];
    logic [31:0] data;
    realtime     read_ns [SUBCARRIERS];
    int          faults [SUBCARRIERS];
    int          last_low;

    load_case("pilot_faults");
    load_limits("pilot_faults");

    // set after reset, and set again after a read while locked stays low
    for (int n = 0; n < SUBCARRIERS; n++) begin
      reg_expect(part_addr(n, STATUS), STATUS_LOCK_LOST, '1, $sformatf("partition %0d STATUS after reset", n));
      lost_expect(n, 1, 0, "read again, not locked since reset");
    end

    // LS path off everywhere, then on in partition n while the stream halts before pilot 2n + 1
    set_ctrl_all(CTRL_RUN | CTRL_HOLD_FIR);
    reg_write32(TOP_PILOT_CTRL, 32'h1);
    check_data_on = 1;
    stream_file(0);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      stream_halt_at(pilot_line(LOCK_STAGGER * n + 1) - 8);
      part_write(n, CTRL, CTRL_RUN | CTRL_LS | CTRL_HOLD_FIR);
      @(posedge clk);
      stream_on = 1;
    end

    // One STATUS read of each partition near its lock, one clk cycle earlier against the lock
    // from one partition to the next. A read returns the bit as set since reset and clears it,
    // unless its own cycle has locked low, so the next read returns 1 exactly where the first
    // returned locked low. The sweep must hold the read in the last cycle with locked low.
    for (int n = 0; n < SUBCARRIERS; n++) begin
      stream_halt_at(pilot_line(int'(limit_memory[4 + n]) + LOCK_STAGGER * n) - LOCK_HALT_LINES);
      lock_edge_read(n, LOCK_OFFSET_FIRST + n, first[n]);
    end
    stream_halt_at(pilot_line(int'(limit_memory[4 + SUBCARRIERS - 1]) + LOCK_STAGGER * (SUBCARRIERS - 1) + 2));
    last_low = -1;
    for (int n = 0; n < SUBCARRIERS; n++) begin
      note($sformatf("partition %0d STATUS 0x%02h at its lock, offset %0d", n, first[n], LOCK_OFFSET_FIRST + n));
      if (first[n][7] !== 1'b1)
        fail($sformatf("partition %0d STATUS 0x%02h at its lock, expected lock_lost set since reset", n, first[n]));
      if (n > 0 && first[n - 1][0] === 1'b1 && first[n][0] === 1'b0)
        last_low = n;
      if (n > 0 && first[n - 1][0] === 1'b0 && first[n][0] === 1'b1)
        fail($sformatf("partitions %0d and %0d read locked %b and %b, though the second read came a cycle earlier against its lock",
                       n - 1, n, first[n - 1][0], first[n][0]));
      lost_expect(n, !first[n][0], 1, first[n][0] ? "after a read in a cycle with locked high" : "after a read in a cycle with locked low");
    end
    if (last_low < 0)
      fail("no read at lock met the last cycle with locked low, so the sweep missed the lock");
    else
      note($sformatf("partition %0d read in the last cycle with locked low", last_low));

    // cleared and held since: a write of ones neither sets nor clears it
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_write(n, STATUS, '1);
      lost_expect(n, 0, 1, "after a write of ones, locked since the read before");
      read_ns[n] = $realtime;
    end

    // The far end slips: every partition loses lock at the grid move and locks again. Writes of
    // STATUS between the reads must not hide the loss.
    @(posedge clk);
    stream_on = 1;
    wait_case_done();
    wait_clk(100);
    read_counter_all(GRID_FAULT_COUNT, faults);
    for (int n = 0; n < SUBCARRIERS; n++) begin
      if (faults[n] != 1)
        fail($sformatf("partition %0d GRID_FAULT_COUNT is %0d after the grid move, expected 1", n, faults[n]));
      part_write(n, STATUS, '1);
    end
    for (int n = 0; n < SUBCARRIERS / 2; n++) begin
      if ($realtime - read_ns[n] < LOCK_GAP_NS)
        fail($sformatf("partition %0d read again after %0.0f ns, less than a lock loss and relock take", n, $realtime - read_ns[n]));
      lost_expect(n, 1, 1, "after a lock loss and relock since the read reverts_before, and a write");
      lost_expect(n, 0, 1, "read again");
    end

    // The stimulus from its start again: the top moves its grid after three strobes, and every
    // partition loses lock at the fault and locks again before pilot 35. Partitions 4 to 7 have
    // lost lock twice since their last read.
    stream_file(0);
    stream_halt_at(pilot_line(36) - LOCK_HALT_LINES);
    read_counter_all(GRID_FAULT_COUNT, faults);
    for (int n = 0; n < SUBCARRIERS; n++)
      if (faults[n] != 2)
        fail($sformatf("partition %0d GRID_FAULT_COUNT is %0d after the stimulus started again, expected 2", n, faults[n]));

    // rst_reg_n alone with a STATUS read of partition 5 in flight, which may clear the bit
    // without a response. The read in the first register cycle after it is partition 4's.
    host_reset_in_read(part_addr(5, STATUS), 2, part_addr(4, STATUS), data);
    if ((data & (STATUS_LOCK_LOST | STATUS_LOCKED)) !== (STATUS_LOCK_LOST | STATUS_LOCKED))
      fail($sformatf("partition 4 STATUS 0x%02h in the first register cycle after rst_reg_n, expected locked and lock_lost after two losses", data));
    part_read(5, STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("partition 5 STATUS 0x%02h after rst_reg_n, expected locked", data));
    note($sformatf("partition 5 lock_lost %b after a read in flight at rst_reg_n", data[7]));
    lost_expect(5, 0, 1, "read again after a read in flight at rst_reg_n");

    // rst_reg_n alone with another read in flight leaves the cleared bit of partition 4 clear
    host_reset_in_read(part_addr(6, MODULUS), 2, part_addr(4, STATUS), data);
    if ((data & (STATUS_LOCK_LOST | STATUS_LOCKED)) !== STATUS_LOCKED)
      fail($sformatf("partition 4 STATUS 0x%02h in the first register cycle after rst_reg_n, expected locked and lock_lost clear as before", data));
    for (int n = 0; n < SUBCARRIERS; n++)
      if (n != 4 && n != 5) begin
        lost_expect(n, 1, 1, (n < 4) ? "after one lock loss since the read before" : "after two lock losses since the read before");
        lost_expect(n, 0, 1, "read again");
      end

    // rst_n alone in mid-traffic, with every bit clear: a STATUS read held through it is taken
    // after it and returns the bit set, and so does a read in the first register cycle after another
    @(posedge clk);
    stream_on = 1;
    fork
      core_reset_in_traffic(1);
      begin
        wait_clk(LATENCY_LIMIT + 12);
        reg_raise(1'b0, part_addr(0, STATUS), '0);
        expect_ack("STATUS read held through a core reset", REG_TIMEOUT, STATUS_LOCK_LOST, 0);
        if ((reg_last_rdata & (STATUS_LOCK_LOST | STATUS_LOCKED)) !== STATUS_LOCK_LOST)
          fail($sformatf("partition 0 STATUS 0x%02h from a read held through a core reset, expected lock_lost and not locked", reg_last_rdata));
      end
    join
    core_reset_begin(1);
    wait_clk(58);
    core_reset_release();
    fork
      core_reset_settle();
      begin
        reg_raise(1'b0, part_addr(1, STATUS), '0);
        expect_ack("STATUS read in the first register cycle after rst_n", REG_TIMEOUT, STATUS_LOCK_LOST, 0);
        if ((reg_last_rdata & (STATUS_LOCK_LOST | STATUS_LOCKED)) !== STATUS_LOCK_LOST)
          fail($sformatf("partition 1 STATUS 0x%02h in the first register cycle after rst_n, expected lock_lost and not locked", reg_last_rdata));
      end
    join
    stream_stop();
  endtask
