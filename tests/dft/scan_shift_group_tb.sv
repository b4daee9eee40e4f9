// Scan shift test of the group netlist, both clocks on the shift clock.
module scan_shift_group_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk;
  logic       scan_en;
  logic       test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  scan_shift_driver #(.CHAINS(9)) u_driver (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  eq_group dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .smp_data  (384'd0),
    .smp_valid (1'b0),
    .smp_pilot (1'b0),
    .sym_data  (),
    .sym_valid (),
    .sym_pilot (),
    .clk_reg   (clk),
    .rst_reg_n (1'b1),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
