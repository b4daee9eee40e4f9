Sandhill-EQ interface
=====================

This is what the subcarrier group shows at its ports and registers. Every
input and output of both levels is registered at the port, except the clocks,
the resets, ``scan_en``, ``test_mode`` and the scan chains.

Group ports
-----------

Samples enter on the west edge and symbols leave on the east edge. The clocks,
resets, register port and scan pins sit at the southwest corner.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 941 ps
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - ``smp_data``
     - 384
     - in
     - ``clk``
     - subcarrier s in bits [48s+47:48s]
   * - ``smp_valid``
     - 1
     - in
     - ``clk``
     - sample strobe
   * - ``smp_pilot``
     - 1
     - in
     - ``clk``
     - marks the samples of a pilot symbol
   * - ``sym_data``
     - 320
     - out
     - ``clk``
     - subcarrier s in bits [40s+39:40s]
   * - ``sym_valid``
     - 1
     - out
     - ``clk``
     - symbol strobe
   * - ``sym_pilot``
     - 1
     - out
     - ``clk``
     - marks a pilot symbol on the group's pilot grid
   * - ``clk_reg``
     - 1
     - in
     -
     - register port clock, 8 ns, asynchronous to ``clk``
   * - ``rst_reg_n``
     - 1
     - in
     - asynchronous
     - register port reset, active low
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - four-phase request
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - 16
     - in
     - ``clk_reg``
     - byte address, [15:12] selects the top (0) or partition n (n+1)
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - four-phase acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     -
     - clock gates open, resets from the pins
   * - ``scan_in``
     - 9
     - in
     - shift clock
     - chains 0 to 7 on ``clk``, chain 8 on ``clk_reg``
   * - ``scan_out``
     - 9
     - out
     - shift clock
     - chain outputs

Sample and symbol words
-----------------------

A subcarrier's 48-bit sample word holds two samples of each polarization. The
field of polarization p (0 for X, 1 for Y), sample k (0 for the earlier one) and
part c (0 for I, 1 for Q) is bits [24p + 12k + 6c + 5 : 24p + 12k + 6c], in two's
complement. Samples s(2n) and s(2n+1) arrive together.

A subcarrier's 40-bit symbol word holds field [20p + 10c + 9 : 20p + 10c] for
polarization p and part c, in two's complement. The equalized output is scaled
so that the pilots come out at a magnitude of about 254 once the LS taps are
loaded.

``smp_valid`` low holds the sample history. Every subcarrier gives its symbol
11 cycles after its samples, with ``sym_valid`` and ``sym_pilot`` delayed
alike. ``sym_pilot`` marks the symbols that the group's pilot grid takes as
pilots, which follows ``smp_pilot`` as described under pilot timing.

Partition ports
---------------

Every signal pin of the partition is on the edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock, synchronous reset from the top's reset tree
   * - ``smp_data``, ``smp_valid``
     - 48, 1
     - in
     - this subcarrier's samples
   * - ``smp_pilot``
     - 1
     - in
     - pilot marker on the grid, from the top's pilot timing
   * - ``sym_data``, ``sym_valid``, ``sym_pilot``
     - 40, 1, 1
     - out
     - this subcarrier's symbols
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 10, 32
     - in
     - register request on ``clk``, one cycle, word address
   * - ``cfg_ready``, ``cfg_rdata``
     - 1, 32
     - out
     - one-cycle response, exactly one for each request
   * - ``bist_run``, ``bist_write``, ``bist_read``, ``bist_addr``,
       ``bist_data``, ``bist_clear``, ``bist_last``
     - 1, 1, 1, 7, 1, 1, 1
     - in
     - memory BIST command bus
   * - ``bist_fail``
     - 3
     - out
     - sticky fail per macro: window, correlation, taps
   * - ``bist_done``
     - 1
     - out
     - ``bist_last`` returned after the compare pipeline
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - test access
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - scan chains

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay stable until ``reg_ack`` is high.
2. The block runs the access and raises ``reg_ack``. ``reg_rdata`` holds the
   read data (zero for a write) while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise the next request once it has
   seen ``reg_ack`` low.

