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
reciprocal unit.

The solver works in block floating point with 18-bit parts. The snapshot is
stored as it arrives, and when the solve first reads an entry it shifts it by
one exponent for the whole of R and one for each right-hand side, so that the
largest part fills the word. The solution needs about 12 significant bits
(the FIR copies of the taps keep 10), and 18-bit parts give about 6e-4 against
a float64 solve (see Accuracy).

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
     - the correlation clear, or high throughout BIST: drops all work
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

Every stored value and every multiplier operand is a complex number with
two's complement parts. The diagonal entries are real and keep no imaginary
part.

.. list-table::
   :header-rows: 1

   * - value
     - bits
     - format
     - taken from
   * - R as stored
     - 18
     - integer, units of R
     - snapshot, saturated
   * - P as stored
     - 20
     - integer, units of P
     - snapshot, saturated
   * - B (R and its Schur complements), pivots D
     - 18
     - integer, units of R x 2^a
     - R << a, lane results
   * - z (forward result of P_X or P_Y)
     - 18
     - integer, units of P x 2^b
     - P << b, lane results
   * - U = B / D
     - 18
     - Q4.14
     - scale ops
   * - y = z / D, w
     - 18
     - Q7.11, units of the tap value w
     - scale and term ops
   * - reciprocal mantissa
     - 17, unsigned
     - 2^32 / (D << L)
     - reciprocal unit
   * - tap word part
     - 23
     - w x 2^18
     - w << 7, saturated

The entries of a full window are exact integers with parts of R up to 2^17
and of P below 2^19 (see the correlation engine), so the stored values are
exact. Only a value of exactly 2^17, which needs both elements at -32 - 32j in
all 64 regressors, saturates by one.

The exponent a is the largest left shift that keeps every part of R inside
18 bits, taken from the OR of the one's complement magnitudes of all parts of
R (0 to 17). The exponent b of each right-hand side keeps its parts inside 17
bits, leaving one bit for the growth of the forward substitution (-3 to 16).
A negative b shifts right and rounds down. For a positive definite R the
largest part is the largest diagonal entry, and the Schur complements never
exceed it.

