// Pilot grid of the subcarrier group, with the markers sent to the partitions.
module grp_pilot_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_pilot,
  output logic        out_pilot,
  output logic [15:0] early_count,
  output logic [15:0] late_count,
  output logic [15:0] missing_count,
  output logic [15:0] move_count
);

  localparam logic [5:0] LATE_LIMIT = 6'd32;
  localparam logic [1:0] MOVE_RUN = 2'd3;

  // GRID POSITION
  // position is the count of valid symbols since the grid point, so the
  // grid point is the valid symbol at position 0.
  logic       have_grid;
  logic [5:0] position;
  logic [5:0] candidate;
  logic [1:0] run;
  logic       strobe;
  logic       at_grid;
  logic       off_grid;
  logic       at_candidate;
  logic       move;
  logic       early;
  logic       late;
  logic       missing;

  assign strobe = in_valid & in_pilot;
  assign at_grid = in_valid & have_grid & (position == 6'd0);
  assign off_grid = strobe & have_grid & (position != 6'd0);
  assign at_candidate = (run != 2'd0) & (position == candidate);
  assign move = off_grid & at_candidate & (run == MOVE_RUN - 2'd1);
  assign late = off_grid & ~move & (position <= LATE_LIMIT);
  assign early = off_grid & ~move & (position > LATE_LIMIT);
  assign missing = at_grid & ~strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_grid <= 1'b0;
      position <= '0;
    end else if (!enable) begin
      have_grid <= 1'b0;
    end else if (in_valid) begin
      if (!have_grid) begin
        have_grid <= strobe;
        position <= 6'd1;
      end else if (move) begin
        position <= 6'd1;
      end else begin
        position <= position + 6'd1;
      end
    end
  end

  // GRID MOVE
  // Strobes at one position off the grid in consecutive intervals build a
  // run. A strobe elsewhere starts a new run, and a strobe on the grid or an
  // interval without the strobe at that position ends it.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      run <= '0;
      candidate <= '0;
    end else if (in_valid && have_grid) begin
      if (move) begin
        run <= '0;
      end else if (off_grid && at_candidate) begin
        run <= run + 2'd1;
      end else if (off_grid) begin
        run <= 2'd1;
        candidate <= position;
      end else if (strobe || at_candidate) begin
        run <= '0;
      end
    end
  end

  // MARKER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pilot <= 1'b0;
    end else if (!enable) begin
      out_pilot <= strobe;
    end else begin
      out_pilot <= at_grid | move | (strobe & ~have_grid);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_count <= '0;
      late_count <= '0;
      missing_count <= '0;
      move_count <= '0;
    end else if (enable) begin
      if (early) begin
        early_count <= early_count + 16'd1;
      end
      if (late) begin
        late_count <= late_count + 16'd1;
      end
      if (missing) begin
        missing_count <= missing_count + 16'd1;
      end
      if (move) begin
        move_count <= move_count + 16'd1;
      end
    end
  end

endmodule
