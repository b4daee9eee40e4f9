Top-level testbench
~~~~~~~~~~~~~~~~~~~

The top-level testbench (``tb/eq_group_tb.sv`` with its package and
``tb/eq_group_tb_runs.svh``) drives ``eq_group`` as ``dut`` through its ports
alone. It was written from this specification and the reference model, not
from the RTL. Each run is chosen by a plusarg (``+test=NAME``), builds with
``--binary --timing``, honours ``+period_ns`` for ``clk`` and runs ``clk_reg``
at 8 ns from an unrelated phase. A run passes when its last line is
``BENCH PASS``; every failed check prints a ``BENCH ERROR`` line that gives the
value seen and the value expected. A watchdog ends a run that hangs.

Checks in every run
^^^^^^^^^^^^^^^^^^^

The samples are driven and the outputs sampled on the falling edge of ``clk``.
The latency is measured once, from the first valid sample after reset to the
first ``sym_valid``, and must be at most 15 cycles. From then on every cycle is
checked:

- ``sym_valid`` equals ``smp_valid`` of the sample cycle one latency earlier,
  so gaps, throughput and latency are checked together.
- ``sym_pilot`` equals the marker of the bench's own model of the pilot grid
  (pilot timing, in the pilots section), which also counts early, late and
  missing strobes and grid moves.
- ``sym_data`` of all eight subcarriers equals the bench's FIR (formats and
  butterfly FIR, in the datapath section) bit for bit, whenever the taps are
  known: frozen with ``CTRL.run`` low, held with ``CTRL.hold_fir``, or read back
  through the registers. The first symbols after a reset, whose history is not
  yet known, are skipped.
- While the core is in reset (from 6 cycles after ``rst_n`` falls to one
  latency after it rises) ``sym_valid`` stays low.

A monitor on ``clk_reg`` checks the four-phase rules of the register port:
``reg_ack`` rises only on a held request and never twice for one request,
falls only after ``reg_req`` falls, holds ``reg_rdata`` while high, never rises
with a reset held for three register cycles or more, and falls within two
register cycles of ``rst_reg_n``. The driver also checks the timing of the
register port section: ``reg_ack`` rises 4 or 5 register cycles after the edge
that takes ``reg_req`` for the top and plain partition registers, falls at the
second edge after ``reg_req`` falls, and reads as zero data for writes.

Both resets are applied from power-up in every run, ``rst_reg_n`` released
first.

Stimulus
^^^^^^^^

``tests/cases/gen_cases.py`` writes the stimulus and expected results with the
reference model (``eqmodel.pilots``, ``eqmodel.input_stage``,
``eqmodel.fir``). Each line of a ``*_samples.hex`` file is one cycle: a
present bit, ``smp_valid``, ``smp_pilot`` and the 384-bit sample word. The
channel runs are DP-BPSK or DP-QPSK on both polarizations of each subcarrier,
with the pilots of both sequences from a far-end state drawn at random, a
polarization rotation (Jones matrix), a little T/2-spaced ISI, a carrier offset
of 150 to 185 kHz, 20 kHz linewidth, noise and 6-bit quantization at 14 rms.
The ``*_transmit.hex`` files hold the transmitted symbols and the
``*_limits.hex`` files the quality bounds.

The convergence runs measure the last 2,944 symbols, which start 165 pilots
after the stream starts or after the core reset: two acquisitions of up to 48
pilots each on the exchanged channel (the worst lock time in the pilots
section), 64 pilots to fill the window and one solve. Where a run checks state
in mid-stream it pauses the samples (``smp_valid`` low holds the history and
the grid), so that slow register reads do not move the check.

The bound on each output of the convergence runs comes from a pilot-aided LS
equalizer in the generator: taps solved every fourth pilot from the last 64
pilot regressors, with the carrier phase at each pilot known exactly. A run
must come within 1.5 dB of that output SNR, measured with gain and phase
fitted per 64 symbols against the transmitted symbols. The generator only
accepts channels on which the start taps give at least 8 dB, so that lock is
acquired, and the LS taps gain at least 3 dB over them, so that the bound
cannot be met without convergence. The last subcarrier arrives with its
polarizations exchanged.

Runs
^^^^