With ``clk_reg`` at 8 ns and ``clk`` at 941 ps, ``reg_ack`` rises 4 or 5
``clk_reg`` cycles after the edge that takes ``reg_req``, for the top
registers and for the plain partition registers alike. Tap word accesses take
longer by the time tap control needs to serve them. ``reg_ack`` falls at the
second ``clk_reg`` edge after ``reg_req`` falls.

Resets of the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each half is reset by both resets, each synchronized into that half's own
domain. ``reg_ack`` and ``reg_rdata`` are reset by ``rst_reg_n`` alone. A reset
reaches the ``clk_reg`` half two ``clk_reg`` cycles after its pin falls, and the
``clk`` half four ``clk`` cycles after. Each reset must be held low for at
least six cycles of the slower clock while both clocks run. The outcome of a
reset of one domain alone is:

.. list-table::
   :header-rows: 1

   * - reset
     - state of the access
     - outcome
   * - ``rst_n`` alone
     - ``reg_req`` high, ``reg_ack`` low
     - The access may or may not have taken effect before the reset. Once both
       domains are out of reset, the held request runs again and is
       acknowledged once. A write may then take effect twice, and a read
       returns the value after the reset.
   * - ``rst_n`` alone
     - ``reg_req`` and ``reg_ack`` high
     - ``reg_ack`` stays high until ``reg_req`` falls, and the access does not
       run again.
   * - ``rst_reg_n`` alone
     - any
     - ``reg_ack`` falls and the request is dropped. An access in flight may
       or may not take effect and is never acknowledged. The next request
       starts once the ``clk`` half has lowered its acknowledge and the
       ``cfg`` bus has finished the old access, so it gets its own response.
       A ``STATUS`` read in flight may therefore clear
       ``STATUS.lock_lost`` without returning it.

No request is acknowledged while either domain is in reset. A ``reg_ack`` of an
access that had already finished can still rise in the first two ``clk_reg``
cycles after a reset pin falls, before the ``clk_reg`` half sees the reset. A
request raised in the first cycle after a reset ends waits until both halves
are out of reset and then runs normally.

Registers
---------

.. include:: units/registers.rst

Where requests meet
-------------------

