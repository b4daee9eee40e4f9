// Tap SRAM with its BIST multiplexer and comparator.
module sc_sram_taps (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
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
  // Addresses from 32 up are left out, because the macro has 32 words.

  logic       in_depth;
  logic       command_write;
  logic       command_read;
  logic [4:0] command_addr;
  logic       command_data;

  assign in_depth = (bist_addr[6:5] == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_read  <= 1'b0;
    end else begin
      command_write <= bist_write & in_depth;
      command_read  <= bist_read & in_depth;
    end
  end

  always_ff @(posedge clk) begin
    command_addr <= bist_addr[4:0];
    command_data <= bist_data;
  end

  // MACRO

  logic        macro_re;
  logic [4:0]  macro_raddr;
  logic        macro_we;
  logic [4:0]  macro_waddr;
  logic [45:0] macro_wdata;

  assign macro_re    = bist_run ? command_read : re;
  assign macro_raddr = bist_run ? command_addr : raddr;
  assign macro_we    = bist_run ? command_write : we;
  assign macro_waddr = bist_run ? command_addr : waddr;
  assign macro_wdata = bist_run ? {46{command_data}} : wdata;

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({46{1'b1}})
  );

  // COMPARE

  logic        check;
  logic        expect_ones;
  logic [45:0] compared;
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

  assign compared = rdata ^ {45'd0, inject};
  assign mismatch = |(compared ^ {46{expect_ones}});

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
