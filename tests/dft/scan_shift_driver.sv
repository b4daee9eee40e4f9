// Shifts a pattern through every scan chain at once and checks it at each output.
module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECKED = 256;  // bits compared at each output

  int length [CHAINS];
  int inversions [CHAINS];
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // SHIFT CLOCK
  // 10 ns, the shift mode's period for both clocks

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // CHAIN FILE

  task automatic read_chains(output bit ok);
    string path;
    string line;
    string clock;
    string in_port;
    string out_port;
    int    channel;
    int    index;
    int    chain_length;
    int    chain_inversions;
    bit    seen [CHAINS];

    ok = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("no chain file given (+chains=PATH)");
      return;
    end
    channel = $fopen(path, "r");
    if (channel == 0) begin
      $error("cannot open chain file %s", path);
      return;
    end
    while (!$feof(channel)) begin
      line = "";
      void'($fgets(line, channel));
      if ($sscanf(line, "chain %d %s %s %s %d %d", index, clock, in_port, out_port, chain_length,
                  chain_inversions) == 6) begin
        if (index < 0 || index >= CHAINS || seen[index]) begin
          $error("chain %0d in %s is out of range or repeated", index, path);
          $fclose(channel);
          return;
        end
        seen[index]       = 1'b1;
        length[index]     = chain_length;
        inversions[index] = chain_inversions;
        $display("chain %0d: clock %s, %s to %s, length %0d, inversions %0d", index, clock, in_port, out_port,
                 chain_length, chain_inversions);
      end
    end
    $fclose(channel);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $error("chain %0d is missing from %s", chain, path);
        return;
      end
    end
    ok = 1'b1;
  endtask

  // SHIFT AND COMPARE
  // Bit k enters before clock edge k+1 and leaves at the output after edge k+length, inverted once for every
  // inverting flop on the way.

  initial begin
    bit          ok;
    int          longest;
    int          failed;
    int unsigned state;
    bit          expected;

    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    read_chains(ok);
    if (!ok) begin
      $display("BENCH FAIL");
      $finish;
    end

    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    foreach (pattern[chain]) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int bit_index = 0; bit_index < longest + CHECKED; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain].push_back(state[0]);
      end
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_count = 1; edge_count < longest + CHECKED; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain] && edge_count < length[chain] + CHECKED) begin
          expected = pattern[chain][edge_count - length[chain]] ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edge_count;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d bits checked after %0d shifts, %0d wrong%s", chain, CHECKED, length[chain],
               mismatches[chain],
               (mismatches[chain] > 0) ? $sformatf(", first at shift %0d", first_mismatch[chain]) : "");
      if (mismatches[chain] > 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d chains shift wrong", failed, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
