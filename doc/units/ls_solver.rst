LS solver
~~~~~~~~~

The LS solver (``sc_ls_solver``) takes every snapshot of the correlation
entries, solves R w = P_X and R w = P_Y by an LDL^H factorization of the
Hermitian N x N matrix R (N = 2 x ``TAPS``), and writes both tap rows to the
tap control as 4 x ``TAPS`` tap words. A pivot below ``pivot_level`` discards
the solution, and nothing is written.

We factor in place. Step k scales the pivot row by 1/D_k and subtracts its
outer product from the rows below it (a right-looking factorization). The two
right-hand sides are carried as columns N and N + 1 of the same rows, so the
forward substitution comes out of the factorization. The back substitution
then needs no division, because the stored rows are scaled to a unit diagonal.
The arithmetic runs on one pipelined complex multiply-accumulate lane at
``TAPS`` = 2 and 3 and on two at ``TAPS`` = 4 (design review DR-3), with a
pipelined reciprocal unit.

Ports
^^^^^

All outputs come from registers. ``test_en`` opens the clock gates of the
entry bank and of the factor registers for scan.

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
   * - ``test_en``
     - 1
     - in
     - ``scan_en`` or ``test_mode``, for the clock gates
   * - ``snap_valid``, ``snap_index``, ``snap_data``, ``snap_last``
     - 1, 6, 48, 1
     - in
     - snapshot stream from the correlation engine, I [23:0], Q [47:24]
   * - ``pivot_level``
     - 24
     - in
     - PIVOT_LEVEL, the smallest accepted pivot in units of R
   * - ``abort``
     - 1
     - in
     - pulse, the correlation clear: drops all work
   * - ``sol_valid``, ``sol_word``, ``sol_data``
     - 1, 5, 46
     - out
     - tap word j, I [22:0], Q [45:23], value w x 2^18
   * - ``sol_last``, ``accept``
     - 1, 1
     - out
     - pulses with the last tap word
   * - ``discard``
     - 1
     - out
     - pulse, a pivot failed and the solution is dropped
   * - ``busy``
     - 1
     - out
     - a snapshot is being taken, solved or written

Tap word j = f x ``TAPS`` + k follows the contract of the tap SRAM. Row X is
the solution for P_X, with w_XX[k] = w[k] (f = 0) and w_XY[k] = w[TAPS + k]
(f = 1). Row Y is the solution for P_Y in words 2 x ``TAPS`` + k and
3 x ``TAPS`` + k. So word j is w_X[j] for j < N and w_Y[j - N] after that.

Formats
^^^^^^^

Every stored value is a complex number with two 22-bit two's complement parts.

.. list-table::
   :header-rows: 1

   * - value
     - format
     - range
     - taken from
   * - R, B (Schur complement entries), pivots D
     - Q18.4
     - +-2^17
     - R x 16, saturated
   * - P / 8, z / 8 (forward result)
     - Q18.4
     - +-2^17
     - P x 2, saturated
   * - U = B / D, y / 8, w / 8
     - Q4.18
     - +-8
     - lane results
   * - reciprocal mantissa 1/m
     - Q2.19, unsigned
     - (1, 2]
     - reciprocal unit
   * - tap word part
     - w x 2^18, 23 bits
     - +-16
     - 8 x (w / 8), saturated

The entries of a full window are exact integers, |R| <= 2^17 and |P| <= 2^19
(see the correlation engine). Only a value of exactly 2^17, which needs both
elements at -32 - 32j in all 64 regressors, saturates by one step of 1/16. P is divided
by 8 on entry, which is exact in Q18.4 and does not change w apart from the
same factor in the result. Diagonal entries are real and keep no imaginary
part.

The fraction of B matters most for small signals. With 4 fraction bits and U
in Q4.18 the result stays within 4e-4 of a float64 solve at R[j][j] down to
about 2^11 (elements of about 6 LSB rms), see Accuracy.

Algorithm
^^^^^^^^^

Column N stands for P_X and column N + 1 for P_Y. For k = 0 to N - 1:

#. The pivot D_k = B[k][k] is checked and its reciprocal formed.
#. Scale: for c = k + 1 to N + 1, U[k][c] = B[k][c] / D_k replaces B[k][c].
   The unscaled row is kept in the column registers, and U[k][j] (j < N) in
   the factor registers.
