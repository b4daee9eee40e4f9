// Pilot window SRAM with its BIST multiplexer and comparator.
module sc_sram_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_run,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic        inject,
  output logic        fail
);

  // BIST COMMAND
  // Registered beside the macro, one cycle after the bus. The select itself is not
  // registered, so the functional side gets the macro back in the cycle bist_run falls.

  logic       command_write;
  logic       command_read;
  logic [6:0] command_addr;
  logic       command_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_read  <= 1'b0;
    end else begin
      command_write <= bist_write;
      command_read  <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    command_addr <= bist_addr;
    command_data <= bist_data;
  end

  // MACRO

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  assign macro_ce    = bist_run ? (command_write | command_read) : ce;
  assign macro_we    = bist_run ? command_write : we;
  assign macro_addr  = bist_run ? command_addr : addr;
  assign macro_wdata = bist_run ? {64{command_data}} : wdata;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // COMPARE

  logic        check;
  logic        expect_ones;
  logic [63:0] compared;
  logic        mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= command_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_ones <= command_data;
  end

  assign compared = rdata ^ {63'd0, inject};
  assign mismatch = |(compared ^ {64{expect_ones}});

  // STICKY FAIL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (check && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
