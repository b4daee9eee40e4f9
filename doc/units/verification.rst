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

The bench is built for ``TAPS`` = 2, the value the partition is built with. The
package constant ``TAPS`` and the one in ``tests/cases/gen_cases.py`` must
follow the partition's parameter.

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
- While the core is in reset (from the fifth rising edge after ``rst_n``
  falls to one latency after it rises) ``sym_valid`` stays low.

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
reference model. Each line of a ``*_samples.hex`` file is one cycle: a present
bit, ``smp_valid``, ``smp_pilot`` and the 384-bit sample word. Every file it
writes starts with a line that names it as the generator's output, and all of
them take about 4 MB. The generator takes about 30 seconds.

- ``workload_samples.hex`` holds 2,048 cycles of full-scale uniform samples,
  which the workload run plays in a loop. ``workload_expected.hex`` holds the
  symbols of the full-scale taps, from ``eqmodel.input_stage`` and
  ``eqmodel.fir``.
- ``workload_ls.hex`` holds the LS solution that the workload run leaves in
  each partition. The generator steps ``eqmodel.pilot_track`` (before lock,
  with ``force_ls``) over every pilot of the 72 that the run sends, sums the
  records of the window as ``eqmodel.corr_engine`` does, and solves every
  fourth pilot's snapshot with ``eqmodel.ls_solver``.
- The channel files (``pilot_faults``, ``converge_bpsk``, ``converge_qpsk``)
  hold the samples, the transmitted symbols (``*_transmit.hex``) and the run's
  limits (``*_limits.hex``).
- For ``pilot_faults`` the generator also steps ``eqmodel.pilot_track`` on the
  start taps with the reset loop gains. The limits hold the pilot at which each
  partition locks, and ``pilot_faults_ls.hex`` the solution of the last
  snapshot before the run's second check, with ``force_ls`` from the 36th
  pilot.

Where a run checks state in mid-stream it pauses the samples (``smp_valid``
low holds the history and the grid), so that slow register reads do not move
the check.

Channel
'''''''

The channel runs carry DP-BPSK or DP-QPSK on both polarizations of each
subcarrier, with the pilots of both sequences from a far-end state drawn at
random. Each subcarrier gets its own draw:

.. list-table::
   :header-rows: 1

   * - item
     - convergence runs
     - ``pilot_faults``
   * - sampling
     - T/2, symbol n on sample 2n + 1 - c, halfway values between
     - same
   * - ISI, at one T/2 sample either side
     - 0.05 to 0.15 each, random phase, per polarization
     - none
   * - polarization rotation
     - 10 to 16 degrees, 80 degrees on subcarrier 7
     - 0 to 5 degrees
   * - carrier offset
     - 150 kHz + 5 kHz per subcarrier
     - 30 kHz + 60 kHz per subcarrier, negative on odd subcarriers
   * - linewidth
     - 20 kHz
     - 10 kHz
   * - SNR
     - 13 dB (BPSK), 16 dB (QPSK)
     - 20 dB
   * - quantization
     - 6 bits at 14 rms
     - same

c is the centre tap of the start taps (tap control section). At ``TAPS`` = 2 the
FIR of symbol n spans only samples 2n and 2n + 1, and the centre tap sits on
2n + 1. The symbol is therefore placed on the odd sample, because the start
taps would otherwise see the halfway value, which gives about 0 dB and never
locks. The ISI is kept small, because two T/2 taps can undo little of it. The
offsets and linewidths are well inside the pilot section's stated range
(2 MHz and 200 kHz). Subcarrier 7 arrives with its polarizations exchanged, so
it must swap its tap rows before it locks.

