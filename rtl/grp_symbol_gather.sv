// Symbol gather stage in the spine.
module grp_symbol_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] in_data,        // subcarrier s in [40s+39:40s]
  input  logic [7:0]   in_valid,
  input  logic [7:0]   in_pilot,
  output logic [319:0] out_data,
  output logic         out_valid,
  output logic         out_pilot
);

  // The partitions run in step from one reset tree and one sample stream, so their
  // strobes agree and are merged by OR.

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pilot <= 1'b0;
    end else begin
      out_valid <= |in_valid;
      out_pilot <= |in_pilot;
    end
  end

endmodule
