// LS solver: LDL^H of the correlation snapshot and both tap rows.
module sc_ls_solver #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        snap_valid,
  input  logic [5:0]  snap_index,
  input  logic [47:0] snap_data,
  input  logic        snap_last,
  input  logic [23:0] pivot_level,
  input  logic        abort,
  output logic        sol_valid,
  output logic [4:0]  sol_word,
  output logic [45:0] sol_data,
  output logic        sol_last,
  output logic        accept,
  output logic        discard,
  output logic        busy
);

  localparam int N = 2 * TAPS;
  localparam int LANES = (TAPS >= 4) ? 2 : 1;
  localparam int TRIANGLE = N * (N + 1) / 2;
  localparam int ENTRIES = TRIANGLE + 2 * N;
  localparam int NT = 4 * TAPS;
  localparam int STAGES = 4;

  // BANK LAYOUT
  // Row j holds R[j][j..N-1], padded to whole words, then P_X[j] and P_Y[j].
  // A word is one entry per lane. Columns N and N + 1 stand for P_X and P_Y.

  function automatic int data_words(input int row);
    return (N - row + LANES - 1) / LANES;
  endfunction

  function automatic int row_base(input int row);
    int base;
    base = 0;
    for (int j = 0; j < row; j++) begin
      base += data_words(j) + 2 / LANES;
    end
    return base;
  endfunction

  function automatic int right_word(input int row);
    return row_base(row) + data_words(row);
  endfunction

  // snapshot index of a slot, -1 for padding
  function automatic int slot_index(input int word, input int lane);
    int index;
    index = -1;
    for (int j = 0; j < N; j++) begin
      for (int c = j; c < N + 2; c++) begin
        int offset;
        int at_word;
        int at_lane;
        if (c < N) begin
          offset = c - j;
          at_word = row_base(j) + offset / LANES;
          at_lane = offset % LANES;
        end else begin
          offset = c - N;
          at_word = right_word(j) + offset / LANES;
          at_lane = offset % LANES;
        end
        if (at_word == word && at_lane == lane) begin
          if (c < N) begin
            index = j * N - j * (j - 1) / 2 + (c - j);
          end else begin
            index = TRIANGLE + (c - N) * N + j;
          end
        end
      end
    end
    return index;
  endfunction

  function automatic bit slot_diagonal(input int word, input int lane);
    bit diagonal;
    diagonal = 1'b0;
    for (int j = 0; j < N; j++) begin
      if (word == row_base(j) && lane == 0) begin
        diagonal = 1'b1;
      end
    end
    return diagonal;
  endfunction

  localparam int WORDS = row_base(N);

  function automatic logic [5:0] base_of(input logic [2:0] row);
    base_of = '0;
    for (int j = 0; j < N; j++) begin
      if (row == 3'(j)) begin
        base_of = 6'(row_base(j));
      end
    end
  endfunction

  function automatic logic [5:0] right_of(input logic [2:0] row);
    right_of = '0;
    for (int j = 0; j < N; j++) begin
      if (row == 3'(j)) begin
        right_of = 6'(right_word(j));
      end
    end
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    INTAKE,
    PREPARE,
    SOLVE,
    OUTPUT
  } state_t;

  localparam logic [1:0] SCALE = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;
  localparam logic [1:0] START = 2'd2;
  localparam logic [1:0] TERM = 2'd3;

  state_t state;
  logic   flush;

  // SNAPSHOT PORT
  // R is kept in 18 bits and P in 20 bits as it arrives, saturated. The
  // block exponents are known only after the last entry, so the solve
  // normalises each entry when it first reads it.

  logic               skip;
  logic               accepting;
  logic               take;
  logic               take_first;
  logic signed [23:0] snap_i;
  logic signed [23:0] snap_q;
  logic               snap_right;
  logic signed [19:0] raw_i;
  logic signed [19:0] raw_q;

  assign accepting = (state == INTAKE) || ((state == IDLE) && !skip);
  assign take = snap_valid && accepting && !abort;
  assign take_first = take && (state == IDLE);
  assign snap_i = snap_data[23:0];
  assign snap_q = snap_data[47:24];
  assign snap_right = (snap_index >= 6'(TRIANGLE));

  function automatic logic signed [19:0] convert(input logic signed [23:0] value, input logic right);
    logic signed [23:0] high;
    high = right ? 24'sd524287 : 24'sd131071;
    if (value > high) begin
      convert = 20'(high);
    end else if (value < -high - 24'sd1) begin
      convert = 20'(-high - 24'sd1);
    end else begin
      convert = value[19:0];
    end
  endfunction

  function automatic logic diagonal_of(input logic [5:0] index);
    logic diagonal;
    diagonal = 1'b0;
    for (int j = 0; j < N; j++) begin
      if (index == 6'(j * N - j * (j - 1) / 2)) begin
        diagonal = 1'b1;
      end
    end
    return diagonal;
  endfunction

  // Diagonal entries are real and keep no imaginary part.
  assign raw_i = convert(snap_i, snap_right);
  assign raw_q = diagonal_of(snap_index) ? '0 : convert(snap_q, snap_right);

  // A snapshot that begins while a solve runs is dropped up to its last entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 1'b0;
    end else if (snap_valid && !accepting) begin
      skip <= !snap_last;
    end
  end

  logic               entry_valid;
  logic [5:0]         entry_index;
  logic signed [19:0] entry_i;
  logic signed [19:0] entry_q;
  logic               entry_last;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
    end else begin
      entry_valid <= take;
      entry_last <= take && snap_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_index <= snap_index;
      entry_i <= raw_i;
      entry_q <= raw_q;
    end
  end

  // BLOCK EXPONENTS
  // R as a whole and each P column get the largest left shift that keeps
  // every part inside 18 bits (P inside 17 bits, for the growth of the
  // forward substitution). The OR of one's complement magnitudes gives it.

  logic [16:0] r_bits;
  logic [18:0] x_bits;
  logic [18:0] y_bits;
  logic [16:0] entry_r_bits;
  logic [18:0] entry_p_bits;

  assign entry_r_bits = (entry_i[17] ? ~entry_i[16:0] : entry_i[16:0]) | (entry_q[17] ? ~entry_q[16:0] : entry_q[16:0]);
  assign entry_p_bits = (entry_i[19] ? ~entry_i[18:0] : entry_i[18:0]) | (entry_q[19] ? ~entry_q[18:0] : entry_q[18:0]);

  always_ff @(posedge clk) begin
    if (!rst_n || take_first) begin
      r_bits <= '0;
      x_bits <= '0;
      y_bits <= '0;
    end else if (entry_valid) begin
      if (entry_index < 6'(TRIANGLE)) begin
        r_bits <= r_bits | entry_r_bits;
      end else if (entry_index < 6'(TRIANGLE + N)) begin
        x_bits <= x_bits | entry_p_bits;
      end else begin
        y_bits <= y_bits | entry_p_bits;
      end
    end
  end

  function automatic logic [4:0] length_of(input logic [18:0] value);
    logic [4:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (value[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    return length;
  endfunction

  logic [4:0]        r_exponent;     // a, 0 to 17
  logic signed [5:0] x_exponent;     // b_X, -3 to 16
  logic signed [5:0] y_exponent;     // b_Y, -3 to 16

  always_ff @(posedge clk) begin
    r_exponent <= 5'd17 - length_of({2'b0, r_bits});
    x_exponent <= 6'sd16 - $signed({1'b0, length_of(x_bits)});
    y_exponent <= 6'sd16 - $signed({1'b0, length_of(y_bits)});
  end

  // SEQUENCER
  // The next group of ops, one per lane, waits here until its sources are
  // written. The group order and the waits depend on TAPS alone.

  logic       pending;
  logic [1:0] kind;
  logic [2:0] step;
  logic [2:0] row;
  logic [3:0] column;
  logic       right;
  logic [5:0] word;
  logic       half;
  logic [2:0] other;
  logic       side;
  logic       final_op;

  logic [LANES-1:0] lane_on;
  logic             pivot_op;
  logic             issue;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (kind == START || kind == TERM || right) begin
        lane_on[l] = 1'b1;
      end else begin
        lane_on[l] = (32'(column) + l < N) && ((kind != SCALE) || (32'(column) + l > 32'(step)));
      end
    end
  end

  assign pivot_op = (kind == UPDATE) && !right && (column == 4'(row)) && (row == step + 3'd1);

  logic last_data;
  logic last_right;

  assign last_data = (32'(column) + LANES >= N);
  assign last_right = right && ((LANES == 2) || (column == 4'(N + 1)));

  logic start_solve;

  // The scale ops of the last step give w[N - 1] itself, so the back
  // substitution starts at row N - 2.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending <= 1'b0;
    end else if (start_solve) begin
      pending <= 1'b1;
      kind <= SCALE;
      step <= '0;
      row <= '0;
      right <= 1'b0;
      side <= 1'b0;
      final_op <= 1'b0;
      if (LANES == 1) begin
        word <= 6'd1;
        column <= 4'd1;
      end else begin
        word <= 6'd0;
        column <= 4'd0;
      end
    end else if (issue) begin
      case (kind)
        SCALE,
        UPDATE: begin
          if (!right && !last_data) begin
            column <= column + 4'(LANES);
            word <= word + 6'd1;
          end else if (!right) begin
            right <= 1'b1;
            column <= 4'(N);
            side <= 1'b0;
            word <= word + 6'd1;
          end else if (!last_right) begin
            column <= 4'(N + 1);
            side <= 1'b1;
            word <= word + 6'd1;
          end else if (kind == SCALE && step == 3'(N - 1)) begin
            kind <= START;
            row <= 3'(N - 2);
            side <= 1'b0;
            word <= right_of(3'(N - 2));
            final_op <= 1'b0;
          end else if (kind == SCALE || row != 3'(N - 1)) begin
            kind <= UPDATE;
            row <= row + 3'd1;
            column <= 4'(row) + 4'd1;
            right <= 1'b0;
            word <= word + 6'd1;
          end else if (step + 3'd1 == 3'(N - 1)) begin
            kind <= SCALE;
            step <= step + 3'd1;
            row <= step + 3'd1;
            right <= 1'b1;
            side <= 1'b0;
            final_op <= 1'b1;
            column <= 4'(N);
            word <= right_of(step + 3'd1);
          end else begin
            kind <= SCALE;
            step <= step + 3'd1;
            row <= step + 3'd1;
            right <= 1'b0;
            if (LANES == 1) begin
              word <= base_of(step + 3'd1) + 6'd1;
              column <= 4'(step) + 4'd2;
            end else begin
              word <= base_of(step + 3'd1);
              column <= 4'(step) + 4'd1;
            end
          end
        end

        START,
        TERM: begin
          if (kind == START) begin
            kind <= TERM;
            other <= 3'(N - 1);
            word <= right_of(row) - 6'd1;
            half <= (LANES == 2) ? ~row[0] : 1'b0;
            final_op <= (row == 3'(N - 2));
          end else if (other > row + 3'd1) begin
            other <= other - 3'd1;
            final_op <= (other == row + 3'd2);
            if (LANES == 1 || !half) begin
              word <= word - 6'd1;
            end
            half <= (LANES == 2) ? ~half : 1'b0;
          end else if (LANES == 1 && !side) begin
            kind <= START;
            side <= 1'b1;
            word <= right_of(row) + 6'd1;
            final_op <= 1'b0;
          end else if (row != 3'd0) begin
            kind <= START;
            side <= 1'b0;
            row <= row - 3'd1;
            word <= right_of(row - 3'd1);
            final_op <= 1'b0;
          end else begin
            pending <= 1'b0;
          end
        end
      endcase
    end
  end

  // IN-FLIGHT OPS
  // Stage s holds the group in the lane's pipeline register s. Results are
  // written at the end of stage 4, so a reader waits while its source is in
  // stages 1 to 4.

  logic             stage_valid [1:STAGES];
  logic [1:0]       stage_kind [1:STAGES];
  logic [5:0]       stage_word [1:STAGES];
  logic [3:0]       stage_column [1:STAGES];
  logic [LANES-1:0] stage_lanes [1:STAGES];
  logic [2:0]       stage_row [1:STAGES];
  logic             stage_side [1:STAGES];
  logic             stage_final [1:STAGES];
  logic             stage_pivot [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_kind[1] <= kind;
      stage_word[1] <= word;
      stage_column[1] <= column;
      stage_lanes[1] <= lane_on;
      stage_row[1] <= row;
      stage_side[1] <= side;
      stage_final[1] <= final_op;
      stage_pivot[1] <= pivot_op;
    end
    for (int s = 2; s <= STAGES; s++) begin
      if (stage_valid[s - 1]) begin
        stage_kind[s] <= stage_kind[s - 1];
        stage_word[s] <= stage_word[s - 1];
        stage_column[s] <= stage_column[s - 1];
        stage_lanes[s] <= stage_lanes[s - 1];
        stage_row[s] <= stage_row[s - 1];
        stage_side[s] <= stage_side[s - 1];
        stage_final[s] <= stage_final[s - 1];
        stage_pivot[s] <= stage_pivot[s - 1];
      end
    end
  end

  logic        word_busy;
  logic        factor_busy;
  logic        solved_busy;
  logic        reciprocal_ready;
  logic        reciprocal_valid;
  logic [16:0] reciprocal_mantissa;
  logic [4:0]  reciprocal_zeros;
  logic        failed;
  logic        stall;

  always_comb begin
    word_busy = 1'b0;
    factor_busy = 1'b0;
    solved_busy = 1'b0;
    for (int s = 1; s <= STAGES; s++) begin
      if (stage_valid[s] && (stage_kind[s] == SCALE || stage_kind[s] == UPDATE) && stage_word[s] == word) begin
        word_busy = 1'b1;
      end
      for (int l = 0; l < LANES; l++) begin
        if (stage_valid[s] && stage_kind[s] == SCALE && stage_lanes[s][l]
            && 32'(stage_column[s]) + l == 32'(row)) begin
          factor_busy = 1'b1;
        end
      end
      if (stage_valid[s] && stage_kind[s] != UPDATE && stage_final[s]
          && stage_row[s] == other && (LANES == 2 || stage_side[s] == side)) begin
        solved_busy = 1'b1;
      end
    end
  end

  always_comb begin
    case (kind)
      SCALE: stall = word_busy || !(reciprocal_ready || reciprocal_valid);
      UPDATE: stall = word_busy || factor_busy;
      START: stall = word_busy;
      default: stall = word_busy || solved_busy;
    endcase
  end

  assign issue = pending && (state == SOLVE) && !stall && !failed;

  // BANK
  // R slots hold 18 bits and P slots 20. Results of the lanes are 18 bits.

  logic signed [19:0] bank_i [WORDS][LANES];
  logic signed [19:0] bank_q [WORDS][LANES];
  logic signed [19:0] write_i [LANES];
  logic signed [19:0] write_q [LANES];
  logic signed [17:0] lane_out_i [LANES];
  logic signed [17:0] lane_out_q [LANES];
  logic signed [17:0] lane_norm_i [LANES];
  logic signed [17:0] lane_norm_q [LANES];
  logic               write_back;

  assign write_back = stage_valid[STAGES] && (stage_kind[STAGES] == SCALE || stage_kind[STAGES] == UPDATE);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      write_i[l] = (state == INTAKE) ? entry_i : 20'(lane_out_i[l]);
      write_q[l] = (state == INTAKE) ? entry_q : 20'(lane_out_q[l]);
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    for (genvar l = 0; l < LANES; l++) begin : g_slot
      localparam int INDEX = slot_index(w, l);
      localparam bit DIAGONAL = slot_diagonal(w, l);
      localparam int BITS = (INDEX >= TRIANGLE) ? 20 : 18;

      // R[0][0] goes to the pivot register at the port and is never read.
      if (INDEX <= 0) begin : g_padding
        assign bank_i[w][l] = '0;
        assign bank_q[w][l] = '0;
      end else begin : g_entry
        logic                   enable;
        logic                   gated_clk;
        logic signed [BITS-1:0] value_i;
        logic signed [BITS-1:0] value_q;

        assign enable = (entry_valid && entry_index == 6'(INDEX))
                        || (write_back && stage_word[STAGES] == 6'(w) && stage_lanes[STAGES][l]);

        clock_gate u_gate (
          .clk     (clk),
          .enable  (enable),
          .test_en (test_en),
          .gclk    (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          value_i <= write_i[l][BITS-1:0];
        end

        assign bank_i[w][l] = 20'(value_i);

        if (DIAGONAL) begin : g_real
          assign value_q = '0;
        end else begin : g_complex
          always_ff @(posedge gated_clk) begin
            value_q <= write_q[l][BITS-1:0];
          end
        end

        assign bank_q[w][l] = 20'(value_q);
      end
    end
  end

  logic signed [19:0] read_i [LANES];
  logic signed [19:0] read_q [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_i[l] = '0;
      read_q[l] = '0;
      for (int w = 0; w < WORDS; w++) begin
        if (word == 6'(w)) begin
          read_i[l] = bank_i[w][l];
          read_q[l] = bank_q[w][l];
        end
      end
    end
  end

  // FACTOR REGISTERS
  // column holds the normalised pivot row B[k][c] while the factorization
  // runs and the solved taps of P_X after it; factor holds U[k][j] and then
  // the solved taps of P_Y.

  logic signed [17:0] column_i [N + 2];
  logic signed [17:0] column_q [N + 2];
  logic signed [17:0] factor_i [N];
  logic signed [17:0] factor_q [N];
  logic               solved_write;
  logic [4:0]         out_count;

  assign solved_write = stage_valid[STAGES] && stage_kind[STAGES] != UPDATE && stage_final[STAGES];

  // One write bus per lane. Entry e takes lane e - column of a group; with
  // two lanes that is the lane of the other parity when column is odd. The
  // pivot row is taken from the lanes one cycle after issue, normalised, and
  // the solved taps when they are written.
  logic signed [17:0] column_bus_i [LANES];
  logic signed [17:0] column_bus_q [LANES];
  logic signed [17:0] factor_bus_i [LANES];
  logic signed [17:0] factor_bus_q [LANES];
  logic               column_take;
  logic               factor_scale;

  assign column_take = stage_valid[1] && (stage_kind[1] == SCALE);
  assign factor_scale = stage_valid[STAGES] && (stage_kind[STAGES] == SCALE);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      column_bus_i[l] = solved_write ? lane_out_i[0] : lane_norm_i[l];
      column_bus_q[l] = solved_write ? lane_out_q[0] : lane_norm_q[l];
      factor_bus_i[l] = (factor_scale && !solved_write) ? lane_out_i[l] : lane_out_i[LANES - 1];
      factor_bus_q[l] = (factor_scale && !solved_write) ? lane_out_q[l] : lane_out_q[LANES - 1];
    end
  end

  for (genvar e = 0; e < N + 2; e++) begin : g_column
    logic               enable;
    logic               gated_clk;
    logic               lane;
    logic signed [17:0] value_i;
    logic signed [17:0] value_q;

    always_comb begin
      enable = solved_write && stage_row[STAGES] == 3'(e) && (LANES == 2 || !stage_side[STAGES]);
      for (int l = 0; l < LANES; l++) begin
        if (column_take && stage_lanes[1][l] && 32'(stage_column[1]) + l == e) begin
          enable = 1'b1;
        end
      end
    end

    assign lane = (LANES == 2) && (stage_column[1][0] != 1'(e));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .test_en (test_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_i <= column_bus_i[lane];
      value_q <= column_bus_q[lane];
    end

    assign column_i[e] = value_i;
    assign column_q[e] = value_q;
  end

  for (genvar e = 0; e < N; e++) begin : g_factor
    logic               enable;
    logic               gated_clk;
    logic               lane;
    logic signed [17:0] value_i;
    logic signed [17:0] value_q;

    always_comb begin
      enable = solved_write && stage_row[STAGES] == 3'(e) && (LANES == 2 || stage_side[STAGES]);
      for (int l = 0; l < LANES; l++) begin
        if (factor_scale && stage_lanes[STAGES][l] && 32'(stage_column[STAGES]) + l == e) begin
          enable = 1'b1;
        end
      end
    end

    assign lane = (LANES == 2) && (stage_column[STAGES][0] != 1'(e));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .test_en (test_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_i <= factor_bus_i[lane];
      value_q <= factor_bus_q[lane];
    end

    assign factor_i[e] = value_i;
    assign factor_q[e] = value_q;
  end

  // Read ports: the pivot row or solved taps per lane, one factor port.
  logic [3:0]         column_index [LANES];
  logic [3:0]         factor_index;
  logic signed [17:0] column_read_i [LANES];
  logic signed [17:0] column_read_q [LANES];
  logic signed [17:0] factor_read_i;
  logic signed [17:0] factor_read_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (state == OUTPUT) begin
        column_index[l] = out_count[3:0];
      end else if (kind == TERM) begin
        column_index[l] = 4'(other);
      end else begin
        column_index[l] = column + 4'(l);
      end
      column_read_i[l] = '0;
      column_read_q[l] = '0;
      for (int e = 0; e < N + 2; e++) begin
        if (column_index[l] == 4'(e)) begin
          column_read_i[l] = column_i[e];
          column_read_q[l] = column_q[e];
        end
      end
    end
    if (state == OUTPUT) begin
      factor_index = 4'(out_count - 5'(N));
    end else if (kind == TERM) begin
      factor_index = 4'(other);
    end else begin
      factor_index = 4'(row);
    end
    factor_read_i = '0;
    factor_read_q = '0;
    for (int e = 0; e < N; e++) begin
      if (factor_index == 4'(e)) begin
        factor_read_i = factor_i[e];
        factor_read_q = factor_q[e];
      end
    end
  end

  // RECIPROCAL AND PIVOT CHECK
  // The first pivot comes raw from the snapshot port, the others normalised
  // from lane 0.

  logic               pivot_load;
  logic               pivot_raw;
  logic signed [17:0] pivot;
  logic [16:0]        pivot_scaled;
  logic               pivot_fails;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pivot_load <= 1'b0;
    end else begin
      pivot_load <= (entry_valid && entry_index == 6'd0) || (stage_valid[STAGES] && stage_pivot[STAGES]);
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid && entry_index == 6'd0) begin
      pivot <= entry_i[17:0];
      pivot_raw <= 1'b1;
    end else if (stage_valid[STAGES] && stage_pivot[STAGES]) begin
      pivot <= lane_out_i[0];
      pivot_raw <= 1'b0;
    end
  end

  // A pivot passes when it is above zero and at least PIVOT_LEVEL in units of R.
  assign pivot_scaled = pivot[16:0] >> (pivot_raw ? 5'd0 : r_exponent);
  assign pivot_fails = pivot[17] || (pivot == '0) || ({7'd0, pivot_scaled} < pivot_level);

  always_ff @(posedge clk) begin
    if (!rst_n || flush || take_first) begin
      failed <= 1'b0;
    end else if (pivot_load && pivot_fails) begin
      failed <= 1'b1;
    end
  end

  sc_ls_reciprocal u_reciprocal (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .in_valid     (pivot_load),
    .in_pivot     (pivot[16:0]),
    .out_valid    (reciprocal_valid),
    .out_mantissa (reciprocal_mantissa),
    .out_zeros    (reciprocal_zeros)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush || take_first) begin
      reciprocal_ready <= 1'b0;
    end else if (issue && pivot_op) begin
      reciprocal_ready <= 1'b0;
    end else if (reciprocal_valid) begin
      reciprocal_ready <= 1'b1;
    end
  end

  // SHIFTS OF THE OPERANDS
  // In step 0 every bank word is read raw and normalised by its exponent,
  // and every later read is already normalised. A scale op shifts its
  // product right by base - zeros: U comes out in Q4.14 and y in Q7.11 of
  // the tap value. The zeros of the first pivot count its raw value.

  logic              first_step;
  logic signed [6:0] r_base;
  logic signed [6:0] x_base;
  logic signed [6:0] y_base;

  assign first_step = (step == 3'd0);
  assign r_base = first_step ? 7'sd18 + 7'($signed({1'b0, r_exponent})) : 7'sd18;
  assign x_base = 7'sd21 + 7'(x_exponent) - (first_step ? 7'sd0 : 7'($signed({1'b0, r_exponent})));
  assign y_base = 7'sd21 + 7'(y_exponent) - (first_step ? 7'sd0 : 7'($signed({1'b0, r_exponent})));

  // LANES

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic               p_y;
    logic               normalise;
    logic [4:0]         normal;
    logic signed [6:0]  base;
    logic signed [19:0] bank_in_i;
    logic signed [19:0] bank_in_q;
    logic signed [17:0] other_i;
    logic signed [17:0] other_q;

    assign p_y = (LANES == 2) ? (l == 1) : (column == 4'(N + 1));
    assign normalise = first_step && (kind == SCALE || kind == UPDATE);

    always_comb begin
      if (!normalise) begin
        normal = 5'd3;
      end else if (!right) begin
        normal = r_exponent + 5'd3;
      end else if (p_y) begin
        normal = 5'(y_exponent + 6'sd3);
      end else begin
        normal = 5'(x_exponent + 6'sd3);
      end
    end

    assign base = !right ? r_base : p_y ? y_base : x_base;

    always_comb begin
      bank_in_i = read_i[l];
      bank_in_q = read_q[l];
      other_i = '0;
      other_q = '0;
      case (kind)
        SCALE: begin
          other_i = $signed({1'b0, reciprocal_mantissa});
        end
        UPDATE: begin
          other_i = column_read_i[l];
          other_q = column_read_q[l];
        end
        TERM: begin
          bank_in_i = read_i[(LANES == 2) ? half : 1'b0];
          bank_in_q = read_q[(LANES == 2) ? half : 1'b0];
          if ((LANES == 2) ? (l == 1) : side) begin
            other_i = factor_read_i;
            other_q = factor_read_q;
          end else begin
            other_i = column_read_i[0];
            other_q = column_read_q[0];
          end
        end
        default: begin
        end
      endcase
    end

    sc_ls_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .flush       (flush),
      .in_valid    (issue && lane_on[l]),
      .in_mode     (kind),
      .in_bank_i   (bank_in_i),
      .in_bank_q   (bank_in_q),
      .in_normal   (normal),
      .in_factor_i (factor_read_i),
      .in_factor_q (factor_read_q),
      .in_other_i  (other_i),
      .in_other_q  (other_q),
      .in_base     (base),
      .in_zeros    (reciprocal_zeros),
      .norm_i      (lane_norm_i[l]),
      .norm_q      (lane_norm_q[l]),
      .out_i       (lane_out_i[l]),
      .out_q       (lane_out_q[l])
    );
  end

  // CONTROL

  logic discard_now;
  logic drained;

  assign discard_now = (state == SOLVE) && failed;
  assign flush = abort || discard_now;
  assign drained = !pending && !stage_valid[1] && !stage_valid[2] && !stage_valid[3];
  assign start_solve = (state == PREPARE);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= INTAKE;
          end
        end
        INTAKE: begin
          if (entry_valid && entry_last) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= SOLVE;
        end
        SOLVE: begin
          if (discard_now) begin
            state <= IDLE;
          end else if (drained) begin
            state <= OUTPUT;
          end
        end
        default: begin
          if (out_count == 5'(NT - 1)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != OUTPUT) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 5'd1;
    end
  end

  // OUTPUTS
  // Taps leave as w x 2^18, 128 times the Q7.11 value, saturated.

  function automatic logic [22:0] tap_part(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      tap_part = 23'h3F_FFFF;
    end else if (value < -18'sd32768) begin
      tap_part = 23'h40_0000;
    end else begin
      tap_part = {value[15:0], 7'd0};
    end
  endfunction

  logic signed [17:0] tap_i;
  logic signed [17:0] tap_q;

  assign tap_i = (out_count < 5'(N)) ? column_read_i[0] : factor_read_i;
  assign tap_q = (out_count < 5'(N)) ? column_read_q[0] : factor_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      sol_valid <= 1'b0;
      sol_last <= 1'b0;
      accept <= 1'b0;
      discard <= 1'b0;
      busy <= 1'b0;
    end else begin
      sol_valid <= (state == OUTPUT);
      sol_last <= (state == OUTPUT) && (out_count == 5'(NT - 1));
      accept <= (state == OUTPUT) && (out_count == 5'(NT - 1));
      discard <= discard_now;
      busy <= take_first || (state != IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (state == OUTPUT) begin
      sol_word <= out_count;
      sol_data <= {tap_part(tap_q), tap_part(tap_i)};
    end
  end

endmodule