Convergence bound
'''''''''''''''''

The bound on each output of the convergence runs comes from a pilot-aided LS
equalizer in the generator: taps solved every fourth pilot from the last 64
pilot regressors, with the carrier phase at each pilot known exactly. A run
must come within 2 dB of that output SNR, measured with gain and phase fitted
per 64 symbols against the transmitted symbols, over the last 2,944 symbols.
These start 165 pilots after the stream starts or after the core reset: two
acquisitions of up to 48 pilots each on the exchanged channel (the worst lock
time in the pilots section), 64 pilots to fill the window and one solve.

The generator accepts a channel only when the start taps give at least 8 dB on
both outputs, so that lock is acquired, and the LS equalizer gains at least
3.5 dB over them. The start taps therefore miss the bound by 1.5 dB or more,
and the bound cannot be met without the LS path. It draws each subcarrier at
most 25 times and stops with an error if no draw is accepted. Subcarrier 7 is
taken as drawn.

We checked that the bound separates a working LS path from a broken one. With
``CTRL.ls_en`` held low in a scratch copy of the bench, every output of both
runs missed its bound by 1.6 dB to 3.6 dB, and subcarrier 7 stayed exchanged.
With the design as it stands the outputs pass by 0.8 dB (QPSK) and 1.4 dB
(BPSK) or more. With the blind update off the figures were the same within
0.1 dB, because at the reset step s = 10 the blind update moves a tap by much
less than one step of its FIR copy between LS loads. The blind arithmetic is
checked exactly by the ``blind`` run instead.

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
       After the warm-up ``SWEEP_COUNT`` must equal the pilots sent and
       ``SOLVE_COUNT`` a quarter of them. Over 64 further pilot intervals
       ``SWEEP_COUNT`` must rise by 64 and ``SOLVE_COUNT`` by 16 in every
       partition, with no discards and no grid faults. At the end the LS area
       of every partition must hold the model's solution of the 72nd pilot,
       bit for bit, which checks the records, the sliding sums and the solver
       together. Prints the throughput and latency figures and the window of
       the sustained load.
     - R2-1, DR-3, DR-4
   * - ``registers``
     - Reset values, field widths, read-only and unmapped addresses (top,
       partition words, partitions 9 to 15), one value per partition with
       every other register of the partition left at its reset value, and tap
       word access: the shared staging of ``TAP_I``, both tap areas, sign
       extension, start taps after reset, and in every partition a working
       word and its LS word with different values.
     -
   * - ``datapath``
     - Random taps in two partitions, taps near unit gain in a third (outputs
       around both saturation limits), sample delays in three, gaps in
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
   * - ``bist_traffic``
     - After ``bist`` in its run. BIST with samples in every cycle while
       partitions hold written taps, write taps in BIST, revert back to back,
       solve a snapshot and load a solution, each symbol checked on the FIR
       copies held at the start of BIST. Then a second BIST that begins while
       the start taps of the first one's end are written (see BIST in
       traffic).
     - R2-4
   * - ``bist_status``
     - After ``bist_traffic`` in its run. ``BIST_STATUS`` holds the planted
       fault map until the next start, reads 0x00000001 in every read while
       that run is busy and 0x00000002 after it, and a second start in
       mid-run is ignored.
     -
   * - ``resets``
     - Requests held through ``rst_n`` (a read returns the value after the
       reset, a write takes effect), reads in flight at ``rst_n``, ``rst_n``
       after ``reg_ack`` rose (``reg_ack`` stays high, no second acknowledge),
       ``rst_reg_n`` in mid-access at six offsets with an access in the first
       register cycle after it (its own data, never the old one's), both resets
       together, and an access in the first cycle after each reset ends. The
       samples keep flowing and are checked through ``rst_reg_n`` and around
       each ``rst_n``. ``sym_valid`` must be low from the fifth rising edge
       after ``rst_n`` falls (the reset tree's four cycles and the output
       register). Last, ``rst_n`` falls with ``test_mode`` high, where the reset
       comes straight from the pin: ``sym_valid`` must be low after the first
       rising edge, and the top and partition registers must hold their reset
       values afterwards.
     - DR-5, R2-2
   * - ``taps``
     - Tap writes and read-backs in all partitions while the blind update runs
       on every symbol: a read must differ from the write by no more than the
       blind steps since, and some must differ. Then revert threshold crossings
       at every phase of the solve cycle with ``force_ls``: afterwards
       ``REVERT_COUNT`` and ``SOLVE_COUNT`` are non-zero in every partition, the
       working taps equal the last LS solution, and the FIR copies match them
       (every symbol). A threshold crossing with the blind update running on
       every symbol and no LS load pending must still revert. Last,
       ``PIVOT_LEVEL`` at its largest value must discard every solution over 8
       pilots, and back at 0 the next solutions must be accepted.
     - DR-6
   * - ``pilot_faults``
     - Start taps held, blind update off, far-end sequences at a random phase,
       carrier offsets of both signs. All partitions lock by the 35th pilot,
       and ``SWEEP_COUNT`` shows that each locked at the model's pilot. Then
       ``force_ls`` is set, and they keep lock through an early, a doubled and a
       missing strobe, count no grid fault, the top's counters match the
       bench's model, and the LS area holds the model's solution, whose
       references come from the tracked phase. The far end then moves its
       pilots by 23 symbols: one grid move, exactly one grid fault per
       partition, and lock again. Every symbol and marker is checked.
     - DR-1, DR-4, R2-6
   * - ``converge_bpsk``
     - DP-BPSK through the channel with the default settings. At the end every
       partition is locked with a full window and an LS solution loaded, the
       exchanged channel shows ``STATUS.swapped``, symbol errors stay under
       0.5% in all and 2% on any output, each output meets its SNR bound, and
       the output power of every 64-symbol window is within 1.5 dB of its mean
       and within 3 dB of 254^2. Then ``CTRL.ls_en`` falls, and no partition
       may stay locked or keep a full window.
     - DR-1, DR-2, R2-3, R2-5
   * - ``converge_qpsk``
     - As ``converge_bpsk`` with DP-QPSK, ``MODULUS`` 4032 and ``CTRL.qpsk``.
       After the first lock ``rst_n`` is pulsed in mid-traffic, timed to reach
       the partitions in a sweep, and the group must lock and converge again.
     - DR-1, DR-2, DR-4, R2-3
   * - ``blind``
     - FIR copies held on the start taps, LS off, and in each partition its own
       ``MODULUS`` (0 to 65535), mean shift (0 to 15) and blind step (0 to 15),
       with a sample delay in two. Full-scale random samples, samples with
       gaps, then a constant stream that drives the errors and the taps into
       saturation. The bench steps the CMA error, running mean, error level
       and blind update (datapath and tap control sections) on every symbol,
       and at the end ``ERROR_LEVEL`` and every working tap must equal its
       model exactly, with some taps saturated.
     - DR-7 (error formula)
   * - ``orthogonal``
     - The BPSK channel with changed inputs. Partitions 0 and 1 get X on both
       inputs and 3 and 4 Y on both, so both outputs match one sequence.
       Partitions 2 and 6 have a silent Y input and 5 and 7 a silent X input,
       so one output matches and the other shows no pilot. After 85 pilots
       only the first four may have restarted a row, because the others must
       wait 64 pilots after a match. At the end every partition shows
       ``STATUS.swapped`` without lock, and the rebuilt row equals -conj and
       conj of the other row, written before with -1.0 among its values,
       exactly. The FIR copies are held, so every symbol is checked.
     - R2-3
   * - ``error_peak``
     - Release 1.1. FIR copies on the start taps, so every symbol is checked.
       Full-scale and then small samples leave every partition with a peak
       above its level. A restart keeps the peak, and a write of
       ``ERROR_PEAK`` clears the peak of its own partition alone. Then writes
       and reads of one partition meet a strictly rising level at eleven
       offsets, and a write that meets a new peak must win (see Release 1.1).
     -

Run times
'''''''''

