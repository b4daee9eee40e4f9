// Stand-in for the BIST part of one partition: port registers, the three wrappers and the done echo.
module bist_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_run,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic        bist_last,
  input  logic [2:0]  inject,
  output logic [2:0]  bist_fail,
  output logic        bist_done,
  input  logic        win_ce,
  input  logic        win_we,
  input  logic [6:0]  win_addr,
  input  logic [63:0] win_wdata,
  output logic [63:0] win_rdata,
  input  logic        corr_re,
  input  logic [5:0]  corr_raddr,
  output logic [63:0] corr_rdata,
  input  logic        corr_we,
  input  logic [5:0]  corr_waddr,
  input  logic [63:0] corr_wdata,
  input  logic        taps_re,
  input  logic [4:0]  taps_raddr,
  output logic [45:0] taps_rdata,
  input  logic        taps_we,
  input  logic [4:0]  taps_waddr,
  input  logic [45:0] taps_wdata
);

  // INPUT PORT REGISTERS

  logic       in_run;
  logic       in_write;
  logic       in_read;
  logic [6:0] in_addr;
  logic       in_data;
  logic       in_clear;
  logic       in_last;

  always_ff @(posedge clk) begin
    in_addr <= bist_addr;
    in_data <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_run   <= 1'b0;
      in_write <= 1'b0;
      in_read  <= 1'b0;
      in_clear <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_run   <= bist_run;
      in_write <= bist_write;
      in_read  <= bist_read;
      in_clear <= bist_clear;
      in_last  <= bist_last;
    end
  end

  // WRAPPERS

  logic [2:0] fail;

  sc_sram_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .ce         (win_ce),
    .we         (win_we),
    .addr       (win_addr),
    .wdata      (win_wdata),
    .rdata      (win_rdata),
    .bist_run   (in_run),
    .bist_write (in_write),
    .bist_read  (in_read),
    .bist_addr  (in_addr),
    .bist_data  (in_data),
    .bist_clear (in_clear),
    .inject     (inject[0]),
    .fail       (fail[0])
  );

  sc_sram_corr u_corr (
    .clk        (clk),
    .rst_n      (rst_n),
    .re         (corr_re),
    .raddr      (corr_raddr),
    .rdata      (corr_rdata),
    .we         (corr_we),
    .waddr      (corr_waddr),
    .wdata      (corr_wdata),
    .bist_run   (in_run),
    .bist_write (in_write),
    .bist_read  (in_read),
    .bist_addr  (in_addr),
    .bist_data  (in_data),
    .bist_clear (in_clear),
    .inject     (inject[1]),
    .fail       (fail[1])
  );

  sc_sram_taps u_taps (
    .clk        (clk),
    .rst_n      (rst_n),
    .re         (taps_re),
    .raddr      (taps_raddr),
    .rdata      (taps_rdata),
    .we         (taps_we),
    .waddr      (taps_waddr),
    .wdata      (taps_wdata),
    .bist_run   (in_run),
    .bist_write (in_write),
    .bist_read  (in_read),
    .bist_addr  (in_addr),
    .bist_data  (in_data),
    .bist_clear (in_clear),
    .inject     (inject[2]),
    .fail       (fail[2])
  );

  // DONE ECHO
  // Three registers, as many as from the wrappers' inputs to their fail flags.

  logic [2:0] last_delay;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_delay <= 3'd0;
    else
      last_delay <= {last_delay[1:0], in_last};
  end

  // OUTPUT PORT REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 3'd0;
      bist_done <= 1'b0;
    end else begin
      bist_fail <= fail;
      bist_done <= last_delay[2];
    end
  end

endmodule
