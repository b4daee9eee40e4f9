// Unit testbench of the LS solver against vectors from the model.
module tb_ls_solver;

  parameter int TAPS = 3;

  localparam int N = 2 * TAPS;
  localparam int ENTRIES = N * (N + 1) / 2 + 2 * N;
  localparam int NT = 4 * TAPS;
  localparam int MAX_CASES = 64;
  localparam int CASE_ENTRIES = 64;
  localparam int CASE_WORDS = 32;
  localparam int QUIET = 300;
  localparam int SHOWN = 20;

  // DEVICE UNDER TEST

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        snap_valid = 1'b0;
  logic [5:0]  snap_index = '0;
  logic [47:0] snap_data = '0;
  logic        snap_last = 1'b0;
  logic [23:0] pivot_level = '0;
  logic        abort = 1'b0;
  logic        sol_valid;
  logic [4:0]  sol_word;
  logic [45:0] sol_data;
  logic        sol_last;
  logic        accept;
  logic        discard;
  logic        busy;

  always #5 clk = ~clk;

  sc_ls_solver #(.TAPS(TAPS)) u_ls_solver (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .snap_valid  (snap_valid),
    .snap_index  (snap_index),
    .snap_data   (snap_data),
    .snap_last   (snap_last),
    .pivot_level (pivot_level),
    .abort       (abort),
    .sol_valid   (sol_valid),
    .sol_word    (sol_word),
    .sol_data    (sol_data),
    .sol_last    (sol_last),
    .accept      (accept),
    .discard     (discard),
    .busy        (busy)
  );

  // VECTORS
  // Case word: [23:0] pivot_level, [35:24] cycles from snap_last to sol_last
  // or discard, [36] accepted, [37] gaps in the stream, [38] abort,
  // [39] a second snapshot during the solve, [51:40] delay of the abort or of
  // the second snapshot after snap_last, [59:52] further cycles that the abort
  // stays high, [60] abort at entry [51:40] of the stream, which stops there,
  // [63] marker.

  logic [63:0] settings [2];
  logic [63:0] info [MAX_CASES];
  logic [47:0] snapshot [MAX_CASES * CASE_ENTRIES];
  logic [45:0] words [MAX_CASES * CASE_WORDS];

  int errors = 0;
  int solved = 0;
  int discarded = 0;
  int aborted = 0;
  int checked_words = 0;

  task automatic mismatch(input string text);
    if (errors < SHOWN) begin
      $display("mismatch: %s", text);
    end
    errors++;
  endtask

  // One clock edge; inputs change just after it.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // OUTPUT CHECKS

  int case_number;
  int next_word;
  bit expect_busy;

  task automatic check_word();
    logic [45:0] expect_data;
    expect_data = words[case_number * CASE_WORDS + next_word];
    checked_words++;
    if (sol_word !== 5'(next_word) || sol_data !== expect_data) begin
      mismatch($sformatf("case %0d word %0d data %h, expected word %0d data %h", case_number, sol_word,
                         sol_data, next_word, expect_data));
    end
    if (sol_last !== (next_word == NT - 1) || accept !== (next_word == NT - 1)) begin
      mismatch($sformatf("case %0d word %0d last %b accept %b", case_number, next_word, sol_last, accept));
    end
    next_word++;
  endtask

  task automatic check_quiet(input string where);
    if (sol_valid !== 1'b0 || sol_last !== 1'b0 || accept !== 1'b0 || discard !== 1'b0) begin
      mismatch($sformatf("case %0d %s: valid %b last %b accept %b discard %b", case_number, where, sol_valid,
                         sol_last, accept, discard));
    end
  endtask

  task automatic check_busy(input string where);
    if (busy !== expect_busy) begin
      mismatch($sformatf("case %0d %s: busy %b, expected %b", case_number, where, busy, expect_busy));
    end
  endtask

  // An abort acts from the next cycle. What the solver presents in the abort's own
  // cycle, a last word and its accept among them, still stands.
  task automatic set_abort(input bit value);
    logic [4:0] presented;
    presented = {sol_valid, sol_last, accept, discard, busy};
    abort = value;
    #1;
    if (value && {sol_valid, sol_last, accept, discard, busy} !== presented) begin
      mismatch($sformatf("case %0d: abort changed the outputs of its own cycle", case_number));
    end
  endtask

  // SNAPSHOT STREAM

  int overlap_entry;

  task automatic drive_entry(input int case_index, input int entry, input bit garbage);
    snap_valid = 1'b1;
    snap_index = 6'(entry);
    snap_data = garbage ? 48'({$urandom, $urandom}) : snapshot[case_index * CASE_ENTRIES + entry];
    snap_last = (entry == ENTRIES - 1);
  endtask

  task automatic idle_stream();
    snap_valid = 1'b0;
    snap_index = '0;
    snap_data = '0;
    snap_last = 1'b0;
  endtask

  task automatic run_case(input int c);
    logic [63:0] word;
    int          expect_cycles;
    bit          expect_accept;
    bit          gaps;
    bit          abort_case;
    bit          overlap;
    int          delay;
    int          hold;
    bit          intake_abort;
    int          cycle;
    bit          done;

    word = info[c];
    case_number = c;
    pivot_level = word[23:0];
    expect_cycles = int'(word[35:24]);
    expect_accept = word[36];
    gaps = word[37];
    abort_case = word[38];
    overlap = word[39];
    delay = int'(word[51:40]);
    hold = int'(word[59:52]);
    intake_abort = word[60];
    next_word = 0;

    // stream, one entry a cycle, or every other cycle with gaps
    for (int e = 0; e < ENTRIES; e++) begin
      if (intake_abort && e == delay) begin
        break;
      end
      if (gaps && e % 2 == 1) begin
        idle_stream();
        step();
        check_quiet("stream");
        check_busy("stream");
      end
      drive_entry(c, e, 1'b0);
      step();
      expect_busy = 1'b1;
      check_quiet("stream");
      check_busy("stream");
    end
    idle_stream();

    // An abort in the intake comes with the first entry that is not sent, as the stream stops for BIST,
    // and holds. Nothing may follow it.
    if (intake_abort) begin
      for (int k = 0; k <= hold; k++) begin
        set_abort(1'b1);
        step();
        expect_busy = 1'b0;
        check_busy("abort in the intake");
        check_quiet("abort in the intake");
      end
      abort = 1'b0;
      aborted++;
    end

    // snap_last is high in cycle 0. Inputs set before the step of loop cycle
    // t are sampled at the end of cycle t, and what is seen after that step
    // is the output in cycle t + 1.
    done = intake_abort;
    overlap_entry = -1;
    for (cycle = 1; cycle < 1000 && !done; cycle++) begin
      set_abort(abort_case && cycle >= delay + 1 && cycle <= delay + 1 + hold);
      if (overlap && cycle == delay + 1) begin
        overlap_entry = 0;
      end
      if (overlap_entry >= 0 && overlap_entry < ENTRIES) begin
        drive_entry(c, overlap_entry, 1'b1);
        overlap_entry++;
      end else begin
        idle_stream();
      end
      step();
      abort = 1'b0;

      if (abort_case && cycle == delay + 1) begin
        expect_busy = 1'b0;
        check_busy("after abort");
        check_quiet("after abort");
        aborted++;
        done = 1'b1;
      end else if (sol_valid) begin
        check_busy("output");
        check_word();
        if (sol_last) begin
          if (!expect_accept) begin
            mismatch($sformatf("case %0d solved, expected a discard", c));
          end
          if (cycle + 1 != expect_cycles) begin
            mismatch($sformatf("case %0d sol_last in cycle %0d, expected %0d", c, cycle + 1, expect_cycles));
          end
          solved++;
          done = 1'b1;
        end
      end else if (discard) begin
        check_busy("discard");
        if (expect_accept) begin
          mismatch($sformatf("case %0d discarded, expected a solution", c));
        end
        if (cycle + 1 != expect_cycles) begin
          mismatch($sformatf("case %0d discard in cycle %0d, expected %0d", c, cycle + 1, expect_cycles));
        end
        discarded++;
        done = 1'b1;
      end else begin
        check_quiet("solve");
        check_busy("solve");
      end
    end
    if (!done) begin
      mismatch($sformatf("case %0d ended neither with sol_last nor with discard", c));
    end
    if (!abort_case && !expect_accept && next_word != 0) begin
      mismatch($sformatf("case %0d gave %0d words before its discard", c, next_word));
    end

    // busy falls after the last word, the discard or the abort, and a
    // snapshot that came during the solve leaves no trace. An abort that is
    // still held, or that comes in the cycle of sol_last, goes on here.
    expect_busy = 1'b0;
    for (int quiet = 0; quiet < (overlap ? QUIET : 3 + hold); quiet++) begin
      set_abort(abort_case && !intake_abort && cycle >= delay + 1 && cycle <= delay + 1 + hold);
      cycle++;
      if (overlap_entry >= 0 && overlap_entry < ENTRIES) begin
        drive_entry(c, overlap_entry, 1'b1);
        overlap_entry++;
      end else begin
        idle_stream();
      end
      step();
      abort = 1'b0;
      check_quiet("after the case");
      check_busy("after the case");
    end
    idle_stream();
  endtask

  // SEQUENCE

  string folder;
  int    cases;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "BENCH FAIL, no +vectors=FOLDER");
    end
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/snapshot.hex"}, snapshot);
    $readmemh({folder, "/words.hex"}, words);
    if (settings[0] !== 64'(TAPS)) begin
      $fatal(1, "BENCH FAIL, vectors for TAPS %0d, bench built with %0d", settings[0], TAPS);
    end
    cases = int'(settings[1]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "BENCH FAIL, case count %0d", cases);
    end

    repeat (3) step();
    rst_n = 1'b1;
    step();
    expect_busy = 1'b0;
    check_busy("after reset");

    for (int c = 0; c < cases; c++) begin
      if (info[c][63] !== 1'b1) begin
        $fatal(1, "BENCH FAIL, vector files end before case %0d", c);
      end
      run_case(c);
    end

    $display("taps %0d: %0d cases, %0d solved, %0d discarded, %0d aborted, %0d words checked, %0d errors",
             TAPS, cases, solved, discarded, aborted, checked_words, errors);
    if (errors == 0 && solved + discarded + aborted == cases && solved > 0 && discarded > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL, %0d mismatches", errors);
    end
  end

endmodule