Each run alone, one after the other, on the shared machine under load. The
simulator's times are with its build cached after the first run.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator (s)
     - simulator (s)
   * - ``workload``
     - 2.3
     - 1.5
   * - ``registers``
     - 1.4
     - 0.8
   * - ``datapath``
     - 0.7
     - 0.4
   * - ``bist``
     - 0.9
     - 0.2
   * - ``resets``
     - 0.9
     - 0.4
   * - ``taps``
     - 3.9
     - 1.0
   * - ``pilot_faults``
     - 1.7
     - 0.5
   * - ``converge_bpsk``
     - 1.8
     - 0.6
   * - ``converge_qpsk``
     - 1.6
     - 0.7
   * - ``blind``
     - 1.2
     - 0.3
   * - ``orthogonal``
     - 2.4
     - 0.5
   * - all
     - 18.7
     - 6.7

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
     - the sustained window for the power analysis, 14,522.9 ns to 18,342.4 ns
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
       doubled strobes, grid move), ``workload`` (exact LS solution after the
       window has slid)
   * - DR-5
     - ``resets``
   * - DR-6
     - ``taps``
   * - DR-7
     - ``blind`` (the error and its modulus, exactly), ``converge_bpsk``,
       ``converge_qpsk`` (output power across LS loads, see below)
   * - R2-1
     - ``workload``
   * - R2-2
     - ``resets``
   * - R2-3
     - convergence runs (one exchanged channel), ``orthogonal`` (both outputs
       on one sequence, each way)
   * - R2-4
     - ``bist``, ``bist_traffic`` (start taps after BIST in traffic, and
       after a BIST that cut them)
   * - R2-5
     - convergence runs (lock under carrier offset)
   * - R2-6
     - ``pilot_faults``

Mutants
^^^^^^^

The sign-off check draws 30 mutants over all modules and 20 more in control
logic, and the benches must catch 26 and 14 of them. At the partition level a
mutant changes every instance, and at the group level it changes one instance
or the top. We first ran it with the nine runs that passed at ``TAPS`` = 3, and
answered every survivor with a sharper check or a new run.

.. list-table::
   :header-rows: 1

   * - level
     - all, first
     - control, first
     - all, now
     - control, now
   * - ``subcarrier_eq``
     - 20 of 30
     - 13 of 20
     - 28 of 30
     - 17 of 20
   * - ``eq_group``
     - 19 of 30
     - 13 of 20
     - 26 of 30
     - 17 of 20

The checks that were added, with the mutants they catch:

