// Top-level registers: identity, scratch, pilot timing and memory BIST.
module grp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        write,
  input  logic [9:0]  addr,            // word address
  input  logic [31:0] wdata,
  output logic        ready,
  output logic [31:0] rdata,
  output logic        pilot_enable,
  input  logic [15:0] pilot_early,
  input  logic [15:0] pilot_late,
  input  logic [15:0] pilot_missing,
  input  logic [15:0] pilot_moves,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [23:0] bist_fail        // partition n in [3n+2:3n]
);

  // ADDRESSES (word)

  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_SCRATCH       = 10'h001;
  localparam logic [9:0] ADDR_PILOT_CTRL    = 10'h004;
  localparam logic [9:0] ADDR_PILOT_EARLY   = 10'h005;
  localparam logic [9:0] ADDR_PILOT_LATE    = 10'h006;
  localparam logic [9:0] ADDR_PILOT_MISSING = 10'h007;
  localparam logic [9:0] ADDR_PILOT_MOVES   = 10'h008;
  localparam logic [9:0] ADDR_BIST_CTRL     = 10'h00C;
  localparam logic [9:0] ADDR_BIST_STATUS   = 10'h00D;

  localparam logic [31:0] IDENTITY = 32'h5E0A_0001;

  // WRITES

  logic        write_access;
  logic [31:0] scratch;

  assign write_access = valid & write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch      <= 32'd0;
      pilot_enable <= 1'b1;
    end else if (write_access) begin
      if (addr == ADDR_SCRATCH)
        scratch <= wdata;
      if (addr == ADDR_PILOT_CTRL)
        pilot_enable <= wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_access & (addr == ADDR_BIST_CTRL) & wdata[0];
    end
  end

  // READS

  logic [31:0] read_value;

  always_comb begin
    case (addr)
      ADDR_ID:            read_value = IDENTITY;
      ADDR_SCRATCH:       read_value = scratch;
      ADDR_PILOT_CTRL:    read_value = {31'd0, pilot_enable};
      ADDR_PILOT_EARLY:   read_value = {16'd0, pilot_early};
      ADDR_PILOT_LATE:    read_value = {16'd0, pilot_late};
      ADDR_PILOT_MISSING: read_value = {16'd0, pilot_missing};
      ADDR_PILOT_MOVES:   read_value = {16'd0, pilot_moves};
      ADDR_BIST_STATUS:   read_value = {bist_fail, 5'd0, |bist_fail, bist_done, bist_busy};
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      rdata <= 32'd0;
    end else begin
      ready <= valid;
      if (valid)
        rdata <= write ? 32'd0 : read_value;
    end
  end

endmodule
