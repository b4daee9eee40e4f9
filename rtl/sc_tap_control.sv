// Tap control: tap SRAM arbitration, blind update, tap sequences and FIR tap copies.
module sc_tap_control #(
  parameter int TAPS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  e_valid,
  input  logic [47:0]           err,
  input  logic [2*TAPS*12-1:0]  e_regr,
  input  logic [19:0]           err_level,
  input  logic                  sol_valid,
  input  logic [4:0]            sol_word,
  input  logic [45:0]           sol_data,
  input  logic                  sol_last,
  input  logic                  swap_req,
  input  logic [1:0]            orth_req,
  input  logic                  init_req,
  input  logic                  run,
  input  logic                  bist_run,
  input  logic                  blind_en,
  input  logic                  hold_fir,
  input  logic [3:0]            step_shift,
  input  logic [19:0]           revert_level,
  input  logic [15:0]           holdoff,
  input  logic                  tap_req,
  input  logic                  tap_write,
  input  logic [4:0]            tap_word,
  input  logic [45:0]           tap_wdata,
  output logic                  taps_re,
  output logic [4:0]            taps_raddr,
  input  logic [45:0]           taps_rdata,
  output logic                  taps_we,
  output logic [4:0]            taps_waddr,
  output logic [45:0]           taps_wdata,
  output logic                  tap_ack,
  output logic [45:0]           tap_rdata,
  output logic [4*TAPS*20-1:0]  tap_copy,
  output logic                  revert,
  output logic                  init_busy,
  output logic                  ls_loaded,
  input  logic                  test_en
);

  localparam int WORDS = 4 * TAPS;
  localparam int WORD_BITS = $clog2(WORDS);
  localparam int STEP_BITS = $clog2(8 * TAPS);
  localparam int CENTRE = (TAPS - 1) / 2;
  localparam logic [4:0] LS_BASE = 5'd16;
  localparam logic [45:0] UNIT_TAP = 46'h200000;

  typedef enum logic [2:0] {
    KIND_INIT    = 3'd0,
    KIND_REVERT  = 3'd1,
    KIND_LOAD    = 3'd2,
    KIND_SWAP    = 3'd3,
    KIND_ORTH_Y  = 3'd4,
    KIND_ORTH_X  = 3'd5,
    KIND_REFRESH = 3'd6
  } sequence_kind_t;

  typedef enum logic [1:0] {
    MOVE_SAME     = 2'd0,
    MOVE_CONJ     = 2'd1,
    MOVE_NEG_CONJ = 2'd2
  } move_t;

  // SEQUENCE WORD MAPS
  // Word j = f*TAPS + k with f = XX, XY, YX, YY. Each copy sequence reads its
  // source word at step i and writes the target at step i+2.

  function automatic logic [4:0] source_word(input sequence_kind_t kind, input logic [4:0] index);
    logic [4:0] word;
    case (kind)
      KIND_REVERT, KIND_LOAD: word = LS_BASE + index;
      KIND_SWAP:              word = index[0] ? (index >> 1) + 5'(2 * TAPS) : index >> 1;
      KIND_ORTH_Y:            word = (index < 5'(TAPS)) ? index + 5'(TAPS) : index - 5'(TAPS);
      KIND_ORTH_X:            word = (index < 5'(TAPS)) ? index + 5'(3 * TAPS) : index + 5'(TAPS);
      default:                word = index;
    endcase
    return word;
  endfunction

  function automatic logic [4:0] target_word(input sequence_kind_t kind, input logic [4:0] index);
    logic [4:0] word;
    case (kind)
      KIND_SWAP:   word = index[0] ? index >> 1 : (index >> 1) + 5'(2 * TAPS);
      KIND_ORTH_Y: word = index + 5'(2 * TAPS);
      default:     word = index;
    endcase
    return word;
  endfunction

  function automatic move_t word_move(input sequence_kind_t kind, input logic [4:0] index);
    move_t move;
    case (kind)
      KIND_ORTH_Y: move = (index < 5'(TAPS)) ? MOVE_NEG_CONJ : MOVE_CONJ;
      KIND_ORTH_X: move = (index < 5'(TAPS)) ? MOVE_CONJ : MOVE_NEG_CONJ;
      default:     move = MOVE_SAME;
    endcase
    return move;
  endfunction

  // Negation of the most negative part saturates.
  function automatic logic [22:0] negate(input logic [22:0] value);
    logic [22:0] result;
    if (value == 23'h400000) begin
      result = 23'h3FFFFF;
    end else begin
      result = -value;
    end
    return result;
  endfunction

  // STATE

  logic                 solver_valid;
  logic [4:0]           solver_word;
  logic [45:0]          solver_data;
  logic                 solver_last;

  logic                 request_valid;
  logic                 request_write;
  logic [4:0]           request_word;
  logic [45:0]          request_data;
  logic                 read_pending;

  logic                 engine_active;
  sequence_kind_t       engine_kind;
  logic [STEP_BITS-1:0] engine_step;
  logic [45:0]          hold_data [2];
  logic                 hold_capture;
  logic                 hold_slot;

  logic                 load_pending;
  logic                 swap_pending;
  logic                 orth_y_pending;
  logic                 orth_x_pending;
  logic                 refresh_pending;
  logic                 hold_fir_last;
  logic                 level_exceeded;
  logic [15:0]          holdoff_count;
  logic                 ls_ready;

  logic [WORD_BITS-1:0] blind_count;
  logic                 stage1_valid;
  logic                 stage2_valid;
  logic                 stage3_valid;
  logic [WORD_BITS-1:0] stage1_word;
  logic [WORD_BITS-1:0] stage2_word;
  logic [WORD_BITS-1:0] stage3_word;
  logic [45:0]          blind_updated;

  logic                 copy_valid;
  logic [WORD_BITS-1:0] copy_word;
  logic [19:0]          copy_data;

  // SOLVER INPUT REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_valid <= 1'b0;
      solver_last <= 1'b0;
    end else begin
      solver_valid <= sol_valid;
      solver_last <= sol_valid & sol_last;
    end
  end

  always_ff @(posedge clk) begin
    solver_word <= sol_word;
    solver_data <= sol_data;
  end

  // SEQUENCE STEP

  logic [4:0]  step_index;
  logic [4:0]  write_index;
  logic [4:0]  sequence_reads;
  logic [4:0]  sequence_last;
  logic        sequence_read;
  logic        sequence_put;
  logic        sequence_write;
  logic        refresh_load;
  logic        stall;
  logic        sequence_read_go;
  logic        sequence_write_go;
  logic        sequence_finished;
  logic [4:0]  sequence_source;
  logic [4:0]  sequence_target;
  logic [45:0] hold_selected;
  logic [45:0] sequence_data;
  logic [4:0]  init_word;

  assign step_index = 5'(engine_step);
  assign write_index = 5'(engine_step) - 5'd2;
  assign init_word = 5'(engine_step >> 1);

  always_comb begin
    case (engine_kind)
      KIND_ORTH_Y, KIND_ORTH_X: sequence_reads = 5'(2 * TAPS);
      default:                  sequence_reads = 5'(4 * TAPS);
    endcase
  end

  assign sequence_last = (engine_kind == KIND_INIT) ? 5'(8 * TAPS - 1) : sequence_reads + 5'd1;
  assign sequence_read = engine_active & (engine_kind != KIND_INIT) & (step_index < sequence_reads);
  assign sequence_put = engine_active & ((engine_kind == KIND_INIT) | (step_index >= 5'd2));
  assign sequence_write = sequence_put & (engine_kind != KIND_REFRESH);

  // Solver words cannot wait, so every sequence step holds while one is written.
  // No sequence read then meets a write of its own word.
  assign stall = engine_active & solver_valid;
  assign sequence_read_go = sequence_read & ~stall;
  assign sequence_write_go = sequence_write & ~stall;
  assign refresh_load = sequence_put & (engine_kind == KIND_REFRESH) & ~stall;
  assign sequence_finished = engine_active & ~stall & ~bist_run & (step_index == sequence_last);

  assign sequence_source = source_word(engine_kind, step_index);
  assign hold_selected = hold_data[engine_step[0]];

  always_comb begin
    if (engine_kind == KIND_INIT) begin
      sequence_target = engine_step[0] ? LS_BASE + init_word : init_word;
      if (init_word == 5'(CENTRE) || init_word == 5'(3 * TAPS + CENTRE)) begin
        sequence_data = UNIT_TAP;
      end else begin
        sequence_data = '0;
      end
    end else begin
      sequence_target = target_word(engine_kind, write_index);
      case (word_move(engine_kind, write_index))
        MOVE_CONJ:     sequence_data = {negate(hold_selected[45:23]), hold_selected[22:0]};
        MOVE_NEG_CONJ: sequence_data = {hold_selected[45:23], negate(hold_selected[22:0])};
        default:       sequence_data = hold_selected;
      endcase
    end
  end

  // REGISTER ACCESS
  // A tap access waits while a sequence runs, a solver word is written or
  // init_req is high, so that one pending at init_req runs after the start taps.
  // A read also waits while the blind update writes the same word.

  logic register_go;
  logic register_read;
  logic register_write;
  logic request_served;
  logic request_accept;
  logic blind_same_word;

  assign register_go = request_valid & ~engine_active & ~solver_valid & ~init_req;
  assign blind_same_word = stage3_valid & (request_word == 5'(stage3_word));
  assign register_read = register_go & ~request_write & ~blind_same_word;
  assign register_write = register_go & request_write;
  assign request_served = register_read | register_write;
  assign request_accept = tap_req & ~request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      read_pending <= 1'b0;
      tap_ack <= 1'b0;
    end else begin
      if (request_accept) begin
        request_valid <= 1'b1;
      end else if (request_served) begin
        request_valid <= 1'b0;
      end
      read_pending <= register_read;
      tap_ack <= register_write | read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      request_write <= tap_write;
      request_word <= tap_word;
      request_data <= tap_wdata;
    end
    if (read_pending) begin
      tap_rdata <= taps_rdata;
    end
  end

  // BLIND UPDATE ISSUE
  // Blind reads stop while a sequence is wanted, so that a sequence starts with
  // no read-modify-write in flight.

  logic revert_wanted;
  logic sequence_wanted;
  logic blind_issue;
  logic drained;

  assign revert_wanted = run & ~bist_run & level_exceeded & ls_ready & (holdoff_count == 16'd0);
  assign sequence_wanted = revert_wanted | load_pending | swap_pending | orth_y_pending | orth_x_pending
                         | refresh_pending;
  assign blind_issue = e_valid & run & ~bist_run & blind_en & ~engine_active & ~sequence_wanted & ~register_read
                     & ~(register_write & (request_word == 5'(blind_count)));
  assign drained = ~stage1_valid & ~stage2_valid & ~stage3_valid;

  sc_tap_blind_update #(.TAPS(TAPS)) u_blind_update (
    .clk        (clk),
    .err        (err),
    .regr       (e_regr),
    .word       (blind_count),
    .tap_read   (taps_rdata),
    .step_shift (step_shift),
    .updated    (blind_updated)
  );

  // READ PORT

  always_comb begin
    if (sequence_read_go) begin
      taps_raddr = sequence_source;
    end else if (register_read) begin
      taps_raddr = request_word;
    end else begin
      taps_raddr = 5'(blind_count);
    end
  end

  assign taps_re = rst_n & (sequence_read_go | register_read | blind_issue);

  // WRITE PORT
  // Priority: solver word, sequence, register, blind. A blind write that meets
  // any other write is dropped.

  logic        write_valid;
  logic [4:0]  write_address;
  logic [45:0] write_data;

  assign write_valid = solver_valid | sequence_write_go | register_write | stage3_valid;

  always_comb begin
    if (solver_valid) begin
      write_address = LS_BASE + solver_word;
      write_data = solver_data;
    end else if (sequence_write_go) begin
      write_address = sequence_target;
      write_data = sequence_data;
    end else if (register_write) begin
      write_address = request_word;
      write_data = request_data;
    end else begin
      write_address = 5'(stage3_word);
      write_data = blind_updated;
    end
  end

  assign taps_we = rst_n & write_valid;
  assign taps_waddr = write_address;
  assign taps_wdata = write_data;

  // BLIND PIPELINE
  // A register write cancels every blind read-modify-write of its word in flight.
  // A blind read of that word in the same cycle is held back instead.

  logic cancel1;
  logic cancel2;

  assign cancel1 = register_write & (request_word == 5'(stage1_word));
  assign cancel2 = register_write & (request_word == 5'(stage2_word));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blind_count <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (init_req) begin
      blind_count <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      if (blind_issue) begin
        if (blind_count == WORD_BITS'(WORDS - 1)) begin
          blind_count <= '0;
        end else begin
          blind_count <= blind_count + 1'b1;
        end
      end
      stage1_valid <= blind_issue;
      stage2_valid <= stage1_valid & ~cancel1;
      stage3_valid <= stage2_valid & ~cancel2;
    end
  end

  always_ff @(posedge clk) begin
    stage1_word <= blind_count;
    stage2_word <= stage1_word;
    stage3_word <= stage2_word;
  end

  // SEQUENCE HOLD REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_capture <= 1'b0;
    end else begin
      hold_capture <= sequence_read_go & ~init_req;
    end
  end

  always_ff @(posedge clk) begin
    hold_slot <= engine_step[0];
    if (hold_capture) begin
      hold_data[hold_slot] <= taps_rdata;
    end
  end

  // SEQUENCE CONTROL
  // Start order: revert, LS load, swap, orthogonal Y, orthogonal X, refresh.
  // A restart request aborts whatever runs and starts the start taps at once.
  // BIST owns the macro, so it abandons a running sequence and starts none.

  logic           sequence_start;
  sequence_kind_t start_kind;

  assign sequence_start = ~engine_active & ~bist_run & sequence_wanted & drained;

  always_comb begin
    if (revert_wanted) begin
      start_kind = KIND_REVERT;
    end else if (load_pending) begin
      start_kind = KIND_LOAD;
    end else if (swap_pending) begin
      start_kind = KIND_SWAP;
    end else if (orth_y_pending) begin
      start_kind = KIND_ORTH_Y;
    end else if (orth_x_pending) begin
      start_kind = KIND_ORTH_X;
    end else begin
      start_kind = KIND_REFRESH;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active <= 1'b1;
      engine_kind <= KIND_INIT;
      engine_step <= '0;
    end else if (bist_run) begin
      engine_active <= 1'b0;
    end else if (init_req) begin
      engine_active <= 1'b1;
      engine_kind <= KIND_INIT;
      engine_step <= '0;
    end else if (engine_active) begin
      if (sequence_finished) begin
        engine_active <= 1'b0;
      end else if (!stall) begin
        engine_step <= engine_step + 1'b1;
      end
    end else if (sequence_start) begin
      engine_active <= 1'b1;
      engine_kind <= start_kind;
      engine_step <= '0;
    end
  end

  assign init_busy = engine_active & (engine_kind == KIND_INIT);

  // REQUESTS

  logic start_load;
  logic start_swap;
  logic start_orth_y;
  logic start_orth_x;
  logic start_refresh;

  assign start_load = sequence_start & (start_kind == KIND_LOAD);
  assign start_swap = sequence_start & (start_kind == KIND_SWAP);
  assign start_orth_y = sequence_start & (start_kind == KIND_ORTH_Y);
  assign start_orth_x = sequence_start & (start_kind == KIND_ORTH_X);
  assign start_refresh = sequence_start & (start_kind == KIND_REFRESH);

  always_ff @(posedge clk) begin
    if (!rst_n || init_req) begin
      load_pending <= 1'b0;
      swap_pending <= 1'b0;
      orth_y_pending <= 1'b0;
      orth_x_pending <= 1'b0;
      refresh_pending <= 1'b0;
    end else begin
      load_pending <= (load_pending & ~start_load) | solver_last;
      swap_pending <= (swap_pending & ~start_swap) | swap_req;
      orth_y_pending <= (orth_y_pending & ~start_orth_y) | orth_req[0];
      orth_x_pending <= (orth_x_pending & ~start_orth_x) | orth_req[1];
      refresh_pending <= (refresh_pending & ~start_refresh) | (hold_fir_last & ~hold_fir);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_fir_last <= 1'b0;
      level_exceeded <= 1'b0;
    end else begin
      hold_fir_last <= hold_fir;
      level_exceeded <= err_level > revert_level;
    end
  end

  // LS AREA, REVERT AND HOLDOFF
  // The LS area is a valid revert source after the start taps or a whole
  // solution, and not from the first solver word until the last.

  logic finished_init;
  logic finished_revert;
  logic finished_load;

  assign finished_init = sequence_finished & (engine_kind == KIND_INIT);
  assign finished_revert = sequence_finished & (engine_kind == KIND_REVERT);
  assign finished_load = sequence_finished & (engine_kind == KIND_LOAD);

  always_ff @(posedge clk) begin
    if (!rst_n || init_req) begin
      ls_ready <= 1'b0;
      ls_loaded <= 1'b0;
      holdoff_count <= '0;
      revert <= 1'b0;
    end else begin
      if (solver_valid) begin
        ls_ready <= solver_last;
      end else if (finished_init) begin
        ls_ready <= 1'b1;
      end
      if (finished_load) begin
        ls_loaded <= 1'b1;
      end
      if (finished_revert) begin
        holdoff_count <= holdoff;
      end else if (holdoff_count != 16'd0) begin
        holdoff_count <= holdoff_count - 1'b1;
      end
      revert <= sequence_start & (start_kind == KIND_REVERT);
    end
  end

  // FIR COPY BUS
  // Copies follow every working word write except while hold_fir or bist_run is
  // high. A write in a BIST cycle is lost in the macro, so its copy must not
  // change either. The bus is registered so that the copy clock gates are
  // enabled from flip-flops.

  logic                 copy_from_write;
  logic [4:0]           copy_address;
  logic [19:0]          copy_value;

  assign copy_from_write = write_valid & ~solver_valid;
  assign copy_address = copy_from_write ? write_address : sequence_target;

  always_comb begin
    if (copy_from_write) begin
      copy_value = {write_data[45:36], write_data[22:13]};
    end else begin
      copy_value = {sequence_data[45:36], sequence_data[22:13]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= ~hold_fir & ~bist_run & (copy_from_write | refresh_load) & (copy_address < 5'(WORDS));
    end
  end

  always_ff @(posedge clk) begin
    copy_word <= copy_address[WORD_BITS-1:0];
    copy_data <= copy_value;
  end

  // FIR COPIES
  // One clock gate a tap word. Reset opens every gate to clear the copies.

  for (genvar j = 0; j < WORDS; j++) begin : g_copy
    logic        copy_enable;
    logic        copy_clock;
    logic [19:0] copy_tap;

    assign copy_enable = ~rst_n | (copy_valid & (copy_word == WORD_BITS'(j)));

    clock_gate u_copy_gate (
      .clk     (clk),
      .enable  (copy_enable),
      .test_en (test_en),
      .gclk    (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      if (!rst_n) begin
        copy_tap <= '0;
      end else begin
        copy_tap <= copy_data;
      end
    end

    assign tap_copy[j*20 +: 20] = copy_tap;
  end

endmodule
