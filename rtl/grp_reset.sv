// Reset synchronizers and reset tree for both clock domains.
module grp_reset (
  input  logic       clk,
  input  logic       clk_reg,
  input  logic       rst_n,
  input  logic       rst_reg_n,
  input  logic       test_mode,
  output logic [7:0] partition_rst_n,  // clk, rst_n only, one per partition
  output logic       clk_rst_n,        // clk, rst_n only, top logic
  output logic       core_rst_n,       // clk, rst_n or rst_reg_n, register port clk half
  output logic       clk_reg_rst_n,    // clk_reg, rst_reg_n only
  output logic       host_rst_n        // clk_reg, rst_reg_n or rst_n, register port clk_reg half
);

  // SYNCHRONIZERS IN CLK

  logic core_pin_seen;
  logic core_reg_pin_seen;

  sync_cell u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_pin_seen)
  );

  sync_cell u_core_reg_sync (
    .clk (clk),
    .d   (rst_reg_n),
    .q   (core_reg_pin_seen)
  );

  // RESET TREE IN CLK
  // Two stages after the synchronizers. Every clk output leaves the last stage, so
  // the partitions, the top logic and the register port leave reset in one cycle.

  logic       tree_plain;
  logic       tree_both;
  logic [7:0] partition_stage;
  logic       top_stage;
  logic       core_stage;

  always_ff @(posedge clk) begin
    tree_plain <= core_pin_seen;
    tree_both  <= core_pin_seen & core_reg_pin_seen;
  end

  always_ff @(posedge clk) begin
    partition_stage <= {8{tree_plain}};
    top_stage       <= tree_plain;
    core_stage      <= tree_both;
  end

  // SYNCHRONIZERS IN CLK_REG

  logic host_pin_seen;
  logic host_core_pin_seen;

  sync_cell u_host_sync (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (host_pin_seen)
  );

  sync_cell u_host_core_sync (
    .clk (clk_reg),
    .d   (rst_n),
    .q   (host_core_pin_seen)
  );

  // TEST MODE
  // Scan takes each domain's reset straight from its own pin.

  for (genvar p = 0; p < 8; p++) begin : g_partition
    reset_bypass u_bypass (
      .test_mode  (test_mode),
      .pin_rst_n  (rst_n),
      .tree_rst_n (partition_stage[p]),
      .rst_n      (partition_rst_n[p])
    );
  end

  reset_bypass u_bypass_clk (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_n),
    .tree_rst_n (top_stage),
    .rst_n      (clk_rst_n)
  );

  reset_bypass u_bypass_core (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_n),
    .tree_rst_n (core_stage),
    .rst_n      (core_rst_n)
  );

  reset_bypass u_bypass_clk_reg (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_reg_n),
    .tree_rst_n (host_pin_seen),
    .rst_n      (clk_reg_rst_n)
  );

  logic host_both_seen;

  assign host_both_seen = host_pin_seen & host_core_pin_seen;

  reset_bypass u_bypass_host (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_reg_n),
    .tree_rst_n (host_both_seen),
    .rst_n      (host_rst_n)
  );

endmodule
