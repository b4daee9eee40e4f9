Sandhill-EQ subcarrier group specification
==========================================

The subcarrier group equalizes eight digital subcarriers of one
polarization-multiplexed BPSK or QPSK stream, after bulk dispersion
compensation and ahead of carrier recovery. Each subcarrier runs in its own
copy of one hardened partition, ``subcarrier_eq``, placed eight times. The top
level, ``eq_group``, fans the samples out to the partitions, gathers their
symbols, keeps the pilot grid, and holds the register port, memory BIST and
test access. The clock is 1.0625 GHz (941 ps), signed off at the ASAP7 SS
corner (0.63 V, 100 C).

Each subcarrier carries one dual-polarization symbol per clock, so the group
carries 8.5 GBd. The ports, registers and the outcome of every conflict are in
the interface specification (``Sandhill-EQ interface``). The units are
described in the sections included at the end of this document.

Data flow
---------

A partition takes two T/2-spaced samples per polarization per cycle. The input
stage keeps the newest ``TAPS`` + 1 samples of each polarization and forms the
regressor of the current symbol. The butterfly FIR multiplies the regressor by
short working copies of the taps and gives one symbol per polarization per
cycle. The taps are adapted in two ways:

- Blind update. Between pilots a modified CMA error, with the non-circular
  running-mean term of "Novel Blind Equalizer for Coherent DP-BPSK
  Transmission Systems: Theory and Experiment" (Section III, equations (7)
  and (8)), moves one tap word per cycle through the tap SRAM.
- Pilot least squares. One BPSK pilot is sent every 64 symbols. The pilot
  tracker locks to the pilot sequences and tracks the carrier phase at the
  pilots. The correlation engine keeps exact sliding sums of the correlation
  matrix and the cross-correlations over the last 64 pilot regressors, and the
  solver re-solves the taps every fourth pilot.

Tap control loads each LS solution, lets the blind update run between loads,
and falls back to the last LS taps when a running error estimate crosses a
threshold.

Sizing parameter
----------------

``TAPS`` is the number of T/2-spaced complex taps of each of the four FIRs.
The regressor of one output holds ``TAPS`` samples of X and of Y, so
N = 2 x ``TAPS`` complex values.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - N
     - correlation entries
     - tap words
     - solver lanes
   * - 2
     - 4
     - 18
     - 8
     - 1
   * - 3
     - 6
     - 33
     - 12
     - 1
   * - 4
     - 8
     - 52
     - 16
     - 2

The trial syntheses at each value are recorded in the run records (trial
synthesis). We build ``TAPS`` = 2, the value nearest the estimate of 26,000
cells per partition.

Latency
-------

Every subcarrier has the same latency from ``smp_data`` to ``sym_data``.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - top input port register
     - 1
   * - fan-out stage in the spine
     - 1
   * - partition input port register
     - 1
   * - input stage
     - 1
   * - butterfly FIR
     - 4
   * - partition output port register
     - 1
   * - gather stage in the spine
     - 1
   * - top output port register
     - 1
   * - total (limit 15)
     - 11

The FIR output symbol ``z(n)`` is formed from the samples that arrived with
symbol ``n``. A sample therefore reaches ``sym_data`` 11 cycles after it is
presented at ``smp_data``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - use
   * - ``clk``
     - 941 ps
     - southwest corner pin
     - core, both levels
   * - ``clk_reg``
     - 8 ns
     - southwest corner pin, asynchronous to ``clk``
     - register port host half
   * - scan shift
     - 10 ns
     - both clock pins
     - mode ``shift``

``rst_n`` resets the core domain and ``rst_reg_n`` the register port's host
half. Both are asynchronous at the pins and synchronized at the top. Inside the
partitions every register has a synchronous reset, because the kit's scan
flip-flops have no asynchronous reset. The top pipelines the synchronized core
reset to the partitions, so a partition leaves reset a fixed number of cycles
after the top's core logic.

In ``test_mode`` the clock gates are open and the resets come straight from the
pins.

Test
----

The design is full scan with synchronous resets. Only the reset
synchronizers are left off the chains. No chain mixes ``clk`` and
``clk_reg`` registers or ends on the first stage of a synchronizer. Each
partition has four chains. The top has nine: chains 0 to 3 run through the
south row and chains 4 to 7 through the north row, each with a top-level
segment, and chain 8 holds the ``clk_reg`` registers. Clock gates take their
test enable from ``scan_en`` or ``test_mode``.

One March C- controller at the top tests all 24 macros at once, at speed, by
broadcasting commands on the ``bist_`` bus. Each partition compares its own
read data.

RTL freeze
----------

The RTL is frozen. The last change before the freeze took out the LS solver's
entry-stream assertion, which needed a reset history that the RTL can't hold
(the run record "RTL freeze and second pass" names the commit). The outlines
are fixed with it:

- the partition, ``subcarrier_eq``: a die of 103.14 x 103.14 um (10,638 um2)
  around a core of 100.98 x 100.98 um, which the frozen netlist filled to
  53.8% at the floorplan (54% as planned), with signals on M2 to M6;
