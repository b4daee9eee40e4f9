Tap control
~~~~~~~~~~~

Tap control (``sc_tap_control``) owns the tap SRAM, a 32 x 46 bit 1R1W macro
behind ``sc_sram_taps``, and the short tap copies that the FIR reads. Between
pilots it runs the blind update, one read-modify-write of one tap word for
every valid error. Every fourth pilot the LS solver hands over a new solution,
which tap control writes into the LS area and then copies into the working
taps. When the running error level passes ``REVERT_LEVEL`` it copies the last
LS solution back. It also swaps or re-initializes tap rows for pilot
acquisition, writes the start taps after reset and restart, and serves the
register tap access.

The SRAM has one read port and one write port, both used by several
requesters. We keep the rules simple:

- Every short sequence of tap moves (start taps, revert, LS load, swap,
  orthogonal restart, copy refresh) runs alone. The blind update stops
  issuing reads while a sequence is wanted, and the sequence starts only once
  no blind read-modify-write is in flight.
- Solver words cannot wait, so they take the write port whenever they come
  and everything else gives way for that cycle.
- The SRAM never sees a read and a write of the same word in one cycle.

Tap SRAM map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - words
     - contents
   * - 0 to 4 x ``TAPS`` - 1
     - working taps, word j = f x ``TAPS`` + k, f = XX, XY, YX, YY
   * - 4 x ``TAPS`` to 15
     - unused (none at ``TAPS`` = 4), reachable by register access only
   * - 16 + j
     - last LS solution or start taps, for working word j
   * - 16 + 4 x ``TAPS`` to 31
     - unused, reachable by register access only

A word holds I in [22:0] and Q in [45:23], two's complement, value = integer /
2^21. The FIR copy of working word j is the top 10 bits of each part, word[22:13]
and word[45:36] (rounded down), in ``tap_copy`` bits [20j +: 20] with I low.

Ports
^^^^^

All outputs are registers or decodes of registers, except the SRAM read
port, which also depends on ``e_valid``, ``run``, ``bist_run`` and
``blind_en`` in the same cycle. ``taps_re`` and ``taps_we`` are held low during reset.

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
   * - ``e_valid``
     - 1
     - in
     - one error and its regressor
   * - ``err``
     - 48
     - in
     - error of output p at [24p + 12c +: 12]
   * - ``e_regr``
     - 24 x ``TAPS``
     - in
     - regressor of the same symbol
   * - ``err_level``
     - 20
     - in
     - running error level
   * - ``sol_valid``, ``sol_word``, ``sol_data``, ``sol_last``
     - 1, 5, 46, 1
     - in
     - one LS solution word for working word ``sol_word``, last word of the solution
   * - ``swap_req``
     - 1
     - in
     - pulse, exchange the X and Y tap rows
   * - ``orth_req``
     - 2
     - in
     - pulse, [0] Y row from X row, [1] X row from Y row
   * - ``init_req``
     - 1
     - in
     - pulse, restart or end of BIST: write the start taps
   * - ``run``, ``blind_en``, ``hold_fir``
     - 1
     - in
     - ``CTRL`` fields
   * - ``bist_run``
     - 1
     - in
     - BIST owns the SRAM, from the partition's port register
   * - ``step_shift``
     - 4
     - in
     - blind step s, from ``SHIFTS``
   * - ``revert_level``, ``holdoff``
     - 20, 16
     - in
     - ``REVERT_LEVEL``, ``HOLDOFF``
   * - ``tap_req``, ``tap_write``, ``tap_word``, ``tap_wdata``
     - 1, 1, 5, 46
     - in
     - register tap access, one pulse a request
   * - ``taps_re``, ``taps_raddr``, ``taps_rdata``
     - 1, 5, 46
     - out, out, in
     - SRAM read port, data one cycle after the read
   * - ``taps_we``, ``taps_waddr``, ``taps_wdata``
     - 1, 5, 46
     - out
     - SRAM write port
   * - ``tap_ack``, ``tap_rdata``
     - 1, 46
     - out
     - one pulse a request, with the SRAM word for a read
   * - ``tap_copy``
     - 80 x ``TAPS``
     - out
     - FIR tap copies
   * - ``revert``
     - 1
     - out
     - pulse, a revert starts
   * - ``init_busy``
     - 1
     - out
     - start taps being written
   * - ``ls_loaded``
     - 1
     - out
     - an LS solution has been loaded since the last start taps
   * - ``test_en``
     - 1
     - in
     - opens the copy clock gates for scan

