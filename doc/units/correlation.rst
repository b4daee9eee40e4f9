Correlation engine
~~~~~~~~~~~~~~~~~~

The correlation engine (``sc_corr_engine``) keeps exact sliding sums over the
last 64 pilot regressors. At each accepted pilot it writes the newest regressor
and its two references into the pilot window, reads back the oldest one, and
then sweeps every correlation entry once: read, add the product of the newest,
subtract the product of the oldest, write back. Every fourth sweep also streams
its written values to the LS solver as the snapshot, so the solver never reads
the correlation SRAM.

The arithmetic is exact integer arithmetic without rounding or saturation, so
the sums never drift. For the same reason bad content would stay for ever, so
the sums are cleared and the window emptied after every reset and BIST run,
which the engine sees itself, and on the ``clear`` pulse that the partition
gives after a restart, grid fault or lock loss, which is ``init_req`` or the
tracker's ``window_clear``, so a ``CTRL.restart`` clears with ``init_req`` and
again two cycles later, and the solver aborts with each (design review DR-4).

With N = 2 x ``TAPS`` regressor elements y_0 to y_(N-1), the entries are

- R[a][b] = sum of conj(y_a) y_b, for a <= b (upper triangle),
- P_X[a] = sum of conj(y_a) ref_X,
- P_Y[a] = sum of conj(y_a) ref_Y,

with the sums taken over the regressors in the window.

Ports
^^^^^

All outputs depend on registers alone, except the SRAM enables, which are
also gated by ``bist_run`` (see BIST below). ``test_en`` opens the engine's
clock gates for scan.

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
   * - ``rec_valid``
     - 1
     - in
     - one pilot record
   * - ``rec_regr``
     - 24 x ``TAPS``
     - in
     - regressor of the pilot symbol, element k in bits [12k+11:12k], I in the low 6 bits
   * - ``rec_ref``
     - 32
     - in
     - references, X I [7:0], X Q [15:8], Y I [23:16], Y Q [31:24]
   * - ``clear``
     - 1
     - in
     - pulse: clear the sums and empty the window
   * - ``force_ls``
     - 1
     - in
     - CTRL.force_ls: snapshots while the window fills
   * - ``bist_run``
     - 1
     - in
     - BIST owns both macros
   * - ``win_ce``, ``win_we``, ``win_addr``, ``win_wdata``, ``win_rdata``
     - 1, 1, 7, 64, 64
     - out, in
     - pilot window SRAM, read data one cycle after the read
   * - ``corr_re``, ``corr_raddr``, ``corr_rdata``
     - 1, 6, 64
     - out, in
     - correlation SRAM read port, read data one cycle after the read
   * - ``corr_we``, ``corr_waddr``, ``corr_wdata``
     - 1, 6, 64
     - out
     - correlation SRAM write port
   * - ``snap_valid``, ``snap_index``, ``snap_data``, ``snap_last``
     - 1, 6, 48, 1
     - out
     - snapshot stream, I [23:0], Q [47:24]
   * - ``window_full``
     - 1
     - out
     - the window holds 64 regressors
   * - ``busy``
     - 1
     - out
     - a sweep or a clear is running, or one is waiting for ``bist_run`` low
   * - ``sweep_done``
     - 1
     - out
     - pulse in the cycle of a sweep's last write

The snapshot enable is named ``force_ls`` after its register field, because
``force`` is a reserved word of SystemVerilog.

Pilot window
^^^^^^^^^^^^

The window is the single-port 128 x 64 macro behind ``sc_sram_window``. It
holds 64 slots of two words, used as a ring. Slot s is at addresses 2s (low
word) and 2s + 1 (high word). A slot holds the regressor and then the two
references, low to high, padded with zeros to 128 bits.

.. list-table::
   :header-rows: 1

   * - bits of the slot
     - ``TAPS`` = 3
     - ``TAPS`` = 4
   * - regressor
     - [71:0]
     - [95:0]
   * - ``rec_ref``
     - [103:72]
     - [127:96]
   * - zero
     - [127:104]
     -

The ring pointer names the slot that the next pilot replaces. While the window
fills, that slot holds nothing of use. Once the window is full it holds the
oldest regressor. The fill count and the pointer are both zero after a clear,
and both step at the end of each completed sweep. ``window_full`` is high while
the count is 64.

The slot is read even while the window fills, so the schedule is the same for
every pilot. Its data is then replaced by zero, and nothing is subtracted. The
first pilot that subtracts is the 65th after a clear, and it reads the slot
that the first one wrote, so content from before the clear is never used.