.. list-table::
   :header-rows: 1

   * - check
     - run
     - mutants caught
   * - LS area equal to the model's solution, sweeps and solves equal to
       the pilots sent
     - ``workload``, ``pilot_faults``
     - old product bit of the correlation engine, reciprocal valid, pivot
       load, a lane bit, a data bit and a column clock gate of the solver,
       the acquisition's commit
   * - exact error level and blind taps
     - ``blind``
     - error saturation, mean reset, mean shift bit, blind product bit,
       blind word decode
   * - orthogonal restart, swapped status, 64-pilot wait
     - ``orthogonal``
     - swapped status from ``orth_req``, orthogonal sequence length, wait
       count
   * - ``ls_en`` falling empties the window
     - ``converge_bpsk``
     - abort on a falling enable
   * - sweeps from the model's lock pilot
     - ``pilot_faults``
     - record at the lock pilot
   * - ``sym_valid`` low from the fifth edge, reset in ``test_mode``
     - ``resets``
     - output port register reset, ``test_mode`` reset path
   * - writes leave other registers alone, working and LS word per partition
     - ``registers``
     - ``PIVOT_LEVEL`` decode, tap word address bit 4
   * - revert with the blind update running
     - ``taps``
     - revert missing from the wanted sequences
   * - after the power window, a restart and four more pilots give one solve,
       and the LS area equals the model's solution of that four-record snapshot
     - ``workload``
     - solver ``take_first`` stuck at 0 (block exponents kept from the full
       window before)

The survivors that remain, and why no test reaches them:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - reason
   * - ``subcarrier_eq``
     - FIR low clamp, bit 4 of the value inverted in the compare
     - Equivalent. For no 16-bit value does flipping bit 4 move it across
       -512 (checked over all 65,536 values).
   * - ``subcarrier_eq``
     - solver ``skip`` loses its reset
     - ``skip`` is set only by a snapshot that begins while a solve runs. At
       ``TAPS`` = 2 a solve ends long before the next snapshot, so it is never
       set when a reset comes, and the run starts from zeros.
   * - ``subcarrier_eq``
     - saturated frequency value stuck
     - Reached only when the frequency register saturates, at half a turn
       per pilot interval, far outside the pilot section's range.
   * - ``subcarrier_eq``, ``eq_group``
     - solver stall on a busy word: the whole check, and its scale term
     - Equivalent at the ports, not proved. The order of the solver's
       operations and their waits depend on ``TAPS`` alone, and an abort, a
       failed pivot or a reset empties the pipeline. In that schedule the
       word check holds only in the last one or two steps, while the scale
       operation of a row waits for the reciprocal of its pivot, which came
       from the same update of that row that wrote the word. The reciprocal
       arrives after the update's last write, so the check never delays an
       operation by itself, and the writer it finds is never a scale
       operation. An instrumented copy of the solver showed this in every
       solve of its unit test at ``TAPS`` = 2, 3 and 4, and the unit test
       checks the length of every solve against the model's schedule. Each
       mutated solver also ran beside the original for 20 million cycles at
       each ``TAPS``, with random snapshots, gaps, overlaps, aborts, failed
       pivots and resets, and no output differed. The instrumented copy and
       the side-by-side runs were made outside the repository and are not
       kept. The equivalence checker, run on the solver from reset, gave no
       answer in 77 minutes, nor on a caught mutant of the same unit.
   * - ``subcarrier_eq``
     - clock gate enable of factor 0 inverted
     - Equivalent at the ports, not proved. A step's U row starts at column
       step + 1, so factor register 0 never holds a U value. It takes the
       solved P_Y tap of row 0, which is the last operation of a solve, and
       the output reads it after that. The mutant also loads it at every
       scale operation, always before that last write. The lanes take it with
       the scale operations of step 0 and the start operations of row 0, which
       do not use it. The same side-by-side run showed no difference, and the
       equivalence checker again gave no answer.
   * - ``eq_group``
     - normalization of S, constant -1 changed for the I part of Y
     - Equivalent. Each differential product is turned so that its real part
       is not negative, so the I part of S never is.
   * - ``eq_group``
     - solver row index bit 2 stuck at 0
     - Equivalent at ``TAPS`` = 2, where the rows are 0 to 3.
   * - ``eq_group``
     - tap SRAM read enable stuck at 1
     - Equivalent. The extra reads are never used.
   * - ``eq_group``
     - symbol gather valid loses its reset
     - Equivalent at the ports. The output port register is reset in the
       same cycles, and the gather stage holds the partitions' low valid
       before the reset ends.
   * - ``eq_group``
     - solver accepts a snapshot while solving
     - A snapshot never begins during a solve at ``TAPS`` = 2 (see ``skip``).
   * - ``eq_group``
     - S of output X not cleared at a new acquisition
     - Its old value decays by 7/8 a pilot and is under 3% of itself at the
       earliest lock, which changed no frequency estimate. The simulator,
       which starts from unknown values, catches it in ``pilot_faults``.