Blind update
^^^^^^^^^^^^

While ``run`` and ``blind_en`` are high and ``bist_run`` is low, each valid
error reads one working word j, with j stepping through 0 to 4 x ``TAPS`` - 1
and back to 0. With word j = (2p + q) x ``TAPS`` + k the update is

  w_j <= sat23(w_j - ((e_p x conj(y_q[k])) >>> s))

where e_p is the error of output p and y_q[k] the regressor element (q, k) of
the same symbol. The product is exact (19 bits a part), the shift rounds
down, and the result saturates to 23 bits.

The read is in the cycle of ``e_valid`` (cycle t). The product is registered
at the end of t + 1 together with the read data and ``step_shift``, the
saturated result at the end of t + 2, and the word is written in t + 3. Its
FIR copy changes two cycles later, from t + 5 on. The same word is read again
at the earliest 4 x ``TAPS`` >= 8 cycles later, so the blind update never
reads a word whose write is still pending.

An error gets no update, and j does not advance, when the blind update is
off, ``bist_run`` is high, a sequence is wanted or running, or a register
access takes the read port or writes word j in that cycle. A read-modify-write that is cancelled or
loses its write cycle is not repeated, and the word waits for its next turn.

Requesters and priority
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - requester
     - read port
     - write port
     - waits for
   * - solver word
     -
     - LS word 16 + ``sol_word``, one cycle after ``sol_valid``
     - nothing
   * - sequence step
     - source word
     - target word
     - a solver word in the same cycle
   * - register access
     - read request
     - write request
     - a running sequence, a solver word, and for a read a blind write of the same word
   * - blind update
     - word j
     - word j, three cycles later
     - everything above

The write port order is solver word, sequence, register, blind update. A
blind write that meets any other write is dropped. A register write cancels
every blind read-modify-write of the same word in flight (read done, write not
yet), as design review DR-6 asks. Solver words go only to the LS area, which
the blind update never touches, and sequences never overlap the blind
update, so no other cancellation is needed.

Sequences
^^^^^^^^^

A sequence reads its source word in step i and writes the target in step
i + 2, so that two hold registers carry the data. A step that falls in a
cycle with a solver word waits one cycle, read and write together. Sequences
are started one at a time when the engine is idle, ``bist_run`` is low and no
blind read-modify-write is in flight, in this order:

#. revert, while wanted (see below),
#. LS load, after the last word of a solution,
#. swap, after ``swap_req``,
#. orthogonal restart of the Y row, after ``orth_req[0]``,
#. orthogonal restart of the X row, after ``orth_req[1]``,
#. copy refresh, after ``hold_fir`` falls.

The next sequence can start in the cycle after the last write of the one
before. A register access that is waiting when a sequence becomes due goes
first, unless a solver word is written in that cycle, in which case the
access waits for the end of the sequence.

The start taps are not in this list, because ``init_req`` and reset abandon
whatever runs and start them at once.

