Registers are 32 bits wide and are reached through the register port. Byte
address bits [15:12] select the top (0) or partition n (n + 1), bits [11:2]
give the word, and bits [1:0] are ignored. Partition n's register at word w is
therefore at byte address (n + 1) x 4096 + 4w. Addresses that no table lists
read as zero and ignore writes, and partitions 9 to 15 do not exist and behave
the same way. Reserved bits read as zero. Every register returns to its reset
value on ``rst_n``, and none is changed by ``rst_reg_n``.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - byte address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - ro
     - 0x5E0A_0001
     - identity
   * - 0x004
     - ``SCRATCH``
     - rw
     - 0
     - [31:0] free for the host
   * - 0x010
     - ``PILOT_CTRL``
     - rw
     - 0x1
     - [0] grid enable
   * - 0x014
     - ``PILOT_EARLY``
     - ro
     - 0
     - [15:0] strobes early on the grid
   * - 0x018
     - ``PILOT_LATE``
     - ro
     - 0
     - [15:0] strobes late on the grid
   * - 0x01C
     - ``PILOT_MISSING``
     - ro
     - 0
     - [15:0] grid points without a strobe
   * - 0x020
     - ``PILOT_MOVES``
     - ro
     - 0
     - [15:0] grid moves
   * - 0x030
     - ``BIST_CTRL``
     - rw
     - 0
     - [0] start (write 1, reads as 0)
   * - 0x034
     - ``BIST_STATUS``
     - ro
     - 0
     - [0] busy, [1] done, [2] fail in any macro, [31:8] fail per macro

``BIST_STATUS`` bit 8 + 3n + m is the fail flag of macro m of partition n, with
m = 0 for the pilot window, 1 for the correlation SRAM and 2 for the tap SRAM.
Done stays set, and the fail bits keep the last run's result, until the next
start.

Partition registers
~~~~~~~~~~~~~~~~~~~

Each partition has its own copy. Addresses here are word addresses.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - rw
     - 0x07
     - [0] run, [1] blind update enable, [2] LS enable (with run, the pilot
       tracker's enable; a solution already accepted is still loaded), [3]
       delay X, [4] delay Y, [5] force LS, [6] hold FIR copies, [7] QPSK
       (stored only; the format is set by ``MODULUS``), [8] restart (write 1,
       reads as 0)
   * - 0x001
     - ``MODULUS``
     - rw
     - 2016
     - [15:0] R
   * - 0x002
     - ``SHIFTS``
     - rw
     - 0x0804_060A
     - [3:0] step shift s, [11:8] mean shift k, [19:16] phase loop gain,
       [27:24] frequency loop gain
   * - 0x003
     - ``REVERT_LEVEL``
     - rw
     - 0xF_FFFF
     - [19:0] error level above which the taps revert
   * - 0x004
     - ``PIVOT_LEVEL``
     - rw
     - 16
     - [23:0] smallest accepted pivot
   * - 0x005
     - ``HOLDOFF``
     - rw
     - 256
     - [15:0] cycles after a revert during which no revert fires
   * - 0x008
     - ``STATUS``
     - ro
     -
     - [0] locked, [1] window full, [2] sweep busy, [3] solver busy, [4] LS
       taps loaded, [5] tap rows swapped or restarted orthogonal since
       ``rst_n``, ``CTRL.restart`` or the end of BIST, [6] start taps being
       written, [7] lock lost since the last ``STATUS`` read (1 after
       ``rst_n``, a read clears it)
   * - 0x009
     - ``SOLVE_COUNT``
     - ro
     - 0
     - accepted solutions
   * - 0x00A
     - ``DISCARD_COUNT``
     - ro
     - 0
     - solutions discarded on the pivot check
   * - 0x00B
     - ``REVERT_COUNT``
     - ro
     - 0
     - reverts to the last LS taps
   * - 0x00C
     - ``SWEEP_COUNT``
     - ro
     - 0
     - completed correlation sweeps
   * - 0x00D
     - ``GRID_FAULT_COUNT``
     - ro
     - 0
     - pilot grid faults
   * - 0x00E
     - ``MISMATCH_COUNT``
     - ro
     - 0
     - pilot mismatches while locked
   * - 0x00F
     - ``ERROR_LEVEL``
     - ro
     - 0
     - [19:0] running error estimate
   * - 0x010
     - ``BIST_INJECT``
     - rw
     - 0
     - [0] enable, [2:1] macro (0 window, 1 correlation, 2 taps)
   * - 0x011
     - ``ERROR_PEAK``
     - ro, a write clears
     - 0
     - [13:0] highest ``ERROR_LEVEL`` since ``rst_n`` or the last write,
       [31:14] zero
   * - 0x100 + 2j
     - ``TAP_I``
     - rw
     -
     - tap word j (0 to 31), I part in [22:0]
   * - 0x101 + 2j
     - ``TAP_Q``
     - rw
     -
     - tap word j, Q part in [22:0]

The six counters are 32 bits wide, count every event from reset and wrap. A
clear during a solve that fails its pivot check may come before or after the
discard, and a clear within three cycles of a sweep's last write may come
before or after its count, so either may or may not be counted. The
``SHIFTS`` reset value is 10 for s, 6 for k, 4 for the phase loop gain and 8
for the frequency loop gain.

``ERROR_PEAK`` was added in release 1.1. It holds the highest value that
``ERROR_LEVEL`` has taken since ``rst_n`` or since the word was last written. A
write of any value clears it, and the peak follows the level again from the
next cycle. The level never passes 8192, so the peak keeps 14 bits and bits
[31:14] read as zero. Like every other register it is cleared by ``rst_n``
and kept through ``rst_reg_n``. The outcome of a write or a read in the same
cycle as a rise of the level is given under Where requests meet.

``STATUS.lock_lost`` was added in release 1.3. It is 1 after every cycle in
which ``locked`` is low, and a ``STATUS`` read returns it as it was before the
read's edge and clears it at that edge. A write of ``STATUS`` still does
nothing. The outcome of a read in a cycle with ``locked`` low is given under
Where requests meet, and the outcomes at the resets under Resets.

``BIST_INJECT`` inverts bit 0 of the selected macro's read data on its way to
the BIST comparator, so the next BIST run reports that macro as failed. The
functional read data is not changed.

A tap word is read and written through tap control, which serves the register
port below its own loads and reverts, so these accesses take longer than the
others. A read of ``TAP_I`` or ``TAP_Q`` returns that part of word j,
sign-extended to 32 bits. A write of ``TAP_I`` only stages the I part inside
the register file. A write of ``TAP_Q`` then writes the whole word, the Q part
from the write and the I part last staged, so a word is written by ``TAP_I``
and then ``TAP_Q``. The staged I part is shared by all words and cleared by
``rst_n``.
