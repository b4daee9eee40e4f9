// Pilot sequence lock, carrier phase tracking and LS references of one subcarrier.
module sc_pilot_track #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 z_valid,
  input  logic                 z_pilot,
  input  logic [39:0]          z,
  input  logic [2*TAPS*12-1:0] z_regr,
  input  logic                 enable,
  input  logic                 force_ls,
  input  logic                 restart,
  input  logic [3:0]           phase_gain,
  input  logic [3:0]           freq_gain,
  output logic                 rec_valid,
  output logic [2*TAPS*12-1:0] rec_regr,
  output logic [31:0]          rec_ref,
  output logic                 locked,
  output logic                 swap_req,
  output logic [1:0]           orth_req,
  output logic                 window_clear,
  output logic                 grid_fault,
  output logic                 mismatch
);

  localparam int LOCK_RUN = 20;
  localparam int LOCK_WAIT = 64;
  localparam int MISS_STEP = 4;
  localparam int MISS_LIMIT = 32;

  // Schedule of one pilot, in steps counted from the cycle after the marker.
  // Operands loaded in a step give their result three steps later. X and Y
  // steps are two apart from step 0 to 8, and the angle search runs four
  // chains in turn from step 8.
  localparam logic [5:0] STEP_DIFF_X_RE = 6'd0;
  localparam logic [5:0] STEP_DIFF_X_IM = 6'd1;
  localparam logic [5:0] STEP_DIFF_Y_RE = 6'd2;
  localparam logic [5:0] STEP_DIFF_Y_IM = 6'd3;
  localparam logic [5:0] STEP_TRACK_X = 6'd4;
  localparam logic [5:0] STEP_TRACK_Y = 6'd5;
  localparam logic [5:0] STEP_TURN_X_RE = 6'd3;
  localparam logic [5:0] STEP_TURN_X_IM = 6'd4;
  localparam logic [5:0] STEP_TURN_Y_RE = 6'd5;
  localparam logic [5:0] STEP_SUM_X_I = 6'd4;
  localparam logic [5:0] STEP_SUM_X_Q = 6'd5;
  localparam logic [5:0] STEP_SUM_Y_I = 6'd6;
  localparam logic [5:0] STEP_SUM_Y_Q = 6'd7;
  localparam logic [5:0] STEP_SHIFT_X = 6'd6;
  localparam logic [5:0] STEP_VECTOR_X = 6'd7;
  localparam logic [5:0] STEP_SHIFT_Y = 6'd8;
  localparam logic [5:0] STEP_VECTOR_Y = 6'd9;
  localparam logic [5:0] STEP_ERROR_X = 6'd7;
  localparam logic [5:0] STEP_ERROR_Y = 6'd8;
  localparam logic [5:0] STEP_LOOP = 6'd9;
  localparam logic [5:0] STEP_ACQUIRE = 6'd9;
  localparam logic [5:0] STEP_OUTCOME = 6'd10;
  localparam logic [5:0] STEP_SEARCH_FIRST = 6'd8;
  localparam logic [5:0] STEP_SEARCH_LAST = 6'd35;
  localparam logic [5:0] STEP_ESTIMATE_FIRST = 6'd11;
  localparam logic [5:0] STEP_ESTIMATE_LAST = 6'd38;
  localparam logic [5:0] STEP_REF_X = 6'd38;
  localparam logic [5:0] STEP_COMMIT = 6'd40;

  // SINE TABLE
  // 127 sin(2 pi i / 256) rounded
  function automatic logic signed [7:0] sine_table(input logic [7:0] index);
    case (index)
      8'd0: sine_table = 8'sd0;
      8'd1: sine_table = 8'sd3;
      8'd2: sine_table = 8'sd6;
      8'd3: sine_table = 8'sd9;
      8'd4: sine_table = 8'sd12;
      8'd5: sine_table = 8'sd16;
      8'd6: sine_table = 8'sd19;
      8'd7: sine_table = 8'sd22;
      8'd8: sine_table = 8'sd25;
      8'd9: sine_table = 8'sd28;
      8'd10: sine_table = 8'sd31;
      8'd11: sine_table = 8'sd34;
      8'd12: sine_table = 8'sd37;
      8'd13: sine_table = 8'sd40;
      8'd14: sine_table = 8'sd43;
      8'd15: sine_table = 8'sd46;
      8'd16: sine_table = 8'sd49;
      8'd17: sine_table = 8'sd51;
      8'd18: sine_table = 8'sd54;
      8'd19: sine_table = 8'sd57;
      8'd20: sine_table = 8'sd60;
      8'd21: sine_table = 8'sd63;
      8'd22: sine_table = 8'sd65;
      8'd23: sine_table = 8'sd68;
      8'd24: sine_table = 8'sd71;
      8'd25: sine_table = 8'sd73;
      8'd26: sine_table = 8'sd76;
      8'd27: sine_table = 8'sd78;
      8'd28: sine_table = 8'sd81;
      8'd29: sine_table = 8'sd83;
      8'd30: sine_table = 8'sd85;
      8'd31: sine_table = 8'sd88;
      8'd32: sine_table = 8'sd90;
      8'd33: sine_table = 8'sd92;
      8'd34: sine_table = 8'sd94;
      8'd35: sine_table = 8'sd96;
      8'd36: sine_table = 8'sd98;
      8'd37: sine_table = 8'sd100;
      8'd38: sine_table = 8'sd102;
      8'd39: sine_table = 8'sd104;
      8'd40: sine_table = 8'sd106;
      8'd41: sine_table = 8'sd107;
      8'd42: sine_table = 8'sd109;
      8'd43: sine_table = 8'sd111;
      8'd44: sine_table = 8'sd112;
      8'd45: sine_table = 8'sd113;
      8'd46: sine_table = 8'sd115;
      8'd47: sine_table = 8'sd116;
      8'd48: sine_table = 8'sd117;
      8'd49: sine_table = 8'sd118;
      8'd50: sine_table = 8'sd120;
      8'd51: sine_table = 8'sd121;
      8'd52: sine_table = 8'sd122;
      8'd53: sine_table = 8'sd122;
      8'd54: sine_table = 8'sd123;
      8'd55: sine_table = 8'sd124;
      8'd56: sine_table = 8'sd125;
      8'd57: sine_table = 8'sd125;
      8'd58: sine_table = 8'sd126;
      8'd59: sine_table = 8'sd126;
      8'd60: sine_table = 8'sd126;
      8'd61: sine_table = 8'sd127;
      8'd62: sine_table = 8'sd127;
      8'd63: sine_table = 8'sd127;
      8'd64: sine_table = 8'sd127;
      8'd65: sine_table = 8'sd127;
      8'd66: sine_table = 8'sd127;
      8'd67: sine_table = 8'sd127;
      8'd68: sine_table = 8'sd126;
      8'd69: sine_table = 8'sd126;
      8'd70: sine_table = 8'sd126;
      8'd71: sine_table = 8'sd125;
      8'd72: sine_table = 8'sd125;
      8'd73: sine_table = 8'sd124;
      8'd74: sine_table = 8'sd123;
      8'd75: sine_table = 8'sd122;
      8'd76: sine_table = 8'sd122;
      8'd77: sine_table = 8'sd121;
      8'd78: sine_table = 8'sd120;
      8'd79: sine_table = 8'sd118;
      8'd80: sine_table = 8'sd117;
      8'd81: sine_table = 8'sd116;
      8'd82: sine_table = 8'sd115;
      8'd83: sine_table = 8'sd113;
      8'd84: sine_table = 8'sd112;
      8'd85: sine_table = 8'sd111;
      8'd86: sine_table = 8'sd109;
      8'd87: sine_table = 8'sd107;
      8'd88: sine_table = 8'sd106;
      8'd89: sine_table = 8'sd104;
      8'd90: sine_table = 8'sd102;
      8'd91: sine_table = 8'sd100;
      8'd92: sine_table = 8'sd98;
      8'd93: sine_table = 8'sd96;
      8'd94: sine_table = 8'sd94;
      8'd95: sine_table = 8'sd92;
      8'd96: sine_table = 8'sd90;
      8'd97: sine_table = 8'sd88;
      8'd98: sine_table = 8'sd85;
      8'd99: sine_table = 8'sd83;
      8'd100: sine_table = 8'sd81;
      8'd101: sine_table = 8'sd78;
      8'd102: sine_table = 8'sd76;
      8'd103: sine_table = 8'sd73;
      8'd104: sine_table = 8'sd71;
      8'd105: sine_table = 8'sd68;
      8'd106: sine_table = 8'sd65;
      8'd107: sine_table = 8'sd63;
      8'd108: sine_table = 8'sd60;
      8'd109: sine_table = 8'sd57;
      8'd110: sine_table = 8'sd54;
      8'd111: sine_table = 8'sd51;
      8'd112: sine_table = 8'sd49;
      8'd113: sine_table = 8'sd46;
      8'd114: sine_table = 8'sd43;
      8'd115: sine_table = 8'sd40;
      8'd116: sine_table = 8'sd37;
      8'd117: sine_table = 8'sd34;
      8'd118: sine_table = 8'sd31;
      8'd119: sine_table = 8'sd28;
      8'd120: sine_table = 8'sd25;
      8'd121: sine_table = 8'sd22;
      8'd122: sine_table = 8'sd19;
      8'd123: sine_table = 8'sd16;
      8'd124: sine_table = 8'sd12;
      8'd125: sine_table = 8'sd9;
      8'd126: sine_table = 8'sd6;
      8'd127: sine_table = 8'sd3;
      8'd128: sine_table = 8'sd0;
      8'd129: sine_table = -8'sd3;
      8'd130: sine_table = -8'sd6;
      8'd131: sine_table = -8'sd9;
      8'd132: sine_table = -8'sd12;
      8'd133: sine_table = -8'sd16;
      8'd134: sine_table = -8'sd19;
      8'd135: sine_table = -8'sd22;
      8'd136: sine_table = -8'sd25;
      8'd137: sine_table = -8'sd28;
      8'd138: sine_table = -8'sd31;
      8'd139: sine_table = -8'sd34;
      8'd140: sine_table = -8'sd37;
      8'd141: sine_table = -8'sd40;
      8'd142: sine_table = -8'sd43;
      8'd143: sine_table = -8'sd46;
      8'd144: sine_table = -8'sd49;
      8'd145: sine_table = -8'sd51;
      8'd146: sine_table = -8'sd54;
      8'd147: sine_table = -8'sd57;
      8'd148: sine_table = -8'sd60;
      8'd149: sine_table = -8'sd63;
      8'd150: sine_table = -8'sd65;
      8'd151: sine_table = -8'sd68;
      8'd152: sine_table = -8'sd71;
      8'd153: sine_table = -8'sd73;
      8'd154: sine_table = -8'sd76;
      8'd155: sine_table = -8'sd78;
      8'd156: sine_table = -8'sd81;
      8'd157: sine_table = -8'sd83;
      8'd158: sine_table = -8'sd85;
      8'd159: sine_table = -8'sd88;
      8'd160: sine_table = -8'sd90;
      8'd161: sine_table = -8'sd92;
      8'd162: sine_table = -8'sd94;
      8'd163: sine_table = -8'sd96;
      8'd164: sine_table = -8'sd98;
      8'd165: sine_table = -8'sd100;
      8'd166: sine_table = -8'sd102;
      8'd167: sine_table = -8'sd104;
      8'd168: sine_table = -8'sd106;
      8'd169: sine_table = -8'sd107;
      8'd170: sine_table = -8'sd109;
      8'd171: sine_table = -8'sd111;
      8'd172: sine_table = -8'sd112;
      8'd173: sine_table = -8'sd113;
      8'd174: sine_table = -8'sd115;
      8'd175: sine_table = -8'sd116;
      8'd176: sine_table = -8'sd117;
      8'd177: sine_table = -8'sd118;
      8'd178: sine_table = -8'sd120;
      8'd179: sine_table = -8'sd121;
      8'd180: sine_table = -8'sd122;
      8'd181: sine_table = -8'sd122;
      8'd182: sine_table = -8'sd123;
      8'd183: sine_table = -8'sd124;
      8'd184: sine_table = -8'sd125;
      8'd185: sine_table = -8'sd125;
      8'd186: sine_table = -8'sd126;
      8'd187: sine_table = -8'sd126;
      8'd188: sine_table = -8'sd126;
      8'd189: sine_table = -8'sd127;
      8'd190: sine_table = -8'sd127;
      8'd191: sine_table = -8'sd127;
      8'd192: sine_table = -8'sd127;
      8'd193: sine_table = -8'sd127;
      8'd194: sine_table = -8'sd127;
      8'd195: sine_table = -8'sd127;
      8'd196: sine_table = -8'sd126;
      8'd197: sine_table = -8'sd126;
      8'd198: sine_table = -8'sd126;
      8'd199: sine_table = -8'sd125;
      8'd200: sine_table = -8'sd125;
      8'd201: sine_table = -8'sd124;
      8'd202: sine_table = -8'sd123;
      8'd203: sine_table = -8'sd122;
      8'd204: sine_table = -8'sd122;
      8'd205: sine_table = -8'sd121;
      8'd206: sine_table = -8'sd120;
      8'd207: sine_table = -8'sd118;
      8'd208: sine_table = -8'sd117;
      8'd209: sine_table = -8'sd116;
      8'd210: sine_table = -8'sd115;
      8'd211: sine_table = -8'sd113;
      8'd212: sine_table = -8'sd112;
      8'd213: sine_table = -8'sd111;
      8'd214: sine_table = -8'sd109;
      8'd215: sine_table = -8'sd107;
      8'd216: sine_table = -8'sd106;
      8'd217: sine_table = -8'sd104;
      8'd218: sine_table = -8'sd102;
      8'd219: sine_table = -8'sd100;
      8'd220: sine_table = -8'sd98;
      8'd221: sine_table = -8'sd96;
      8'd222: sine_table = -8'sd94;
      8'd223: sine_table = -8'sd92;
      8'd224: sine_table = -8'sd90;
      8'd225: sine_table = -8'sd88;
      8'd226: sine_table = -8'sd85;
      8'd227: sine_table = -8'sd83;
      8'd228: sine_table = -8'sd81;
      8'd229: sine_table = -8'sd78;
      8'd230: sine_table = -8'sd76;
      8'd231: sine_table = -8'sd73;
      8'd232: sine_table = -8'sd71;
      8'd233: sine_table = -8'sd68;
      8'd234: sine_table = -8'sd65;
      8'd235: sine_table = -8'sd63;
      8'd236: sine_table = -8'sd60;
      8'd237: sine_table = -8'sd57;
      8'd238: sine_table = -8'sd54;
      8'd239: sine_table = -8'sd51;
      8'd240: sine_table = -8'sd49;
      8'd241: sine_table = -8'sd46;
      8'd242: sine_table = -8'sd43;
      8'd243: sine_table = -8'sd40;
      8'd244: sine_table = -8'sd37;
      8'd245: sine_table = -8'sd34;
      8'd246: sine_table = -8'sd31;
      8'd247: sine_table = -8'sd28;
      8'd248: sine_table = -8'sd25;
      8'd249: sine_table = -8'sd22;
      8'd250: sine_table = -8'sd19;
      8'd251: sine_table = -8'sd16;
      8'd252: sine_table = -8'sd12;
      8'd253: sine_table = -8'sd9;
      8'd254: sine_table = -8'sd6;
      8'd255: sine_table = -8'sd3;
      default: sine_table = 8'sd0;
    endcase
  endfunction

  // Takes z >>> 2 and moves -128 to -127, so that every operand negates in 8 bits.
  function automatic logic [7:0] clamp_half(input logic [7:0] part);
    if (part == 8'h80) begin
      clamp_half = 8'h81;
    end else begin
      clamp_half = part;
    end
  endfunction

  function automatic logic byte_fits(input logic signed [19:0] value, input int shift);
    logic signed [19:0] high;
    high = value >>> (7 + shift);
    byte_fits = (high == 20'sd0) || (high == -20'sd1);
  endfunction

  function automatic logic [3:0] normal_shift(input logic signed [19:0] part_i, input logic signed [19:0] part_q);
    // smallest shift that brings both parts into 8 bits
    normal_shift = 4'd12;
    for (int shift = 11; shift >= 0; shift--) begin
      if (byte_fits(part_i, shift) && byte_fits(part_q, shift)) begin
        normal_shift = 4'(shift);
      end
    end
  endfunction

  function automatic logic [6:0] next_history(input logic [5:0] history, input logic bit_in);
    next_history = {history, bit_in};
  endfunction

  // GRID CHECK
  logic       have_marker;
  logic [5:0] marker_count;
  logic       marker;
  logic       early_marker;
  logic       missing_marker;
  logic       fault;
  logic       marker_seen;
  logic       fault_seen;
  logic       restart_seen;
  logic       enable_seen;
  logic       enable_last;
  logic       abort;

  assign marker = z_valid & z_pilot;
  assign early_marker = marker & have_marker & (marker_count != 6'd63);
  assign missing_marker = z_valid & ~z_pilot & have_marker & (marker_count == 6'd63);
  assign fault = early_marker | missing_marker;

  // The controls are registered before they reach the wide state, and the
  // schedule starts from the registered marker.
  assign abort = fault_seen | restart_seen | (enable_last & ~enable_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_seen <= 1'b0;
      fault_seen <= 1'b0;
      restart_seen <= 1'b0;
      enable_seen <= 1'b0;
      enable_last <= 1'b0;
    end else begin
      marker_seen <= marker;
      fault_seen <= fault;
      restart_seen <= restart;
      enable_seen <= enable;
      enable_last <= enable_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_marker <= 1'b0;
      marker_count <= '0;
    end else begin
      if (marker) begin
        have_marker <= 1'b1;
        marker_count <= '0;
      end else if (z_valid & have_marker) begin
        have_marker <= ~missing_marker;
        marker_count <= marker_count + 6'd1;
      end
    end
  end

  // PILOT CAPTURE
  logic signed [7:0] half_i [2];
  logic signed [7:0] half_q [2];
  logic              pilot_enable;
  logic              pilot_force;
  logic [3:0]        pilot_phase_gain;
  logic [3:0]        pilot_freq_gain;

  always_ff @(posedge clk) begin
    if (marker) begin
      for (int p = 0; p < 2; p++) begin
        half_i[p] <= clamp_half(z[20*p+2 +: 8]);
        half_q[p] <= clamp_half(z[20*p+12 +: 8]);
      end
      rec_regr <= z_regr;
      pilot_enable <= enable;
      pilot_force <= force_ls;
      pilot_phase_gain <= phase_gain;
      pilot_freq_gain <= freq_gain;
    end
  end

  // SEQUENCER
  logic       busy;
  logic [5:0] step;
  logic       commit;

  logic [STEP_COMMIT:0] at_step;   // one-hot copy of step

  assign commit = at_step[STEP_COMMIT] & ~abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      at_step <= '0;
    end else if (marker_seen) begin
      busy <= 1'b1;
      step <= '0;
      at_step <= (STEP_COMMIT + 1)'(1);
    end else if (abort | commit) begin
      busy <= 1'b0;
      at_step <= '0;
    end else if (busy) begin
      step <= step + 6'd1;
      at_step <= at_step << 1;
    end
  end

  // STATE
  // Acquisition and tracking state changes at its own step of the schedule.
  // Every abort clears it, so only the generators wait for the commit.
  logic                locked_state;
  logic                previous_valid;
  logic signed [7:0]   previous_i [2];
  logic signed [7:0]   previous_q [2];
  logic [6:0]          history [2];
  logic [2:0]          history_count;
  logic [4:0]          run_x [2];          // hits on the X recurrence, per output
  logic [4:0]          run_y [2];          // hits on the Y recurrence, per output
  logic [6:0]          wait_count;
  logic signed [19:0]  sum_i [2];
  logic signed [19:0]  sum_q [2];
  logic [15:0]         phase [2];
  logic signed [15:0]  freq [2];
  logic [5:0]          misses [2];
  logic [6:0]          generator [2];
  logic                sign [2];

  // PILOT RESULTS
  logic                bit_next [2];
  logic                sign_next [2];
  logic [15:0]         predicted [2];
  logic                decision [2];
  logic [3:0]          vector_shift [2];
  logic signed [7:0]   vector_i [2];
  logic signed [7:0]   vector_q [2];
  logic signed [15:0]  error_phase [2];
  logic signed [15:0]  error_freq [2];
  logic                miss [2];
  logic                lock_now;
  logic                swap_now;
  logic [1:0]          orth_now;
  logic                lost_now;
  logic signed [7:0]   estimate [4];     // freq X, phase X, freq Y, phase Y
  logic [7:0]          estimate_next;
  logic                estimating;
  logic signed [7:0]   ref_x_i;
  logic signed [7:0]   ref_x_q;

  logic                track_mode;
  logic                acquire_mode;
  logic                decide;
  logic                start;

  assign track_mode = pilot_enable & locked_state;
  assign acquire_mode = pilot_enable & ~locked_state;
  assign decide = acquire_mode & previous_valid;
  assign start = abort | (commit & ((track_mode & lost_now) | (decide & (swap_now | (|orth_now)))));

  // SEQUENCE STEP
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      bit_next[p] = (p == 0) ? (generator[p][0] ^ generator[p][6]) : (generator[p][3] ^ generator[p][6]);
      sign_next[p] = sign[p] ^ bit_next[p];
    end
  end

  // TABLE LOOKUP
  // One lookup serves the product unit and, at the end of the schedule, the
  // references. A sign is applied as half a turn on the index, because
  // -u(i) = u(i + 128) holds exactly in the table.
  logic [7:0]        sine_index;
  logic [7:0]        cosine_index;
  logic signed [7:0] lookup_sin;
  logic signed [7:0] lookup_cos;
  logic [1:0]        chain_load;
  logic [7:0]        final_index [2];
  logic [7:0]        next_index;

  assign chain_load = step[1:0];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (track_mode & ~lost_now) begin
        final_index[p] = {phase[p][15] ^ sign_next[p], phase[p][14:8]};
      end else if (decide & lock_now) begin
        final_index[p] = estimate[2*p+1];
      end else begin
        final_index[p] = {sign_next[p], 7'd0};
      end
    end
  end

  // The indexes are registered one step ahead of their use. The search
  // chains start from index 0 and then take each new estimate as it is made.
  // The tracked pilot is zh d, so its sign turns the table instead.
  always_comb begin
    if (at_step[STEP_TRACK_X - 1]) begin
      next_index = {predicted[0][15] ^ sign_next[0], predicted[0][14:8]};
    end else if (at_step[STEP_TRACK_Y - 1]) begin
      next_index = {predicted[1][15] ^ sign_next[1], predicted[1][14:8]};
    end else if (at_step[STEP_REF_X - 1]) begin
      next_index = final_index[0];
    end else if (at_step[STEP_COMMIT - 1]) begin
      next_index = final_index[1];
    end else if (estimating) begin
      next_index = estimate_next;
    end else begin
      next_index = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      sine_index <= next_index;
      cosine_index <= next_index + 8'd64;
    end
  end

  assign lookup_sin = sine_table(sine_index);
  assign lookup_cos = sine_table(cosine_index);

  // PRODUCT UNIT
  // result = a1 b1 + a2 b2, or a1 b1 - a2 b2 for an imaginary part. Each
  // product is formed in two nibble halves in the first stage to keep it
  // inside one cycle, and the halves are added in the second.
  logic signed [7:0]  operand_a1;
  logic signed [7:0]  operand_b1;
  logic signed [7:0]  operand_a2;
  logic signed [7:0]  operand_b2;
  logic               operand_subtract;
  logic signed [11:0] low_1;
  logic signed [11:0] high_1;
  logic signed [11:0] low_2;
  logic signed [11:0] high_2;
  logic               product_subtract;
  logic signed [4:0]  nibble_low_1;
  logic signed [3:0]  nibble_high_1;
  logic signed [4:0]  nibble_low_2;
  logic signed [3:0]  nibble_high_2;
  logic signed [15:0] part_1;
  logic signed [15:0] part_2;
  logic signed [15:0] result;
  logic               search_load;
  logic               diff_y;

  assign diff_y = at_step[STEP_DIFF_Y_RE] | at_step[STEP_DIFF_Y_IM];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_load <= 1'b0;
    end else if (at_step[STEP_SEARCH_FIRST - 1]) begin
      search_load <= 1'b1;
    end else if (at_step[STEP_SEARCH_LAST] || abort) begin
      search_load <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (at_step[STEP_DIFF_X_RE] || at_step[STEP_DIFF_Y_RE]) begin
      operand_a1 <= half_i[diff_y];
      operand_b1 <= previous_i[diff_y];
      operand_a2 <= half_q[diff_y];
      operand_b2 <= previous_q[diff_y];
      operand_subtract <= 1'b0;
    end else if (at_step[STEP_DIFF_X_IM] || at_step[STEP_DIFF_Y_IM]) begin
      operand_a1 <= half_q[diff_y];
      operand_b1 <= previous_i[diff_y];
      operand_a2 <= half_i[diff_y];
      operand_b2 <= previous_q[diff_y];
      operand_subtract <= 1'b1;
    end else if (at_step[STEP_TRACK_X] || at_step[STEP_TRACK_Y]) begin
      operand_a1 <= half_q[at_step[STEP_TRACK_Y]];
      operand_b1 <= lookup_cos;
      operand_a2 <= half_i[at_step[STEP_TRACK_Y]];
      operand_b2 <= lookup_sin;
      operand_subtract <= 1'b1;
    end else if (search_load) begin
      operand_a1 <= chain_load[0] ? half_q[chain_load[1]] : vector_q[chain_load[1]];
      operand_b1 <= lookup_cos;
      operand_a2 <= chain_load[0] ? half_i[chain_load[1]] : vector_i[chain_load[1]];
      operand_b2 <= lookup_sin;
      operand_subtract <= 1'b1;
    end
  end

  // b = 16 (signed high nibble) + (unsigned low nibble)
  assign nibble_low_1 = {1'b0, operand_b1[3:0]};
  assign nibble_high_1 = operand_b1[7:4];
  assign nibble_low_2 = {1'b0, operand_b2[3:0]};
  assign nibble_high_2 = operand_b2[7:4];

  always_ff @(posedge clk) begin
    if (busy) begin
      low_1 <= operand_a1 * nibble_low_1;
      high_1 <= operand_a1 * nibble_high_1;
      low_2 <= operand_a2 * nibble_low_2;
      high_2 <= operand_a2 * nibble_high_2;
      product_subtract <= operand_subtract;
      if (product_subtract) begin
        result <= part_1 - part_2;
      end else begin
        result <= part_1 + part_2;
      end
    end
  end

  assign part_1 = (16'(high_1) <<< 4) + 16'(low_1);
  assign part_2 = (16'(high_2) <<< 4) + 16'(low_2);

  // DIFFERENTIAL DECISIONS AND SUMS
  // A decision is the sign of the real part. The sums take each product
  // turned by that decision, so that their real parts never go negative.
  logic               turn;
  logic signed [19:0] turned;
  logic signed [19:0] leaked;

  always_comb begin
    if (at_step[STEP_TURN_X_RE] || at_step[STEP_TURN_Y_RE]) begin
      turn = result[15];
    end else if (at_step[STEP_TURN_X_IM]) begin
      turn = decision[0];
    end else begin
      turn = decision[1];
    end
  end

  always_ff @(posedge clk) begin
    if (at_step[STEP_DIFF_X_RE]) begin
      for (int p = 0; p < 2; p++) begin
        predicted[p] <= phase[p] + freq[p];
      end
    end

    if (at_step[STEP_TURN_X_RE]) begin
      decision[0] <= result[15];
    end
    if (at_step[STEP_TURN_Y_RE]) begin
      decision[1] <= result[15];
    end
    turned <= turn ? -20'(result) : 20'(result);

    // sum - sum / 8 of the part that is updated next
    if (at_step[STEP_SUM_X_I - 1]) begin
      leaked <= sum_i[0] - (sum_i[0] >>> 3);
    end else if (at_step[STEP_SUM_X_Q - 1]) begin
      leaked <= sum_q[0] - (sum_q[0] >>> 3);
    end else if (at_step[STEP_SUM_Y_I - 1]) begin
      leaked <= sum_i[1] - (sum_i[1] >>> 3);
    end else if (at_step[STEP_SUM_Y_Q - 1]) begin
      leaked <= sum_q[1] - (sum_q[1] >>> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int p = 0; p < 2; p++) begin
        sum_i[p] <= '0;
        sum_q[p] <= '0;
      end
    end else if (decide) begin
      if (at_step[STEP_SUM_X_I]) begin
        sum_i[0] <= leaked + turned;
      end
      if (at_step[STEP_SUM_X_Q]) begin
        sum_q[0] <= leaked + turned;
      end
      if (at_step[STEP_SUM_Y_I]) begin
        sum_i[1] <= leaked + turned;
      end
      if (at_step[STEP_SUM_Y_Q]) begin
        sum_q[1] <= leaked + turned;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (at_step[STEP_SHIFT_X]) begin
      vector_shift[0] <= normal_shift(sum_i[0], sum_q[0]);
    end
    if (at_step[STEP_SHIFT_Y]) begin
      vector_shift[1] <= normal_shift(sum_i[1], sum_q[1]);
    end
    if (at_step[STEP_VECTOR_X]) begin
      vector_i[0] <= 8'(sum_i[0] >>> vector_shift[0]);
      vector_q[0] <= 8'(sum_q[0] >>> vector_shift[0]);
    end
    if (at_step[STEP_VECTOR_Y]) begin
      vector_i[1] <= 8'(sum_i[1] >>> vector_shift[1]);
      vector_q[1] <= 8'(sum_q[1] >>> vector_shift[1]);
    end
  end

  // PHASE LOOP
  logic signed [16:0] freq_sum [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      freq_sum[p] = 17'(freq[p]) + 17'(error_freq[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (at_step[STEP_ERROR_X] || at_step[STEP_ERROR_Y]) begin
      error_phase[at_step[STEP_ERROR_Y]] <= result >>> pilot_phase_gain;
      error_freq[at_step[STEP_ERROR_Y]] <= result >>> pilot_freq_gain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int p = 0; p < 2; p++) begin
        phase[p] <= '0;
        freq[p] <= '0;
      end
    end else if (at_step[STEP_LOOP] && track_mode) begin
      for (int p = 0; p < 2; p++) begin
        phase[p] <= predicted[p] + error_phase[p];
        if (freq_sum[p] > 17'sd32767) begin
          freq[p] <= 16'sh7FFF;
        end else if (freq_sum[p] < -17'sd32768) begin
          freq[p] <= 16'sh8000;
        end else begin
          freq[p] <= freq_sum[p][15:0];
        end
      end
    end else if (commit && decide && lock_now) begin
      for (int p = 0; p < 2; p++) begin
        phase[p] <= {estimate[2*p+1], 8'd0};
        freq[p] <= {estimate[2*p], 8'd0};
      end
    end
  end

  // ANGLE SEARCH
  // Four chains share the product unit in turn: each loads every fourth
  // step and moves its estimate by the half step of its round.
  logic [1:0] chain_update;
  logic [6:0] round_half;          // 64 >> round
  logic [6:0] half_step;

  // The chain that loaded three steps ago is updated.
  assign chain_update = chain_load + 2'd1;
  assign half_step = chain_update[0] ? round_half : {1'b0, round_half[6:1]};
  assign estimate_next = result[15] ? estimate[chain_update] - {1'b0, half_step} : estimate[chain_update] + {1'b0, half_step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimating <= 1'b0;
    end else if (at_step[STEP_ESTIMATE_FIRST - 1]) begin
      estimating <= 1'b1;
    end else if (at_step[STEP_ESTIMATE_LAST] || abort) begin
      estimating <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (at_step[STEP_ESTIMATE_FIRST - 1]) begin
      round_half <= 7'd64;
    end else if (estimating && chain_update == 2'd3) begin
      round_half <= {1'b0, round_half[6:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (at_step[STEP_DIFF_X_RE]) begin
      for (int j = 0; j < 4; j++) begin
        estimate[j] <= '0;
      end
    end else if (estimating) begin
      estimate[chain_update] <= estimate_next;
    end
  end

  // ACQUISITION AND LOCK DECISIONS
  logic       history_full;
  logic       matched [2];
  logic       on_y [2];
  logic       both_matched;
  logic       one_matched;

  assign history_full = (history_count == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      history_count <= '0;
      for (int p = 0; p < 2; p++) begin
        history[p] <= '0;
        run_x[p] <= '0;
        run_y[p] <= '0;
        misses[p] <= '0;
      end
    end else if (at_step[STEP_ACQUIRE] && decide) begin
      history_count <= history_full ? history_count : history_count + 3'd1;
      for (int p = 0; p < 2; p++) begin
        history[p] <= next_history(history[p][5:0], decision[p]);
        if (history_full && history[p] != 7'd0 && decision[p] == (history[p][0] ^ history[p][6])) begin
          run_x[p] <= (run_x[p] == 5'(LOCK_RUN)) ? run_x[p] : run_x[p] + 5'd1;
        end else begin
          run_x[p] <= '0;
        end
        if (history_full && history[p] != 7'd0 && decision[p] == (history[p][3] ^ history[p][6])) begin
          run_y[p] <= (run_y[p] == 5'(LOCK_RUN)) ? run_y[p] : run_y[p] + 5'd1;
        end else begin
          run_y[p] <= '0;
        end
      end
    end else if (at_step[STEP_ACQUIRE] && track_mode) begin
      for (int p = 0; p < 2; p++) begin
        if (miss[p]) begin
          misses[p] <= misses[p] + 6'(MISS_STEP);
        end else if (misses[p] != 6'd0) begin
          misses[p] <= misses[p] - 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      miss[p] = (decision[p] != bit_next[p]);
      matched[p] = (run_x[p] == 5'(LOCK_RUN)) || (run_y[p] == 5'(LOCK_RUN));
      on_y[p] = (run_x[p] != 5'(LOCK_RUN));
    end
  end

  assign both_matched = matched[0] & matched[1];
  assign one_matched = matched[0] ^ matched[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_now <= 1'b0;
      swap_now <= 1'b0;
      lost_now <= 1'b0;
      orth_now <= '0;
    end else if (at_step[STEP_OUTCOME]) begin
      lock_now <= both_matched & ~on_y[0] & on_y[1];
      swap_now <= both_matched & on_y[0] & ~on_y[1];
      lost_now <= (misses[0] >= 6'(MISS_LIMIT)) || (misses[1] >= 6'(MISS_LIMIT));
      if (both_matched) begin
        orth_now[0] <= ~on_y[0] & ~on_y[1];
        orth_now[1] <= on_y[0] & on_y[1];
      end else if (one_matched) begin
        orth_now[0] <= (wait_count == 7'(LOCK_WAIT - 1)) & matched[0];
        orth_now[1] <= (wait_count == 7'(LOCK_WAIT - 1)) & matched[1];
      end else begin
        orth_now <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      wait_count <= '0;
    end else if (at_step[STEP_OUTCOME] && decide) begin
      wait_count <= one_matched ? wait_count + 7'd1 : 7'd0;
    end
  end

  // REFERENCES
  always_ff @(posedge clk) begin
    if (at_step[STEP_REF_X]) begin
      ref_x_i <= lookup_cos;
      ref_x_q <= lookup_sin;
    end
  end

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      locked_state <= 1'b0;
      previous_valid <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        previous_i[p] <= '0;
        previous_q[p] <= '0;
      end
    end else if (commit && pilot_enable) begin
      previous_valid <= 1'b1;
      for (int p = 0; p < 2; p++) begin
        previous_i[p] <= half_i[p];
        previous_q[p] <= half_q[p];
      end
      if (decide && lock_now) begin
        locked_state <= 1'b1;
      end
    end
  end

  // The generators run on every committed pilot, and are loaded from the
  // decision history at lock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        generator[p] <= 7'h7F;
        sign[p] <= 1'b0;
      end
    end else if (commit) begin
      for (int p = 0; p < 2; p++) begin
        if (decide && lock_now) begin
          generator[p] <= history[p];
          sign[p] <= 1'b0;
        end else begin
          generator[p] <= next_history(generator[p][5:0], bit_next[p]);
          sign[p] <= sign_next[p];
        end
      end
    end
  end

  // OUTPUT REGISTERS
  logic locked_after;

  assign locked_after = (track_mode & ~lost_now) | (decide & lock_now);
  assign locked = locked_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      swap_req <= 1'b0;
      orth_req <= '0;
      window_clear <= 1'b0;
      grid_fault <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      rec_valid <= commit & (pilot_force | locked_after);
      swap_req <= commit & decide & swap_now;
      orth_req <= (commit & decide) ? orth_now : 2'b00;
      window_clear <= start;
      grid_fault <= fault_seen;
      mismatch <= commit & track_mode & (miss[0] | miss[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      rec_ref <= {lookup_sin, lookup_cos, ref_x_q, ref_x_i};
    end
  end

endmodule
