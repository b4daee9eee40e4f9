Datapath
~~~~~~~~

The datapath of a partition is three units in a row. The input stage
(``sc_input_stage``) forms the regressor of each symbol from the incoming
samples. The butterfly FIR (``sc_fir``) multiplies it by the working tap copies
and gives one symbol per polarization per cycle. The CMA error unit
(``sc_cma_error``) gives the blind error of each symbol, keeps the running mean
of z squared that the error needs, and keeps the running error level that tap
control compares with ``REVERT_LEVEL``.

Every unit carries a valid bit with its data, and the data is meaningless
while the valid bit is low. The regressor travels down the pipeline with its
symbol, so the error leaves the CMA error unit together with the regressor of
the same symbol, as the blind update needs.

Formats
^^^^^^^

All values are two's complement. p is the output polarization and q the input
polarization (0 = X, 1 = Y), c the part (0 = I, 1 = Q).

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - layout
     - value
   * - sample word ``in_data``
     - 48
     - sample k of polarization p at [24p + 12k + 6c +: 6], k = 0 is the earlier
     - samples s(2n) and s(2n+1) of cycle n, -32 to 31
   * - regressor ``*_regr``
     - 24 x ``TAPS``
     - element (q, k) at [(q x ``TAPS`` + k) x 12 +: 12], I in [5:0], Q in [11:6]
     - k = 0 is the newest sample
   * - tap copy ``tap_copy``
     - 80 x ``TAPS``
     - word j at [20j +: 20], I in [9:0], Q in [19:10]
     - integer / 2^8, -2.0 to 1.996
   * - symbol ``z``
     - 40
     - [20p + 10c +: 10]
     - integer / 16 in sample units at unit gain
   * - error ``err``
     - 48
     - [24p + 12c +: 12]
     - -2048 to 2047
   * - ``err_level``
     - 20
     - level in [13:0], [19:14] zero
     - 0 to 8192

Tap word j = f x ``TAPS`` + k holds position k of filter f, with f = 0 for XX
(output X, input X), 1 for XY, 2 for YX and 3 for YY. Output p therefore uses
words 2p x ``TAPS`` to 2p x ``TAPS`` + 2 x ``TAPS`` - 1, in regressor order.

Input stage
^^^^^^^^^^^

Per polarization the stage keeps the ``TAPS`` - 1 newest samples of earlier
cycles. With the two new samples they form a window of ``TAPS`` + 1 samples,
newest first, from which the regressor takes ``TAPS`` consecutive samples.
``delay_x`` and ``delay_y`` choose, per polarization, whether the window starts
at the later or the earlier new sample.

.. list-table::
   :header-rows: 1

   * - ``delay_q``
     - regressor element y_q[k] in cycle n
   * - 0
     - s_q(2n + 1 - k)
   * - 1
     - s_q(2n - k)

The history advances only in cycles with ``in_valid`` high, so a gap in the
stream does not shift the window. A reset clears the history to zero, so the
first symbols after a reset see zeros in place of the older samples. The delay
selects act from the symbol that arrives with them and never disturb the
history, so they can be changed in traffic.

``out_pilot`` is ``in_pilot`` qualified by ``in_valid``. The stage is one
register stage, and only the valid bit, the pilot bit and the history are
reset.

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
   * - ``in_valid``, ``in_pilot``
     - 1
     - in
     - samples present, pilot symbol, from the partition input port register
   * - ``in_data``
     - 48
     - in
     - sample word
   * - ``delay_x``, ``delay_y``
     - 1
     - in
     - one-sample delay per polarization (``CTRL``)
   * - ``out_valid``, ``out_pilot``
     - 1
     - out
     - regressor present, pilot symbol
   * - ``out_regr``
     - 24 x ``TAPS``
     - out
     - regressor

Butterfly FIR
^^^^^^^^^^^^^

For each output p the FIR sums plain complex products, without conjugate, and
then rounds and saturates:

- acc_p = sum over k of w_(p,X)[k] y_X[k] + w_(p,Y)[k] y_Y[k], in exact integers
- z_p = sat10((acc_p + 8) >>> 4), for I and Q alike

A tap copy of 256 (1.0) passes a sample times 16, so a unit tap maps the full
input range onto z without saturation (-32 gives -512).