Release 1.3
'''''''''''

The 1.2 release draws left 12 survivors, five at the partition and seven at
the group. Each was applied by hand to the instance that the draw named and
run through every run of the bench. Two are now caught:

.. list-table::
   :header-rows: 1

   * - check
     - run
     - mutant caught
   * - a carrier phase that steps by 120 degrees at two pilots after lock,
       with both loop gains at 0, drives both frequencies of every partition
       to their limit, and the LS area must equal the model's solution of the
       snapshot at pilot 40 (the case ``freq_limit``)
     - ``pilot_faults``
     - the saturated frequency value stuck (LS words 20 to 23 differ in all
       eight partitions)
   * - partitions in pairs on one subcarrier's samples, at an eighth of the
       amplitude after the grid move, must end with equal LS areas
     - ``pilot_faults``
     - S of output X not cleared at a new acquisition, in ``u_sc3`` (and
       ``u_sc6``; the same change in ``u_sc0`` is not caught)

The other ten stay, for the reasons of the table above: the FIR clamp's bit
4, ``skip`` and ``accepting`` (no snapshot begins during a solve), the
solver's busy-word stalls and scale term, the factor-0 enable, the row index
bit, the tap SRAM read enable, the normalization constant and the gather's
valid reset (shown only by a one-cycle core reset, which the interface
does not allow). ``skip`` without its reset is seen from a random power-up
state (``workload`` failed in four partitions with Verilator's random
reset), but sign-off's bench judges nothing before reset has acted.

The ``lock_lost`` test runs after ``error_peak`` in one run
(``+test=error_peak+lock_lost``, with both resets between the two), since a
bench has twelve runs at most. Partition n turns its LS path on just before
pilot 2n + 1, so the partitions lock one at a time, and each one's ``STATUS``
read is aligned to its lock one clk cycle further along, so that partition
5's read meets the last cycle with ``locked`` low. The test checks the bit
after reset and after a write, the first read at lock, the read that meets a
low cycle, a read with ``locked`` high, a write of ones, a loss and relock
between reads (at least 1.6 us) with a ``STATUS`` write between, two losses
between reads, ``rst_reg_n`` alone with a read in flight and a read in the
first register cycle after it, and ``rst_n`` alone with a read held through
it (replayed, returns 1) and a read in the first register cycle after it.
The ``registers`` run now reads 0x80 from ``STATUS`` after reset. Each check
was seen to fail on a broken copy of ``sc_regs`` (the clear winning over a
low cycle, clear on write, not sticky, toggling, a reset branch, ``rst_reg_n``
resetting the partitions) and passes on the RTL. Dropping ``rst_n`` or
``tap_finish`` from the read decode passes every run, since neither shows at
the ports in a legal sequence; equivalence covers them (design review,
DR-19). The unit test ``regs_lock`` checks ``sc_regs`` alone against a cycle
model, these qualifiers among its cases, and fails on each of ten broken
copies.

The 12 runs take 17.0 s of CPU against 14.1 s for the 1.2 bench
(``pilot_faults`` from about 1.0 s to 2.2 s).

BIST in traffic
^^^^^^^^^^^^^^^

``bist_traffic`` and ``bist_status`` run after ``bist`` in one run
(``+test=bist+bist_traffic+bist_status``, with both resets between tests),
since a bench has twelve runs at most. The samples flow in every cycle, the
blind update is off, and the partitions other than those in the table stay
on their start taps with ``CTRL`` = 0x05, so every symbol of every
partition is checked through each BIST run.

The bench does not see the cycle in which the macros pass to BIST. BIST
cannot begin before the start is raised and has begun before its
acknowledge, and it lasts 1,288 cycles from its start pulse. Symbols are
therefore checked on the copies held from before the raise until 1,250
cycles after it, and on the start taps once ``STATUS.init_busy`` has cleared
after BIST.

In the first BIST run four partitions are at work:

.. list-table::
   :header-rows: 1

   * - partition
     - before BIST
     - in BIST
     - checked
   * - 0
     - random working taps
     - at about the 200th command, working word 7 written with 1.0 - 1.0j
       (``TAP_I`` then ``TAP_Q``), an LS word written, word 7 read
     - every symbol on the taps written before BIST, each tap access
       acknowledged within 8 register cycles
   * - 1
     - random LS words, ``REVERT_LEVEL`` 0 and ``HOLDOFF`` 1, so that
       reverts follow each other and copy them into the working words
     -
     - every symbol on the LS words, ``REVERT_COUNT`` unchanged between two
       reads in BIST and rising after it
   * - 2
     - ``force_ls``, ``PIVOT_LEVEL`` 0, restarted after the third pilot, so
       that its fourth pilot is the seventh
     - BIST begins between that snapshot and its solution
     - ``SOLVE_COUNT`` and ``DISCARD_COUNT`` 0 and ``SWEEP_COUNT`` 7 in
       BIST, ``SOLVE_COUNT`` 0 after it, every symbol on the start taps
   * - 3
     - ``force_ls``, ``PIVOT_LEVEL`` 0, the solution of the fourth pilot
       loaded and its working taps read back while the stream pauses
     -
     - ``SOLVE_COUNT`` 1 before and in BIST, every symbol on the read taps

The start is raised 78 cycles after partition 2's seventh pilot goes in, so
that BIST begins about 100 cycles after it. At ``TAPS`` = 2 the sweep of that
pilot ends 75 cycles after it goes in and the solution would follow 78 cycles
later, and the next pilot's sweep would end at 139 cycles. ``SWEEP_COUNT``
and ``SOLVE_COUNT`` of partition 2 tell whether BIST came in that window.

In the second part partition 0 takes new random working taps, and two BIST
runs follow each other. The register port takes the second start
round((1,301 x ``period_ns``) / 8 ns) register cycles after the first (153 at
0.941 ns), so that the second BIST begins about 12 cycles after the first one
ends, while the start taps of that end are written, one working word every two
cycles. The bench computes each symbol of partition 0 for the candidates P_m,
the start taps in working words below m and the old taps above, for m = 0 to 8.
The symbols must follow the candidates in order and never go back, and in the
second BIST they must rest on one with part of the start taps (m from 1 to 7).
The run reaches m = 6 alone and m = 5 after ``bist``.

``bist_status`` plants a fault in every partition (``BIST_INJECT`` of
partition n = 1 + 2 x (n mod 3)) and polls ``BIST_STATUS`` until busy falls:
0x46231106. With the faults removed the word keeps that value through eight
writes and 300 cycles. The next start must clear it at once: the first read
after the start and every read while busy give 0x00000001, and the last
0x00000002. A second start 600 cycles into that run must change nothing, so
the run must end within 150 cycles of the length of the first.

The unit tests follow the same rules (tap control, LS solver) and the memory
BIST unit test ``sram_bist`` checks in every cycle of a run that ``done`` and
the fail bits are low, and that a second start in mid-run leaves the run's
length at 1,288 cycles.

Each check was seen to fail. On a copy of the RTL in which tap control sees
BIST only as ``run`` held low, the solver is not held in abort and a start
leaves the fail bits, the run fails on the symbols of partitions 0, 1 and 2
in the first BIST (partition 2's X output zero), on partition 2's
``SOLVE_COUNT`` in and after BIST, on partition 1's symbols in the second
part, on the second BIST, in which partition 0's copies reach all 8
start-tap words, and in ``bist_status`` on every read while busy
(0x46231105). The tap control unit test fails on that tap control, and
``sram_bist`` on that controller. The checks that this copy passes were each
seen to fail on a copy of the present RTL with one fault:

.. list-table::
   :header-rows: 1

   * - check
     - broken copy
   * - ``REVERT_COUNT`` unchanged in BIST
     - reverts wanted and started in BIST
   * - ``REVERT_COUNT`` rising after BIST
     - tap control blocks reverts from the first BIST until ``rst_n``
   * - no revert with ``REVERT_LEVEL`` 0 (set-up)
     - no revert ever wanted
   * - ``DISCARD_COUNT`` 0 in BIST
     - an abort of a busy solver counts as a discard
   * - ``SOLVE_COUNT`` 1 of partition 3
     - ``SOLVE_COUNT`` never counts
   * - symbols of partitions 3 to 7, candidates of the second BIST
     - FIR copies read as zero while ``bist_run`` is high
   * - tap access acknowledged within 8 register cycles
     - tap accesses wait for the end of BIST (about 125 register cycles)
   * - ``BIST_STATUS`` 0x00000001 while busy in ``bist_traffic``
     - a start that leaves the done bit set
   * - ``BIST_STATUS`` held until the next start, fault map
     - fail bits cleared while the controller is idle
   * - ``BIST_STATUS`` showed busy
     - busy bit read as 0
   * - second start ignored
     - a second start restarts the march
   * - ``BIST_STATUS`` 0 after reset
     - done set by reset
   * - ``SWEEP_COUNT`` 7 in BIST
     - start raised at the pilot (offset 0); at 200 cycles the symbols fail
   * - part of the start taps held
     - second BIST 30 cycles after the first ends

The scratch copies were made outside the repository and are not kept.

The cycle counts above are those of the present design. If the latency from
a pilot to its sweep, the solve time or the length of a BIST run moves by more
than a few cycles, these checks fail rather than pass, and the offsets must
be set again.

The run ``bist+bist_traffic+bist_status`` takes 29,600 cycles, 0.6 s in
Verilator against 0.2 s for ``bist`` alone, and 0.7 s in the simulator. The 12
runs passed in both, 10.2 s together in Verilator.

Not covered here
^^^^^^^^^^^^^^^^

- The solve time of DR-3 is not visible at the ports. The workload run shows
  only that every fourth pilot gives a solution, and the LS solver's unit test
  checks the cycle count.
- DR-7's climb after an LS load cannot show at the ports with the reset step
  s = 10, because the blind update then moves no FIR copy within one LS
  period. The power check of the convergence runs would pass with a wrong
  modulus. The equilibrium rests on the ``blind`` run's exact check of the
  error and on the datapath's unit tests.
- The pivot check of the solver is seen only at its extremes (every solution
  discarded, none discarded).
- Only one exact LS check sees a snapshot smaller than the one before it (the
  restart at the end of the ``workload`` run).
- The convergence runs check quality against bounds, not bit for bit, because
  the bench has no model of the closed loop of blind update, LS loads and
  pilot decisions.
- ``sym_data`` and ``sym_pilot`` are not checked while ``sym_valid`` is low,
  because the interface leaves them meaningless then.
- Scan shift and ``test_mode`` are held low. The scan chains are tested by the
  scan shift simulation.
- A BIST start held through ``rst_n`` reaches the partitions 27 cycles after
  they leave reset, after the start taps (16 cycles), so at the ports only a
  second BIST cuts the start taps. A register write or a blind update in
  flight in the cycle in which the macros pass to BIST, and a tap access
  pending when BIST ends, cannot be timed from the ports. The tap control
  unit test covers these.
- No run ends BIST with ``CTRL.hold_fir`` high, and none checks ``STATUS``
  [5] after a swap or orthogonal request during BIST.

``ERROR_PEAK``
^^^^^^^^^^^^^^

``ERROR_PEAK`` (partition word 0x011) has a unit test and bench checks of its
own, which ``make unit`` and the bench run ``error_peak+lock_lost`` run. The
bench has 12 runs, the most that sign-off runs for one bench, so a further
check must go into one of them.

Unit test ``regs_peak``
'''''''''''''''''''''''

