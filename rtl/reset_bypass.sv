// Test-mode reset bypass on the kit's cells.
module reset_bypass (
  input  logic test_mode,
  input  logic pin_rst_n,   // reset pin, taken in test mode
  input  logic tree_rst_n,  // synchronized reset, taken otherwise
  output logic rst_n
);

  // Built from cells so that synthesis adds no consensus term (pin_rst_n & tree_rst_n). With test_mode held at 0,
  // timing then sees no path from the pin. Without that term a change of test_mode can pulse rst_n, so test_mode
  // changes only while both reset pins are held.

  logic functional;

  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (pin_rst_n),
    .B1 (functional),
    .B2 (tree_rst_n),
    .Y  (rst_n)
  );

endmodule