.. list-table::
   :header-rows: 1

   * - sequence
     - moves, for k = 0 to ``TAPS`` - 1 and j = 0 to 4 x ``TAPS`` - 1
     - cycles
   * - start taps
     - writes j and then 16 + j, from j = 0 upward, 1.0 at XX[c] and YY[c], 0
       elsewhere
     - 8 x ``TAPS``
   * - revert, LS load
     - 16 + j to j
     - 4 x ``TAPS`` + 2
   * - swap
     - j to j + 2 x ``TAPS`` and back, for j < 2 x ``TAPS``
     - 4 x ``TAPS`` + 2
   * - orthogonal, Y row
     - YX[k] = -conj(XY[k]), YY[k] = conj(XX[k]), the target row in word order
     - 2 x ``TAPS`` + 2
   * - orthogonal, X row
     - XX[k] = conj(YY[k]), XY[k] = -conj(YX[k]), the target row in word order
     - 2 x ``TAPS`` + 2
   * - copy refresh
     - FIR copy of j from word j, no SRAM write, the copy of j changes four
       cycles after its read
     - 4 x ``TAPS`` + 2

The centre tap is c = (``TAPS`` - 1) / 2 rounded down, so 0, 1 and 1 for
``TAPS`` = 2, 3 and 4. Negating -1.0 (integer -2^22) in the orthogonal
restart gives the largest positive value. The swap reads both words of a pair
before writing either, in the order j, j + 2 x ``TAPS``, j + 1, and so on.

Start taps
^^^^^^^^^^

After reset and on every ``init_req`` the start taps are written into both the
working and the LS area, and into the FIR copies unless ``hold_fir`` is high.
``init_busy`` is high from the first cycle after reset, or the cycle after
``init_req``, for 8 x ``TAPS`` cycles and one cycle more for each solver word
written meanwhile. Until then the blind update, the other sequences and
register access wait. ``init_req`` also drops the blind read-modify-writes in
flight, clears the blind word pointer j, the pending LS load, swap,
orthogonal and refresh requests, the hold-off count and ``ls_loaded``. The
step of a running sequence in the cycle of ``init_req`` still takes place. A
register access that is pending is kept and runs after the start taps.
Because the LS area also receives the start taps, a revert that comes before
the first LS solution goes back to them, never to whatever BIST left in the
macro.

LS load
^^^^^^^

Each solver word is written to LS word 16 + ``sol_word`` one cycle after
``sol_valid``. After the word marked ``sol_last`` the LS load copies all
4 x ``TAPS`` LS words into the working words and their FIR copies, and
``ls_loaded`` rises in the cycle after its last write. The working taps thus
change from one whole solution to the next within 4 x ``TAPS`` cycles, and the
blind update keeps running while the solver streams its words.

Tap control assumes that the solver sends words only for an accepted
solution, 4 x ``TAPS`` of them ending with ``sol_last``, and at most one
solution every fourth pilot. A new solution that starts during a revert or an
LS load changes the LS words that the sequence is still reading. The working
words are then a mix for a few cycles, until the LS load of the new solution
replaces every one of them.

Revert and hold-off
^^^^^^^^^^^^^^^^^^^

A revert is wanted when all of these hold:

- ``run`` is high and ``bist_run`` low,
- ``err_level`` > ``revert_level`` in the previous cycle,
- the LS area holds the start taps or a whole solution, so neither during
  the start taps nor from the cycle after the first solver word is written up
  to the write of the last,
- the hold-off count is zero.

The revert copies the LS area into the working words and their FIR copies,
like the LS load, and pulses ``revert`` in its first step. In the cycle after
its last write the hold-off count is loaded with ``holdoff`` and then counts
down once a cycle. The next revert can therefore be decided no earlier than
``holdoff`` + 1 cycles after the last write of the previous one. With
``holdoff`` = 0 and a level that stays high, reverts follow each other
directly and the blind update makes no progress. A revert whose level is
above the threshold while the solver streams a solution is not wanted until
the cycle after the last word is written, and the blind update goes on
meanwhile (design review DR-6). If the revert and the LS load of that
solution are then both due, the revert runs first and the load follows, so
both copy the same words.

FIR copies
^^^^^^^^^^