Each shared resource has one rule. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - resource
     - requests that meet
     - outcome
   * - tap word j (``TAP_I``, ``TAP_Q``)
     - register write while the blind update of j is in flight
     - The register value is written and the blind update of j is cancelled.
       The word keeps the register value until the blind update's next turn
       at j, 4 x ``TAPS`` valid symbols later.
   * - tap word j
     - register read while the blind update of j is in flight
     - The read returns the word either before or after that update. The
       order is free.
   * - tap words
     - register access while an LS load, revert, swap, orthogonal restart or
       start-tap sequence runs
     - The access waits for the end of the sequence and then runs, so a write
       lands after the sequence.
   * - LS words 16 to 31
     - register write while the solver writes a solution
     - The register write lands after the solver word of that cycle.
   * - tap words
     - register access while BIST runs
     - The access is acknowledged. A write is lost and a read returns
       undefined data, because the macro belongs to BIST. No FIR copy
       changes. The start taps written after BIST replace every tap word.
   * - working taps
     - error level above ``REVERT_LEVEL`` while the solver writes a solution
     - From the cycle after the first word is written, no revert is wanted
       until the cycle after the last. A revert decided in the cycle of the
       first word waits for every word. Either way the revert copies the LS
       area, which then holds the whole new solution.
   * - correlation sums and pilot window
     - a pilot while a sweep or a clear runs
     - The pilot is dropped. The sums and the window are unchanged by it.
   * - correlation sums and pilot window
     - a clear (``CTRL.restart``, lock loss, grid fault, end of BIST) during a
       sweep
     - The sweep is abandoned, a snapshot in progress is dropped, and every
       entry is cleared. Nothing is subtracted until 64 new regressors are in.
   * - all 24 macros
     - ``BIST_CTRL.start`` while BIST runs
     - Ignored. The running test goes on.
   * - all 24 macros
     - BIST against sample traffic
     - Symbols keep flowing on the FIR copies held at the start of BIST. The
       blind update, the correlation engine and the solver stop. At the end
       of BIST each partition restarts as after ``CTRL.restart``.
   * - FIR copies
     - BIST start against tap writes
     - The macros belong to BIST from the cycle after ``bist_run`` rises at
       the partition's port. A working word written in an earlier cycle
       reaches its FIR copy two cycles later. A write in that cycle or later,
       by a blind update or register write already in flight too, reaches
       neither the word nor its copy. No tap sequence starts from that
       cycle, and one that runs stops there, so the copies can hold part of
       it. They change next with the start taps after BIST, or, while
       ``CTRL.hold_fir`` is high, with the copy refresh after it falls.
   * - LS solver
     - BIST start during a solve
     - The solver stops in the cycle in which the macros pass to BIST. A
       solve still running then is abandoned and not counted in
       ``SOLVE_COUNT``. One whose last word has left the solver by then is
       counted.
   * - ``REVERT_COUNT``, ``STATUS`` [5]
     - BIST start during a revert, and swap or orthogonal requests during
       BIST
     - A revert that has started before the macros pass to BIST is counted,
       even if BIST stops it. A swap or orthogonal request during BIST sets
       ``STATUS`` [5] although no sequence runs, and the end of BIST clears
       the bit.
   * - ``ERROR_PEAK``
     - register write in the same cycle as an ``ERROR_LEVEL`` above the held
       peak
     - The write wins. The word holds 0 after that edge and takes the level
       of the next cycle at the edge after. The level of the write's own
       cycle is never taken.
   * - ``ERROR_PEAK``
     - register read in the same cycle as an ``ERROR_LEVEL`` above the held
       peak
     - The read returns the value held before the edge that takes it, so it
       does not see the new level. The next read does.
   * - ``STATUS.lock_lost``
     - ``STATUS`` read in a cycle with ``locked`` low
     - The read returns the bit as held before its edge, and the set wins
       over the clear, so the bit is 1 after that edge and the next read
       returns 1.
   * - any other partition register
     - a register access in the same cycle as a status event that changes it
     - A counter read returns the value before or after the event. The order
       is free. A write of ``CTRL`` takes effect in the cycle after the write.

Resets
------

A reset of the core domain (``rst_n``) clears every register of the core,
both pilot grids and all partitions' state except the macros' contents. The
partitions then write their start taps, clear the correlation sums and acquire
lock again. A reset of the register port domain (``rst_reg_n``) clears only the
register port, both halves of its handshake. Every register keeps its value. No port accepts a
transfer while the logic behind it is in reset: ``sym_valid`` stays low, samples
are ignored, and ``reg_ack`` does not rise. The register port's rules for an
access in flight are in its section above.

``ERROR_PEAK`` keeps to the same rules. ``rst_n`` clears it, and it takes
``ERROR_LEVEL`` again from the first cycle after the partitions leave reset.
``rst_reg_n`` alone leaves it unchanged, so a read after a register port reset
still gives the peak from before that reset.

``STATUS.lock_lost`` follows ``locked``, which is low throughout ``rst_n``, so
it is 1 after every ``rst_n``, and the first ``STATUS`` read after the
partitions leave reset returns 1. A ``STATUS`` read replayed after ``rst_n``
alone therefore returns 1. ``rst_reg_n`` alone leaves the bit unchanged, but a
``STATUS`` read in flight at that reset may clear it without a response, as
any access in flight may take effect without one.