Correlation entries
^^^^^^^^^^^^^^^^^^^

The entries lie in the 64 x 64 1R1W macro behind ``sc_sram_corr``, one complex
entry a word, I in [31:0] and Q in [63:32], both two's complement.

.. list-table::
   :header-rows: 1

   * - entries
     - address
   * - R[a][b], a <= b, row by row
     - a N - a (a - 1) / 2 + (b - a)
   * - P_X[a]
     - N (N + 1) / 2 + a
   * - P_Y[a]
     - N (N + 1) / 2 + N + a

That is 33 entries at ``TAPS`` = 3 (R at 0 to 20, P_X at 21 to 26, P_Y at 27
to 32) and 52 at ``TAPS`` = 4 (R at 0 to 35, P_X at 36 to 43, P_Y at 44 to
51). Addresses above the last entry are never read or written.

Widths
^^^^^^

The elements are 6-bit (-32 to 31) and the references 8-bit (-128 to 127).
The largest parts of one product and of a sum over 64 regressors are:

.. list-table::
   :header-rows: 1

   * - part
     - one product
     - 64 regressors
     - bits, signed
   * - Re R[a][b]
     - 2 x 32 x 32 = 2048
     - 131,072
     - 19
   * - Im R[a][b]
     - 32 x 32 + 32 x 31 = 2016
     - 129,024
     - 18
   * - Re and Im of P
     - 2 x 32 x 128 = 8192
     - 524,288
     - 21

The worst case is reached with every element at -32 - 32j and both references
at -128 - 128j, which the unit test drives. Every written value is a sum of at
most 64 products, because the sums start from zero after each clear and every
regressor that is subtracted was added before. The sums therefore fit in 21
bits at every write, the 32-bit SRAM fields never wrap, and the 24-bit snapshot
parts (the low 24 bits of each part) are exact. No block scaling is needed for
the solver (design review DR-9). The product of one entry is held in 15 bits a
part and the write-back adds in 32 bits.

Sweep schedule
^^^^^^^^^^^^^^

A record is accepted in cycle 0 when ``rec_valid`` is high, ``busy`` is low,
and ``clear`` and ``bist_run`` are low. E is the number of entries.

.. list-table::
   :header-rows: 1

   * - cycle
     - pilot window
     - correlation SRAM
     - outputs
   * - 0
     -
     -
     - record accepted
   * - 1
     - read low word of the oldest
     -
     - ``busy`` high
   * - 2
     - read high word of the oldest
     -
     -
   * - 3
     - write low word of the newest
     -
     -
   * - 4
     - write high word of the newest
     - read entry 0
     -
   * - 4 + e
     -
     - read entry e
     -
   * - 7 + e
     -
     - write entry e
     - snapshot entry e
   * - E + 6
     -
     - write entry E - 1
     - ``snap_last``, ``sweep_done``
   * - E + 7
     -
     -
     - ``busy`` low, ``window_full`` updated, next record accepted

An entry passes four registers, one cycle each:

#. The entry counter (row, column, address) drives the read and selects the
   four operands, the newest and oldest element of the row and of the column.
   The columns N and N + 1 stand for the references.
#. The read data arrives and is registered. The two products conj(row) x column
   are formed and registered.
#. The new value, read data plus newest product minus oldest product, is formed
   in 32 bits and registered as the write data and the snapshot.
#. The write.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - entries
     - last write and ``sweep_done``
     - first cycle for the next record
   * - 2
     - 18
     - 24
     - 25
   * - 3
     - 33
     - 39
     - 40
   * - 4
     - 52
     - 58
     - 59

Every sweep fits in the 64-cycle pilot interval, with 24 cycles to spare at
``TAPS`` = 3 and 5 at ``TAPS`` = 4.

Acceptance
^^^^^^^^^^

A record is accepted only in a cycle in which ``busy``, ``clear`` and
``bist_run`` are all low and the engine is out of reset. Any other record is
dropped and leaves no trace. This covers an early or doubled strobe during a
sweep, a record in the same cycle as a clear, and a record during a clear or
BIST. A record in the cycle after ``busy`` falls is accepted, so pilots can
follow each other every E + 7 cycles. ``force_ls`` is taken in the cycle that
accepts the record.

Snapshot rule
^^^^^^^^^^^^^