Every write of a working word, by any requester, reaches the word's FIR copy
two cycles after the write cycle, except when ``hold_fir`` or ``bist_run`` is
high in the write cycle. The copy
update is registered so that the copy clock gates are enabled from
flip-flops. When ``hold_fir`` falls, the
copy refresh reloads every copy from its working word, so the FIR again uses
the working taps even if the blind update is off. The copy registers of each
word sit behind their own clock gate, enabled only for a copy update and
during reset, which clears them.

Register tap access
^^^^^^^^^^^^^^^^^^^

``tap_req`` is taken when no request is pending and ignored otherwise, so the
register unit must wait for ``tap_ack`` before the next request. A write of
``tap_wdata`` to ``tap_word`` goes to the SRAM in the cycle after ``tap_req``
at the earliest, and ``tap_ack`` follows one cycle after the write. A read goes
to the SRAM in the cycle after ``tap_req`` at the earliest, and ``tap_ack``
comes two cycles after the read with the word on ``tap_rdata``, which then
holds until the next read. Any of the 32 words can be read or written. A
write of a working word also updates its FIR copy, unless ``hold_fir`` is high.

Latencies
^^^^^^^^^

Cycles count from the cycle in which the input is presented, with no other
requester in the way.

.. list-table::
   :header-rows: 1

   * - event
     - SRAM
     - visible
   * - ``e_valid`` (blind update)
     - read 0, write 3
     - FIR copy from 5
   * - ``tap_req``, write
     - write 1
     - ``tap_ack`` 2, FIR copy from 3
   * - ``tap_req``, read
     - read 1
     - ``tap_ack`` and data 3
   * - ``sol_valid``
     - write 1
     -
   * - ``sol_valid`` with ``sol_last``, blind update off
     - first read 3, last write 4 x ``TAPS`` + 4
     - ``ls_loaded`` from 4 x ``TAPS`` + 5
   * - ``err_level`` above ``revert_level``, blind update off
     - first read 2, last write 4 x ``TAPS`` + 3
     - ``revert`` 2
   * - ``swap_req``, ``orth_req``
     - first read 2
     -
   * - ``init_req``
     - first write 1, last 8 x ``TAPS``
     - ``init_busy`` 1 to 8 x ``TAPS``

With the blind update running, a sequence starts up to three cycles later,
while the read-modify-writes in flight finish.

Requests that meet on one word
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write of word j while a blind update of j is in flight
     - the blind update is cancelled, the word holds the register value until the next blind turn of j
   * - register write of word j in the cycle the blind update would read j
     - the blind read waits for the next error, which then updates the new value
   * - register write in the cycle of a blind write of another word
     - the blind write is dropped
   * - register read of word j in the cycle of a blind write of j
     - the read waits one cycle and returns the updated word
   * - register read of word j while a blind update of j is in flight
     - returns the word before the update
   * - register write of LS word 16 + j while the solver writes
     - the register write waits for a cycle without a solver word, so it lands after the solver word
   * - register access while a sequence runs
     - waits for the end of the sequence
   * - register access pending at ``init_req``
     - kept, runs after the start taps
   * - second ``tap_req`` before ``tap_ack``
     - ignored, never acknowledged
   * - level above ``revert_level`` during a solution stream
     - from the cycle after the first word is written, no revert is wanted until the cycle after the last, and it then runs before the LS load
   * - solver word during a sequence
     - the sequence step waits one cycle
   * - ``swap_req`` or ``orth_req`` during a sequence
     - kept, runs afterwards in start order
   * - ``init_req`` during a sequence or blind update
     - the sequence is abandoned and blind updates in flight are dropped, the start taps begin
   * - ``hold_fir`` high during any write of a working word
     - the SRAM word changes, the FIR copy does not until the refresh
   * - copy refresh pending when ``hold_fir`` rises again
     - it runs, and loads no copy while ``hold_fir`` is high
   * - ``bist_run`` high during any write of a working word
     - the write goes to the SRAM, which BIST owns, and the FIR copy does not change

Reset
^^^^^