y and w are kept in the units of the output, with room for parts of w up to
64 against 16 in the tap word, so a solution with taps that the tap word
cannot hold is saturated part by part as it leaves, as before.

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
   * - scale, R columns
     - U = (B x M + 2^(s-1)) >> s, s = 18 - L
     - nearest, ties up
   * - scale, column P_X or P_Y
     - y = (z x M + 2^(s-1)) >> s, s = 21 - L - a + b
     - nearest, ties up
   * - update
     - ((B << 14) + 2^13 - conj(U) B') >> 14
     - nearest, ties up
   * - start
     - acc = (y << 14) + 2^13
     -
   * - term
     - acc = acc - U w, and w = acc >> 14 after the last term
     - nearest, ties up

M and L are the mantissa and leading zeros of the reciprocal of D (see
Reciprocal). For s < 0 the scale op saturates any product but zero, and for
s = 0 it gives B x M, saturated. Every result is saturated to 18 bits.
Products are exact, and the 40-bit accumulator never overflows, so the order
of the terms does not change any bit. In step 0 the operands B, B' and z are the stored values shifted by
a or b, and the pivot D_0 is taken raw at the port: its leading zeros L count
the raw value and a is added to s for the R columns (and drops out of s for
the P columns).

The scale op of the last row gives w[N - 1] = y[N - 1] directly, so the back
substitution starts at row N - 2.

Reciprocal
^^^^^^^^^^

A pivot D > 0 has L leading zeros in its 17 magnitude bits. Its normalised
value n = D << L lies in [2^16, 2^17), that is x = n / 2^16 in [1, 2). The
unit takes 2^16 / x from a table of 32 intervals of x with linear
interpolation, in two stages:

#. L and n.
#. t = n[15:11], M = S_t - ((F_t x n[10:0]) >> 11), where S_t is 2^16 / x at
   the start of the interval, lowered by half the largest error of the chord,
   and F_t is the fall of 2^16 / x across the interval, both rounded to
   integers (S_0 = 65528, F_0 = 1986).

Over every n, M is within 1.4e-4 of 2^32 / n. An error of the reciprocal
scales U and y of its row alike, so it acts as a change of the pivot alone
and costs little accuracy: a 13-bit reciprocal gave a worst error at most
1.4e-4 above that of a 17-bit one.

Pivot rule
^^^^^^^^^^

A pivot passes when it is above zero and at least ``pivot_level`` in units
of R, that is (D >> a) >= ``pivot_level`` for a pivot in units of R x 2^a.
Every pivot D_0 to D_(N-1) is checked, the first one raw when entry 0 arrives
and the others when the update that makes them is written. The first pivot
that fails stops the solve, and ``discard`` is pulsed instead of any tap
word. A negative pivot (R not positive definite, as after a corrupted sum)
therefore always discards. Because pivots are below 2^17 in units of R, a
``pivot_level`` of 2^17 or more discards every snapshot. A write of
``PIVOT_LEVEL`` during a solve may or may not apply to the pivots not yet
checked.

Schedule
^^^^^^^^

The entries are taken by ``snap_index``, so their order and gaps do not
matter, and written to the entry bank one cycle after the port. The bank
holds one row after another: R[j][j] to R[j][N-1], padded to whole words, then
P_X[j] and P_Y[j]. A word holds one entry per lane. R[0][0] is kept only in
the pivot register. The exponents are formed in the cycle after the last
entry, and the solve starts in the third cycle after ``snap_last``.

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
     - read the bank word and the factor registers
   * - 1
     - normalise the bank word in step 0, select the operands, form a + b,
       d - c, c + d
   * - 2
     - three products c (a + b), a (d - c), b (c + d), each as an 18 x 10 and
       an 18 x 9 half
   * - 3
     - one sum per part of the half products, negated as the op needs, and
       the start value or the accumulator
   * - 4
     - shift, round, saturate, write

An op that needs a result issues 5 cycles after the op that makes it. A pivot
written at the end of stage 4 serves a scale op 3 cycles later. The
normalised pivot row is copied to the column registers in stage 1 of its
scale ops. The tap words leave in 4 x ``TAPS`` consecutive cycles, in word
order, once the last result is written.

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
     - 78
     - 239
     - 161
   * - 3
     - 1
     - 33
     - 160
     - 224
     - 64
   * - 4
     - 2
     - 52
     - 186
     - 205
     - 19

The cycles count from the cycle of ``snap_last`` (cycle 0) to the cycle of
``sol_last``. They hold whenever entry 0 comes before ``snap_last``, which the
correlation engine's stream always gives. A discard comes 3 cycles after the
failing pivot is written, and never before cycle 4. The next snapshot starts
256 cycles after the previous one, so the solution is always written before
it begins.

Control
^^^^^^^

- ``busy`` rises in the cycle after the first entry and falls in the cycle
  after ``sol_last`` or ``discard``.
- ``abort`` ends any intake, solve or output at once. ``busy`` is low from the
  next cycle, and no ``sol_last``, ``accept`` or ``discard`` follows for that
  snapshot. An abort during the output burst leaves the words before it,
  and the word presented in its cycle, written, so the tap control takes a
  solution only with ``accept``.
- A snapshot that starts while a solve or the output runs is dropped up to and
  including its ``snap_last``, even if the solve ends before it does. It does
  not happen at the snapshot period.
- Reset leaves the solver idle, like ``abort``, and also forgets a snapshot
  that was being dropped. The entry bank, the factor registers and the
  exponents hold data only and have no reset.

Accuracy
^^^^^^^^

We compared the bit-exact model with a float64 solve of the same integer
entries, over the solutions whose taps stay inside the 23-bit word. Over 300
random snapshots per ``TAPS`` from 6-bit regressors (half channel snapshots,
half random ones with random references; amplitudes 6 to 24 LSB rms,
neighbouring samples correlated up to 0.95), the largest relative error of the
tap vector was:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - solutions inside the tap word
     - largest condition number
     - largest relative error
   * - 2
     - 276
     - 21
     - 6.1e-4
   * - 3
     - 260
     - 37
     - 6.6e-4
   * - 4
     - 246
     - 69
     - 6.8e-4

The error is set mostly by the Q7.11 format of y and w. With 16-bit parts, a
similar set of snapshots gave 2.2e-3 to 2.4e-3.

The tap word itself limits the parts of w to 16. At the LS target of the
contract (w x 2^18, so that the output magnitude is about 254 at the pilots),
regressors of about 6 LSB rms already need larger taps, and the solver
returns them saturated. The samples should therefore sit at about 10 to 14 LSB
rms. The unit test includes saturating snapshots.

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
fails. The 37 cases per ``TAPS`` cover well-conditioned channel and random
snapshots, nearly singular R, the full-scale corner, arbitrary (not positive
definite) entries, discards at the first pivot, at the smallest one and at
the last, a stream with gaps, aborts in the solve and in the output burst,
and a snapshot during a solve. Six more hold ``abort`` high for 41 cycles, as
BIST does: from the middle of the intake, where the stream stops with it,
from the solve, from the output burst, from the cycle before ``sol_last``,
which leaves no ``sol_last`` or ``accept``, and from the cycle of
``sol_last``, whose solution still counts. Each is followed by a case that
must solve normally, and the testbench checks that an abort changes no output
in its own cycle. ``gen.py`` also solves the 300 random
snapshots of Accuracy with the model and fails when the largest error is above
1e-3 or fewer than 150 solutions count. A corrupted expected word, a model
with y and w in Q10.8, a solver that takes ``abort`` one cycle late and one
that withdraws the ``sol_last`` and ``accept`` of the abort's own cycle were
each seen to fail.

Trial synthesis
^^^^^^^^^^^^^^^

The solver alone was synthesized with the settings of the partition (LVT,
SLVT and RVT cells at SS) and a 941 ps clock, before and after the change to
block floating point. Synthesis sizes every path up to the clock it is given,
so the margin was found by synthesizing again at 800 ps, which every ``TAPS``
still met.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells before
     - cells after
     - registers before
     - registers after
     - slack after, 941 ps
     - slack after, 800 ps
   * - 2
     - 13,600
     - 10,291
     - 2,100
     - 1,894
     - +4 ps
     - +1 ps
   * - 3
     - 15,034
     - 11,386
     - 2,892
     - 2,558
     - +4 ps
     - +2 ps
   * - 4
     - 25,441
     - 19,891
     - 4,403
     - 3,953
     - +2 ps
     - +3 ps

The design before the change missed 850 ps by 40 ps at ``TAPS`` = 3.
The cells split as follows after the change (bank is the entry bank, rest is
the sequencer, the read multiplexers, the exponents and the output).

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - lane each
     - reciprocal
     - bank
     - column and factor registers
     - rest
   * - 2
     - 5,738
     - 699
     - 628
     - 380
     - 2,846
   * - 3
     - 6,025
     - 704
     - 1,177
     - 532
     - 2,948
   * - 4
     - 5,326, 5,661
     - 707
     - 1,877
     - 686
     - 5,634

The solver is still above its share of the partition, about 7,000 cells at
``TAPS`` = 3. The lane's six half products take about 2,400 cells, and the
read multiplexer of the bank about 900 at ``TAPS`` = 3.
