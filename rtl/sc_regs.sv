// Partition register file on the cfg bus.
module sc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata,
  input  logic        locked,
  input  logic        window_full,
  input  logic        sweep_busy,
  input  logic        solver_busy,
  input  logic        ls_loaded,
  input  logic        swapped,
  input  logic        init_busy,
  input  logic [19:0] err_level,
  input  logic        solve_accept,
  input  logic        solve_discard,
  input  logic        revert,
  input  logic        sweep_done,
  input  logic        grid_fault,
  input  logic        mismatch,
  input  logic        tap_ack,
  input  logic [45:0] tap_rdata,
  output logic        ctrl_run,
  output logic        ctrl_blind_en,
  output logic        ctrl_ls_en,
  output logic        ctrl_delay_x,
  output logic        ctrl_delay_y,
  output logic        ctrl_force_ls,
  output logic        ctrl_hold_fir,
  output logic        ctrl_qpsk,
  output logic        restart,
  output logic [15:0] modulus,
  output logic [3:0]  step_shift,
  output logic [3:0]  mean_shift,
  output logic [3:0]  phase_gain,
  output logic [3:0]  freq_gain,
  output logic [19:0] revert_level,
  output logic [23:0] pivot_level,
  output logic [15:0] holdoff,
  output logic        inject_enable,
  output logic [1:0]  inject_select,
  output logic        tap_req,
  output logic        tap_write,
  output logic [4:0]  tap_word,
  output logic [45:0] tap_wdata
);

  // ADDRESSES (word)

  localparam logic [9:0] ADDR_CTRL          = 10'h000;
  localparam logic [9:0] ADDR_MODULUS       = 10'h001;
  localparam logic [9:0] ADDR_SHIFTS        = 10'h002;
  localparam logic [9:0] ADDR_REVERT_LEVEL  = 10'h003;
  localparam logic [9:0] ADDR_PIVOT_LEVEL   = 10'h004;
  localparam logic [9:0] ADDR_HOLDOFF       = 10'h005;
  localparam logic [9:0] ADDR_STATUS        = 10'h008;
  localparam logic [9:0] ADDR_SOLVE_COUNT   = 10'h009;
  localparam logic [9:0] ADDR_DISCARD_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_REVERT_COUNT  = 10'h00B;
  localparam logic [9:0] ADDR_SWEEP_COUNT   = 10'h00C;
  localparam logic [9:0] ADDR_GRID_COUNT    = 10'h00D;
  localparam logic [9:0] ADDR_MISMATCH      = 10'h00E;
  localparam logic [9:0] ADDR_ERROR_LEVEL   = 10'h00F;
  localparam logic [9:0] ADDR_BIST_INJECT   = 10'h010;
  localparam logic [9:0] ADDR_ERROR_PEAK    = 10'h011;

  // RESET VALUES

  localparam logic [7:0]  CTRL_RESET         = 8'h07;
  localparam logic [15:0] MODULUS_RESET      = 16'd2016;
  localparam logic [3:0]  STEP_SHIFT_RESET   = 4'd10;
  localparam logic [3:0]  MEAN_SHIFT_RESET   = 4'd6;
  localparam logic [3:0]  PHASE_GAIN_RESET   = 4'd4;
  localparam logic [3:0]  FREQ_GAIN_RESET    = 4'd8;
  localparam logic [19:0] REVERT_LEVEL_RESET = 20'hFFFFF;
  localparam logic [23:0] PIVOT_LEVEL_RESET  = 24'd16;
  localparam logic [15:0] HOLDOFF_RESET      = 16'd256;

  // DECODE
  // Tap words sit at 0x100 to 0x13F, I at even and Q at odd addresses. Every tap access
  // goes to the tap control except a TAP_I write, which only stages the I part.

  logic write_access;
  logic tap_finish;
  logic tap_space;
  logic tap_start;
  logic plain_done;

  assign write_access = cfg_valid & cfg_write;
  assign tap_space    = (cfg_addr[9:6] == 4'b0100);
  assign tap_start    = cfg_valid & tap_space & ~(cfg_write & ~cfg_addr[0]);
  assign plain_done   = cfg_valid & ~tap_start;

  // CONTROL REGISTERS

  logic [7:0]  control;
  logic [22:0] staged_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control       <= CTRL_RESET;
      modulus       <= MODULUS_RESET;
      step_shift    <= STEP_SHIFT_RESET;
      mean_shift    <= MEAN_SHIFT_RESET;
      phase_gain    <= PHASE_GAIN_RESET;
      freq_gain     <= FREQ_GAIN_RESET;
      revert_level  <= REVERT_LEVEL_RESET;
      pivot_level   <= PIVOT_LEVEL_RESET;
      holdoff       <= HOLDOFF_RESET;
      inject_enable <= 1'b0;
      inject_select <= 2'd0;
      staged_i      <= 23'd0;
    end else if (write_access) begin
      case (cfg_addr)
        ADDR_CTRL: begin
          control <= cfg_wdata[7:0];
        end
        ADDR_MODULUS: begin
          modulus <= cfg_wdata[15:0];
        end
        ADDR_SHIFTS: begin
          step_shift <= cfg_wdata[3:0];
          mean_shift <= cfg_wdata[11:8];
          phase_gain <= cfg_wdata[19:16];
          freq_gain  <= cfg_wdata[27:24];
        end
        ADDR_REVERT_LEVEL: begin
          revert_level <= cfg_wdata[19:0];
        end
        ADDR_PIVOT_LEVEL: begin
          pivot_level <= cfg_wdata[23:0];
        end
        ADDR_HOLDOFF: begin
          holdoff <= cfg_wdata[15:0];
        end
        ADDR_BIST_INJECT: begin
          inject_enable <= cfg_wdata[0];
          inject_select <= cfg_wdata[2:1];
        end
        default: begin
          if (tap_space && !cfg_addr[0])
            staged_i <= cfg_wdata[22:0];
        end
      endcase
    end
  end

  assign ctrl_run      = control[0];
  assign ctrl_blind_en = control[1];
  assign ctrl_ls_en    = control[2];
  assign ctrl_delay_x  = control[3];
  assign ctrl_delay_y  = control[4];
  assign ctrl_force_ls = control[5];
  assign ctrl_hold_fir = control[6];
  assign ctrl_qpsk     = control[7];

  // RESTART PULSE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= write_access & (cfg_addr == ADDR_CTRL) & cfg_wdata[8];
    end
  end

  // EVENT COUNTERS

  logic [31:0] solve_count;
  logic [31:0] discard_count;
  logic [31:0] revert_count;
  logic [31:0] sweep_count;
  logic [31:0] grid_fault_count;
  logic [31:0] mismatch_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_count      <= 32'd0;
      discard_count    <= 32'd0;
      revert_count     <= 32'd0;
      sweep_count      <= 32'd0;
      grid_fault_count <= 32'd0;
      mismatch_count   <= 32'd0;
    end else begin
      if (solve_accept)
        solve_count <= solve_count + 32'd1;
      if (solve_discard)
        discard_count <= discard_count + 32'd1;
      if (revert)
        revert_count <= revert_count + 32'd1;
      if (sweep_done)
        sweep_count <= sweep_count + 32'd1;
      if (grid_fault)
        grid_fault_count <= grid_fault_count + 32'd1;
      if (mismatch)
        mismatch_count <= mismatch_count + 32'd1;
    end
  end

  // ERROR PEAK
  // The level never passes 8192, so its low 14 bits are all that the peak keeps.

  localparam int LEVEL_BITS = 14;

  logic [LEVEL_BITS-1:0] error_peak;
  logic                  peak_clear;

  assign peak_clear = write_access & (cfg_addr == ADDR_ERROR_PEAK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_peak <= '0;
    end else if (peak_clear) begin
      error_peak <= '0;
    end else if (err_level[LEVEL_BITS-1:0] > error_peak) begin
      error_peak <= err_level[LEVEL_BITS-1:0];
    end
  end

  // LOCK LOSS
  // Set after every cycle with locked low and cleared by an accepted STATUS read, which returns the value from before
  // its edge. A set in the read's own cycle wins. It needs no reset branch: locked is low throughout rst_n, so the bit
  // reads 1 after it.

  logic status_read;
  logic lock_lost;

  assign status_read = rst_n & ~tap_finish & cfg_valid & ~cfg_write & (cfg_addr == ADDR_STATUS);

  always_ff @(posedge clk) begin
    lock_lost <= ~locked | (lock_lost & ~status_read);
  end

  // READ MULTIPLEXER

  logic [31:0] read_value;

  always_comb begin
    case (cfg_addr)
      ADDR_CTRL:          read_value = {24'd0, control};
      ADDR_MODULUS:       read_value = {16'd0, modulus};
      ADDR_SHIFTS:        read_value = {4'd0, freq_gain, 4'd0, phase_gain, 4'd0, mean_shift, 4'd0, step_shift};
      ADDR_REVERT_LEVEL:  read_value = {12'd0, revert_level};
      ADDR_PIVOT_LEVEL:   read_value = {8'd0, pivot_level};
      ADDR_HOLDOFF:       read_value = {16'd0, holdoff};
      ADDR_STATUS:        read_value = {24'd0, lock_lost, init_busy, swapped, ls_loaded, solver_busy, sweep_busy, window_full,
                                        locked};
      ADDR_SOLVE_COUNT:   read_value = solve_count;
      ADDR_DISCARD_COUNT: read_value = discard_count;
      ADDR_REVERT_COUNT:  read_value = revert_count;
      ADDR_SWEEP_COUNT:   read_value = sweep_count;
      ADDR_GRID_COUNT:    read_value = grid_fault_count;
      ADDR_MISMATCH:      read_value = mismatch_count;
      ADDR_ERROR_LEVEL:   read_value = {12'd0, err_level};
      ADDR_BIST_INJECT:   read_value = {29'd0, inject_select, inject_enable};
      ADDR_ERROR_PEAK:    read_value = {{(32 - LEVEL_BITS){1'b0}}, error_peak};
      default:            read_value = 32'd0;
    endcase
  end

  // TAP ACCESS
  // The request is held in tap_word, tap_write and tap_wdata until tap_ack.

  logic        tap_pending;
  logic        tap_q_part;
  logic [22:0] tap_part;
  logic [31:0] tap_value;

  assign tap_finish = tap_pending & tap_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_req     <= 1'b0;
      tap_pending <= 1'b0;
    end else begin
      tap_req <= tap_start;
      if (tap_start)
        tap_pending <= 1'b1;
      else if (tap_ack)
        tap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_write  <= 1'b0;
      tap_word   <= 5'd0;
      tap_wdata  <= 46'd0;
      tap_q_part <= 1'b0;
    end else if (tap_start) begin
      tap_write  <= cfg_write;
      tap_word   <= cfg_addr[5:1];
      tap_wdata  <= {cfg_wdata[22:0], staged_i};
      tap_q_part <= cfg_addr[0];
    end
  end

  assign tap_part  = tap_q_part ? tap_rdata[45:23] : tap_rdata[22:0];
  assign tap_value = {{9{tap_part[22]}}, tap_part};

  // RESPONSE
  // Exactly one cfg_ready for each cfg_valid. Write responses carry zero data.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ready <= plain_done | tap_finish;
      if (tap_finish)
        cfg_rdata <= tap_write ? 32'd0 : tap_value;
      else if (plain_done)
        cfg_rdata <= cfg_write ? 32'd0 : read_value;
    end
  end

endmodule
