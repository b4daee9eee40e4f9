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

Release 1.1 adds the 14 ``ERROR_PEAK`` flops to each partition by an ECO on
the routed database, after the chains were stitched. They are spread over the
partition's four chains, so those stay within one flop of each other. Each
group chain on ``clk`` passes the same partition chain in four placements, so
after the ECO the group's chains of one clock differ by up to four flops
instead of one. The ECO writes the partition's chain description, and
the group's is rewritten from its release 1.0.1 description with the new
partition chain lengths. The shift tests of both levels read these
descriptions.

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
  around a core of 100.98 x 100.98 um, which its netlist fills to 53.8% at the
  floorplan (54% as planned), with signals on M2 to M6;
- the group, ``eq_group``: a die of 472.93 x 236.52 um (111,857 um2), with the
  eight placements in two rows, 4.86 um channels, a 30.24 um spine and 22.90 um
  end columns, with signals on M2 to M7.

Both floorplan stages set these sizes directly, and the group's stops if the
partition's view has another side. The own layout check reports the starting
utilization of the fixed core and fails above 55%, where the netlist would no
longer fit the outline that 54% gave.

A later RTL change needs a reason from a report, a review or a failing test,
and enters the design review with that reason before it is made. One such
change followed (design review, changes after RTL freeze): the test-mode reset
bypass is built from kit cells, so that functional timing sees no path from
``rst_n`` through it.

Status bit lock_lost
--------------------

``STATUS.locked`` (bit 0) is a level, so a host that polls it misses a lock
loss that recovers between two reads, and no counter records one. Release 1.3
adds bit 7 of ``STATUS``, ``lock_lost``, which holds every such loss until the
host has read it. Only ``sc_regs`` changes, by one flop, its next-state logic
and one term of bit 7 of the read data.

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
still does nothing, and its response carries zero data.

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

Why the flop has no reset branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bit is held in a spare scan flop, which has no reset pin, and the change
may not add a cell. The RTL is written as the spares implement it, with the
next state above and no reset branch, so that the routed netlist is equal to
the RTL. The bit is still known after ``rst_n``. The pilot tracker's
``locked_state`` has a synchronous reset, so ``locked`` is low from the first
reset edge on and the second edge sets ``lock_lost``. Every reset lasts at
least six cycles of the slower clock, far longer than these two edges. In the
first reset cycle ``locked`` can still be high, and T holds ``rst_n``, so a
read held into that cycle neither clears the bit nor loads it into
``cfg_rdata``. The four-state simulation of release 1.3 must find the bit
known after reset.

Release 1.3 metal-only change
-----------------------------

Release 1.2 is frozen as release 1.1 was. Make rebuilds it, and both levels'
GDS must match a committed 1.2 manifest before the 1.3 stage starts. Release
1.3 makes the ``lock_lost`` change on the routed 1.2 partition with spare cells
alone. No cell is added, removed, moved or resized, and only metal and vias
change. The group keeps its own netlist, placement and wiring, and is streamed
and timed again with the 1.3 partition.

Mapping onto spare_c10
~~~~~~~~~~~~~~~~~~~~~~

