// Pilot-aided 2x2 equalizer for one subcarrier.
module subcarrier_eq #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_pilot,
  output logic [39:0] sym_data,
  output logic        sym_valid,
  output logic        sym_pilot,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata,
  input  logic        bist_run,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic        bist_last,
  output logic [2:0]  bist_fail,
  output logic        bist_done,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int NR = 2 * TAPS * 12;
  localparam int NT = 4 * TAPS;
  localparam int BIST_ECHO = 3;   // wrapper read, compare, sticky flag

  logic test_en;

  assign test_en = scan_en | test_mode;

  // INPUT PORT REGISTERS

  logic [47:0] in_data;
  logic        in_valid;
  logic        in_pilot;
  logic        in_cfg_valid;
  logic        in_cfg_write;
  logic [9:0]  in_cfg_addr;
  logic [31:0] in_cfg_wdata;
  logic        in_bist_run;
  logic        in_bist_write;
  logic        in_bist_read;
  logic [6:0]  in_bist_addr;
  logic        in_bist_data;
  logic        in_bist_clear;
  logic        in_bist_last;

  always_ff @(posedge clk) begin
    in_data       <= smp_data;
    in_cfg_write  <= cfg_write;
    in_cfg_addr   <= cfg_addr;
    in_cfg_wdata  <= cfg_wdata;
    in_bist_write <= bist_write;
    in_bist_read  <= bist_read;
    in_bist_addr  <= bist_addr;
    in_bist_data  <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_pilot      <= 1'b0;
      in_cfg_valid  <= 1'b0;
      in_bist_run   <= 1'b0;
      in_bist_clear <= 1'b0;
      in_bist_last  <= 1'b0;
    end else begin
      in_valid      <= smp_valid;
      in_pilot      <= smp_pilot;
      in_cfg_valid  <= cfg_valid;
      in_bist_run   <= bist_run;
      in_bist_clear <= bist_clear;
      in_bist_last  <= bist_last;
    end
  end

  // CONTROL REGISTERS

  logic        ctrl_run;
  logic        ctrl_blind_en;
  logic        ctrl_ls_en;
  logic        ctrl_delay_x;
  logic        ctrl_delay_y;
  logic        ctrl_force_ls;
  logic        ctrl_hold_fir;
  logic        ctrl_qpsk;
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
  logic        tap_ack;
  logic [45:0] tap_rdata;
  logic        reg_ready;
  logic [31:0] reg_rdata;

  // RESTART SOURCES
  // The end of a BIST run leaves test patterns in every macro, so it restarts the taps and the window.

  logic bist_run_last;
  logic bist_end;
  logic init_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run_last <= 1'b0;
    end else begin
      bist_run_last <= in_bist_run;
    end
  end

  assign bist_end = bist_run_last & ~in_bist_run;
  assign init_req = restart | bist_end;

  // INPUT STAGE AND FIR

  logic          regr_valid;
  logic          regr_pilot;
  logic [NR-1:0] regr;
  logic [NT*20-1:0] tap_copy;
  logic          z_valid;
  logic          z_pilot;
  logic [39:0]   z;
  logic [NR-1:0] z_regr;

  sc_input_stage #(.TAPS(TAPS)) u_input_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_pilot  (in_pilot),
    .in_data   (in_data),
    .delay_x   (ctrl_delay_x),
    .delay_y   (ctrl_delay_y),
    .out_valid (regr_valid),
    .out_pilot (regr_pilot),
    .out_regr  (regr)
  );

  sc_fir #(.TAPS(TAPS)) u_fir (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (regr_valid),
    .in_pilot  (regr_pilot),
    .in_regr   (regr),
    .tap_copy  (tap_copy),
    .out_valid (z_valid),
    .out_pilot (z_pilot),
    .out_z     (z),
    .out_regr  (z_regr)
  );

  // CMA ERROR

  logic          e_valid;
  logic [47:0]   err;
  logic [NR-1:0] e_regr;
  logic [19:0]   err_level;

  sc_cma_error #(.TAPS(TAPS)) u_cma_error (
    .clk        (clk),
    .rst_n      (rst_n),
    .z_valid    (z_valid),
    .z          (z),
    .z_regr     (z_regr),
    .modulus    (modulus),
    .mean_shift (mean_shift),
    .clear      (init_req),
    .e_valid    (e_valid),
    .err        (err),
    .e_regr     (e_regr),
    .err_level  (err_level)
  );

  // PILOT TRACKING

  logic          rec_valid;
  logic [NR-1:0] rec_regr;
  logic [31:0]   rec_ref;
  logic          locked;
  logic          swap_req;
  logic [1:0]    orth_req;
  logic          window_clear;
  logic          grid_fault;
  logic          mismatch;

  sc_pilot_track #(.TAPS(TAPS)) u_pilot_track (
    .clk          (clk),
    .rst_n        (rst_n),
    .z_valid      (z_valid),
    .z_pilot      (z_pilot),
    .z            (z),
    .z_regr       (z_regr),
    .enable       (ctrl_run & ctrl_ls_en),
    .force_ls     (ctrl_force_ls),
    .restart      (init_req),
    .phase_gain   (phase_gain),
    .freq_gain    (freq_gain),
    .rec_valid    (rec_valid),
    .rec_regr     (rec_regr),
    .rec_ref      (rec_ref),
    .locked       (locked),
    .swap_req     (swap_req),
    .orth_req     (orth_req),
    .window_clear (window_clear),
    .grid_fault   (grid_fault),
    .mismatch     (mismatch)
  );

  // CORRELATION ENGINE

  logic        corr_clear;
  logic        win_ce;
  logic        win_we;
  logic [6:0]  win_addr;
  logic [63:0] win_wdata;
  logic [63:0] win_rdata;
  logic        corr_re;
  logic [5:0]  corr_raddr;
  logic [63:0] corr_rdata;
  logic        corr_we;
  logic [5:0]  corr_waddr;
  logic [63:0] corr_wdata;
  logic        snap_valid;
  logic [5:0]  snap_index;
  logic [47:0] snap_data;
  logic        snap_last;
  logic        window_full;
  logic        sweep_busy;
  logic        sweep_done;

  assign corr_clear = init_req | window_clear;

  sc_corr_engine #(.TAPS(TAPS)) u_corr_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .rec_valid   (rec_valid),
    .rec_regr    (rec_regr),
    .rec_ref     (rec_ref),
    .clear       (corr_clear),
    .force_ls    (ctrl_force_ls),
    .bist_run    (in_bist_run),
    .win_ce      (win_ce),
    .win_we      (win_we),
    .win_addr    (win_addr),
    .win_wdata   (win_wdata),
    .win_rdata   (win_rdata),
    .corr_re     (corr_re),
    .corr_raddr  (corr_raddr),
    .corr_rdata  (corr_rdata),
    .corr_we     (corr_we),
    .corr_waddr  (corr_waddr),
    .corr_wdata  (corr_wdata),
    .snap_valid  (snap_valid),
    .snap_index  (snap_index),
    .snap_data   (snap_data),
    .snap_last   (snap_last),
    .window_full (window_full),
    .busy        (sweep_busy),
    .sweep_done  (sweep_done)
  );

  // LS SOLVER
  // BIST owns the tap macro, so it holds the solver in abort, and a solve in progress is abandoned uncounted.

  logic        sol_valid;
  logic [4:0]  sol_word;
  logic [45:0] sol_data;
  logic        sol_last;
  logic        solve_accept;
  logic        solve_discard;
  logic        solver_busy;

  sc_ls_solver #(.TAPS(TAPS)) u_ls_solver (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .snap_valid  (snap_valid),
    .snap_index  (snap_index),
    .snap_data   (snap_data),
    .snap_last   (snap_last),
    .pivot_level (pivot_level),
    .abort       (corr_clear | in_bist_run),
    .sol_valid   (sol_valid),
    .sol_word    (sol_word),
    .sol_data    (sol_data),
    .sol_last    (sol_last),
    .accept      (solve_accept),
    .discard     (solve_discard),
    .busy        (solver_busy)
  );

  // TAP CONTROL

  logic        taps_re;
  logic [4:0]  taps_raddr;
  logic [45:0] taps_rdata;
  logic        taps_we;
  logic [4:0]  taps_waddr;
  logic [45:0] taps_wdata;
  logic        revert;
  logic        init_busy;
  logic        ls_loaded;
  logic        swapped;

  sc_tap_control #(.TAPS(TAPS)) u_tap_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .e_valid      (e_valid),
    .err          (err),
    .e_regr       (e_regr),
    .err_level    (err_level),
    .sol_valid    (sol_valid),
    .sol_word     (sol_word),
    .sol_data     (sol_data),
    .sol_last     (sol_last),
    .swap_req     (swap_req),
    .orth_req     (orth_req),
    .init_req     (init_req),
    .run          (ctrl_run),
    .bist_run     (in_bist_run),
    .blind_en     (ctrl_blind_en),
    .hold_fir     (ctrl_hold_fir),
    .step_shift   (step_shift),
    .revert_level (revert_level),
    .holdoff      (holdoff),
    .tap_req      (tap_req),
    .tap_write    (tap_write),
    .tap_word     (tap_word),
    .tap_wdata    (tap_wdata),
    .taps_re      (taps_re),
    .taps_raddr   (taps_raddr),
    .taps_rdata   (taps_rdata),
    .taps_we      (taps_we),
    .taps_waddr   (taps_waddr),
    .taps_wdata   (taps_wdata),
    .tap_ack      (tap_ack),
    .tap_rdata    (tap_rdata),
    .tap_copy     (tap_copy),
    .revert       (revert),
    .init_busy    (init_busy),
    .ls_loaded    (ls_loaded)
  );

  // SWAP STATUS
  // Sticky from a swap or orthogonal restart until the next restart, for the status register.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swapped <= 1'b0;
    end else if (init_req) begin
      swapped <= 1'b0;
    end else if (swap_req | (|orth_req)) begin
      swapped <= 1'b1;
    end
  end

  // REGISTERS

  sc_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_valid     (in_cfg_valid),
    .cfg_write     (in_cfg_write),
    .cfg_addr      (in_cfg_addr),
    .cfg_wdata     (in_cfg_wdata),
    .locked        (locked),
    .window_full   (window_full),
    .sweep_busy    (sweep_busy),
    .solver_busy   (solver_busy),
    .ls_loaded     (ls_loaded),
    .swapped       (swapped),
    .init_busy     (init_busy),
    .err_level     (err_level),
    .solve_accept  (solve_accept),
    .solve_discard (solve_discard),
    .revert        (revert),
    .sweep_done    (sweep_done),
    .grid_fault    (grid_fault),
    .mismatch      (mismatch),
    .tap_ack       (tap_ack),
    .tap_rdata     (tap_rdata),
    .cfg_ready     (reg_ready),
    .cfg_rdata     (reg_rdata),
    .ctrl_run      (ctrl_run),
    .ctrl_blind_en (ctrl_blind_en),
    .ctrl_ls_en    (ctrl_ls_en),
    .ctrl_delay_x  (ctrl_delay_x),
    .ctrl_delay_y  (ctrl_delay_y),
    .ctrl_force_ls (ctrl_force_ls),
    .ctrl_hold_fir (ctrl_hold_fir),
    .ctrl_qpsk     (ctrl_qpsk),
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

  // MEMORIES

  logic [2:0] fail;

  sc_sram_window u_sram_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (win_ce),
    .we         (win_we),
    .addr       (win_addr),
    .wdata      (win_wdata),
    .rdata      (win_rdata),
    .bist_run   (in_bist_run),
    .bist_write (in_bist_write),
    .bist_read  (in_bist_read),
    .bist_addr  (in_bist_addr),
    .bist_data  (in_bist_data),
    .bist_clear (in_bist_clear),
    .inject     (inject_enable & (inject_select == 2'd0)),
    .fail       (fail[0])
  );

  sc_sram_corr u_sram_corr (
    .clk        (clk),
    .rst_n      (rst_n),
    .re         (corr_re),
    .raddr      (corr_raddr),
    .rdata      (corr_rdata),
    .we         (corr_we),
    .waddr      (corr_waddr),
    .wdata      (corr_wdata),
    .bist_run   (in_bist_run),
    .bist_write (in_bist_write),
    .bist_read  (in_bist_read),
    .bist_addr  (in_bist_addr),
    .bist_data  (in_bist_data),
    .bist_clear (in_bist_clear),
    .inject     (inject_enable & (inject_select == 2'd1)),
    .fail       (fail[1])
  );

  sc_sram_taps u_sram_taps (
    .clk        (clk),
    .rst_n      (rst_n),
    .re         (taps_re),
    .raddr      (taps_raddr),
    .rdata      (taps_rdata),
    .we         (taps_we),
    .waddr      (taps_waddr),
    .wdata      (taps_wdata),
    .bist_run   (in_bist_run),
    .bist_write (in_bist_write),
    .bist_read  (in_bist_read),
    .bist_addr  (in_bist_addr),
    .bist_data  (in_bist_data),
    .bist_clear (in_bist_clear),
    .inject     (inject_enable & (inject_select == 2'd2)),
    .fail       (fail[2])
  );

  // BIST DONE ECHO
  // The last command is echoed once its read has passed through the wrappers' comparators.

  logic [BIST_ECHO-1:0] last_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_delay <= '0;
    end else begin
      last_delay <= {last_delay[BIST_ECHO-2:0], in_bist_last};
    end
  end

  // OUTPUT PORT REGISTERS

  always_ff @(posedge clk) begin
    sym_data  <= z;
    cfg_rdata <= reg_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_pilot <= 1'b0;
      cfg_ready <= 1'b0;
      bist_fail <= 3'b000;
      bist_done <= 1'b0;
    end else begin
      sym_valid <= z_valid;
      sym_pilot <= z_pilot;
      cfg_ready <= reg_ready;
      bist_fail <= fail;
      bist_done <= last_delay[BIST_ECHO-1];
    end
  end

  // SCAN
  // Chains are stitched after placement, so the RTL leaves the outputs low.

  assign scan_out = 4'b0000;

endmodule