- the group, ``eq_group``: a die of 472.93 x 236.52 um (111,857 um2), with the
  eight placements in two rows, 4.86 um channels, a 30.24 um spine and 22.90 um
  end columns, with signals on M2 to M7.

Both floorplan stages set these sizes directly, and the group's stops if the
partition's view has another side. The own layout check reports the starting
utilization of the fixed core and fails above 55%, where the netlist would no
longer fit the outline that 54% gave.

A later RTL change needs a reason from a report, a review or a failing test,
and enters the design review with that reason before it is made. The changes
since the freeze are:

- The test-mode reset bypass is built from kit cells, so that functional
  timing sees no path from ``rst_n`` through it (design review, changes after
  RTL freeze).
- ``ERROR_PEAK`` (interface specification, registers) and
  ``STATUS.lock_lost`` (below), reviewed as the changes of releases 1.1 and
  1.3 (design review, release 1.1 ECO review and release 1.3 metal-only ECO
  review).
- Memory BIST holds the FIR tap copies, stops tap control's sequences and
  aborts the LS solver (tap control, BIST), and a BIST start clears the fail
  bits of ``BIST_STATUS``.

Releases
--------

Every function of the release is in the RTL, and make lays both levels out
from it, the partition first and then the group. The spare stage then places
the spare-cell clusters into each level's routed database (spare cells), and
sign-off, the hand-off views and the checks on the released design run on
the spare stage's databases. Every spare of release 1.4 is unused.

Releases 1.1 to 1.3 were changes on routed databases: a functional ECO that
added ``ERROR_PEAK``, the spare cells, and a metal-only change that built
``STATUS.lock_lost`` from eleven spares of one cluster. Their records are the
run records "Release 1.1", "Release 1.2" and "Release 1.3". Each earlier
release is built by make at its own commit: 1.3 at ``fb65d09``, 1.2 at
``bb2bbdd``, 1.1 at ``6227e63``, 1.0.1 at ``3baae1b`` and 1.0 at ``b7a4a83``.

Status bit lock_lost
--------------------

``STATUS.locked`` (bit 0) is a level, so a host that polls it misses a lock
loss that recovers between two reads, and no counter records one. Bit 7 of
``STATUS``, ``lock_lost``, holds every such loss until the host has read it.
It is one flop of ``sc_regs``, with its next-state logic and one term of bit 7
of the read data.

Function
~~~~~~~~

We call T a ``STATUS`` read that the register file takes in this cycle:

  T = ``rst_n`` & ~``tap_finish`` & ``cfg_valid`` & ~``cfg_write`` &
  (``cfg_addr`` == 0x008)

These are the conditions under which ``cfg_rdata`` loads the ``STATUS`` word,
so the read that returns the bit is the read that clears it. At each edge the
bit becomes 1 if ``locked`` was low in the cycle before it, becomes 0 if that
cycle had T with ``locked`` high, and otherwise holds. Its next state is
therefore ``~locked | (lock_lost & ~T)``. A read returns the bit as it was
before its own edge, together with the other ``STATUS`` bits of its cycle,
which are unchanged.

``locked`` is low while the pilot tracker acquires, so the bit is set by a
lock loss and also by everything that restarts acquisition: a grid fault,
``CTRL.restart``, the end of a BIST run and ``rst_n``. A write of ``STATUS``
does nothing, and its response carries zero data.

Resets and races
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``rst_n``
     - The bit is 1 after the reset, because ``locked`` is low throughout it.
       The first ``STATUS`` read after the partitions leave reset returns 1.
   * - ``rst_reg_n`` alone
     - The bit is unchanged.
   * - a ``STATUS`` read in a cycle with ``locked`` low
     - The read returns the value held before its edge, and the bit is 1
       after that edge. The set wins over the clear, so no loss is lost
       between the value returned and the clear.
   * - two or more losses between two reads
     - The next read returns 1, and the read after it returns 0 if
       ``locked`` has stayed high in between.
   * - a read replayed after ``rst_n`` alone
     - It returns 1, since the partition is unlocked after the reset.
   * - a read in flight when ``rst_reg_n`` alone is asserted
     - It may clear the bit without a response, as any access in flight may
       take effect without one.

The interface description gives these outcomes with its reset and request
rules.

The bit after reset
~~~~~~~~~~~~~~~~~~~

The flop has no reset branch, and the bit is still known after ``rst_n``. The
pilot tracker's ``locked_state`` has a synchronous reset, so ``locked`` is low
from the first reset edge on and the second edge sets ``lock_lost``. Every
reset lasts at least six cycles of the slower clock, far longer than these two
edges. In the first reset cycle ``locked`` can still be high, and T holds
``rst_n``, so a read held into that cycle neither clears the bit nor loads it
into ``cfg_rdata``. The four-state simulation must find the bit known after
reset.

Unit sections
-------------

.. include:: units/datapath.rst

.. include:: units/pilots.rst

.. include:: units/correlation.rst

.. include:: units/ls_solver.rst

.. include:: units/tap_control.rst

.. include:: units/top.rst

.. include:: units/test_access.rst

.. include:: units/floorplan.rst

.. include:: units/floorplan_group.rst

.. include:: units/spares.rst

.. include:: units/own_checks.rst

.. include:: units/verification.rst
