// Scan shift test of the partition netlist.
module scan_shift_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) u_driver (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs are held, since shifting goes past them
  subcarrier_eq dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .smp_data   (48'd0),
    .smp_valid  (1'b0),
    .smp_pilot  (1'b0),
    .sym_data   (),
    .sym_valid  (),
    .sym_pilot  (),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (10'd0),
    .cfg_wdata  (32'd0),
    .cfg_ready  (),
    .cfg_rdata  (),
    .bist_run   (1'b0),
    .bist_write (1'b0),
    .bist_read  (1'b0),
    .bist_addr  (7'd0),
    .bist_data  (1'b0),
    .bist_clear (1'b0),
    .bist_last  (1'b0),
    .bist_fail  (),
    .bist_done  (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
