Group from placement to GDS, first pass
=======================================

We took the group ``eq_group`` from placement through the clock tree, global
and detailed routing to its DEF and a GDS merged with the partition's, and ran
the sign-off checks of timing, crossings, structure and layout on it twice,
then the whole sign-off once.
The partition's views were written from its routed database (103.14 um side),
so the group came out at 472.93 x 236.52 um. All figures below are from that
build (``make route-eq_group gds-eq_group``), except the first sign-off run,
which read the build before the fixes.

Clock
-----

The trunk and the H-tree are built by ``flow/eq_group/cts.tcl`` at computed
points: a root at the clock pin, four repeaters at equal steps to the middle
of the spine's centre line, one repeater and a buffer at the middle of each
pair of columns, and at each column a driver for the north and for the south
partition pin, 1.35 um either side of the centre line. Every partition pin
sees the same eight buffers and the same wire. The top's 1,861 clk registers
hang on a branch buffer at the tap of the nearest column, below which the
tree builder makes their trees. The partition's slow view gives its own tree
as 133 to 176 ps at the pin's slew, and the top registers were held back by
15 delay buffers to arrive with the partitions' registers.

The router's own extraction reads the trunk's wide wires about twice as fast
as the sign-off run's extraction (partition pins at 130 ps against 231 ps), so
the figures of record come from ``make clock-eq_group``, which reads the
sign-off run's parasitics. On those the top registers' mean arrival lies
within 1 ps of the partitions' registers' mean at SS.

.. list-table::
   :header-rows: 1

   * - from the corner pin
     - SS early (ps)
     - SS late (ps)
     - FF early (ps)
     - FF late (ps)
   * - partition clk pins, all eight
     - 228.9 to 231.2
     - 263.3 to 265.9
     - 147.5 to 149.1
     - 168.7 to 170.5
   * - partition registers (pin plus own tree)
     - 361.6
     - 441.6
     - 236.7
     - 289.6
   * - top registers
     - 359.4
     - 444.9
     - 218.5
     - 271.6
   * - group insertion, limit 600
     -
     - 444.9
     -
     - 289.6
   * - group skew, limit 100
     - 85.5
     -
     - 71.1
     -

Skew here is the earliest early arrival against the latest late one over
every register of the group, so it holds the 5% derates and the partition
tree's own spread of 43 ps. Sign-off's own figures for the top registers
alone are 400.5 ps mean latency and 23.9 ps skew.

Reset bypass
------------

At placement ``rst_n`` reached every ``u_sc*/rst_n`` through the test-mode
bypass, 151 ps over its 941 ps bound. Synthesis builds the bypass with a
consensus term (``rst_n`` and the reset tree), which case analysis on
``test_mode`` cannot cut. In func that path cannot change the output, so the
constraints now bound it by two periods there. The first sign-off run also
found the other side of it: in shift, test_mode passes both reset pins to all
the registers that they reset, and ``rst_n`` to ``u_bist_ctrl.busy`` missed
the 941 ps bound by 21 ps, so shift bounds both pins by one shift period. The
crossings check sees the same consensus term, and lists it as scheme
``other`` in func, ahead of the reset synchronizers.

Spine and routing
-----------------

Global routing ended without overflow. The busiest cut of the spine, between
the first two columns, is crossed by 625 nets, against 630 M4 and 472 M6
tracks. The tightest gcells (117%) lie along the partitions' pin edges, where
198 pins sit between 20 and 80 um, and detailed routing closed them with no
violation.

::

    spine_um 30.24 m4_tracks 630 m6_tracks 472
    cut_x_um 118.2 nets 625
    cut_x_um 236.5 nets 559
    cut_x_um 354.7 nets 499

Two floorplan faults stopped the first routes. The partition's pins were off
the top's M5 tracks, because the end columns (16.47 um) were no multiple of
0.432 um, and no pin had an access point. The partitions now start on a
multiple of 8 sites and P + c is a whole number of strap pairs (10.8 um),
which takes the channel to 4.86 um and the group off 2:1 by 0.02%. Before
that, the west column of a 109.62 um partition was too narrow for the corner
pins with the clock pin at its middle, and the clock pin now moves east until
they fit.

The repair on global routes added 6,959 buffers on nets into and over the
partitions, which takes the top from 9,021 to 16,935 cells (1,866 um2).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
   * - placement (ideal clocks)
     - -81.6
     -
     -
     -
     - 8,975
   * - clock tree
     - +42.7
     - +6.9
     -
     -
     - 9,021
   * - global route
     - +37.0
     - +20.0
     - 0
     -
     - 16,935
   * - detailed route (router's extraction)
     - +115.9
     - +2.8
     - 0
     - 0
     - 16,935
   * - sign-off, func SS and FF
     - +65.8
     - +16.2
     -
     - 0
     - 16,935

Sign-off
--------

The first partial run failed four checks, and the second passed all fifteen
that it ran.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - fix
   * - structure
     - ``reg_addr[1:0]`` unread
     - listed: a byte address of 32-bit registers
   * - crossings
     - 81 unlisted, ``rst_n`` into ``u_sc*.rst_n``
     - handshake synchronizers and qualified words listed, bypass as above
   * - slack
     - shift setup -21.3 ps, ``rst_n`` to ``u_bist_ctrl.busy``
     - shift reset bound
   * - electrical
     - ``scan_en`` slew 0.335 ns at 16 SE pins, ``smp_valid`` and
       ``smp_pilot`` without a port buffer
     - repairs run with the test pins free, buffers on inputs that meet logic

The whole run (``signoff run signoff/eq_group.toml -j 4 --record``, 101
minutes) then passed 27 checks and failed two, both listed as pending:

::

    FAIL  gatesim      0 of 22 items passed, 1791 s
    PASS  ir           2 of 2 items passed, 1972 s
    PASS  drc          3 of 3 items passed, 6062 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail subcarrier_eq: build/signoff/subcarrier_eq/report.json says FAIL
    SIGNOFF FAIL eq_group (not signed off): 27 passed; failed: gatesim, levels

- gatesim. From random starts the partitions run for their first cycles
  before the top's pipelined reset reaches them. On the synthesized netlist
  the LS solver's entry-count assertion fires at time 0 (seed 3 and all
  ones), and on the final netlist ``sym_valid`` is high in cycles 1 and 2
  (seeds 2 and 3 and all ones). The bench passes on the RTL, and the layout
  has no part in either.
- levels. The partition's last whole run fails on gatesim alone.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - setup slack, func SS
     - +65.8 ps
     - 0
   * - hold slack, func FF
     - +16.2 ps
     - 0
   * - static drop, worst rail
     - 5.63 mV (0.89%)
     - 1.8%
   * - power, power-virus workload
     - 134.7 mW, 124.4 of it in the partitions
     -
   * - DRC beyond the stock blocks' rules
     - 0 (231 of 1,152 windows)
     - 0
   * - symbol rate, latency
     - 8.50 GBd (8 a cycle), 11 cycles
     - 8.5 GBd, 15 cycles

The GDS holds the partition's own GDS under all eight placements. Its cells
keep the kit's layouts, and the partition's copy of each kit cell is skipped.
The drop is the top's own at 1.0 times the workload's power, with each
partition fed at its pins. The per-placement sum with the partition's own drop
was not run here. DRC ran on a fifth of the die's windows, as sign-off draws
them.
