// Pilot window and sliding correlation sums, updated once per accepted pilot.
module sc_corr_engine #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic                 rec_valid,
  input  logic [2*TAPS*12-1:0] rec_regr,
  input  logic [31:0]          rec_ref,
  input  logic                 clear,
  input  logic                 force_ls,
  input  logic                 bist_run,
  output logic                 win_ce,
  output logic                 win_we,
  output logic [6:0]           win_addr,
  output logic [63:0]          win_wdata,
  input  logic [63:0]          win_rdata,
  output logic                 corr_re,
  output logic [5:0]           corr_raddr,
  input  logic [63:0]          corr_rdata,
  output logic                 corr_we,
  output logic [5:0]           corr_waddr,
  output logic [63:0]          corr_wdata,
  output logic                 snap_valid,
  output logic [5:0]           snap_index,
  output logic [47:0]          snap_data,
  output logic                 snap_last,
  output logic                 window_full,
  output logic                 busy,
  output logic                 sweep_done
);

  localparam int N = 2 * TAPS;
  localparam int NR = 12 * N;
  localparam int WORD = NR + 32;                  // used bits of a 128-bit slot
  localparam int ENTRIES = N * (N + 1) / 2 + 2 * N;

  // CONTROL

  logic       clear_hold;                         // reset or BIST seen, clear when bist_run is low
  logic       clear_active;
  logic       clear_start;
  logic       sweep_active;
  logic       accept;
  logic       stop;
  logic [3:0] window_phase;                       // read low, read high, write low, write high
  logic [5:0] window_pointer;
  logic [6:0] window_count;
  logic [1:0] pilot_phase;
  logic       subtract;
  logic       snapshot;

  assign busy = clear_hold | clear_active | sweep_active;
  assign stop = clear | bist_run;
  assign clear_start = (clear | clear_hold) & ~bist_run;
  assign accept = rec_valid & ~busy;
  assign window_full = window_count[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_hold <= 1'b1;
    end else begin
      clear_hold <= bist_run;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else if (stop) begin
      sweep_active <= 1'b0;
    end else if (accept) begin
      sweep_active <= 1'b1;
    end else if (sweep_done) begin
      sweep_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_phase <= '0;
    end else if (stop) begin
      window_phase <= '0;
    end else begin
      window_phase <= {window_phase[2:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      subtract <= window_count[6];
      snapshot <= (pilot_phase == 2'd3) & (window_count[6] | (&window_count[5:0]) | force_ls);
    end
  end

  // ring and counts, stepped at the end of a sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pointer <= '0;
      window_count   <= '0;
      pilot_phase    <= '0;
    end else if (bist_run | clear_start) begin
      window_pointer <= '0;
      window_count   <= '0;
      pilot_phase    <= '0;
    end else if (sweep_done) begin
      window_pointer <= window_pointer + 6'd1;
      window_count   <= window_count + {6'd0, ~window_count[6]};
      pilot_phase    <= pilot_phase + 2'd1;
    end
  end

  // NEWEST AND OLDEST REGRESSOR

  logic             new_clock;
  logic             old_low_clock;
  logic             old_high_clock;
  logic [WORD-1:0]  new_word;
  logic [63:0]      old_low;
  logic [WORD-65:0] old_high;
  logic [WORD-1:0]  old_word;
  logic [63:0]      old_data;

  clock_gate u_new_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (test_en),
    .gclk    (new_clock)
  );

  clock_gate u_old_low_gate (
    .clk     (clk),
    .enable  (window_phase[1]),
    .test_en (test_en),
    .gclk    (old_low_clock)
  );

  clock_gate u_old_high_gate (
    .clk     (clk),
    .enable  (window_phase[2]),
    .test_en (test_en),
    .gclk    (old_high_clock)
  );

  // Nothing leaves the window until it holds 64 regressors, so the oldest is
  // taken as zero while it fills.
  assign old_data = subtract ? win_rdata : 64'd0;

  always_ff @(posedge new_clock) begin
    new_word <= {rec_ref, rec_regr};
  end

  always_ff @(posedge old_low_clock) begin
    old_low <= old_data;
  end

  always_ff @(posedge old_high_clock) begin
    old_high <= old_data[WORD-65:0];
  end

  assign old_word = {old_high, old_low};

  // WINDOW SRAM

  logic [127:0] new_slot;

  assign new_slot = {{(128 - WORD){1'b0}}, new_word};

  assign win_ce = (|window_phase) & ~bist_run;
  assign win_we = window_phase[2] | window_phase[3];
  assign win_addr = {window_pointer, window_phase[1] | window_phase[3]};
  assign win_wdata = window_phase[2] ? new_slot[63:0] : new_slot[127:64];

  // ENTRY COUNTER
  // Row a and column b of the entry being read. Columns N and N+1 stand for
  // the references X and Y.

  logic       read_valid;
  logic [5:0] read_entry;
  logic [2:0] read_row;
  logic [3:0] read_column;
  logic       read_last;

  assign read_last = (read_row == 3'(N - 1)) & (read_column == 4'(N + 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_entry  <= '0;
      read_row    <= '0;
      read_column <= '0;
    end else if (stop) begin
      read_valid <= 1'b0;
    end else if (window_phase[2]) begin
      read_valid  <= 1'b1;
      read_entry  <= '0;
      read_row    <= '0;
      read_column <= '0;
    end else if (read_valid) begin
      read_valid <= ~read_last;
      read_entry <= read_entry + 6'd1;
      if (read_column < 4'(N - 1)) begin
        read_column <= read_column + 4'd1;
      end else if (read_column == 4'(N - 1) && read_row == 3'(N - 1)) begin
        read_row    <= '0;
        read_column <= 4'(N);
      end else if (read_column == 4'(N - 1)) begin
        read_row    <= read_row + 3'd1;
        read_column <= {1'b0, read_row + 3'd1};
      end else if (read_row == 3'(N - 1)) begin
        read_row    <= '0;
        read_column <= read_column + 4'd1;
      end else begin
        read_row <= read_row + 3'd1;
      end
    end
  end

  assign corr_re = read_valid & ~bist_run;
  assign corr_raddr = read_entry;

  // OPERAND SELECT
  // Elements are sign-extended to the 8-bit parts of the references, so one
  // table serves rows and columns. The table is padded to the 16 values that
  // the column counter can name.

  logic [15:0] new_value [16];
  logic [15:0] old_value [16];
  logic [11:0] new_row_value;
  logic [11:0] old_row_value;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      new_value[k] = '0;
      old_value[k] = '0;
    end
    for (int k = 0; k < N; k++) begin
      new_value[k] = {{2{new_word[12*k+11]}}, new_word[12*k+6 +: 6], {2{new_word[12*k+5]}}, new_word[12*k +: 6]};
      old_value[k] = {{2{old_word[12*k+11]}}, old_word[12*k+6 +: 6], {2{old_word[12*k+5]}}, old_word[12*k +: 6]};
    end
    for (int p = 0; p < 2; p++) begin
      new_value[N+p] = new_word[NR+16*p +: 16];
      old_value[N+p] = old_word[NR+16*p +: 16];
    end
  end

  assign new_row_value = {new_value[{1'b0, read_row}][13:8], new_value[{1'b0, read_row}][5:0]};
  assign old_row_value = {old_value[{1'b0, read_row}][13:8], old_value[{1'b0, read_row}][5:0]};

  logic              operand_valid;
  logic              operand_last;
  logic [5:0]        operand_entry;
  logic signed [5:0] new_row_i;
  logic signed [5:0] new_row_q;
  logic signed [7:0] new_column_i;
  logic signed [7:0] new_column_q;
  logic signed [5:0] old_row_i;
  logic signed [5:0] old_row_q;
  logic signed [7:0] old_column_i;
  logic signed [7:0] old_column_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    operand_last  <= read_last;
    operand_entry <= read_entry;
    new_row_i     <= new_row_value[5:0];
    new_row_q     <= new_row_value[11:6];
    new_column_i  <= new_value[read_column][7:0];
    new_column_q  <= new_value[read_column][15:8];
    old_row_i     <= old_row_value[5:0];
    old_row_q     <= old_row_value[11:6];
    old_column_i  <= old_value[read_column][7:0];
    old_column_q  <= old_value[read_column][15:8];
  end

  // PRODUCTS
  // conj(row) * column. Each part is a sum of two 6 x 8 products, at most
  // 8192 in magnitude, so 15 bits hold it exactly.

  logic signed [14:0] new_product_i;
  logic signed [14:0] new_product_q;
  logic signed [14:0] old_product_i;
  logic signed [14:0] old_product_q;

  assign new_product_i = new_row_i * new_column_i + new_row_q * new_column_q;
  assign new_product_q = new_row_i * new_column_q - new_row_q * new_column_i;
  assign old_product_i = old_row_i * old_column_i + old_row_q * old_column_q;
  assign old_product_q = old_row_i * old_column_q - old_row_q * old_column_i;

  logic               product_valid;
  logic               product_last;
  logic [5:0]         product_entry;
  logic signed [14:0] product_new_i;
  logic signed [14:0] product_new_q;
  logic signed [14:0] product_old_i;
  logic signed [14:0] product_old_q;
  logic [63:0]        product_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    product_last  <= operand_last;
    product_entry <= operand_entry;
    product_new_i <= new_product_i;
    product_new_q <= new_product_q;
    product_old_i <= old_product_i;
    product_old_q <= old_product_q;
    product_read  <= corr_rdata;
  end

  // WRITE-BACK
  // 32-bit sums, newest in and oldest out. The exact sums stay within 21 bits.

  logic [31:0] sum_i;
  logic [31:0] sum_q;

  assign sum_i = product_read[31:0] + 32'(product_new_i) - 32'(product_old_i);
  assign sum_q = product_read[63:32] + 32'(product_new_q) - 32'(product_old_q);

  logic        write_valid;
  logic [5:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active  <= 1'b0;
      write_valid   <= 1'b0;
      write_address <= '0;
    end else if (bist_run) begin
      clear_active <= 1'b0;
      write_valid  <= 1'b0;
    end else if (clear_start) begin
      clear_active  <= 1'b1;
      write_valid   <= 1'b1;
      write_address <= '0;
    end else if (clear_active) begin
      clear_active  <= write_address != 6'(ENTRIES - 1);
      write_valid   <= write_address != 6'(ENTRIES - 1);
      write_address <= write_address + 6'd1;
    end else begin
      write_valid   <= product_valid;
      write_address <= product_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      write_data <= '0;
    end else if (!clear_active) begin
      write_data <= {sum_q, sum_i};
    end
  end

  assign corr_we = write_valid & ~bist_run;
  assign corr_waddr = write_address;
  assign corr_wdata = write_data;

  // SNAPSHOT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
      sweep_done <= 1'b0;
      snap_index <= '0;
    end else begin
      snap_valid <= product_valid & ~stop & snapshot;
      sweep_done <= product_valid & ~stop & product_last;
      snap_index <= product_entry;
    end
  end

  always_ff @(posedge clk) begin
    snap_data <= {sum_q[23:0], sum_i[23:0]};
  end

  assign snap_last = sweep_done;

endmodule
