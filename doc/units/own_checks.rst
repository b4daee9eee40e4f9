Own sign-off checks
~~~~~~~~~~~~~~~~~~~

The sign-off command judges each level on its own, with the partitions of the
group seen through their timing and power views. Four targets of the
specification span both levels or are not measured by the command, so we
check them with short scripts of our own. They read the outputs of whole
sign-off runs of both levels under ``build/signoff`` and write their reports
to ``build/own``. Each script exits non-zero on a miss, and also when an
input is missing, a line of an input cannot be read or a report lacks a
section that it needs.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - make target
     - limit
   * - static IR at every placement
     - ``signoff/ir_placements.py``
     - ``own-ir``
     - 3% of 0.63 V (18.9 mV) per rail at 1.25 times the power-virus power
   * - setup and hold across both levels
     - ``flow/flat_timing.tcl``
     - ``own-flat``
     - no negative slack at SS and FF, in ``func`` and ``shift``
   * - clock insertion and skew
     - ``flow/flat_timing.tcl``
     - ``own-flat``
     - 600 ps from the clock pin, 100 ps over every flop of the group
   * - starting utilization, channels, SLVT share
     - ``signoff/layout_figures.py``
     - ``own-layout``
     - at most 55% of the fixed core, 12 um, 35% of cells
   * - skew by part of the clock tree
     - ``flow/skew_parts.tcl``
     - ``own-skew``
     - reported (the limit is judged by ``own-flat``)

``make own-checks`` runs all of them, and ``make -k own-checks`` goes on past
a failure. ``make own-checks-test`` runs each script on small inputs that it
writes itself, good ones and bad ones, and passes when each passes or fails
as it should. The flat timing script is tested there only on a missing
input, since a session on the real netlists takes minutes.

IR drop at each placement
^^^^^^^^^^^^^^^^^^^^^^^^^

The command checks each level at the power-virus power (1.0 times), the
partition against its share of 0.6% with ideal supplies at its M6 pins, and
the top against 1.8% from the bumps, with each partition drawing its own
run's power. Static drop is linear in current, and the drops of the two levels
add, so the drop at a cell inside a placement is the top's drop at that
placement's supply pins plus the partition's own drop at the cell. The script
adds the two, scales the sum by 1.25 and compares it with 18.9 mV for each of
the eight placements and each rail.

It reads ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of both runs, which
give the voltage at every instance's supply pin. A drop is counted from
0.63 V on VDD and from 0 V on VSS. The top's files have a row for each
placement's supply terminal, and the partition's files a row for each of its
cells and SRAMs.

- Where the top gives one voltage for a placement's terminal, the partition's
  worst drop anywhere is added to it. This is the method that the present
  files allow.
- Where the top gives several pin nodes of a placement, each point of the
  partition's own map is moved into that placement (the north row mirrored
  about the x axis) and takes the drop of the nearest pin node. The worst of
  these sums is the placement's figure.

The first method is an approximation in two ways. The top's figure is the
voltage that its analysis gives at the terminal, not the worst over the M6
pin's whole extent, so a placement that lands between bumps may have a point
of its pin a little lower. The partition's worst point is taken as if it lay
under the lowest part of every placement's pin, which overstates the sum
where the two are far apart. The second method keeps the spatial pairing but
still assumes that the partition draws the same current through each pin
point in the group as in its own run, where its pins are ideal. Both figures
are linear in power, so the 1.25 factor holds for either.

The script also requires each level's worst pin to equal the worst drop that
the level's ``report.json`` gives (``ir_drop_mv``, within 2%), so that files of
two different runs are not mixed. The top's own cells are listed too, at 1.25
times their drop.

SRAM power
^^^^^^^^^^

For IR, each SRAM draws the specification's power at full access rate. The
partition's locked limits give it as ``macro_mw`` (1.2 mW for the pilot
window, 1.0 mW for the correlation SRAM and 0.6 mW for the taps), and the
command adds it to each instance of the macro, on top of whatever the macro's
Liberty view gives. The kit's views carry placeholder energies of 1.345 pJ a
clock edge on every clock pin and 0.129 mW of leakage. With the clock alone at
941 ps, OpenSTA gives these powers per macro:

.. list-table::
   :header-rows: 1

   * - macro
     - kit view (mW)
     - specification (mW)
   * - ``fakeram7_128x64`` (one clock pin)
     - 3.00
     - 1.2
   * - ``fakeregfile_64x64`` (two clock pins)
     - 5.86
     - 1.0
   * - ``fakeregfile_32x46`` (two clock pins)
     - 5.86
     - 0.6

