package eq_group_tb_pkg;

  // SIZES
  localparam int TAPS = 2;                        // the value the design is built with
  localparam int TAP_WORDS = 4 * TAPS;
  typedef int taps_t [TAP_WORDS];                 // FIR copies of one partition, one part
  localparam int CENTRE = (TAPS == 2) ? 0 : 1;
  localparam int SUBCARRIERS = 8;
  localparam int HISTORY_CYCLES = (TAPS + 2) / 2;  // valid cycles before the FIR window is known
  localparam int LATENCY_LIMIT = 15;
  localparam int PILOT_INTERVAL = 64;

  // RESET PATHS
  // rst_n passes two synchronizer flops and two reset tree stages, so a core reset
  // takes effect four cycles after the pin falls and clears the output port
  // registers at the fifth rising edge. rst_reg_n reaches the clk_reg half after
  // two register cycles and clears reg_ack at the third edge.
  localparam int CORE_RESET_DELAY = 4;
  localparam int CORE_RESET_OUTPUT_EDGES = CORE_RESET_DELAY + 1;
  localparam int HOST_RESET_DELAY = 2;
  localparam int HOST_RESET_OUTPUT_EDGES = HOST_RESET_DELAY + 1;

  // TOP REGISTERS (byte addresses)
  localparam logic [15:0] TOP_ID            = 16'h0000;
  localparam logic [15:0] TOP_SCRATCH       = 16'h0004;
  localparam logic [15:0] TOP_PILOT_CTRL    = 16'h0010;
  localparam logic [15:0] TOP_PILOT_EARLY   = 16'h0014;
  localparam logic [15:0] TOP_PILOT_LATE    = 16'h0018;
  localparam logic [15:0] TOP_PILOT_MISSING = 16'h001C;
  localparam logic [15:0] TOP_PILOT_MOVES   = 16'h0020;
  localparam logic [15:0] TOP_BIST_CTRL     = 16'h0030;
  localparam logic [15:0] TOP_BIST_STATUS   = 16'h0034;
  localparam logic [31:0] ID_VALUE          = 32'h5E0A_0001;

  // PARTITION REGISTERS (word addresses)
  localparam int CTRL             = 'h000;
  localparam int MODULUS          = 'h001;
  localparam int SHIFTS           = 'h002;
  localparam int REVERT_LEVEL     = 'h003;
  localparam int PIVOT_LEVEL      = 'h004;
  localparam int HOLDOFF          = 'h005;
  localparam int STATUS           = 'h008;
  localparam int SOLVE_COUNT      = 'h009;
  localparam int DISCARD_COUNT    = 'h00A;
  localparam int REVERT_COUNT     = 'h00B;
  localparam int SWEEP_COUNT      = 'h00C;
  localparam int GRID_FAULT_COUNT = 'h00D;
  localparam int MISMATCH_COUNT   = 'h00E;
  localparam int ERROR_LEVEL      = 'h00F;
  localparam int BIST_INJECT      = 'h010;
  localparam int ERROR_PEAK       = 'h011;
  localparam int TAP_BASE         = 'h100;

  // CTRL FIELDS
  localparam logic [31:0] CTRL_RUN      = 32'h001;
  localparam logic [31:0] CTRL_BLIND    = 32'h002;
  localparam logic [31:0] CTRL_LS       = 32'h004;
  localparam logic [31:0] CTRL_DELAY_X  = 32'h008;
  localparam logic [31:0] CTRL_DELAY_Y  = 32'h010;
  localparam logic [31:0] CTRL_FORCE_LS = 32'h020;
  localparam logic [31:0] CTRL_HOLD_FIR = 32'h040;
  localparam logic [31:0] CTRL_QPSK     = 32'h080;
  localparam logic [31:0] CTRL_RESTART  = 32'h100;

  // STATUS FIELDS
  localparam logic [31:0] STATUS_LOCKED      = 32'h01;
  localparam logic [31:0] STATUS_WINDOW_FULL = 32'h02;
  localparam logic [31:0] STATUS_SWEEP_BUSY  = 32'h04;
  localparam logic [31:0] STATUS_SOLVER_BUSY = 32'h08;
  localparam logic [31:0] STATUS_LS_LOADED   = 32'h10;
  localparam logic [31:0] STATUS_SWAPPED     = 32'h20;
  localparam logic [31:0] STATUS_INIT_BUSY   = 32'h40;
  localparam logic [31:0] STATUS_LOCK_LOST   = 32'h80;

  // TAP FORMAT
  localparam int TAP_BITS = 23;
  localparam int TAP_ONE = 1 << 21;
  localparam int TAP_MAX = (1 << 22) - 1;
  localparam int TAP_MIN = -(1 << 22);

  // ERROR LEVEL
  localparam int LEVEL_BITS = 14;

  function automatic logic [15:0] part_addr(int partition, int word);
    return 16'((partition + 1) << 12) | 16'(word << 2);
  endfunction

  function automatic logic [15:0] tap_i_addr(int partition, int word);
    return part_addr(partition, TAP_BASE + 2 * word);
  endfunction

  function automatic logic [15:0] tap_q_addr(int partition, int word);
    return part_addr(partition, TAP_BASE + 2 * word + 1);
  endfunction

  function automatic int sign_extend(logic [31:0] value, int bits);
    logic [31:0] shifted;
    shifted = value << (32 - bits);
    return $signed(shifted) >>> (32 - bits);
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) << (bits - 1)) - 1;
    low = -(longint'(1) << (bits - 1));
    if (value > high)
      return int'(high);
    if (value < low)
      return int'(low);
    return int'(value);
  endfunction

  // FIR copy of a full tap part: bits [22:13], floor
  function automatic int tap_copy(int full);
    return full >>> 13;
  endfunction

  function automatic int start_tap_i(int word);
    int filter;
    int position;
    filter = word / TAPS;
    position = word % TAPS;
    if ((filter == 0 || filter == 3) && position == CENTRE)
      return TAP_ONE;
    return 0;
  endfunction

  // a 6-bit field of a subcarrier's sample word
  function automatic int sample_field(logic [383:0] data, int subcarrier, int polarization, int sample, int part);
    logic [5:0] bits;
    bits = data[48 * subcarrier + 24 * polarization + 12 * sample + 6 * part +: 6];
    return int'($signed(bits));
  endfunction

  function automatic int symbol_field(logic [319:0] data, int subcarrier, int polarization, int part);
    logic [9:0] bits;
    bits = data[40 * subcarrier + 20 * polarization + 10 * part +: 10];
    return int'($signed(bits));
  endfunction

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
