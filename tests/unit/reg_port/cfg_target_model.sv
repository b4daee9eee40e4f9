// Behavioural stand-in for a partition's cfg side, with a settable response delay.
module cfg_target_model #(
  parameter logic [31:0] BASE = 32'h0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata,
  input  int          delay            // cycles from cfg_valid to cfg_ready, at least 3
);

  // Sixteen words, reset to BASE plus the word index
  logic [31:0] words [16];
  int          executions = 0;         // accesses begun, never reset
  int          countdown;
  logic        busy;
  logic        held_write;
  logic [3:0]  held_word;
  logic [31:0] held_wdata;

  always_ff @(posedge clk) begin
    cfg_ready <= 1'b0;
    cfg_rdata <= 32'hDEAD_BEEF;
    if (!rst_n) begin
      busy <= 1'b0;
      for (int i = 0; i < 16; i++)
        words[i] <= BASE + 32'(i);
    end else begin
      if (cfg_valid) begin
        if (busy)
          $error("cfg_target_model: second access while one is pending");
        executions <= executions + 1;
        busy       <= 1'b1;
        countdown  <= delay - 1;
        held_write <= cfg_write;
        held_word  <= cfg_addr[3:0];
        held_wdata <= cfg_wdata;
      end else if (busy && countdown > 1) begin
        countdown <= countdown - 1;
      end else if (busy) begin
        busy      <= 1'b0;
        cfg_ready <= 1'b1;
        if (held_write) begin
          words[held_word] <= held_wdata;
          cfg_rdata        <= 32'd0;
        end else begin
          cfg_rdata <= words[held_word];
        end
      end
    end
  end

endmodule