The taps are read in the same cycle as the regressor. A change of
``tap_copy`` therefore applies from the symbol whose regressor is at the FIR
input in that cycle. Because ``tap_copy`` feeds the multipliers directly, it
must come straight from registers.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registers
   * - 1 products
     - 4 x ``TAPS`` complex products, each part a sum of two 10 x 6 products
     - 8 x ``TAPS`` x 17 bits
   * - 2 sums
     - balanced adder tree over 2 x ``TAPS`` terms per output part
     - 4 x 20 bits
   * - 3 round
     - add 8, drop 4 bits
     - 4 x 16 bits
   * - 4 saturate
     - clamp to -512 .. 511
     - ``out_z``, 40 bits

The regressor, valid and pilot are delayed by the same four stages, and
``out_regr`` is the regressor of ``out_z``. Only the valid and pilot bits are
reset.

.. list-table::
   :header-rows: 1

   * - quantity
     - range
     - bits
   * - product, I part (wI yI - wQ yQ)
     - -32736 to 32736
     - 17
   * - product, Q part (wI yQ + wQ yI)
     - -32704 to 32768
     - 17
   * - acc_p
     - -65472 x ``TAPS`` to 65536 x ``TAPS``
     - 20
   * - (acc_p + 8) >>> 4
     - -4092 x ``TAPS`` to 4096 x ``TAPS``
     - 16

A Q part reaches 32768 only when both of its products are 16384 (tap parts of
-512 against samples of -32), and eight such terms need the 20th bit at
``TAPS`` = 4.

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
   * - ``in_valid``, ``in_pilot``, ``in_regr``
     - 1, 1, 24 x ``TAPS``
     - in
     - from the input stage
   * - ``tap_copy``
     - 80 x ``TAPS``
     - in
     - working tap copies, from tap control's registers
   * - ``out_valid``, ``out_pilot``
     - 1
     - out
     - symbol present, pilot symbol
   * - ``out_z``
     - 40
     - out
     - symbols z_X and z_Y
   * - ``out_regr``
     - 24 x ``TAPS``
     - out
     - regressor of ``out_z``

CMA error
^^^^^^^^^

The error is the gradient term of equation (8) of "Novel Blind Equalizer for
Coherent DP-BPSK Transmission Systems: Theory and Experiment", in integers. It works on zh = z >>> 2 (8 bits a part), with R from
``MODULUS`` and k from ``SHIFTS``:

- pw = zhI^2 + zhQ^2 and dv = pw - R
- sq = (zhI^2 - zhQ^2, 2 zhI zhQ), the square of zh
- m = m + (sq >>> k) - (m >>> k), once per valid symbol, for I and Q
- e_full = 2 dv zh - m conj(zh), with the m that already holds this symbol
- e = sat12(e_full >>> 8)

So that the product stage needs two products a part, the unit forms
a = 2 dv - mI and b = 2 dv + mI in the mean stage and then computes

- e_full I = a zhI - mQ zhQ
- e_full Q = b zhQ - mQ zhI

which is the same integer as the first form.

Running mean
''''''''''''

The mean is the one recurrence of the datapath that cannot be pipelined. It
closes in one cycle per valid symbol: the mean register, an arithmetic shift
by k, a three-input 18-bit add and back, for each part. The shift of sq is
taken from the square stage's register in parallel, so it does not lengthen
the loop.

The step m -> m - (m >>> k) + (sq >>> k) never decreases when m or sq grows,
and it leaves m = sq in place. From zero, m therefore stays between the
smallest and the largest sq seen since the last reset or clear, which is
-16384 to 16384 for the I part and -32512 to 32768 for the Q part. The add
needs no saturation, and 18 bits leave a bit to spare. Because both shifts
round down, a constant sq leaves m anywhere in the 2^k-wide interval
[2^k floor(sq / 2^k), 2^k floor(sq / 2^k) + 2^k - 1].

``clear`` zeroes m and the error level at the next clock edge. The symbol whose
z was at the unit input one cycle earlier is then in the mean stage. It is not
added to m, and its error uses m = 0. The partition gives ``clear`` with every
start of taps (restart and the end of BIST), so each start begins with an
empty mean.