Count the accepted pilots from 1 after each clear. The sweep of pilot k is a
snapshot sweep when k is a multiple of 4 and either k >= 64 or ``force_ls`` is
high with the record. Because 64 is a multiple of 4, the first regular
snapshot is the pilot that fills the window, and one follows every fourth pilot
after it. With ``force_ls`` the snapshots come at pilots 4, 8, 12 and so on
after the clear.

A snapshot is the written-back values of its sweep. ``snap_valid`` is high with
each write, in cycles 7 to E + 6, one entry a cycle in address order without
gaps. ``snap_index`` is the address and ``snap_last`` marks entry E - 1.

Clear and reset
^^^^^^^^^^^^^^^

A ``clear`` pulse in cycle 0 stops any sweep at once and starts the clear.
Zeros are written to entries 0 to E - 1 in cycles 1 to E. The fill count, ring
pointer and pilot count are zero from cycle 1, so ``window_full`` is low from
cycle 1. ``busy`` is high in cycles 1 to E and low from E + 1. A ``clear``
during a clear starts it again from entry 0.

Reset leaves the engine waiting to clear, with ``busy`` high. The first cycle
with ``rst_n`` high acts as a cycle with a ``clear`` pulse, so after that cycle
the clear takes E more cycles, and a record in the first cycle after reset is
dropped. A reset in mid-sweep stops the sweep like a clear does.

BIST
^^^^

While ``bist_run`` is high the engine drives no SRAM enable, from the first
cycle on, because the enables are gated by ``bist_run`` itself. Any sweep or
clear stops, the window is marked empty, ``busy`` is high from the next cycle
and records are dropped. In the first cycle with ``bist_run`` low the engine starts a clear by
itself, as if ``clear`` were high. The partition also pulses ``clear`` at the
end of BIST. If that pulse comes in the same cycle nothing changes, and if it
comes later it starts the clear again.

Ordering and hazards
^^^^^^^^^^^^^^^^^^^^

The order of precedence is reset, then ``bist_run``, then ``clear``, then a
sweep, then a new record.

- A sweep that is stopped loses the up to three writes still in its pipeline.
  Entries already written keep their new values until the clear overwrites
  them. The window slot may be left half written, which does no harm because
  the window is empty from then on. The fill count and ring pointer step only
  at the end of a complete sweep.
- A stopped snapshot stream ends without ``snap_last``. The solver takes the
  same ``clear`` pulse as its abort, and after a reset or BIST it is reset or
  gets that pulse too, so it never uses a partial snapshot.
- The correlation SRAM never sees a read and a write of one address in the
  same cycle, so its read-during-write behaviour does not matter. An entry is
  written three cycles after it is read, and the next sweep's first read comes
  at least five cycles after the last write. A clear issues no reads.
- The pilot window takes one access a cycle. The oldest slot is read in cycles
  1 and 2, before the newest is written over it in cycles 3 and 4.
- ``busy`` falls in the cycle after ``sweep_done``, together with the update of
  ``window_full``.

Verification
^^^^^^^^^^^^

The bit-exact model is ``model/eqmodel/corr_engine.py``, a cycle model of the
engine with its two SRAMs. It also checks every sweep against direct sums over
the regressors in the window, and fails if a sum leaves 21 bits.

The unit test in ``tests/unit/corr_engine`` runs the RTL with one-cycle
behavioural SRAM models that start from random content. ``gen.py FOLDER
--taps T`` writes the vectors from the model, and the testbench (parameter
``TAPS``, plusarg ``+vectors=FOLDER``) compares ``busy``, ``window_full``,
``sweep_done`` and the snapshot stream in every cycle, and both SRAMs at the
end, bit for bit. It also fails on any SRAM access while ``bist_run`` is high
and on a read and write of one correlation address in one cycle. The sequence
covers reset with records during the clear that follows, doubled records and a
record in the last busy cycle, pilots at the shortest spacing, early and
doubled strobes, full-scale values, a clear at every cycle of a snapshot sweep
and during a clear, BIST from every stage of a sweep, a reset in mid-sweep,
``force_ls`` snapshots and a ring that wraps several times. At ``TAPS`` = 3 it
runs 40,806 cycles with 672 sweeps and 2,343 snapshot entries, and at ``TAPS``
= 4 51,580 cycles with 724 sweeps and 4,134 snapshot entries.

A trial synthesis at ``TAPS`` = 4 with the RVT cells at SS gave 2,833 cells,
615 of them registers, and met 941 ps by the synthesis estimate of the layout.
The longest path is the product stage.
