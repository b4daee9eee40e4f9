module eq_group_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import eq_group_tb_pkg::*;

  // PORTS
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  real period_ns = 0.941;
  real clk_high_ns;
  real clk_low_ns;
  longint cycle = 0;
  longint reg_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The register clock starts at a phase unrelated to clk, and 8 ns is no multiple of the core period.
  initial begin
    #3.217;
    forever begin
      #4.0 clk_reg = 1'b1;
      #4.0 clk_reg = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // time of the last rising clk edge, for the phase of clk_reg against clk
  realtime clk_rise_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  always @(posedge clk_reg)
    reg_cycle <= reg_cycle + 1;

  // RESULTS
  string test_name = "workload";
  int error_count = 0;
  int reset_events = 0;
  longint watchdog_ns = 60000;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR [%s] cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    if (error_count == 40)
      $display("BENCH ERROR [%s] further errors are counted but not shown", test_name);
  endfunction

  function automatic void note(string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  initial begin
    #1;
    if ($value$plusargs("watchdog_ns=%d", watchdog_ns))
      ;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: run %s did not finish within %0d ns", test_name, watchdog_ns));
    finish_bench();
  end

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reg_clk(int count);
    repeat (count) @(posedge clk_reg);
  endtask

  // STIMULUS STATE
  localparam int SOURCE_ZERO = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_FILE = 2;
  localparam int SOURCE_CONSTANT = 3;

  localparam int CASE_DEPTH = 16384;

  logic [387:0] case_memory [CASE_DEPTH];   // {present, 0, valid, strobe, samples}
  logic [35:0]  transmit_memory [CASE_DEPTH]; // {present, 0, 0, pilot, bits}
  logic [323:0] expected_memory [CASE_DEPTH];  // {present, symbols}
  bit           expected_loaded = 0;
  int           case_length = 0;
  int           transmit_length = 0;
  int           case_index = 0;
  bit           case_loop = 0;
  bit           case_done = 0;

  bit           stream_on = 0;
  int           source_kind = SOURCE_ZERO;
  int           valid_percent = 100;
  int           sample_limit = 31;          // random samples lie in [-limit-1, limit]
  bit           strobe_enable = 1;
  int           strobe_count = 0;           // valid symbols since the last generated strobe
  int           strobe_drop = 0;            // generated strobes still to leave out
  int           strobe_extra_at = -1;       // valid symbol after a strobe that gets an extra one
  logic [31:0]  stimulus_state = 32'h1234_5678;
  logic [383:0] constant_samples = '0;
  int           input_copy [SUBCARRIERS] = '{default: -1};     // polarization copied onto both inputs
  int           input_silent [SUBCARRIERS] = '{default: -1};   // polarization held at zero
  int           input_source [SUBCARRIERS] = '{default: -1};   // subcarrier whose samples this one takes
  int           input_shift = 0;            // arithmetic right shift of every sample
  longint       valid_in_count = 0;         // valid input cycles since the stream source was set

  // GOLDEN MODEL STATE
  int           history_i [SUBCARRIERS][2][TAPS + 2];
  int           history_q [SUBCARRIERS][2][TAPS + 2];
  int           history_cycles = 0;
  int           copy_i [SUBCARRIERS][TAP_WORDS];
  int           copy_q [SUBCARRIERS][TAP_WORDS];
  bit           delay_on [SUBCARRIERS][2];

  localparam int RING = 64;
  bit           ring_valid [RING];
  bit           ring_pilot [RING];
  bit           ring_check_valid [RING];
  bit           ring_check_data [RING];
  bit           ring_check_pilot [RING];
  logic [319:0] ring_data [RING];
  int           ring_line [RING];

  // FIR copies of one partition cut by BIST in its start taps: candidate P_m holds the start
  // taps in words below m and the old copies above, and the copies may only move up from one
  // candidate to the next
  bit           cut_on = 0;
  int           cut_part = 0;
  int           cut_state = 0;
  bit           cut_failed = 0;
  taps_t        cut_old_i;
  taps_t        cut_old_q;
  bit           ring_cut_check [RING];
  logic [39:0]  ring_cut [RING][TAP_WORDS + 1];

  bit           check_valid_on = 0;
  bit           expect_quiet = 0;
  bit           check_data_on = 0;
  bit           check_pilot_on = 1;
  bit           check_subcarrier [SUBCARRIERS] = '{default: 1};

  // top pilot timing as the bench reads the specification
  bit           pilot_grid_enable = 1;
  bit           grid_known = 0;
  int           grid_position = 0;          // valid symbols since the last grid point
  int           candidate_position = 0;
  int           candidate_run = 0;
  int           count_early = 0;
  int           count_late = 0;
  int           count_missing = 0;
  int           count_moves = 0;
  int           forwarded_count = 0;

  // OUTPUT MONITOR STATE
  int           latency = -1;
  longint       first_input_cycle = -1;
  longint       output_valid_count = 0;
  longint       measure_start_cycle = -1;
  longint       measure_valid_count = 0;
  bit           measuring = 0;

  int           capture_i [SUBCARRIERS][2][CASE_DEPTH];
  int           capture_q [SUBCARRIERS][2][CASE_DEPTH];
  bit           capture_seen [CASE_DEPTH] = '{default: 0};

  // GOLDEN FIR
  function automatic void golden_set_start_taps(int subcarrier);
    for (int j = 0; j < TAP_WORDS; j++) begin
      copy_i[subcarrier][j] = tap_copy(start_tap_i(j));
      copy_q[subcarrier][j] = 0;
    end
  endfunction

  function automatic void golden_push_samples(logic [383:0] data);
    for (int s = 0; s < SUBCARRIERS; s++)
      for (int p = 0; p < 2; p++) begin
        for (int k = TAPS + 1; k >= 2; k--) begin
          history_i[s][p][k] = history_i[s][p][k - 2];
          history_q[s][p][k] = history_q[s][p][k - 2];
        end
        history_i[s][p][0] = sample_field(data, s, p, 1, 0);
        history_q[s][p][0] = sample_field(data, s, p, 1, 1);
        history_i[s][p][1] = sample_field(data, s, p, 0, 0);
        history_q[s][p][1] = sample_field(data, s, p, 0, 1);
      end
    if (history_cycles < 1000)
      history_cycles++;
  endfunction

  function automatic logic [39:0] golden_symbol(int s);
    taps_t taps_i;
    taps_t taps_q;
    for (int j = 0; j < TAP_WORDS; j++) begin
      taps_i[j] = copy_i[s][j];
      taps_q[j] = copy_q[s][j];
    end
    return golden_symbol_taps(s, taps_i, taps_q);
  endfunction

  function automatic logic [39:0] golden_symbol_taps(int s, taps_t taps_i, taps_t taps_q);
    logic [39:0] word;
    for (int p = 0; p < 2; p++) begin
      longint acc_i;
      longint acc_q;
      acc_i = 0;
      acc_q = 0;
      for (int q = 0; q < 2; q++)
        for (int k = 0; k < TAPS; k++) begin
          int j;
          int h;
          longint yi;
          longint yq;
          longint wi;
          longint wq;
          j = (2 * p + q) * TAPS + k;
          h = delay_on[s][q] ? k + 1 : k;
          yi = history_i[s][q][h];
          yq = history_q[s][q][h];
          wi = taps_i[j];
          wq = taps_q[j];
          acc_i += wi * yi - wq * yq;
          acc_q += wi * yq + wq * yi;
        end
      word[20 * p +: 10] = 10'(saturate((acc_i + 8) >>> 4, 10));
      word[20 * p + 10 +: 10] = 10'(saturate((acc_q + 8) >>> 4, 10));
    end
    return word;
  endfunction

  // GOLDEN CMA ERROR AND BLIND UPDATE
  // Used only with the FIR copies held and no tap access, LS load or sequence in
  // the way, so that every valid symbol updates the next working word in turn.
  bit           blind_model_on = 0;
  int           model_modulus [SUBCARRIERS];
  int           model_mean_shift [SUBCARRIERS];
  int           model_step [SUBCARRIERS];
  longint       model_mean_i [SUBCARRIERS][2];
  longint       model_mean_q [SUBCARRIERS][2];
  longint       model_level [SUBCARRIERS];
  int           model_word [SUBCARRIERS];
  int           model_tap_i [SUBCARRIERS][TAP_WORDS];
  int           model_tap_q [SUBCARRIERS][TAP_WORDS];

  function automatic void blind_model_reset(int s, int modulus, int mean_shift, int step);
    model_modulus[s] = modulus;
    model_mean_shift[s] = mean_shift;
    model_step[s] = step;
    model_level[s] = 0;
    model_word[s] = 0;
    for (int p = 0; p < 2; p++) begin
      model_mean_i[s][p] = 0;
      model_mean_q[s][p] = 0;
    end
    for (int j = 0; j < TAP_WORDS; j++) begin
      model_tap_i[s][j] = start_tap_i(j);
      model_tap_q[s][j] = 0;
    end
  endfunction

  function automatic void blind_model_step(int s, logic [39:0] z);
    longint error_i [2];
    longint error_q [2];
    longint total;
    int     j;
    int     p;
    int     q;
    int     h;
    longint yi;
    longint yq;
    longint product_re;
    longint product_im;
    int     k;
    k = model_mean_shift[s];
    total = 0;
    for (int out = 0; out < 2; out++) begin
      longint zh_i;
      longint zh_q;
      longint difference;
      longint full_i;
      longint full_q;
      zh_i = longint'($signed(z[20 * out +: 10])) >>> 2;
      zh_q = longint'($signed(z[20 * out + 10 +: 10])) >>> 2;
      difference = zh_i * zh_i + zh_q * zh_q - longint'(model_modulus[s]);
      model_mean_i[s][out] = model_mean_i[s][out] + ((zh_i * zh_i - zh_q * zh_q) >>> k) - (model_mean_i[s][out] >>> k);
      model_mean_q[s][out] = model_mean_q[s][out] + ((2 * zh_i * zh_q) >>> k) - (model_mean_q[s][out] >>> k);
      full_i = (2 * difference - model_mean_i[s][out]) * zh_i - model_mean_q[s][out] * zh_q;
      full_q = (2 * difference + model_mean_i[s][out]) * zh_q - model_mean_q[s][out] * zh_i;
      error_i[out] = saturate(full_i >>> 8, 12);
      error_q[out] = saturate(full_q >>> 8, 12);
      total += (error_i[out] < 0 ? -error_i[out] : error_i[out]) + (error_q[out] < 0 ? -error_q[out] : error_q[out]);
    end
    model_level[s] = model_level[s] + (total >>> 4) - (model_level[s] >>> 4);

    // word j = (2p + q) x TAPS + k, moved by e_p conj(y_q[k])
    j = model_word[s];
    p = j / (2 * TAPS);
    q = (j / TAPS) % 2;
    h = delay_on[s][q] ? j % TAPS + 1 : j % TAPS;
    yi = history_i[s][q][h];
    yq = history_q[s][q][h];
    product_re = error_i[p] * yi + error_q[p] * yq;
    product_im = error_q[p] * yi - error_i[p] * yq;
    model_tap_i[s][j] = saturate(longint'(model_tap_i[s][j]) - (product_re >>> model_step[s]), TAP_BITS);
    model_tap_q[s][j] = saturate(longint'(model_tap_q[s][j]) - (product_im >>> model_step[s]), TAP_BITS);
    model_word[s] = (j + 1) % TAP_WORDS;
  endfunction

  // PILOT TIMING
  // One grid for the group, counted in valid symbols. The first strobe sets it, a
  // marker goes out at every grid point, a strobe at position 1 to 32 is late and
  // at 33 to 63 early, and three strobes in a row at one position off the grid in
  // consecutive intervals move the grid there. With the grid disabled the strobes
  // pass as they come.
  function automatic bit pilot_timing_step(bit strobe);
    bit forward;
    int next_position;
    forward = 0;
    if (!pilot_grid_enable) begin
      grid_known = 0;
      candidate_run = 0;
      return strobe;
    end
    if (!grid_known) begin
      if (strobe) begin
        grid_known = 1;
        grid_position = 1;
        forward = 1;
      end
      return forward;
    end

    next_position = (grid_position + 1) % PILOT_INTERVAL;
    if (grid_position == 0) begin
      forward = 1;
      if (strobe)
        candidate_run = 0;
      else
        count_missing++;
    end else if (strobe) begin
      if (candidate_run > 0 && grid_position == candidate_position)
        candidate_run++;
      else begin
        candidate_position = grid_position;
        candidate_run = 1;
      end
      if (candidate_run == 3) begin
        forward = 1;
        next_position = 1;
        candidate_run = 0;
        count_moves++;
      end else if (grid_position <= PILOT_INTERVAL / 2)
        count_late++;
      else
        count_early++;
    end else if (candidate_run > 0 && grid_position == candidate_position)
      candidate_run = 0;
    grid_position = next_position;
    return forward;
  endfunction

  function automatic void pilot_timing_reset();
    grid_known = 0;
    grid_position = 0;
    candidate_position = 0;
    candidate_run = 0;
  endfunction

  // SAMPLE DRIVER
  function automatic logic [383:0] random_samples();
    logic [383:0] data;
    for (int w = 0; w < 12; w++)
      data[32 * w +: 32] = next_random(stimulus_state);
    if (sample_limit < 31)
      for (int f = 0; f < 64; f++) begin
        int value;
        value = int'($signed(data[6 * f +: 6]));
        if (value > sample_limit)
          value = sample_limit;
        if (value < -sample_limit - 1)
          value = -sample_limit - 1;
        data[6 * f +: 6] = 6'(value);
      end
    return data;
  endfunction

  function automatic void drive_cycle();
    logic [383:0] data;
    logic [383:0] source_data;
    logic         valid;
    logic         strobe;
    int           line;
    int           slot;

    data = random_samples();
    valid = 1'b0;
    strobe = 1'b0;
    line = -1;

    if (stream_on) begin
      if (source_kind == SOURCE_FILE) begin
        if (case_index >= case_length) begin
          if (case_loop)
            case_index = 0;
          else begin
            stream_on = 0;
            case_done = 1;
          end
        end
        if (stream_on) begin
          valid = case_memory[case_index][385];
          strobe = case_memory[case_index][384];
          if (valid)
            data = case_memory[case_index][383:0];
          line = case_index;
          case_index++;
        end
      end else begin
        valid = (valid_percent >= 100) || ((next_random(stimulus_state) % 100) < valid_percent);
        if (valid && source_kind == SOURCE_ZERO)
          data = '0;
        if (valid && source_kind == SOURCE_CONSTANT)
          data = constant_samples;
        if (valid) begin
          if (strobe_count == 0 && strobe_enable) begin
            if (strobe_drop > 0)
              strobe_drop--;
            else
              strobe = 1'b1;
          end
          if (strobe_extra_at >= 0 && strobe_count == strobe_extra_at && strobe_enable) begin
            strobe = 1'b1;
            strobe_extra_at = -1;
          end
          strobe_count = (strobe_count + 1) % PILOT_INTERVAL;
        end
      end
    end

    source_data = data;
    for (int s = 0; s < SUBCARRIERS; s++)
      if (input_source[s] >= 0)
        data[48 * s +: 48] = source_data[48 * input_source[s] +: 48];
    if (input_shift > 0)
      for (int f = 0; f < 64; f++)
        data[6 * f +: 6] = 6'($signed(data[6 * f +: 6]) >>> input_shift);

    for (int s = 0; s < SUBCARRIERS; s++) begin
      if (input_copy[s] >= 0)
        data[48 * s + 24 * (1 - input_copy[s]) +: 24] = data[48 * s + 24 * input_copy[s] +: 24];
      if (input_silent[s] >= 0)
        data[48 * s + 24 * input_silent[s] +: 24] = '0;
    end

    smp_data <= data;
    smp_valid <= valid;
    smp_pilot <= strobe;

    // golden view of this input cycle
    slot = int'(cycle % RING);
    ring_valid[slot] = valid;
    ring_pilot[slot] = 1'b0;
    ring_check_valid[slot] = check_valid_on;
    ring_check_data[slot] = 1'b0;
    ring_cut_check[slot] = 1'b0;
    ring_check_pilot[slot] = 1'b0;
    ring_line[slot] = line;
    if (valid) begin
      if (first_input_cycle < 0)
        first_input_cycle = cycle;
      valid_in_count++;
      golden_push_samples(data);
      ring_pilot[slot] = pilot_timing_step(strobe);
      if (ring_pilot[slot])
        forwarded_count++;
      ring_check_pilot[slot] = check_pilot_on && grid_known;
      for (int s = 0; s < SUBCARRIERS; s++)
        ring_data[slot][40 * s +: 40] = golden_symbol(s);
      if (blind_model_on)
        for (int s = 0; s < SUBCARRIERS; s++)
          blind_model_step(s, ring_data[slot][40 * s +: 40]);
      ring_check_data[slot] = check_data_on && (history_cycles >= HISTORY_CYCLES);
      if (cut_on && history_cycles >= HISTORY_CYCLES) begin
        ring_cut_check[slot] = 1'b1;
        for (int m = 0; m <= TAP_WORDS; m++) begin
          taps_t taps_i;
          taps_t taps_q;
          for (int j = 0; j < TAP_WORDS; j++) begin
            taps_i[j] = (j < m) ? tap_copy(start_tap_i(j)) : tap_copy(cut_old_i[j]);
            taps_q[j] = (j < m) ? 0 : tap_copy(cut_old_q[j]);
          end
          ring_cut[slot][m] = golden_symbol_taps(cut_part, taps_i, taps_q);
        end
      end
      if (expected_loaded && line >= 0 && history_cycles >= HISTORY_CYCLES && ring_data[slot] !== expected_memory[line][319:0])
        fail($sformatf("bench golden FIR disagrees with the model's expected symbols at stimulus line %0d", line));
    end
  endfunction

  // OUTPUT MONITOR
  function automatic void check_output(longint input_cycle);
    int slot;
    slot = int'(input_cycle % RING);
    if (!ring_check_valid[slot])
      return;
    if (sym_valid !== ring_valid[slot]) begin
      fail($sformatf("sym_valid is %b, expected %b (sample cycle %0d, latency %0d)",
                     sym_valid, ring_valid[slot], input_cycle, latency));
      return;
    end
    if (sym_valid !== 1'b1)
      return;
    if (ring_check_pilot[slot] && sym_pilot !== ring_pilot[slot])
      fail($sformatf("sym_pilot is %b, expected %b (sample cycle %0d)", sym_pilot, ring_pilot[slot], input_cycle));
    if (ring_check_data[slot])
      for (int s = 0; s < SUBCARRIERS; s++)
        if (check_subcarrier[s] && sym_data[40 * s +: 40] !== ring_data[slot][40 * s +: 40])
          fail($sformatf("subcarrier %0d symbol X (%0d, %0d) Y (%0d, %0d), expected X (%0d, %0d) Y (%0d, %0d) (sample cycle %0d)",
                         s, symbol_field(sym_data, s, 0, 0), symbol_field(sym_data, s, 0, 1),
                         symbol_field(sym_data, s, 1, 0), symbol_field(sym_data, s, 1, 1),
                         symbol_field(ring_data[slot], s, 0, 0), symbol_field(ring_data[slot], s, 0, 1),
                         symbol_field(ring_data[slot], s, 1, 0), symbol_field(ring_data[slot], s, 1, 1),
                         input_cycle));
    if (ring_cut_check[slot] && !cut_failed) begin
      int found;
      found = -1;
      for (int m = TAP_WORDS; m >= cut_state; m--)
        if (sym_data[40 * cut_part +: 40] === ring_cut[slot][m])
          found = m;
      if (found < 0) begin
        fail($sformatf("subcarrier %0d symbol X (%0d, %0d) Y (%0d, %0d) fits no FIR copies from %0d start-tap words on (sample cycle %0d)",
                       cut_part, symbol_field(sym_data, cut_part, 0, 0), symbol_field(sym_data, cut_part, 0, 1),
                       symbol_field(sym_data, cut_part, 1, 0), symbol_field(sym_data, cut_part, 1, 1), cut_state, input_cycle));
        cut_failed = 1;
      end else
        cut_state = found;
    end
    if (ring_line[slot] >= 0 && ring_line[slot] < CASE_DEPTH) begin
      capture_seen[ring_line[slot]] = 1;
      for (int s = 0; s < SUBCARRIERS; s++)
        for (int p = 0; p < 2; p++) begin
          capture_i[s][p][ring_line[slot]] = symbol_field(sym_data, s, p, 0);
          capture_q[s][p][ring_line[slot]] = symbol_field(sym_data, s, p, 1);
        end
    end
  endfunction

  // From a random start the output registers hold their start values until the
  // power-up reset reaches them, so no output is judged before that edge.
  int           core_reset_edges = 0;       // rising edges with rst_n low, in a row
  bit           core_outputs_judged = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (core_reset_edges >= CORE_RESET_OUTPUT_EDGES)
      core_outputs_judged = 1;
  end

  function automatic void monitor_cycle();
    if (!core_outputs_judged)
      return;

    if (rst_n === 1'b1 && ($isunknown(sym_valid) || $isunknown(sym_pilot)))
      fail("sym_valid or sym_pilot is unknown");
    if (expect_quiet && sym_valid !== 1'b0)
      fail("sym_valid high while the core is in reset");

    if (sym_valid === 1'b1) begin
      output_valid_count++;
      if (measuring)
        measure_valid_count++;
    end

    if (latency < 0) begin
      if (sym_valid === 1'b1) begin
        if (first_input_cycle < 0)
          fail("sym_valid before any sample was sent");
        else begin
          latency = int'(cycle - first_input_cycle);
          note($sformatf("latency %0d cycles from smp_data to sym_data", latency));
          if (latency > LATENCY_LIMIT)
            fail($sformatf("latency %0d cycles exceeds the limit of %0d", latency, LATENCY_LIMIT));
          if (latency >= RING)
            latency = RING - 1;
        end
      end else if (first_input_cycle >= 0 && cycle - first_input_cycle > 40) begin
        fail("no symbol within 40 cycles of the first sample");
        latency = RING - 1;
      end
      if (latency < 0)
        return;
    end

    if (cycle - latency >= 0)
      check_output(cycle - latency);
  endfunction

  always @(negedge clk) begin
    monitor_cycle();
    drive_cycle();
  end

  // STREAM CONTROL
  task automatic stream_random(int percent, int limit);
    @(posedge clk);
    source_kind = SOURCE_RANDOM;
    valid_percent = percent;
    sample_limit = limit;
    stream_on = 1;
  endtask

  task automatic stream_zero();
    @(posedge clk);
    source_kind = SOURCE_ZERO;
    valid_percent = 100;
    stream_on = 1;
  endtask

  task automatic stream_file(bit loop);
    @(posedge clk);
    source_kind = SOURCE_FILE;
    case_index = 0;
    case_loop = loop;
    case_done = 0;
    stream_on = 1;
  endtask

  task automatic stream_file_continue();
    @(posedge clk);
    source_kind = SOURCE_FILE;
    stream_on = 1;
  endtask

  task automatic stream_stop();
    @(posedge clk);
    stream_on = 0;
  endtask

  // The file stream halts at a rising edge with the given line next, so that nothing moves
  // in the partitions' pilot timing until it goes on.
  task automatic stream_halt_at(int line);
    while (case_index < line)
      @(posedge clk);
    stream_on = 0;
  endtask

  task automatic wait_valid_symbols(longint count);
    longint target;
    target = valid_in_count + count;
    while (valid_in_count < target)
      @(posedge clk);
  endtask

  task automatic wait_case_done();
    while (!case_done)
      @(posedge clk);
  endtask

  // Data checks stop before a change that the golden model cannot time exactly,
  // and start again once the change has settled.
  task automatic data_check_off();
    @(posedge clk);
    check_data_on = 0;
    wait_clk(LATENCY_LIMIT + 8);
  endtask

  task automatic data_check_on_after(int settle);
    wait_clk(settle);
    @(posedge clk);
    check_data_on = 1;
  endtask

  task automatic load_case(string name);
    string path;
    string directory;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    for (int i = 0; i < CASE_DEPTH; i++)
      case_memory[i] = '0;
    path = {directory, "/", name, "_samples.hex"};
    $readmemh(path, case_memory);
    case_length = 0;
    while (case_length < CASE_DEPTH && case_memory[case_length][387] === 1'b1)
      case_length++;
    if (case_length == 0)
      fail($sformatf("no stimulus read from %s", path));
    note($sformatf("%0d stimulus cycles from %s", case_length, path));
  endtask

  logic [31:0] limit_memory [32];

  task automatic load_limits(string name);
    string directory;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    for (int i = 0; i < 32; i++)
      limit_memory[i] = '1;
    $readmemh({directory, "/", name, "_limits.hex"}, limit_memory);
    if (limit_memory[0] === '1)
      fail($sformatf("no limits read for %s", name));
  endtask


  task automatic load_expected(string name);
    string directory;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    for (int i = 0; i < CASE_DEPTH; i++)
      expected_memory[i] = '0;
    $readmemh({directory, "/", name, "_expected.hex"}, expected_memory);
    for (int i = 0; i < case_length; i++)
      if (expected_memory[i][323] !== 1'b1) begin
        fail($sformatf("%s_expected.hex has no symbol for line %0d", name, i));
        return;
      end
    expected_loaded = 1;
  endtask

  // {present, then per partition {peak, level}, 16 bits each} after each symbol since reset
  localparam int LEVEL_DEPTH = 5120;
  logic [256:0] level_memory [LEVEL_DEPTH];

  task automatic load_levels(string name);
    string directory;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    for (int i = 0; i < LEVEL_DEPTH; i++)
      level_memory[i] = '0;
    $readmemh({directory, "/", name, "_levels.hex"}, level_memory);
    if (level_memory[0][256] !== 1'b1)
      fail($sformatf("no error levels read for %s", name));
  endtask

  logic [47:0] solution_memory [SUBCARRIERS * TAP_WORDS];   // {present, 0, tap word}

  task automatic load_solutions(string name);
    string directory;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    for (int i = 0; i < SUBCARRIERS * TAP_WORDS; i++)
      solution_memory[i] = '0;
    $readmemh({directory, "/", name, "_ls.hex"}, solution_memory);
    for (int i = 0; i < SUBCARRIERS * TAP_WORDS; i++)
      if (solution_memory[i][47] !== 1'b1) begin
        fail($sformatf("%s_ls.hex has no tap word %0d", name, i));
        return;
      end
  endtask

  task automatic load_transmit(string name);
    string path;
    string directory;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    for (int i = 0; i < CASE_DEPTH; i++)
      transmit_memory[i] = '0;
    path = {directory, "/", name, "_transmit.hex"};
    $readmemh(path, transmit_memory);
    transmit_length = 0;
    while (transmit_length < CASE_DEPTH && transmit_memory[transmit_length][35] === 1'b1)
      transmit_length++;
    if (transmit_length != case_length)
      fail($sformatf("%s holds %0d symbols, the stimulus %0d cycles", path, transmit_length, case_length));
  endtask

  // REGISTER PORT DRIVER
  localparam int REG_TIMEOUT = 200;   // register clock cycles
  logic [31:0] reg_last_rdata;
  int          reg_access_count = 0;

  task automatic reg_raise(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge clk_reg);
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= data;
    reg_req <= 1'b1;
  endtask

  int          reg_waited = 0;
  int          reg_ack_waited = 0;       // of the last acknowledge, for the checks of a run

  task automatic reg_wait_ack(output bit seen, input int limit);
    seen = 0;
    for (int i = 0; i < limit; i++) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        seen = 1;
        reg_waited = i + 1;
        reg_ack_waited = i + 1;
        reg_last_rdata = reg_rdata;
        return;
      end
    end
  endtask

  task automatic reg_wait_ack_low(output bit seen, input int limit);
    seen = 0;
    for (int i = 0; i < limit; i++) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b0) begin
        seen = 1;
        reg_waited = i + 1;
        return;
      end
    end
  endtask

  // tap words wait for tap control, absent partitions answer sooner
  function automatic bit plain_register(logic [15:0] address);
    if (address[15:12] > 8)
      return 0;
    if (address[15:12] != 0 && address[11:2] >= 10'h100 && address[11:2] < 10'h140)
      return 0;
    return 1;
  endfunction

  // reg_ack rises 4 or 5 register cycles after the edge that takes reg_req, seen
  // here 5 or 6 falling edges after the request, and falls at the second edge
  // after reg_req falls
  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata);
    bit seen;
    int resets_before;
    resets_before = reset_events;
    reg_access_count++;
    reg_raise(write, address, data);
    reg_wait_ack(seen, REG_TIMEOUT);
    if (seen && plain_register(address) && reset_events == resets_before && (reg_waited < 5 || reg_waited > 6))
      fail($sformatf("%s 0x%04h: reg_ack seen %0d register cycles after reg_req, expected 5 or 6",
                     write ? "write" : "read", address, reg_waited));
    if (seen && write && reg_last_rdata !== 32'h0)
      fail($sformatf("write 0x%04h: reg_rdata 0x%08h with reg_ack, expected 0", address, reg_last_rdata));
    if (!seen) begin
      fail($sformatf("%s 0x%04h: no reg_ack within %0d register cycles", write ? "write" : "read", address, REG_TIMEOUT));
      rdata = 'x;
      reg_req <= 1'b0;
      reg_wait_ack_low(seen, REG_TIMEOUT);
      return;
    end
    rdata = reg_last_rdata;
    reg_req <= 1'b0;
    reg_wait_ack_low(seen, REG_TIMEOUT);
    if (!seen)
      fail($sformatf("%s 0x%04h: reg_ack still high %0d register cycles after reg_req fell",
                     write ? "write" : "read", address, REG_TIMEOUT));
    else if (reset_events == resets_before && reg_waited != 2)
      fail($sformatf("%s 0x%04h: reg_ack fell %0d register cycles after reg_req, expected 2",
                     write ? "write" : "read", address, reg_waited));
  endtask

  task automatic reg_write32(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read32(logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read32(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  task automatic part_write(int partition, int word, logic [31:0] data);
    reg_write32(part_addr(partition, word), data);
  endtask

  task automatic part_read(int partition, int word, output logic [31:0] data);
    reg_read32(part_addr(partition, word), data);
  endtask

  task automatic tap_write(int partition, int word, int value_i, int value_q);
    reg_write32(tap_i_addr(partition, word), 32'(value_i));
    reg_write32(tap_q_addr(partition, word), 32'(value_q));
  endtask

  task automatic tap_read(int partition, int word, output int value_i, output int value_q);
    logic [31:0] data;
    reg_read32(tap_i_addr(partition, word), data);
    value_i = int'(data);
    if (data !== 32'(sign_extend(data, TAP_BITS)))
      fail($sformatf("partition %0d TAP_I %0d reads 0x%08h, which is not a sign-extended 23-bit value", partition, word, data));
    reg_read32(tap_q_addr(partition, word), data);
    value_q = int'(data);
    if (data !== 32'(sign_extend(data, TAP_BITS)))
      fail($sformatf("partition %0d TAP_Q %0d reads 0x%08h, which is not a sign-extended 23-bit value", partition, word, data));
  endtask

  // REGISTER PORT MONITOR
  // Four-phase rules: reg_ack rises only on a held request and never while a reset is
  // asserted, falls only after reg_req falls, and reg_rdata holds while reg_ack is high.
  logic        monitor_ack = 1'b0;
  logic        monitor_req = 1'b0;
  logic [31:0] monitor_rdata = '0;
  bit          request_acknowledged = 0;
  int          reg_reset_low_cycles = 0;        // either reset pin low
  int          host_reset_low_cycles = 0;       // rst_reg_n low
  bit          reg_port_judged = 0;

  // Sampled on the rising edge, half a register cycle away from the host's changes.
  // An edge samples the values of the edge before, so the port is judged from the
  // edge after the one at which the power-up rst_reg_n clears reg_ack.
  always @(posedge clk_reg) begin
    if (!rst_n || !rst_reg_n)
      reg_reset_low_cycles++;
    else
      reg_reset_low_cycles = 0;
    if (!rst_reg_n)
      host_reset_low_cycles++;
    else
      host_reset_low_cycles = 0;
    if (host_reset_low_cycles > HOST_RESET_OUTPUT_EDGES)
      reg_port_judged = 1;

    if (reg_port_judged) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && monitor_ack === 1'b0) begin
        if (reg_reset_low_cycles >= 3)
          fail("reg_ack rose with a reset asserted for three register cycles or more");
        // an access that had finished may still be acknowledged in the first two
        // register cycles of a reset, after the host has dropped its request
        if (monitor_req !== 1'b1 && !(reg_reset_low_cycles >= 1 && reg_reset_low_cycles <= 2))
          fail("reg_ack rose without reg_req");
        if (request_acknowledged)
          fail("reg_ack rose twice for one request");
        request_acknowledged = 1;
      end
      if (reg_ack === 1'b0 && monitor_ack === 1'b1 && monitor_req === 1'b1 && host_reset_low_cycles == 0)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && monitor_ack === 1'b1 && reg_rdata !== monitor_rdata)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", monitor_rdata, reg_rdata));
      if (reg_ack === 1'b1 && host_reset_low_cycles >= 3)
        fail("reg_ack still high three register cycles into rst_reg_n");
    end
    if (monitor_req === 1'b0)
      request_acknowledged = 0;
    monitor_req = reg_req;
    monitor_ack = reg_ack;
    monitor_rdata = reg_rdata;
  end

  // RESETS
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    reset_events++;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_assert();
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reset_events++;
  endtask

  task automatic reg_reset_release();
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  // golden state for a core reset
  function automatic void golden_core_reset();
    for (int s = 0; s < SUBCARRIERS; s++) begin
      golden_set_start_taps(s);
      delay_on[s][0] = 0;
      delay_on[s][1] = 0;
    end
    history_cycles = 0;
    pilot_grid_enable = 1;
    pilot_timing_reset();
    count_early = 0;
    count_late = 0;
    count_missing = 0;
    count_moves = 0;
  endfunction

  // Both resets from power-up; the register reset ends first.
  task automatic power_up();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    golden_core_reset();
    wait_reg_clk(6);
    reg_reset_release();
    wait_clk(20);
    core_reset_release();
    wait_clk(40);
    check_valid_on = 1;
  endtask

  // SETUP HELPERS
  task automatic set_ctrl_all(logic [31:0] value);
    for (int n = 0; n < SUBCARRIERS; n++)
      part_write(n, CTRL, value);
  endtask

  task automatic read_counter_all(int word, output int values [SUBCARRIERS]);
    logic [31:0] data;
    for (int n = 0; n < SUBCARRIERS; n++) begin
      part_read(n, word, data);
      values[n] = int'(data);
    end
  endtask

  // ERROR_PEAK, whose bits above the level's width read as zero
  task automatic peak_read(int partition, output int value);
    logic [31:0] data;
    part_read(partition, ERROR_PEAK, data);
    if (data[31:LEVEL_BITS] !== '0)
      fail($sformatf("partition %0d ERROR_PEAK reads 0x%08h, bits above [%0d:0] must read zero", partition, data, LEVEL_BITS - 1));
    value = int'(data[LEVEL_BITS-1:0]);
  endtask

  task automatic level_read(int partition, output int value);
    logic [31:0] data;
    part_read(partition, ERROR_LEVEL, data);
    value = int'(data);
  endtask

  task automatic wait_status_clear(int partition, logic [31:0] mask, int limit, string what);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      part_read(partition, STATUS, data);
      if ((data & mask) == 0)
        return;
    end
    fail($sformatf("partition %0d: %s still set after %0d STATUS reads", partition, what, limit));
  endtask

  // golden taps from a read of the working taps
  task automatic golden_taps_from_registers(int partition);
    int value_i;
    int value_q;
    for (int j = 0; j < TAP_WORDS; j++) begin
      tap_read(partition, j, value_i, value_q);
      @(posedge clk);
      copy_i[partition][j] = tap_copy(value_i);
      copy_q[partition][j] = tap_copy(value_q);
    end
  endtask

  `include "eq_group_tb_runs.svh"

  // RUN SELECTION
  task automatic run_test(string name);
    case (name)
      "workload":      run_workload();
      "registers":     run_registers();
      "datapath":      run_datapath();
      "bist":          run_bist();
      "bist_traffic":  run_bist_traffic();
      "bist_status":   run_bist_status();
      "resets":        run_resets();
      "taps":          run_taps();
      "pilot_faults":  run_pilot_faults();
      "converge_bpsk": run_converge(0);
      "converge_qpsk": run_converge(1);
      "blind":         run_blind();
      "orthogonal":    run_orthogonal();
      "error_peak":    run_error_peak();
      "lock_lost":     run_lock_lost();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Both resets between two tests of one run, so that each starts as after power-up.
  task automatic reset_between_tests();
    stream_stop();
    core_reset_begin(1);
    reg_reset_assert();
    wait_reg_clk(8);
    reg_reset_release();
    core_reset_release();
    core_reset_settle();
  endtask

  // A run names one test, or several joined by '+' that follow each other in one simulation.
  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note("start");
    power_up();
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        if (first > 0)
          reset_between_tests();
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    wait_clk(LATENCY_LIMIT + 4);
    note($sformatf("%0d register accesses, %0d symbols out", reg_access_count, output_valid_count));
    finish_bench();
  end

endmodule