Error level
'''''''''''

The level follows the sum of the four error magnitudes:

- total = abs(eI_X) + abs(eQ_X) + abs(eI_Y) + abs(eQ_Y), 0 to 8192
- level = level + (total >> 4) - (level >> 4), once per valid error

By the argument above the level stays within 0 to 8192, so it is kept in 14
bits. It settles within 16 of the mean of the total, with a time constant of
16 symbols. Reset and ``clear`` set it to zero.

Pipeline
''''''''

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registers
   * - 1 squares
     - zh, zhI^2 - zhQ^2, zhI zhQ, dv
     - zh 16, sq 2 x 16, dv 18, per polarization
   * - 2 mean
     - mean update, a and b
     - m 2 x 18, a and b 2 x 19, zh 16, per polarization
   * - 3 products
     - e_full
     - 2 x 26, per polarization
   * - 4 error
     - shift by 8, clamp to -2048 .. 2047
     - ``err``, 48 bits
   * - 5 total
     - magnitudes and their sum
     - 14 bits
   * - 6 level
     - level update
     - 14 bits

``e_valid``, ``err`` and ``e_regr`` leave stage 4, so the error of a symbol
appears 4 cycles after its z, with the regressor of that symbol. The level
includes it 2 cycles later. The valid bits, m and the level are reset.
``modulus`` is read in stage 1 and ``mean_shift`` in stage 2, so a register
write reaches the symbols in flight at those stages.

.. list-table::
   :header-rows: 1

   * - quantity
     - range
     - bits
   * - zh
     - -128 to 127
     - 8
   * - dv
     - -65535 to 32768
     - 18
   * - m, I part
     - -16384 to 16384
     - 18
   * - m, Q part
     - -32512 to 32768
     - 18
   * - a, b
     - -147454 to 81920
     - 19
   * - e_full
     - magnitude below 2^25
     - 26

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
   * - ``z_valid``, ``z``, ``z_regr``
     - 1, 40, 24 x ``TAPS``
     - in
     - from the FIR
   * - ``modulus``
     - 16
     - in
     - R, unsigned (``MODULUS``)
   * - ``mean_shift``
     - 4
     - in
     - k, 0 to 15 (``SHIFTS``)
   * - ``clear``
     - 1
     - in
     - pulse, zeroes m and the level
   * - ``e_valid``, ``err``
     - 1, 48
     - out
     - error of one symbol
   * - ``e_regr``
     - 24 x ``TAPS``
     - out
     - regressor of the symbol of ``err``
   * - ``err_level``
     - 20
     - out
     - running error level

Modulus for BPSK and QPSK
'''''''''''''''''''''''''

For BPSK the equalized symbol is z = A d e^(j phi) with d = +1 or -1, so
z^2 = A^2 e^(2j phi) whatever the data. The mean settles at A^2 e^(2j phi),
m conj(z) = A^2 z, and the error becomes e = (abs(z)^2 - 2R) z. The blind update
therefore settles at abs(z)^2 = 2R, not at R. For QPSK, z^2 averages to zero, m
stays near zero and the error 2(abs(z)^2 - R) z settles at abs(z)^2 = R.

.. list-table::
   :header-rows: 1

   * - format
     - equilibrium
     - R for output level A
     - R at the LS target (abs(zh) = 63.5)
   * - BPSK
     - abs(zh)^2 = 2R
     - A^2 / 2
     - 2016 (reset value)
   * - QPSK
     - abs(zh)^2 = R
     - A^2
     - 4032

The LS target gives abs(z) = 254 at the pilots, so abs(zh) = 63.5. With these
values an LS load is not followed by a change of output power. The BPSK form
holds while the carrier phase turns slowly against the mean's memory of 2^k
symbols, because m has to follow 2 phi. At the reset k = 6 that is 64 symbols.

Latency
^^^^^^^

Cycle 0 is the cycle in which the samples of symbol n are in the partition
input port register.

.. list-table::
   :header-rows: 1

   * - point
     - cycle
   * - samples of symbol n at the input stage
     - 0
   * - regressor at the FIR input
     - 1
   * - z(n) at the FIR output
     - 5
   * - m holds z(n)
     - 7
   * - e(n) and its regressor at the CMA error output
     - 9
   * - ``err_level`` holds e(n)
     - 11

A change of ``tap_copy`` in cycle c reaches z from cycle c + 4 and the error
from cycle c + 8. That is the loop delay of the blind update, on top of tap
control's own stages.

Verification
^^^^^^^^^^^^

The reference model (``model/eqmodel``, modules ``input_stage``, ``fir`` and
``cma_error``) steps each unit cycle by cycle with the same integers, and
asserts the ranges above. Each unit has a bench (``tests/unit/input_stage``,
``fir`` and ``cma_error``) that reads input and expected vectors written by
the model and compares every output bit in every valid cycle, and the valid
bits and the level in every cycle. The vectors are made at ``TAPS`` = 2, 3 and 4 and hold random traffic
with gaps, every delay setting, full-scale samples, the largest FIR sums,
outputs at and around both saturation limits, BPSK and QPSK constellations
near the LS target, every mean shift, moduli 0 and 65535, ``clear`` in the same
cycle as a valid symbol, and a reset in mid-traffic followed by data in the
first cycle after it.