Reset leaves the SRAM contents alone. During reset no SRAM read or write is
issued and ``tap_req`` and solver words are ignored. Requests, sequences and
blind updates in flight are lost, and ``tap_ack`` is not given for a request
that was pending. The FIR copies are cleared. In the first cycle after reset
the start taps begin, and a ``tap_req`` in that cycle is kept and served after
them. The end of BIST gives ``init_req`` in the cycle after ``bist_run`` falls
at the partition's port.

BIST
^^^^

While ``bist_run`` is high the SRAM belongs to BIST, so a write is lost and a
read returns BIST's data. Tap control then starts no sequence and abandons the
one that runs, the start taps included, issues no blind read and wants no
revert. The step of the first such cycle is lost like any write in it, so the
abandoned sequence never finishes: it sets neither ``ls_loaded`` nor the
hold-off. No write in such a cycle reaches a FIR copy, so the copies keep the
taps written before it. Register accesses are still served and acknowledged,
solver words are still taken, and requests for a sequence are kept.
``init_req`` in such a cycle clears as usual but starts no start taps. The
partition gives ``init_req`` at the end of BIST, which replaces every word,
and every copy unless ``hold_fir`` is high. A register access that is pending
in the cycle of ``init_req`` waits for the start taps, as at any other
``init_req``.

Verification
^^^^^^^^^^^^

The model ``eqmodel.tap_control`` is cycle exact at the unit ports. The unit
testbench ``tests/unit/tap_control/tb_tap_control.sv`` replays vectors that
``gen.py`` writes from the model, and compares every cycle the SRAM read and
write ports, ``tap_ack`` with its data, ``revert``, ``init_busy``,
``ls_loaded`` and all FIR copies, and at the end the whole SRAM. The SRAM is a
behavioural 1R1W model that starts from random contents. While ``bist_run`` is
high it takes BIST's accesses from the vectors instead of the unit's, one
random read or write of a random word a cycle, so a write of the unit is lost
and a read returns BIST's data. Outside BIST the testbench also fails on a
read and a write of one word in one cycle. The stimulus covers the
blind update with random errors and saturation, register writes and reads
aimed at words in each stage of the blind pipeline, LS loads with and without
gaps, a revert that waits for a solution, hold-off, swap, both orthogonal
restarts from extreme taps, a swap stalled by solver words, ``hold_fir`` and
the refresh, ``init_req`` during the blind update and during a sequence, and
a reset in mid-traffic with a request in the first cycle after it. It also
raises ``bist_run``:

- in the first cycle after reset, and at the first, a middle and the last
  step of the start taps and of every other sequence,
- with every stage of the blind update full and a blind write in the cycle
  before BIST,
- with a register write served in the cycle before BIST, whose copy still
  changes, and one taken then and served in BIST,
- around register reads and writes, ``init_req``, and reverts wanted,
- with solutions whose words cross into BIST, end in it, or end just before
  it,
- with a register read and a register write taken in the last BIST cycle,
  so that they are pending in the cycle of the partition's ``init_req``,
- and ends it with the partition's ``init_req`` or without it, so that
  requests kept through BIST run afterwards.

``gen.py`` refuses to write vectors that miss any of these events. The test
fails on a tap control that sees BIST only as ``run`` held low, and on copies
of the present one that let a write of a BIST cycle reach its FIR copy, keep a
sequence running into BIST, start one in BIST, issue blind reads in BIST,
start the start taps on an ``init_req`` in BIST, finish a sequence whose last
step falls in the first BIST cycle, or serve a register access in the cycle of
``init_req``. Dropping ``bist_run`` from the wanted revert alone changes
nothing at the ports, because no sequence starts in BIST.

.. code-block:: sh

   python3 tests/unit/tap_control/gen.py FOLDER --taps 3 --seed 1

The testbench takes ``+vectors=FOLDER`` and the parameter ``TAPS``, with the
files listed in ``tests/unit/tap_control/files.f``, and prints ``BENCH PASS``
or ``BENCH FAIL``. It passes at ``TAPS`` = 2, 3 and 4 in the simulator and in
Verilator.
