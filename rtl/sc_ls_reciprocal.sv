// Reciprocal of an LS pivot from a table with linear interpolation.
module sc_ls_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [16:0] in_pivot,       // positive
  output logic        out_valid,
  output logic [16:0] out_mantissa,   // 2^32 / (in_pivot << out_zeros), within 1.4e-4
  output logic [4:0]  out_zeros       // leading zeros of in_pivot in 17 bits
);

  // TABLE
  // 2^16 / x at the start of each of 32 intervals of x in [1, 2), lowered by
  // half the largest error of the chord, and the fall across the interval

  function automatic logic [27:0] entry_of(input logic [4:0] index);
    logic [27:0] entry;
    case (index)
      5'd0:    entry = {17'd65528, 11'd1986};
      5'd1:    entry = {17'd63543, 11'd1869};
      5'd2:    entry = {17'd61675, 11'd1762};
      5'd3:    entry = {17'd59913, 11'd1664};
      5'd4:    entry = {17'd58249, 11'd1574};
      5'd5:    entry = {17'd56675, 11'd1492};
      5'd6:    entry = {17'd55184, 11'd1415};
      5'd7:    entry = {17'd53769, 11'd1344};
      5'd8:    entry = {17'd52425, 11'd1279};
      5'd9:    entry = {17'd51146, 11'd1218};
      5'd10:   entry = {17'd49929, 11'd1161};
      5'd11:   entry = {17'd48768, 11'd1108};
      5'd12:   entry = {17'd47660, 11'd1059};
      5'd13:   entry = {17'd46601, 11'd1013};
      5'd14:   entry = {17'd45588, 11'd970};
      5'd15:   entry = {17'd44618, 11'd930};
      5'd16:   entry = {17'd43688, 11'd892};
      5'd17:   entry = {17'd42797, 11'd856};
      5'd18:   entry = {17'd41941, 11'd822};
      5'd19:   entry = {17'd41119, 11'd791};
      5'd20:   entry = {17'd40328, 11'd761};
      5'd21:   entry = {17'd39567, 11'd733};
      5'd22:   entry = {17'd38835, 11'd706};
      5'd23:   entry = {17'd38129, 11'd681};
      5'd24:   entry = {17'd37448, 11'd657};
      5'd25:   entry = {17'd36791, 11'd634};
      5'd26:   entry = {17'd36156, 11'd613};
      5'd27:   entry = {17'd35544, 11'd592};
      5'd28:   entry = {17'd34951, 11'd573};
      5'd29:   entry = {17'd34378, 11'd555};
      5'd30:   entry = {17'd33824, 11'd537};
      default: entry = {17'd33287, 11'd520};
    endcase
    return entry;
  endfunction

  // NORMALISE

  logic [4:0]  zeros;
  logic [16:0] normal;

  always_comb begin
    zeros = 5'd16;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (in_pivot[bit_index]) begin
        zeros = 5'(16 - bit_index);
      end
    end
  end

  assign normal = in_pivot << zeros;

  logic        valid_a;
  logic [15:0] normal_a;
  logic [4:0]  zeros_a;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
    end
  end

  // Bit 16 of a normalised pivot is always set and is not stored.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      normal_a <= normal[15:0];
      zeros_a <= zeros;
    end
  end

  // INTERPOLATE

  logic [27:0] entry;
  logic [16:0] start;
  logic [10:0] fall;
  logic [21:0] fall_product;

  assign entry = entry_of(normal_a[15:11]);
  assign start = entry[27:11];
  assign fall = entry[10:0];
  assign fall_product = fall * normal_a[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_a) begin
      out_mantissa <= start - 17'(fall_product[21:11]);
      out_zeros <= zeros_a;
    end
  end

endmodule