#. Update: for j = k + 1 to N - 1 and c = j to N + 1,
   B[j][c] = B[j][c] - conj(U[k][j]) B[k][c]. The diagonal update keeps the
   real part only.

After step N - 1 the rows hold U and y = z / D. The back substitution runs
for i = N - 1 down to 0 on both right-hand sides: w[i] = y[i] - sum over
k > i of U[i][k] w[k]. The terms are taken for k = N - 1 down to i + 1, so
the newest result is needed last.

.. list-table::
   :header-rows: 1

   * - op
     - result
     - rounding
   * - scale
     - (B x mantissa + 2^(s-1)) >> s, s = 22 - L
     - nearest, ties up
   * - update
     - ((B << 18) + 2^17 - conj(U) B') >> 18
     - nearest, ties up
   * - start
     - acc = (y << 18) + 2^17
     -
   * - term
     - acc = acc - U w, and w = acc >> 18 after the last term
     - nearest, ties up

Every result is saturated to 22 bits. Products are exact, and the
accumulator of the back substitution (48 bits) never overflows, so the order
of the terms does not change any bit.

Reciprocal
^^^^^^^^^^

A pivot D > 0 in Q18.4 has L leading zeros in its 21 magnitude bits. Its
normalised value n = D << L lies in [2^20, 2^21), that is m = n / 2^21 in
[0.5, 1), and 1/D = (1/m) x 2^(L - 17). The unit computes 1/m in five
stages:

#. L and n.
#. The seed s0 = round(2^9 / (0.5 + (t + 0.5) / 64)) for t = n[19:15]
   (1008 down to 516), and e0 = 2^22 - (n >> 9) s0.
#. x1 = (s0 e0) >> 15, the first Newton step.
#. e1 = (2^36 - n x1) >> 12.
#. mantissa = ((x1 << 18) + (x1 >> 6) e1 + 2^13) >> 14, the second step.

All shifts round towards minus infinity. Over every n the mantissa is within
1.3e-6 of 2^40 / n, which scales the whole pivot row by less than that.

Pivot rule
^^^^^^^^^^

A pivot passes when it is above zero and at least ``pivot_level`` x 16 in
Q18.4, which is ``pivot_level`` in units of R. Every pivot D_0 to D_(N-1) is
checked, the first one when entry 0 arrives and the others when the update
that makes them is written. The first pivot that fails stops the solve, and
``discard`` is pulsed instead of any tap word. A negative pivot (R not
positive definite, as after a corrupted sum) therefore always discards.
Because pivots saturate at 2^17 - 1/16, a ``pivot_level`` of 2^17 or more
discards every snapshot.

Schedule
^^^^^^^^

The entries are taken by ``snap_index``, so their order and gaps do not
matter, and written to the entry bank one cycle after the port. The bank
holds one row after another: R[j][j] to R[j][N-1], padded to whole words, then
P_X[j] and P_Y[j]. A word holds one entry per lane. The solve starts in the
second cycle after ``snap_last``.

A sequencer issues one group a cycle, one op per lane, in a fixed order: for
each step the scale of row k, then the update of rows k + 1 to N - 1 word by
word, and then the back substitution row by row (the two right-hand sides
side by side with two lanes, one after the other with one). A group waits
while any of its sources is still in the lane pipeline: the bank word, the
factor U[k][j] of an update, the solved w[k] of a term, or the reciprocal of
a scale. The waits depend on ``TAPS`` alone, so the cycle count is fixed.

.. list-table::
   :header-rows: 1

   * - lane stage
     - work
   * - 0 (issue)
     - read the bank word and factor registers, form a + b, d - c, c + d
   * - 1
     - three products c (a + b), a (d - c), b (c + d), each as a 22 x 12 and a
       22 x 11 half
   * - 2
     - combine, add the start value or the accumulator
   * - 3
     - shift, round, saturate, write

An op that needs a result issues 4 cycles after the op that makes it. A pivot
written at the end of stage 3 serves a scale op 6 cycles later, so a step
that is too short to cover it waits 13 cycles from one pivot to the next.
The tap words leave in 4 x ``TAPS`` consecutive cycles, in word order, once
the last result is written.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - lanes
     - entries
     - ``snap_last`` to ``sol_last``
     - ``snap_last`` to the next snapshot
     - spare
   * - 2
     - 1
     - 18
     - 81
     - 239
     - 158
   * - 3
     - 1
     - 33
     - 163
     - 224
     - 61
   * - 4
     - 2
     - 52
     - 186
     - 205
     - 19

The cycles count from the cycle of ``snap_last`` (cycle 0) to the cycle of
``sol_last``. They hold when entry 0 comes at least 5 cycles before
``snap_last``, which the correlation engine's gap-free stream always gives. A
discard comes 3 cycles after the failing pivot is written, and never before
cycle 3. The next snapshot starts 256 cycles after the previous one, so the
solution is always written before it begins.

Control
^^^^^^^

- ``busy`` rises in the cycle after the first entry and falls in the cycle
  after ``sol_last`` or ``discard``.
- ``abort`` ends any intake, solve or output at once. ``busy`` is low from the
  next cycle, and no ``sol_last``, ``accept`` or ``discard`` follows for that
  snapshot. An abort during the output burst leaves the words before it
  written, so the tap control takes a solution only with ``accept``.
- A snapshot that starts while a solve or the output runs is dropped up to and
  including its ``snap_last``, even if the solve ends before it does. It does
  not happen at the snapshot period.
- Reset leaves the solver idle, like ``abort``, and also forgets a snapshot
  that was being dropped. The entry bank and factor registers hold data only
  and have no reset.

Accuracy
^^^^^^^^

We compared the bit-exact model with a float64 solve of the same integer
entries, over the solutions whose taps stay inside the 23-bit word. Over 300
random snapshots per ``TAPS`` from 6-bit regressors (amplitudes 6 to 24 LSB
rms, neighbouring samples correlated up to 0.95, condition numbers up to 11,
27 and 44 at ``TAPS`` = 2, 3 and 4), the largest relative error of the tap
vector was 1.2e-4, 2.2e-4 and 3.6e-4. The unit test's channel snapshots stay
below 2e-4.

The tap word itself limits the solution to |w| < 16. At the LS target of the
contract (w x 2^18, so that |z| is about 254 at the pilots), regressors of
about 6 LSB rms already need larger taps, and the solver returns them
saturated. The unit test includes such snapshots.

Verification
^^^^^^^^^^^^

The bit-exact model is ``model/eqmodel/ls_solver.py``. It also holds the
float64 reference and a model of the sequencer that gives the cycle count of
every case.

The unit test in ``tests/unit/ls_solver`` drives the RTL with snapshot streams
and compares every tap word bit for bit, the word order, ``sol_last`` and
``accept``, ``busy`` in every cycle, and the cycle of ``sol_last`` or
``discard``. ``gen.py FOLDER --taps T`` writes the vectors, and the testbench
(parameter ``TAPS``, plusarg ``+vectors=FOLDER``) ends with ``BENCH PASS`` or
fails. The 30 cases per ``TAPS`` cover well-conditioned channel and random
snapshots, nearly singular R, the full-scale corner, arbitrary (not positive
definite) entries, discards at the first pivot, at the smallest one and at
the last, a stream with gaps, aborts in the solve and in the output burst,
and a snapshot during a solve. A corrupted expected word was seen to fail the
test.

Trial synthesis
^^^^^^^^^^^^^^^

The solver alone was synthesized with the RVT cells at SS and a 941 ps clock.
Cells, registers and slack are from a flat run, and the split from a run with
the three modules kept apart.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - registers
     - worst slack
     - lane each
     - reciprocal
     - rest
   * - 3
     - 17,571
     - 2,885
     - +7 ps
     - 9,621
     - 3,000
     - 4,854
   * - 4
     - 30,127
     - 4,395
     - -6 ps
     - 9,600
     - 2,650
     - 7,832

The longest path at both sizes is the product stage of a lane (a 22 x 12
half product). That stage and the sum stage both use nearly the whole period,
which is why a lane takes about 9,600 cells at 941 ps against about 5,300 with
a relaxed clock. The solver is well above the plan's share of the partition
at both sizes.