The change uses eleven spares of ``spare_c10``, the cluster nearest the
``cfg_rdata[7]`` flop (9.8 um on average). T is the accepted ``STATUS`` read
defined above, and the flop's QN is ``~lock_lost``. The address 0x008 is
decoded from three nets of the release 1.0 register decode, which had far
more slack than the read cones of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - spare
     - master
     - function
     - pins and nets
   * - ``spare_c10_inv1``
     - ``INVx2_ASAP7_75t_R``
     - ``locked``
     - A on ``~locked`` (QN of the pilot tracker's ``locked_state`` flop), Y
       on the new net ``lock_locked``
   * - ``spare_c10_oai221_0``
     - ``OAI221xp5_ASAP7_75t_R``
     - read without write, out of reset
     - A1 on ``rst_n``, B1 on ``cfg_valid`` (the registered input), C on
       ``~cfg_write`` (QN of the registered ``cfg_write``), A2 and B2 stay on
       the tie-low net. Y is ``~(rst_n & cfg_valid & ~cfg_write)``.
   * - ``spare_c10_aoi221_0``
     - ``AOI221x1_ASAP7_75t_R``
     - read, low address bits
     - A1 on the OAI221's output, B1 on ``cfg_addr[0] | cfg_addr[1]``, C on
       ``tap_finish`` (``tap_pending & tap_ack``), A2 and B2 stay on the
       tie-high net
   * - ``spare_c10_nor0``
     - ``NOR2x1_ASAP7_75t_R``
     - address bits 2 to 9
     - A on ``~(cfg_addr[7:2] == 6'b000010)``, B on
       ``cfg_addr[8] | cfg_addr[9]``
   * - ``spare_c10_oai22_1``
     - ``OAI22x1_ASAP7_75t_R``
     - ``~T``
     - A1 on the AOI221's output, B1 on the NOR2's output, A2 and B2 stay on
       the tie-low net
   * - ``spare_c10_inv2``
     - ``INVx2_ASAP7_75t_R``
     - T
     - A on the OAI22's output, Y on the new net ``lock_status_read``
   * - ``spare_c10_dff0``
     - ``SDFHx1_ASAP7_75t_R``
     - the ``lock_lost`` flop
     - D on ``lock_next``, CLK on ``lock_clock``, SE on the scan enable of its
       chain neighbours, SI on the QN of the chain flop before it. QN is
       ``~lock_lost`` and also drives the next chain flop's SI.
   * - ``spare_c10_inv0``
     - ``INVx2_ASAP7_75t_R``
     - ``lock_lost``
     - A on QN, Y on the new net ``lock_lost``
   * - ``spare_c10_oai22_0``
     - ``OAI22x1_ASAP7_75t_R``
     - next state
     - A1 on QN, A2 on T, B1 on ``lock_locked``, B2 stays on the tie-low net.
       Y is ``~((~lock_lost | T) & locked)``, which is
       ``~locked | (lock_lost & ~T)``.
   * - ``spare_c10_ao32_0``
     - ``AO32x1_ASAP7_75t_R``
     - read term
     - A1 on ``lock_lost``, A2 on T, B1 on the bit-7 read-multiplexer term
       that the change taps, A3 and B2 stay on the tie-high net. Y is
       ``(lock_lost & T) | term`` and takes over the tapped load.
   * - ``spare_c10_clkbuf``
     - ``BUFx12f_ASAP7_75t_SL``
     - spare clock buffer
     - A on the input net of the nearest leaf driver of the ungated core
       clock, Y on the new net ``lock_clock``

The inputs that stay tied keep the value that lets their gate act as the
smaller gate of the table. ``flow/metal/mapping.txt`` holds the table pin by
pin, and both the stage and the spare check read it.

Taps
~~~~

Each tapped signal is found in the routed 1.2 netlist by its logic function,
evaluated from the cells' Liberty functions, and every net with that function
is a candidate. Of those with a pin within 20 um of the cluster the stage
takes the one with the most setup slack, since a new branch slows every path
through its net. The first version tapped the 1.1 read cone's
``~(cfg_addr == 0x008)`` net, which had +28.2 ps at SS. Its new branch took
the ``cfg_rdata[0]`` path to -0.9 ps on the router's extraction, so the address
now comes from the three nets of the register decode.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16

   * - signal
     - net
     - setup slack at SS in 1.2
     - nearest pin to the cluster
   * - ``~locked``
     - ``_1439_``
     - +293.6 ps
     - 19.6 um
   * - ``rst_n``
     - ``net1395``
     - +217.0 ps
     - 2.2 um
   * - ``cfg_valid``
     - ``net2397``
     - +488.7 ps
     - 3.8 um
   * - ``~cfg_write``
     - ``_1435_``
     - +175.7 ps
     - 3.7 um
   * - ``cfg_addr[0] | cfg_addr[1]``
     - ``u_regs._0257_``
     - +251.7 ps
     - 3.4 um
   * - ``~(cfg_addr[7:2] == 6'b000010)``
     - ``u_regs._0250_``
     - +311.5 ps
     - 11.2 um
   * - ``cfg_addr[8] | cfg_addr[9]``
     - ``u_regs._0236_``
     - +301.7 ps
     - 6.1 um
   * - ``tap_finish``
     - ``u_regs._0226_``
     - +413.6 ps
     - 4.6 um

The flop's clock comes from the cluster's spare clock buffer, fed from
``clknet_4_4__f_clk``, the input net of ``clkbuf_leaf_55_clk`` (2.8 um away),
so no leaf net gains a sink and the flop runs on every cycle. That net gains
the buffer's pin, which moves the clock of the 288 flops under its leaf
drivers. Their worst hold at FF went from +13.3 ps to +12.5 ps on the
router's extraction, against the partition's +6.9 ps.

The flop is stitched into chain 2, one of the two shorter partition chains,
between ``u_regs.holdoff[7]`` and ``u_regs.holdoff[8]``, so the chains hold
1,468 flops in three and 1,467 in one and stay within one flop of each other.
The grown chain gains one inverting flop. The group's chains through it gain
four flops, and the stage writes both chain descriptions.

Where the read term goes
~~~~~~~~~~~~~~~~~~~~~~~~

Bit 7 of word 0x008 reads a constant 0 in release 1.2, and release 1.1
replaced the read cones whole, so no net of the read multiplexer carries that
bit alone. The plan put the term ``T & lock_lost`` on the D net of the
``cfg_rdata[7]`` flop. In the routed 1.2 partition that net is driven by a
weak OAI221 from the late read-multiplexer input, with +39.7 ps of setup at SS
(router's extraction), and an AO32 there and its detour to the nearest
cluster cost more than that.

One level earlier, the read multiplexer's OAI31 beside the cluster ORs three
terms, and any of them can take ``T & lock_lost``. Under T every other term of
bit 7 is 0, so ``cfg_rdata[7]`` loads ``lock_lost`` and nothing else, and with
T low nothing changes. T holds every qualifier of the response, so a read held
into the first reset cycle or met by a tap response loads what the RTL loads.
The stage finds such inputs by simulating the cone, takes one within 15 um of
the cluster with at least 100 ps of slack, and prefers a net whose old wiring
keeps to M3 and below, since its wire is routed again whole. That is the
third input, ``eco_net_448`` at +119.8 ps. After the change it has +56.3 ps,
and ``cfg_rdata[7]`` has +37.0 ps (+39.7 ps before).

Wiring
~~~~~~

No wire of the layout moves. New nets are routed whole. A net that gains a pin
keeps its wiring and gains a branch from its old pin nearest the new pin. A
net that loses a pin loses only the stub to it, and a net whose only other
pin is its driver is routed again from the driver. Signal wiring keeps to M2
and M3 and the clock nets to M4 and M5, so V5 and M6 are unchanged. The two
tie nets of ``spare_c10`` are routed again whole, because their remaining
wires ran across the inputs that left them and shut those pins in. In all 25
nets change.

Spares left
~~~~~~~~~~~

After the change ``spare_c10`` keeps ``buf0``, ``oai22_2``, ``aoi22_0`` and
``dff1``, with its two tie cells, all still tied and with open outputs. The
other 15 partition clusters and all 22 group clusters are untouched.
Dont_touch is set again on every spare, used or not. The spare check holds the
unused spares to the spare rules and the used ones to the table above, pin by
pin, with the flop on the spare clock buffer and in its chain. The hand-off
spare list marks each used spare with the function that it took.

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
