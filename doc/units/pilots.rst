Pilots
~~~~~~

Every 64th symbol of each polarization is a BPSK pilot taken from a pseudo-random
sequence. The far end starts its sequences at any state, and only a strobe
marks the pilots, so each partition finds the sequences itself from its own
equalized pilots (design review DR-1). The pilot tracker (``sc_pilot_track``)
then runs the sequences on from their own state, tracks the carrier phase at
the pilots of each output, and hands the correlation engine one record per
pilot: the pilot's regressor and the reference d e^(j phi) of each output
(design review DR-2). The top keeps the pilot grid and forwards only markers
on it (``grp_pilot_timing``).

Pilot sequences
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - polarization
     - polynomial
     - recurrence
   * - X
     - x^7 + x^6 + 1
     - d[k] = d[k-1] xor d[k-7]
   * - Y
     - x^7 + x^3 + 1
     - d[k] = d[k-4] xor d[k-7]

Both are maximal-length sequences of period 127. Bit 0 is sent as +1 and bit 1
as -1, on I. The difference c[k] = d[k] xor d[k-1] of two neighbouring pilots
obeys the same recurrence as d, which is what acquisition looks for.

The tracker works on zh = z >>> 2 (8 bits a part) of each FIR output, with
-128 taken as -127 so that every operand can be negated in 8 bits.

Acquisition
^^^^^^^^^^^

At each pilot after the first of an acquisition, each output p gives the
differential decision c_p = 1 when Re(zh_p(k) conj(zh_p(k-1))) < 0. This needs
no carrier phase, only less than 90 degrees of rotation from one pilot to the
next. The last seven decisions of each output form its history.

A decision is a hit on a recurrence when the history is full and non-zero and
the decision equals the recurrence's prediction from the history. Each output
keeps a run of consecutive hits for each of the two recurrences, which stops
at 20 and falls to 0 on a miss. An output matches a sequence when its run
reaches 20. After every pilot the matches decide:

.. list-table::
   :header-rows: 1

   * - X output
     - Y output
     - outcome
   * - X
     - Y
     - lock
   * - Y
     - X
     - ``swap_req``, acquisition starts again
   * - X
     - X
     - ``orth_req[0]`` (Y row from X), acquisition starts again
   * - Y
     - Y
     - ``orth_req[1]`` (X row from Y), acquisition starts again
   * - either
     - none, at the 64th pilot in a row at which exactly one output matches, not
       always the same one
     - ``orth_req[0]``, acquisition starts again
   * - none, at the 64th pilot in a row at which exactly one output matches, not
       always the same one
     - either
     - ``orth_req[1]``, acquisition starts again

The last two rows are ours. Without them an output that carries no usable pilot
(for example both polarizations nearly cancelled in one row) would hold off
lock for ever. Tap control makes the row change, and the next acquisition
starts from the new taps.

The earliest lock is at the 28th pilot of an acquisition, 1.6 us: one pilot
for the first zh, seven decisions to fill the history and 20 hits.

During acquisition each output also keeps a sum S_p of the differential
products, each turned by its own decision so that its real part is never
negative: S_p <= S_p - S_p/8 + zh_p(k) conj(zh_p(k-1)) (-1)^c_p, with 20-bit
parts and an arithmetic shift. Its angle is the carrier rotation per pilot
interval, averaged over about the last eight pilots.

Lock
^^^^

At lock each output's decision history becomes the state of its sequence,
and the sign of its pilot is set to +1. The pilots are known from then on up
to one sign per output, which the phase tracker absorbs. The tracker also
starts its loops from the data:

- frequency: the angle of S_p with the lock pilot's product, in table steps
  of 1.4 degrees per pilot interval, within 63 steps either way,
- phase: the angle of zh_p at the lock pilot, in table steps.

Both angles come from one successive approximation. It starts at index 0 and
moves the index e by +h when Im(v conj(u(e))) >= 0 and by -h otherwise, with
h = 32, 16, 8, 4, 2, 1 for S_p (scaled first by the smallest right shift that
brings both parts into 8 bits) and h = 64, 32, 16, 8, 4, 2, 1 for zh_p. At a
2 MHz offset this start keeps the references of the first ten pilots after
lock within 9 degrees, against 24 degrees with the frequency started at 0.

While locked, each sequence runs on from its own state at every pilot, and
each output compares its differential decision with its sequence. A miss adds
4 to the output's mismatch count and a hit takes 1 away, down to 0. A symbol
error shows as two misses, because it enters two differential decisions. Lock
is lost when either count reaches 32, and acquisition starts again. A pilot
with a miss on either output pulses ``mismatch``.

Phase tracker
^^^^^^^^^^^^^

Each output has a second-order loop at the pilots, with a 16-bit phase and a
16-bit saturating frequency in phase units (2^16 a turn) per pilot interval.
At each locked pilot, with q = zh d and u(i) the table value for index i:

- predicted = phase + frequency,
- e = Im(q conj(u(predicted[15:8]))),
- phase = predicted + (e >>> ``phase_gain``),
- frequency = frequency + (e >>> ``freq_gain``).

u(i) is (127 cos(2 pi i / 256), 127 sin(2 pi i / 256)), rounded half up.
Because -u(i) = u(i + 128) holds in the table, a sign is applied by turning
the index. The error is about 0.77 ``|zh|`` / 63.5 times the phase error in phase
units, so at the LS output level (``|z|`` = 254, ``|zh|`` = 63.5) the proportional
gain is 0.77 at ``phase_gain`` = 0 and the integral gain 0.097 at
``freq_gain`` = 3. We recommend these two. The reset values are 4 and 8, so
the host writes 0 and 3 at bring-up. The reference follows each pilot's own
phase closely, which is what the LS cross-correlation needs, rather than
smoothing it. With ``|z|`` near full scale (about 500),
``phase_gain`` = 1 tracks better.

References and records
^^^^^^^^^^^^^^^^^^^^^^

The reference of output p is ref_p = d_p u(phase_p[15:8]), 8-bit I and Q. A
record (``rec_valid``, ``rec_regr``, ``rec_ref``) is given for every pilot
while locked, the lock pilot included and the pilot at which lock is lost
excluded. With ``force_ls`` high every pilot gives a record. Before lock, the
sequences then run free from their reset state 1111111, which only ``rst_n``
restores, and the phase is 0, so ref_p = d_p (127, 0).

Tolerated offset and linewidth
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The differential decision fails at 90 degrees of rotation per pilot interval
(64 symbols at 1.0625 GBd, 60.2 ns), which is 4.15 MHz. The LS path tolerates
a residual carrier offset of up to +-2 MHz (43 degrees per interval) and a
combined laser linewidth of up to 200 kHz (15.7 degrees rms per interval). The
figures below are from the reference model with the recommended gains, at
17 dB SNR per pilot symbol, over six seeds of 700 pilots each. None lost lock.

.. list-table::
   :header-rows: 1

   * - offset
     - linewidth
     - reference error, rms
     - lock, median and worst
   * - 0
     - 0
     - 4.6 degrees
     - 28, 28 pilots
   * - +-2 MHz
     - 0
     - 4.6 degrees
     - 28, 28 pilots
   * - +-2 MHz
     - 100 kHz
     - 5.5 degrees
     - 28, 48 pilots
   * - +-2 MHz
     - 200 kHz
     - 6.4 degrees
     - 29, 78 pilots

A reference error of 6.4 degrees rms shortens the cross-correlation by 0.6%.
At 11 dB the error at the limits grows to 15 degrees (3.4%) and lock can take
200 pilots. At 1 MHz linewidth (35 degrees rms per interval) the tracker
still locks, but its error of about 20 degrees rms costs about 6% of the
cross-correlation, which is outside the stated range.

Grid check, restart and enable
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A marker counts only with ``z_valid``. After the first marker since reset,
each marker must come on exactly the 64th valid symbol after the one before.

- A marker before that is a grid fault, and it becomes the first pilot of a
  new acquisition.
- No marker on the 64th valid symbol is a grid fault, and the next marker is
  taken as a first marker.

A grid fault pulses ``grid_fault`` and ``window_clear`` and restarts
acquisition, whether or not the tracker was locked. A ``restart`` pulse or a
falling ``enable`` also restarts acquisition and pulses ``window_clear``.
While ``enable`` is low, acquisition is held at its start and only the
free-running sequences step. Lock loss, a swap and an orthogonal restart
pulse ``window_clear`` too. Lock itself does not, so a window filled under
``force_ls`` must be cleared by a restart.

Schedule and timing
^^^^^^^^^^^^^^^^^^^

The tracker runs a fixed schedule of 41 steps after each marker on one shared
product unit (a1 b1 +- a2 b2, two 8 x 8 multipliers) and one table lookup:
four differential products, two phase errors, and four interleaved angle
searches of seven rounds. All of a pilot's results take effect together, 43
cycles after its marker. A grid fault, restart or falling ``enable`` in the
41 cycles after a marker drops that pilot, with no record and no request.

.. list-table::
   :header-rows: 1

   * - input
     - outputs
     - cycles later
   * - marker (``z_valid`` and ``z_pilot``)
     - ``rec_*``, ``swap_req``, ``orth_req``, ``mismatch``, ``locked``,
       ``window_clear`` from lock loss, swap or orthogonal restart
     - 43
   * - symbol that makes a grid fault
     - ``grid_fault``, ``window_clear``, ``locked`` low
     - 2
   * - ``restart``, falling ``enable``
     - ``window_clear``, ``locked`` low
     - 2

