// Sample fan-out stage in the spine, one copy of the valid strobe for each partition.
module grp_sample_fanout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] in_data,        // subcarrier s in [48s+47:48s]
  input  logic         in_valid,
  input  logic         grid_pilot,     // from the pilot timing, in step with the outputs
  output logic [383:0] out_data,
  output logic [7:0]   out_valid,
  output logic [7:0]   out_pilot
);

  // SAMPLE STAGE

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 8'd0;
    end else begin
      out_valid <= {8{in_valid}};
    end
  end

  // GRID MARKER
  // The pilot timing registers its marker one cycle after the samples it belongs to,
  // so that register serves as this stage for the marker.

  assign out_pilot = {8{grid_pilot}};

endmodule
