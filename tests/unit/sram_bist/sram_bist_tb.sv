// SRAM wrapper and memory BIST testbench: functional access, March C- pass, injected and stuck faults.
module sram_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #0.4705 clk = ~clk;
  end

  // BIST CONTROLLER

  logic        start = 1'b0;
  logic        busy;
  logic        done;
  logic [23:0] fail;
  logic        bist_run;
  logic        bist_write;
  logic        bist_read;
  logic [6:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic        bist_last;
  logic [7:0]  part_done;
  logic [23:0] part_fail;

  grp_bist_ctrl u_bist_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .busy       (busy),
    .done       (done),
    .fail       (fail),
    .bist_run   (bist_run),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_last  (bist_last),
    .part_done  (part_done),
    .part_fail  (part_fail)
  );

  // PARTITIONS
  // Functional ports are driven for partition 0 only; the others stay idle.

  logic [23:0] inject = 24'd0;
  logic        win_ce = 1'b0;
  logic        win_we = 1'b0;
  logic [6:0]  win_addr = 7'd0;
  logic [63:0] win_wdata = 64'd0;
  logic        corr_re = 1'b0;
  logic [5:0]  corr_raddr = 6'd0;
  logic        corr_we = 1'b0;
  logic [5:0]  corr_waddr = 6'd0;
  logic [63:0] corr_wdata = 64'd0;
  logic        taps_re = 1'b0;
  logic [4:0]  taps_raddr = 5'd0;
  logic        taps_we = 1'b0;
  logic [4:0]  taps_waddr = 5'd0;
  logic [45:0] taps_wdata = 46'd0;
  logic [63:0] win_rdata [8];
  logic [63:0] corr_rdata [8];
  logic [45:0] taps_rdata [8];

  for (genvar n = 0; n < 8; n++) begin : g_part
    bist_slice u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .bist_run   (bist_run),
      .bist_write (bist_write),
      .bist_read  (bist_read),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_last  (bist_last),
      .inject     (inject[3*n +: 3]),
      .bist_fail  (part_fail[3*n +: 3]),
      .bist_done  (part_done[n]),
      .win_ce     (n == 0 ? win_ce : 1'b0),
      .win_we     (win_we),
      .win_addr   (win_addr),
      .win_wdata  (win_wdata),
      .win_rdata  (win_rdata[n]),
      .corr_re    (n == 0 ? corr_re : 1'b0),
      .corr_raddr (corr_raddr),
      .corr_rdata (corr_rdata[n]),
      .corr_we    (n == 0 ? corr_we : 1'b0),
      .corr_waddr (corr_waddr),
      .corr_wdata (corr_wdata),
      .taps_re    (n == 0 ? taps_re : 1'b0),
      .taps_raddr (taps_raddr),
      .taps_rdata (taps_rdata[n]),
      .taps_we    (n == 0 ? taps_we : 1'b0),
      .taps_waddr (taps_waddr),
      .taps_wdata (taps_wdata)
    );
  end

  // CHECKS

  int errors = 0;

  task automatic fail_check(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // MACRO ACCESS COUNTS IN PARTITION 7 DURING BIST

  int window_reads = 0;
  int window_writes = 0;
  int corr_reads = 0;
  int corr_writes = 0;
  int taps_reads = 0;
  int taps_writes = 0;
  int window_highest = 0;
  int corr_highest = 0;
  int taps_highest = 0;

  always @(posedge clk) begin
    if (g_part[7].u_slice.u_window.macro_ce) begin
      if (g_part[7].u_slice.u_window.macro_we)
        window_writes <= window_writes + 1;
      else
        window_reads <= window_reads + 1;
      if (int'(g_part[7].u_slice.u_window.macro_addr) > window_highest)
        window_highest <= int'(g_part[7].u_slice.u_window.macro_addr);
    end
    if (g_part[7].u_slice.u_corr.macro_re)
      corr_reads <= corr_reads + 1;
    if (g_part[7].u_slice.u_corr.macro_we) begin
      corr_writes <= corr_writes + 1;
      if (int'(g_part[7].u_slice.u_corr.macro_waddr) > corr_highest)
        corr_highest <= int'(g_part[7].u_slice.u_corr.macro_waddr);
    end
    if (g_part[7].u_slice.u_taps.macro_re)
      taps_reads <= taps_reads + 1;
    if (g_part[7].u_slice.u_taps.macro_we) begin
      taps_writes <= taps_writes + 1;
      if (int'(g_part[7].u_slice.u_taps.macro_waddr) > taps_highest)
        taps_highest <= int'(g_part[7].u_slice.u_taps.macro_waddr);
    end
  end

  // STEPS

  task automatic cycle(input int count);
    repeat (count) @(negedge clk);
  endtask

  // A start clears done and the fail bits, and a second start at cycle restart_at of the run is ignored.
  task automatic run_bist(output int cycles, input int restart_at = -1);
    bit stale_seen;
    cycles = 0;
    stale_seen = 0;
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    @(negedge clk);
    if (!busy)
      fail_check("BIST not busy after start");
    while (busy) begin
      if ((done !== 1'b0 || fail !== 24'd0) && !stale_seen) begin
        fail_check($sformatf("done %b and fail bits 0x%06h while busy, expected both cleared by the start",
                             done, fail));
        stale_seen = 1;
      end
      start <= (cycles == restart_at);
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        fail_check("BIST did not finish within 5000 cycles");
        break;
      end
    end
    start <= 1'b0;
    if (!done)
      fail_check("BIST done not set at the end");

    // bist_run reaches the partitions' wrappers two cycles after busy falls
    cycle(3);
    if (g_part[0].u_slice.in_run)
      fail_check("bist_run still high at the wrappers after the end");
  endtask

  task automatic expect_fail(input string what, input logic [23:0] wanted);
    if (fail !== wanted)
      fail_check($sformatf("%s: fail bits 0x%06h, expected 0x%06h", what, fail, wanted));
  endtask

  // SEQUENCE

  int          cycles;
  int          clean_cycles;
  logic [63:0] word;

  initial begin
    cycle(8);
    rst_n <= 1'b1;
    cycle(4);

    // functional writes, then reads with one cycle of latency, held until the next read
    for (int i = 0; i < 4; i++) begin
      win_ce    <= 1'b1;
      win_we    <= 1'b1;
      win_addr  <= 7'(i * 37);
      win_wdata <= {32'h5A5A_0000 + 32'(i), 32'hFFFF_0000 - 32'(i)};
      corr_we    <= 1'b1;
      corr_waddr <= 6'(i * 13);
      corr_wdata <= {32'hC0C0_0000 + 32'(i), 32'h1234_0000 + 32'(i)};
      taps_we    <= 1'b1;
      taps_waddr <= 5'(i * 7);
      taps_wdata <= 46'h2A_AAAA_0000 + 46'(i);
      cycle(1);
    end
    win_ce  <= 1'b0;
    win_we  <= 1'b0;
    corr_we <= 1'b0;
    taps_we <= 1'b0;
    for (int i = 0; i < 4; i++) begin
      win_ce     <= 1'b1;
      win_addr   <= 7'(i * 37);
      corr_re    <= 1'b1;
      corr_raddr <= 6'(i * 13);
      taps_re    <= 1'b1;
      taps_raddr <= 5'(i * 7);
      cycle(1);
      win_ce  <= 1'b0;
      corr_re <= 1'b0;
      taps_re <= 1'b0;
      cycle(1);
      word = {32'h5A5A_0000 + 32'(i), 32'hFFFF_0000 - 32'(i)};
      if (win_rdata[0] !== word)
        fail_check($sformatf("window word %0d read 0x%016h", i * 37, win_rdata[0]));
      word = {32'hC0C0_0000 + 32'(i), 32'h1234_0000 + 32'(i)};
      if (corr_rdata[0] !== word)
        fail_check($sformatf("correlation word %0d read 0x%016h", i * 13, corr_rdata[0]));
      if (taps_rdata[0] !== 46'h2A_AAAA_0000 + 46'(i))
        fail_check($sformatf("tap word %0d read 0x%012h", i * 7, taps_rdata[0]));
      cycle(2);
      if (win_rdata[0] !== {32'h5A5A_0000 + 32'(i), 32'hFFFF_0000 - 32'(i)})
        fail_check("window read data not held");
    end

    // a clean run passes and touches every word of every macro ten times
    run_bist(cycles);
    $display("BIST run: %0d cycles from start to done", cycles);
    clean_cycles = cycles;
    expect_fail("clean run", 24'd0);
    if (window_reads != 640 || window_writes != 640 || window_highest != 127)
      fail_check($sformatf("window saw %0d reads and %0d writes up to word %0d",
                           window_reads, window_writes, window_highest));
    if (corr_reads != 320 || corr_writes != 320 || corr_highest != 63)
      fail_check($sformatf("correlation saw %0d reads and %0d writes up to word %0d",
                           corr_reads, corr_writes, corr_highest));
    if (taps_reads != 160 || taps_writes != 160 || taps_highest != 31)
      fail_check($sformatf("taps saw %0d reads and %0d writes up to word %0d",
                           taps_reads, taps_writes, taps_highest));

    // inject on one macro at a time in different partitions
    inject <= 24'd1 << (3 * 3 + 1);
    run_bist(cycles);
    expect_fail("inject on partition 3 correlation", 24'd1 << 10);
    inject <= 24'd1 << (3 * 5 + 0);
    run_bist(cycles);
    expect_fail("inject on partition 5 window", 24'd1 << 15);
    inject <= 24'd1 << (3 * 0 + 2);
    run_bist(cycles);
    expect_fail("inject on partition 0 taps", 24'd1 << 2);
    inject <= 24'd0;

    // a stuck read bit, and a single wrong bit at the top of the window's data
    force g_part[6].u_slice.u_taps.u_macro.rdata_out[45] = 1'b0;
    run_bist(cycles);
    release g_part[6].u_slice.u_taps.u_macro.rdata_out[45];
    expect_fail("tap bit 45 stuck at 0 in partition 6", 24'd1 << 20);
    force g_part[1].u_slice.u_window.u_macro.rd_out[63] = 1'b1;
    run_bist(cycles);
    release g_part[1].u_slice.u_window.u_macro.rd_out[63];
    expect_fail("window bit 63 stuck at 1 in partition 1", 24'd1 << 3);

    // the next clean run clears the flags, while the functional side of partition 0
    // writes every macro in every cycle, which the wrappers must keep out, and a
    // second start in mid-run changes nothing
    fork
      run_bist(cycles, 600);
      begin
        cycle(4);
        repeat (1200) begin
          win_ce     <= 1'b1;
          win_we     <= 1'b1;
          win_addr   <= 7'($urandom);
          win_wdata  <= {$urandom, $urandom};
          corr_we    <= 1'b1;
          corr_waddr <= 6'($urandom);
          corr_wdata <= {$urandom, $urandom};
          taps_we    <= 1'b1;
          taps_waddr <= 5'($urandom);
          taps_wdata <= {14'($urandom), $urandom};
          cycle(1);
        end
        win_ce  <= 1'b0;
        win_we  <= 1'b0;
        corr_we <= 1'b0;
        taps_we <= 1'b0;
      end
    join
    expect_fail("clean run after faults, with functional writes", 24'd0);
    if (cycles != clean_cycles)
      fail_check($sformatf("run with a second start took %0d cycles, the clean run %0d", cycles, clean_cycles));

    // the functional side has the macros back, which BIST left all zero
    win_ce    <= 1'b1;
    win_we    <= 1'b1;
    win_addr  <= 7'd99;
    win_wdata <= 64'h0123_4567_89AB_CDEF;
    cycle(1);
    win_we <= 1'b0;
    cycle(1);
    win_ce <= 1'b0;
    cycle(1);
    if (win_rdata[0] !== 64'h0123_4567_89AB_CDEF)
      fail_check("window write and read after BIST");
    corr_re    <= 1'b1;
    corr_raddr <= 6'd13;
    cycle(1);
    corr_re <= 1'b0;
    cycle(1);
    if (corr_rdata[0] !== 64'd0)
      fail_check("correlation word not zero after BIST");

    cycle(10);
    if (errors != 0)
      $fatal(1, "BENCH FAIL (%0d errors)", errors);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG

  initial begin
    #100us;
    $fatal(1, "BENCH FAIL (watchdog)");
  end

endmodule