``rec_regr`` holds the regressor of the last marker, so it is read with
``rec_valid`` only. ``enable``, ``force_ls`` and both gains are taken with
the marker.

Pilot tracker ports
^^^^^^^^^^^^^^^^^^^

All outputs come from registers.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock, synchronous reset
   * - ``z_valid``, ``z_pilot``
     - 1
     - in
     - FIR output strobe, pilot marker
   * - ``z``
     - 40
     - in
     - FIR output, bits [20p+10c+9:20p+10c], 10-bit two's complement
   * - ``z_regr``
     - 24 x ``TAPS``
     - in
     - regressor of the symbol in ``z``
   * - ``enable``
     - 1
     - in
     - CTRL.run and CTRL.ls_en
   * - ``force_ls``
     - 1
     - in
     - CTRL.force_ls: a record at every pilot
   * - ``restart``
     - 1
     - in
     - pulse: acquisition starts again
   * - ``phase_gain``, ``freq_gain``
     - 4, 4
     - in
     - SHIFTS loop gains, right shifts of the phase error
   * - ``rec_valid``
     - 1
     - out
     - one pilot record
   * - ``rec_regr``
     - 24 x ``TAPS``
     - out
     - regressor of the pilot symbol
   * - ``rec_ref``
     - 32
     - out
     - references, X I [7:0], X Q [15:8], Y I [23:16], Y Q [31:24]
   * - ``locked``
     - 1
     - out
     - both sequences locked
   * - ``swap_req``
     - 1
     - out
     - pulse: exchange the X and Y tap rows
   * - ``orth_req``
     - 2
     - out
     - pulse: [0] Y row from X, [1] X row from Y
   * - ``window_clear``
     - 1
     - out
     - pulse: clear the correlation window
   * - ``grid_fault``
     - 1
     - out
     - pulse: marker interval other than 64 valid symbols
   * - ``mismatch``
     - 1
     - out
     - pulse: a locked pilot with a miss

Pilot timing
^^^^^^^^^^^^

The top keeps one 64-symbol grid for the group from the incoming strobes and
sends its own marker to all eight partitions as their ``smp_pilot``. A strobe
counts only with ``smp_valid``, and symbols are counted in valid cycles. The
first strobe after reset sets the grid. From then on the marker goes out at
every grid point, whether or not a strobe came with it, and never anywhere
else. A strobe's position is the count of valid symbols since the last grid
point.

.. list-table::
   :header-rows: 1

   * - strobe at position
     - marker
     - counted
   * - 0 (the grid point)
     - yes
     -
   * - 1 to 32
     - no
     - late
   * - 33 to 63
     - no
     - early
   * - none at position 0
     - yes, filled in
     - missing

A strobe that comes late therefore counts as missing and late, and a doubled
strobe beside one on the grid counts only as early or late.

The grid moves when three strobes in a row come at one position off the grid,
in consecutive intervals (64 symbols apart), with no strobe on the grid or
anywhere else between them. The third strobe becomes the new grid point: it
is forwarded as a marker and counted as a move, not as early or late. The two
before it were counted. The partitions then see one interval that is not 64
symbols long, take it as a grid fault and acquire again.

With ``enable`` (PILOT_CTRL[0]) low the strobes are forwarded as they come,
the grid is forgotten and the counters hold. The first strobe after
``enable`` rises sets a new grid. The counters wrap at 16 bits and only
``rst_n`` clears them. The marker leaves one cycle after the strobe, in step
with the sample fan-out stage.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock, synchronous reset
   * - ``enable``
     - 1
     - in
     - PILOT_CTRL[0], grid enable
   * - ``in_valid``, ``in_pilot``
     - 1
     - in
     - ``smp_valid`` and ``smp_pilot`` from the input port register
   * - ``out_pilot``
     - 1
     - out
     - marker to the partitions, with the fan-out stage
   * - ``early_count``, ``late_count``
     - 16, 16
     - out
     - PILOT_EARLY, PILOT_LATE
   * - ``missing_count``, ``move_count``
     - 16, 16
     - out
     - PILOT_MISSING, PILOT_MOVES

Verification
^^^^^^^^^^^^

Both units are checked bit for bit against the reference model by their unit
tests. The tracker's vectors cover lock at a far-end start state drawn at
random with carrier offset, phase noise and gaps in ``z_valid``, a reset in
mid-traffic with a marker in the first cycle after it, the offset and
linewidth limits above, a polarization exchange, both outputs on one sequence
each way, an output without a pilot, early and missing markers, a far-end
sequence jump, ``force_ls`` with ``enable`` low, other gains, ``restart``
while locked and ``enable`` falling with a pilot in flight. The pilot timing
vectors cover early, doubled, late and missing strobes, strobes on invalid
cycles, an interrupted run, a grid move, ``enable`` low, and a reset in
mid-traffic.
