First pass of the partition to GDS and sign-off
===============================================

We took the placed partition through clock tree, global and detailed routing,
fill, GDS and the hand-off views, and ran the whole sign-off on it twice. The
stages are ``make cts-subcarrier_eq`` to ``handoff-subcarrier_eq``, each reading
the database of the one before. The netlist changed during the pass: the first
layout was the ``TAPS`` = 3 netlist before the LS solver rework (39,732 cells
synthesized), and the others are the ``TAPS`` = 2 netlist after it (34,427
cells). The stages reran on it from the new placement without a change.

Stage reached: routed, filled, streamed, with views. Not signed off.

Results
-------

Figures of the last layout (``TAPS`` = 2, with the port and test-enable
buffers). Setup is at SS and hold at FF, with 5% derates and the constraints'
uncertainty. The flow's figures use its own extraction after routing, the
sign-off figures its own run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - other
   * - placement
     - -34.3
     - -86.8
     - not timed
     - 53.8% at the floorplan, core 100.98 um
   * - clock tree, before repair
     - -39.8
     - -557
     - -57.3
     - 342 tree buffers, 8 port and 9 test-enable buffers
   * - clock tree, repaired
     - +17.7
     - 0
     - +6.2
     - 516 hold buffers, 56.7%
   * - global route, before repair
     - +19.1
     - 0
     - +3.7
     - overflow 0, tightest gcell 86%
   * - global route, repaired
     - +19.1
     - 0
     - +6.9
     - 614 hold buffers
   * - detailed route and fill
     - +26.7
     - 0
     - +6.9
     - 0 router violations after 6 passes
   * - sign-off
     - +34.9
     - 0
     - +6.8
     - DRC 0 beyond stock, LVS clean

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells placed (no fill or taps)
     - 37,535
   * - cell area
     - 5,087 um2
   * - utilization (cells, taps, macros)
     - 57.1%
   * - SLVT share of cells
     - 13.0%
   * - insertion at the registers, SS
     - 156.6 to 185.7 ps, mean 162.4
   * - insertion at the SRAM clock pins, SS
     - 171.1 to 188.5 ps
   * - insertion at the registers, FF
     - 97.6 to 119.0 ps, mean 102.9
   * - spread over all sinks, SS and FF
     - 32.0 ps and 23.9 ps
   * - sign-off clock skew and latency
     - 30 ps, 163 ps
   * - clock slew at the registers, TT
     - 54.2 ps (limit 60)
   * - power (group workload, ``u_sc0``)
     - 15.6 mW, 2.8 mW of it in the SRAMs
   * - static IR drop
     - 3.42 mV, 0.542% (limit 0.6%)

The partition's tree takes 163 ps of the plan's 200 ps, so 330 ps of trunk
leaves 107 ps of the 600 ps insertion limit, and its 30 ps of skew leave 70 ps
of the group's 100 ps to the trunk and the top.

Clock tree
----------

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), and the
tree uses SLVT buffers of sizes 12 to 24 with its skew bounded at 30 ps. The
SRAM clock pins are taken off the clock net before the tree is built and then
joined to the leaf net whose driver is nearest (4 to 8 um away), so the SRAMs
arrive with the flops around them (171 to 189 ps against 157 to 186 ps).

Routing
-------

The first global routes left 6 tracks short on 5 gcell edges, which the
router's own rounds cleared. Usage was 12% on M2, 20% on M3 and M4 and 14% on
M5 and M6, and the tightest gcell, at (40, 79) um beside the tap SRAM's pins,
was at 86%. We therefore left the layer capacities as the platform gives them.
Detailed routing on 8 threads took a few seconds and ended with no violation.

Failures and fixes
------------------

Port buffers (first layout, ``--only`` run)::

    FAIL  electrical   12 of 13 items passed, 298 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: bist_clear, bist_last, bist_run, cfg_valid, smp_pilot and 1 more

Six inputs (the sixth was ``test_mode``) feed gates behind the pin, not only
the port flops. The clock tree stage now puts a BUFx2 beside the pin of every
input whose net reaches a gate, eight on the ``TAPS`` = 2 netlist (``rst_n``
and ``smp_valid`` as well). The item passes in the second run.

Test-enable slew (first whole run)::

    fail slew/func/SS: 38 pins over; worst u_corr_engine.u_old_low_gate.u_cell/SE 0.4159 ns (at most 0.32)

One OR2x2 drove the test enable of all 38 clock gates, from the correlation engine
to the tap copies, with 32 fF of wire. Both modes hold this net constant, so
the repairs skipped it, and the router's timer read 165 ps on it where OpenSTA
reads 426 ps. The clock tree stage now splits the enables of every clock gate
net with more than eight into groups by place, gives each group a BUFx4 in its
middle and feeds the groups from a BUFx12f beside the driver. OpenSTA then
reads 41 ps at the worst enable, and the item passes in the second run.

Unread inputs (first whole run)::

    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[28], cfg_wdata[29], cfg_wdata[30], cfg_wdata[31]

No partition register has a field above bit 27, so synthesis keeps no flop
for these bits. They are listed under ``[[allow]]`` with that reason.

Record: the first whole run had no row in ``runs/signoff.csv``. The second
run was made with ``--record``.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - ports without a buffer
     - 6
     - 0
   * - worst test-enable slew, SS
     - 416 ps
     - 41 ps (OpenSTA on the flow's SPEF)
   * - setup WNS, sign-off SS
     - +32.6 ps
     - +34.9 ps
   * - hold, sign-off FF
     - +5.7 ps
     - +6.8 ps
   * - cells placed
     - 37,520
     - 37,535

What is left
------------

The second whole run ended with SIGNOFF FAIL on gatesim alone: 26 checks
passed. Coverage and mutants, which failed in the first run (branches 86.9%
against 90%, 8 of 30 mutants caught), passed in the second on the bench as it
then stood. The 22 gatesim items, each test on the synthesized and the final
netlist, are in ``signoff/pending``. They share one cause, in the bench and
the reset, not the layout: from a random and from an all-ones start,
``sym_valid`` is high in the first cycles, before the reset has reached the
output registers, and the bench counts it as a symbol before any sample. The
same tests pass on the RTL and from the other two random starts.

``runs/signoff.csv`` holds the second run's figures for the record check.

Notes and risks:

- Hold at FF is +6.8 ps at sign-off (+5.7 ps on the first layout), for the
  6 ps that the flow keeps. Flat timing of the group reads hold inside a block
  4 to 6 ps worse, which leaves 1 to 3 ps. If flat timing shows a miss, the
  margin goes to 8 ps.
- IR drop is 0.542% against the partition's 0.6% share, on the group
  workload's activity, with 10% of the share left.
- The SRAMs have typical timing views only and no layout, so their paths are
  estimates and they are empty cells in the GDS.
- The first whole run is not a clean record of one layout. The build folder is
  shared, and a build of the group rebuilt the partition's stages while the
  run was going, so checks after about 20 minutes read the layout with the
  test-enable buffers. The second run read one layout throughout.