.. list-table::
   :header-rows: 1

   * - run
     - what it does and checks
     - review items
   * - ``workload``
     - The power-virus run. Full-scale taps of alternating sign are written and
       held in the FIR copies (``hold_fir``), with ``force_ls``, blind step
       s = 0 and full-scale uncorrelated samples on all subcarriers. Every
       symbol is compared with the model's expected symbols and the bench's FIR.
       Over 64 pilot intervals ``SWEEP_COUNT`` must rise by 64 and
       ``SOLVE_COUNT`` by 16 in every partition, with no discards and no grid
       faults. Prints the throughput and latency figures and the window of the
       sustained load.
     - R2-1, DR-3
   * - ``registers``
     - Reset values, field widths, read-only and unmapped addresses (top,
       partition words, partitions 9 to 15), one value per partition, and tap
       word access: the shared staging of ``TAP_I``, both tap areas, sign
       extension, start taps after reset.
     -
   * - ``datapath``
     - Random taps in two partitions, sample delays in three, gaps in
       ``smp_valid``, reduced-scale samples, ``CTRL.restart`` back to the start
       taps, a missing and an early strobe, the pilot grid disabled and
       enabled, and a delay change in flight. Every symbol is checked.
     -
   * - ``bist``
     - BIST on all 24 macros passes, then fails with one planted fault per
       partition (``BIST_INJECT``, a different macro in each) with the exact
       fail map, then passes again. BIST must take at least the 1,280 March C-
       commands. After each run every partition is back on its start taps, in
       both tap areas and the FIR copies, and not locked, and every symbol is
       checked again.
     - R2-4
   * - ``resets``
     - Requests held through ``rst_n`` (a read returns the value after the
       reset, a write takes effect), reads in flight at ``rst_n``, ``rst_n``
       after ``reg_ack`` rose (``reg_ack`` stays high, no second acknowledge),
       ``rst_reg_n`` in mid-access at six offsets with an access in the first
       register cycle after it (its own data, never the old one's), both resets
       together, and an access in the first cycle after each reset ends. The
       samples keep flowing and are checked through ``rst_reg_n`` and around
       each ``rst_n``.
     - DR-5, R2-2
   * - ``taps``
     - Tap writes and read-backs in all partitions while the blind update runs
       on every symbol: a read must differ from the write by no more than the
       blind steps since, and some must differ. Then revert threshold crossings
       at every phase of the solve cycle with ``force_ls``: afterwards
       ``REVERT_COUNT`` and ``SOLVE_COUNT`` are non-zero, the working taps equal
       the last LS solution, and the FIR copies match them (every symbol).
     - DR-6
   * - ``pilot_faults``
     - Start taps held, blind update off, far-end sequences at a random phase.
       All partitions lock by the 35th pilot, keep lock through an early, a
       doubled and a missing strobe, count no grid fault, and the top's
       counters match the bench's model. The far end then moves its pilots by
       23 symbols: one grid move, exactly one grid fault per partition, and
       lock again. Every symbol and marker is checked.
     - DR-1, DR-4, R2-6
   * - ``converge_bpsk``
     - DP-BPSK through the channel with the default settings. At the end every
       partition is locked with a full window and an LS solution loaded, the
       exchanged channel shows ``STATUS.swapped``, symbol errors stay under
       0.5% in all and 2% on any output, each output meets its SNR bound, and
       the output power of every 64-symbol window is within 1.5 dB of its mean
       (a 3 dB climb after each LS load is the fault it covers) and within
       3 dB of 254^2.
     - DR-1, DR-2, DR-7, R2-3, R2-5
   * - ``converge_qpsk``
     - As ``converge_bpsk`` with DP-QPSK, ``MODULUS`` 4032 and ``CTRL.qpsk``.
       After the first lock ``rst_n`` is pulsed in mid-traffic, timed to reach
       the partitions in a sweep, and the group must lock and converge again.
     - DR-1, DR-2, DR-4, R2-3

Figures
^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - expected
   * - ``symbols_per_cycle``
     - ``workload``
     - 8.000, one dual-polarization symbol per subcarrier every cycle
   * - ``latency_cycles``
     - ``workload``
     - 11 (limit 15)
   * - ``workload_start_ns``, ``workload_end_ns``
     - ``workload``
     - the sustained window, for the power analysis
   * - ``cycles``
     - ``workload``
     - the length of the run in ``clk`` cycles
   * - ``converge_bpsk_errors``, ``converge_qpsk_errors``
     - convergence runs
     - symbol errors over all outputs in the measured span, 0 expected

Design review coverage
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - runs
   * - DR-1
     - ``pilot_faults`` (random far-end phase, lock and relock),
       ``converge_qpsk`` (``rst_n`` in mid-traffic, lock and LS again)
   * - DR-2
     - ``converge_bpsk``, ``converge_qpsk`` (offset and phase noise)
   * - DR-3
     - ``workload`` (a solve at every fourth pilot at the shortest spacing)
   * - DR-4
     - ``converge_qpsk`` (``rst_n`` in a sweep), ``pilot_faults`` (early,
       doubled strobes, grid move)
   * - DR-5
     - ``resets``
   * - DR-6
     - ``taps``
   * - DR-7
     - ``converge_bpsk``, ``converge_qpsk`` (output power across LS loads)
   * - R2-1
     - ``workload``
   * - R2-2
     - ``resets``
   * - R2-3
     - convergence runs (one exchanged channel)
   * - R2-4
     - ``bist``
   * - R2-5
     - convergence runs (lock under carrier offset)
   * - R2-6
     - ``pilot_faults``

Not covered here
^^^^^^^^^^^^^^^^

- The solve time of DR-3 is not visible at the ports. The workload run shows
  only that every fourth pilot gives a solution, and the LS solver's unit test
  checks the cycle count.
- The orthogonal restart of a tap row is reached only if a channel makes both
  outputs take one sequence, which the convergence channels do not.
- ``sym_data`` and ``sym_pilot`` are not checked while ``sym_valid`` is low,
  because the interface leaves them meaningless then.
- Scan shift and ``test_mode`` are held low. The scan chains are tested by the
  scan shift simulation.