``tests/unit/regs_peak`` runs ``sc_regs`` alone against a cycle model in the
testbench that holds every plain word and the peak. The inputs are set after a
falling edge of ``clk``, and ``cfg_ready``, ``cfg_rdata`` and every control
output are checked at the next one. In order, it covers:

- every word at its reset value, with ``ERROR_PEAK`` read in the first cycle
  after ``rst_n``
- the peak following a rising level one cycle behind, and holding while the
  level falls and climbs again below it
- a clear by a write of any value (0, all ones, 0x00003FFF, 0x80000001), after
  which the peak reads 0 once and then follows the level
- a write that meets a higher level in the same cycle. The write wins, the
  next read gives 0 and the one after it the level of the next cycle, and the
  level of the write's own cycle is never taken.
- a read that meets a rising level, a rise of one among them. It returns the
  value held before the edge.
- bits [31:14] reading zero, also while the level's bits [19:14] are driven
  (the peak's low bits are not checked then)
- writes to the one-bit address neighbours of 0x011 and to other words,
  which leave the peak alone
- ``rst_n`` in mid-traffic, a read and a write in the first cycle after it,
  and a write during ``rst_n``, which must not be taken
- a random phase of about 6,000 cycles with random levels, status and events,
  requests in 60% of the cycles (30% of them writes, about a third of them to
  ``ERROR_PEAK``) and an ``rst_n`` about every 500 cycles. The test fails
  unless at least one write and one read met a rising level.

In the release 1.1 run it passed in 6,311 cycles, with 1,064 ``ERROR_PEAK`` reads,
399 clears, 82 writes and 264 reads that met a rising level, and 16 resets.
With the order reversed in a scratch copy of ``sc_regs`` (the level wins over a
write) it failed at the first write against a rising level.

Run ``error_peak``
''''''''''''''''''

The FIR copies stay on the start taps, so every symbol is checked as in the
other runs.

- 200 full-scale random symbols and then 100 small ones leave every partition
  with a level above 0 and a peak above the level. The stream then stops, so
  both hold still.
- ``CTRL.restart`` of partition 4 zeroes its ``ERROR_LEVEL`` and keeps its
  ``ERROR_PEAK``.
- Each partition in turn is written with a different value (all ones, 0,
  0x00003FFF, 0xFFFFC000, 0x55555555, 0xAAAAAAAA, 1, 0x80000000). After each
  write all eight peaks are read. The partitions written so far give their held
  level, the others their own peak, and the written partition's
  ``ERROR_LEVEL`` is unchanged.
- A sweep on partition 5, in which an access meets a rising level.

Each trial of the sweep restarts the partition, so that its level starts from
0, and clears the peak. It then waits for a ``clk_reg`` edge at a usable phase
of ``clk``, one at which each of the next ten register edges comes after as
many ``clk`` edges as it would at a quarter period, and none within 2% of a
period of a ``clk`` edge. The access is raised so that the register edge six
cycles later takes it. 40 symbols of constant full-scale samples, which drive
the level up strictly, start a set offset of ``clk`` cycles after the first
``clk`` edge that follows the chosen register edge. The access therefore meets
the level at a point set by the offset alone. For each offset from 5 to 15 one
trial reads ``ERROR_LEVEL``, which gives the level met, and another writes
``ERROR_PEAK`` and reads the peak once the level has passed its top.

A larger offset starts the samples later, so the access meets an earlier
level. The levels read must rise, offset by offset, to a single top met at an
offset from 6 to 13, and fall on its other side. The peak after each write must
then be as follows:

- A write that meets the rising level ends at the top.
- A write that meets the top itself, a new peak, must win. The peak then takes
  the level of the next edge, which is the level read at the next lower offset,
  below the top.
- A write on the falling side ends at the level of the next edge (at offset 5,
  which has no lower neighbour, below the level met).

In the present design the top is 7,565 and is met at offset 10. With the
order of ``sc_regs`` reversed as for the unit test, the run failed with one
error, at the write that met the top (7,565 read, 7,093 expected). The
scratch copies were made outside the repository and are not kept.

Checks added to other runs
''''''''''''''''''''''''''

- ``workload``. The generator also writes ``workload_levels.hex``, the
  reference model's ``ERROR_LEVEL`` and ``ERROR_PEAK`` of every partition
  after each symbol (from ``eqmodel.cma_error`` and ``eqmodel.error_peak``,
  with the restart zeroing the level but not the peak), and
  ``workload_limits.hex``, the 4,610 symbols sent before the restart. At each
  of the three stream stops (after the warm-up, after the sustained window and
  after the restart) both words of all eight partitions must equal the table,
  and the run fails if the symbols sent before the restart differ from the
  model's count. During the warm-up the partitions' ``ERROR_PEAK`` words are
  read in turn while the samples flow, up to 100 symbols before its end. The
  bench does not know the ``clk`` edge that takes such a read, so the value
  must equal the model's peak after one of the symbol counts seen between the
  request and the end of the access.
- ``registers``. ``ERROR_PEAK`` reads 0 after reset in every partition, and
  again after a write of all ones to partition 3 with no symbols since reset.
  The check of an unmapped partition word moved from 0x011 to 0x012.
- ``resets``. Full-scale and then small samples leave every peak above its
  level, and the samples keep flowing through each reset. ``rst_reg_n`` falls
  with a read of partition 1's peak in flight, and a read in the first register
  cycle after it must return the peak from before. After a second
  ``rst_reg_n``, a write to partition 6 in the first register cycle lowers
  that peak below its old value but not below the level read after the write,
  and the seven other peaks are unchanged by both resets. ``rst_n`` alone, with
  a read of partition 2's peak in the first register cycle after it, gives 0. A
  second ``rst_n`` with a write to partition 5 in the first register cycle
  after it is acknowledged, and every peak reads 0. After 200 full-scale
  symbols every peak is at least the level read just before it, and that level
  is above 0.

Results
'''''''

In release 1.1 all 12 runs passed under Verilator, one after the other.
``error_peak`` took 0.8 s and all of them 18.7 s. The ``workload`` run now
takes 34,401 cycles against 32,233, because of the reads in the warm-up, and
its sustained window moves to 15,546.7 ns to 19,366.3 ns, with the same
length. The run times, figures and mutant counts in the sections above are
those of release 1.0.1. The simulator's run times were not measured for
release 1.1.

Limits
''''''

- The sweep takes it that a read and a write raised at the same phase are
  taken at the same ``clk`` edge, and says so in a comment. The ports give no
  way to see that edge. If the write were taken one edge away from the read,
  the expected peaks would be one step off, and the run would fail, not pass.
- The offsets are set for the present latency from the samples to the level.
  The top must be met at an offset from 6 to 13 and is met at 10, so a change
  of that latency by more than about four cycles fails the run, and the
  offsets must then be set again.
- In the ``workload`` run the full-scale samples drive every level close to its
  largest value of 8,192. After about 100 symbols the peaks stand at 7,962 to
  8,155 and at the restart at 8,176 to 8,190, so they barely move after the
  first 100 symbols. The reads in the stream are therefore made in the warm-up
  only, and the later stops check a peak that is almost constant.
- The level never passes 8,192, so its bits [19:14] can't be set from the
  ports, and a fault in how the peak treats them can't be provoked there. Only
  the unit test drives them, and it checks only that bits [31:14] of a read
  stay zero.
- A write that meets the rising side of the level ends at the top whether the
  write or the level wins. In the sweep only the trial that meets the top
  itself tells the two apart. The unit test checks the order directly.