That is 14.7 mW a partition against the specification's 2.8 mW, which would
be counted on top of it. The partition's sign-off configuration therefore
names, under each SRAM's ``[[macro]]``, a copy of the kit's view with every
internal power table and the leakage set to zero, as its typical view (the
kit has no other). ``make macro-power-views`` writes the copies from the kit's
files with ``flow/macro_power_views.py``, which fails on a power table or
leakage group that it cannot rewrite. Timing in the copies is unchanged. Each
SRAM then draws exactly the specification's figure, and since the top counts
each partition at its own run's power, the same holds at the top.

Flat timing, insertion and skew
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The command times the top with the partition's timing view, which leaves out
the paths inside the partitions and the clock arrival at their flops. The flat
session, in the layout tool's timer, reads the final netlists of both levels that the sign-off
runs write (``layout/final.v``), links the top, and reads each level's
extracted parasitics at the session's corner (``parasitics/SS.spef`` or
``FF.spef``), the partition's once for each of its eight instances. It then
reads the top's constraints for the mode with the clock tree taken as built
and propagates the clocks. The partition's constraints are not read, so the
session adds their 10% derate on the SRAMs, which have a typical view only.

There is one session for each mode and corner (``func`` and ``shift``, SS and
FF), since several corners in one session mix their clock latencies. A session
fails on a negative setup or hold slack, or on a driver with loads whose net
has no parasitics, and writes the WNS, TNS and the worst paths of both kinds.
Drivers without loads (unused adder outputs, tie cells, unused address bits)
have no parasitics in any extraction and are only counted. A session takes
about 25 seconds with four threads for the group's 342,000 cells. The four
sessions of run flat-2 all pass (see the run record "RTL freeze and second
pass").

In the flat netlist the partitions' pins are hierarchical pins. The reset
bypass is built from kit cells, so case analysis on ``test_mode`` cuts the
reset pins' paths through it in ``func``, at the block's pin in the command's
run and at the partition's registers here alike.

In the ``func`` sessions it also measures the arrival of ``clk`` at the clock
pin of every register of the group, the top's and all eight partitions',
counted from the clock pin at the southwest corner. Insertion is the latest late
arrival, and skew is the latest late arrival less the earliest early arrival
over all registers, which is stricter than the skew between launch and capture
of each path. The registers are the flops and every clock pin of the SRAMs
(in a partition, the pilot window's clock and both clocks of each register
file). Clock gates are left out. A table with
the earliest and latest arrival for the top and each placement goes beside the
report.

Utilization, channels and SLVT share
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The starting utilization is that of the partition's floorplan, standard cells
with the scan flops swapped in and the three SRAMs over the core, with the
core taken as the extent of the rows. The core is fixed at the frozen outline,
so the figure follows the netlist. It must be at most 55%, one point above the
54% that sized the outline, or the netlist no longer fits it. The partition's
outline must be square within 1%. The final utilization is
taken the same way from the partition's final DEF and is reported, as is the
top's cell area over the top region. Taps, fill and decap cells count in
neither. The outline is fixed at RTL freeze, so the final DEF, the floorplan
and the partition's LEF view must have the same outline, or the script fails.

Channels are the gaps between neighbouring partitions in each row, from the
placements in the top's final DEF and the partition's size from its LEF view.
Each must be more than 0 and at most 12 um. The spine between the rows holds the top's logic and is reported, not
judged.

The SLVT share is counted over the standard cells of the final netlists, for
the partition, for the top, and for the group (the top's cells and eight times
the partition's). Each must be at most 35%. A netlist statement that is not a
declaration or an instance of a kit cell, an SRAM or the partition fails the
count.

Skew by part of the tree
^^^^^^^^^^^^^^^^^^^^^^^^

``own-skew`` reads the same netlists and SPEF as the ``func`` session at SS
and splits the spread of ``clk`` arrivals into its parts: the top's trunk up
to each partition's ``clk`` pin, the partition's own tree below that pin, the
SRAM clock pins and the top's registers. For each class it gives the earliest
and latest arrivals and the five earliest and latest sinks, once with the
constraints' derates and once with every derate at 1.0. The script fails on a
missing input, a class without sinks, a partition without its ``clk`` pin or
a derate that changes nothing.

Worst paths and the IR report
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two generators write committed files from the sign-off runs.
``make worst-paths`` writes the worst setup path at SS, the worst hold path at
FF and the worst paths in ``shift`` of each level to ``runs/excerpts``, with
their start, end, logic depth and where they run, and marks a slack that rests
on an SRAM's typical-only view or on the partition's timing view as an
estimate. ``make ir-report`` writes the hand-off's IR report (the document
"Static IR drop at each placement") and its two maps. Both fail on a missing
or unreadable report, and on figures that disagree with the run's
``report.json``.

Status
^^^^^^

``make signoff`` runs the checks on the released design, the spare stage's
databases of both levels and their sign-off runs (``make release-own-checks``).
``make release-worst-paths`` and ``make release-ir-report`` run the two
generators on the same runs. Each release's results are in its run record.
