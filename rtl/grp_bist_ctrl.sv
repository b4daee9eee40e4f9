// March C- memory BIST controller for the macros of all eight partitions.
module grp_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [23:0] fail,            // partition n in [3n+2:3n]
  output logic        bist_run,
  output logic        bist_write,
  output logic        bist_read,
  output logic [6:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  output logic        bist_last,
  input  logic [7:0]  part_done,
  input  logic [23:0] part_fail
);

  // STATES

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_MARCH,
    STATE_WAIT
  } state_t;

  state_t state;

  // MARCH C- ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  // Each operation takes one cycle, so the single-port macro never reads and writes at once.

  logic [2:0] element;
  logic [6:0] address;
  logic       second;
  logic       element_down;
  logic       element_single;
  logic       op_write;
  logic       op_data;
  logic       address_done;
  logic       address_end;
  logic       march_end;
  logic       next_down;

  assign element_down   = (element == 3'd3) | (element == 3'd4);
  assign element_single = (element == 3'd0) | (element == 3'd5);
  assign op_write       = (element == 3'd0) | (~element_single & second);
  assign op_data        = ((element == 3'd1) | (element == 3'd3)) ? second :
                          ((element == 3'd2) | (element == 3'd4)) ? ~second : 1'b0;
  assign address_done   = element_single | second;
  assign address_end    = element_down ? (address == 7'd0) : (address == 7'd127);
  assign march_end      = (element == 3'd5) & (address == 7'd127);
  assign next_down      = (element == 3'd2) | (element == 3'd3);

  // SEQUENCE

  logic [7:0]  done_seen;
  logic        command_run;
  logic        command_write;
  logic        command_read;
  logic [6:0]  command_addr;
  logic        command_data;
  logic        command_clear;
  logic        command_last;
  logic [7:0]  return_done;
  logic [23:0] return_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      element       <= 3'd0;
      address       <= 7'd0;
      second        <= 1'b0;
      done_seen     <= 8'd0;
      busy          <= 1'b0;
      done          <= 1'b0;
      fail          <= 24'd0;
      command_run   <= 1'b0;
      command_write <= 1'b0;
      command_read  <= 1'b0;
      command_clear <= 1'b0;
      command_last  <= 1'b0;
    end else begin
      command_write <= 1'b0;
      command_read  <= 1'b0;
      command_clear <= 1'b0;
      command_last  <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state       <= STATE_CLEAR;
            busy        <= 1'b1;
            done        <= 1'b0;
            fail        <= 24'd0;
            command_run <= 1'b1;
          end
        end
        STATE_CLEAR: begin
          state         <= STATE_MARCH;
          element       <= 3'd0;
          address       <= 7'd0;
          second        <= 1'b0;
          done_seen     <= 8'd0;
          command_clear <= 1'b1;
        end
        STATE_MARCH: begin
          command_write <= op_write;
          command_read  <= ~op_write;
          command_last  <= march_end;
          if (march_end) begin
            state <= STATE_WAIT;
          end else if (!address_done) begin
            second <= 1'b1;
          end else if (address_end) begin
            second  <= 1'b0;
            element <= element + 3'd1;
            address <= next_down ? 7'd127 : 7'd0;
          end else begin
            second  <= 1'b0;
            address <= element_down ? address - 7'd1 : address + 7'd1;
          end
        end
        STATE_WAIT: begin
          done_seen <= done_seen | return_done;
          if (&(done_seen | return_done)) begin
            state       <= STATE_IDLE;
            busy        <= 1'b0;
            done        <= 1'b1;
            fail        <= return_fail;
            command_run <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    command_addr <= address;
    command_data <= op_data;
  end

  // BROADCAST STAGE IN THE SPINE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run   <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      bist_clear <= 1'b0;
      bist_last  <= 1'b0;
    end else begin
      bist_run   <= command_run;
      bist_write <= command_write;
      bist_read  <= command_read;
      bist_clear <= command_clear;
      bist_last  <= command_last;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= command_addr;
    bist_data <= command_data;
  end

  // RETURN STAGE IN THE SPINE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_done <= 8'd0;
      return_fail <= 24'd0;
    end else begin
      return_done <= part_done;
      return_fail <= part_fail;
    end
  end

endmodule
