Release 1.2
===========

Release 1.2 places spare-cell clusters into free sites of both levels' routed
release 1.1 databases (``6227e63``), with every cell and wire of 1.1 kept and
no function changed (specification, spare cells). Release 1.1 is frozen: make
rebuilds 1.0.1, applies the 1.1 ECO, and holds both levels' rebuilt 1.1 GDS
to the 1.1 manifest (``eco/release_1_1_manifest.txt``, the hand-off manifest
of the 1.1 release run) before the spare stage starts; ``spare-start-check``
was seen to fail on a copy of the manifest with one hash changed. The review
of the plan found DR-13 to DR-18 of the design review, and the stage was
written with their fixes.

Spare stage
-----------

One stage a level (``flow/spare/``), three router sessions and a splice:

- **Place** (``place.tcl``), on the level's routed 1.1 database: fill out;
  the clusters made at their points (partition: a 4 x 4 grid over the core;
  group: 11 along the spine, five in each end column and one at the register
  port and BIST logic); every start cell locked and the new cells legalized
  into free sites. Around each point, bins of four sites over which other
  nets use three or more of the row's M2 tracks get a placement blockage while
  the spares are legalized. Then each spare input and tie output must have an
  M2 track across it free of other nets' wires 54 nm either side, and the
  scan flop's own M2 shapes must keep clear of other wires; a cell that fails
  goes back to its point with its last site barred, and legalizing runs
  again. The partition needed 8 such rounds (15, 9, 6, 3, 2, 1, 1 and 0
  cells), the group 13 (two scan flops of the register-port cluster took
  the longest); the farthest cell stands 10.4 um (partition) and 19.0 um
  (group, an east-column flop) from its point. Then the global connections
  join every new cell's VDD and VSS, the tie nets are connected, and only
  then is every new cell and tie net set dont_touch (DR-13).
- **Route** (``route.tcl``), a scratch session read from the placed DEF: every
  net but the tie nets becomes special wiring shape for shape (40,910 nets and
  689,690 shapes in the partition), and the tie nets alone are routed on M2
  and M3: 235 um of wire and 1,236 vias in the partition, 217 um and 1,530
  vias at the group, 0 violations.
- **Splice** (``splice.py``): the tie nets' wiring out of the scratch DEF, path
  by path; anything but points, vias and patches stops it.
- **Finish** (``finish.tcl``): the placed database takes each tie net's wire
  through the database's wire encoder; the stage compares every net's wiring
  before and after and stops if any net but a tie net changed (none did),
  fills, and ends with the router's own checks of the whole layout: no
  wiring fault and no rule broken (a hook in ``tools/``). It writes the
  database, the group's DEF and the spare-cell list.

The frozen final, stream, view and constraint stages then run unchanged on
the spare folders. The stage takes under a minute a level; with the views and
the GDS streams, the whole 1.2 layout takes about 5 minutes.

Cells added, per cluster and in all:

.. list-table::
   :header-rows: 1

   * - master
     - a cluster
     - partition (16)
     - group (22)
   * - ``INVx2_ASAP7_75t_R``
     - 3
     - 48
     - 66
   * - ``OAI22x1_ASAP7_75t_R``
     - 3
     - 48
     - 66
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 32
     - 44
   * - ``BUFx2``, ``NOR2x1``, ``AOI22x1``, ``OAI221xp5``, ``AOI221x1``,
       ``AO32x1``, ``TIELOx1``, ``TIEHIx1`` (RVT)
     - 1 each
     - 16 each
     - 22 each
   * - spare clock buffer: ``BUFx12f_ASAP7_75t_SL`` (partition),
       ``BUFx10_ASAP7_75t_R`` (group)
     - 1
     - 16
     - 22
   * - all
     - 17
     - 272
     - 374

Nets routed: the 32 tie nets of the partition and the 44 of the group; no
other net's wiring changed (the splice's comparison, and sign-off's frozen
layers V3 to M6 and V3 to M9).

What failed on the way
----------------------

- The first scratch route stopped with pins that had no access point: spares
  legalized under other nets' M2 wires, which the router now takes as fixed
  metal. The bins of busy tracks alone left one such pin; the per-pin check
  of free M2 tracks took it out.
- The next route left 17 shorts on M2: the scan flop has M2 pins and
  obstructions of its own, and where it stood under another net's M2 wire, the
  two touched. The check now holds each cell's own M2 shapes clear of other
  wires; the route then closed with 0 violations.
- Reading the tie nets' wiring back with an incremental DEF read added no
  wire and no message; the splice now builds each wire through the wire
  encoder and compares every net before and after.
- The first partition layout, checked with ``--only
  structure,constrained,clocks,equiv,frozen``, failed ``frozen`` on
  ``clock_tree`` alone: 32 changes, every one a spare flop counted as added.
  The spare clock buffers were not counted. ``except`` now lists exactly the
  spare flops (``make spare-except-check``), and the group's first layout
  passed the same five checks with its 44 listed.
- The first whole partition run (the record run) failed ``goals`` on
  ``nets_rerouted``: 32 against at most 0. Sign-off counts a new net as
  rerouted, and the 32 are exactly the tie nets. The goals are now the tie
  net counts, 32 and 44 (minimum and maximum), not the 0 of the plan; the
  splice's comparison shows that no other net changed.
- Two makes run at once in one build raced on the patched tree's stamp and one
  stopped; the checks after sign-off now run one at a time (``-j1``).
- A working build's ``make spare``, after the release run had started,
  stopped at the group stage's copy of the frozen group's bump table, which
  no rule had made yet: the rule did not name the table. The release make
  had the table in time only because the group's bench rule, which names
  it, ran first. The rule now names the table (commit after ``bb2bbdd``;
  the release run's build is unchanged by it, since no stage's inputs
  changed).
- The IR report's script looked for the partition's placements by the run's
  name, which for a 1.2 run (``subcarrier_eq_spare``) is not the cell's; it
  found none and stopped. It now takes the cell from the report's top
  (seen to stop on a copy of the report without one), and the report was
  regenerated from the release runs.

Sign-off
--------

``signoff/subcarrier_eq_spare.toml`` and ``signoff/eq_group_spare.toml``
include the same locked limits as every earlier release, name release 1.1's
patched RTL, bench and model, and hold the layout to release 1.1 with a
``[frozen]`` table: ports, pins, pin order, outline, placement and clock tree
at both levels, and ``layers`` V3 to M6 in the partition and V3 to M9 at the
group, which no tie net uses. ``except`` lists exactly the spare flops (32 and
44), since sign-off counts each added flop as a clock tree change although
its clock pin is tied low (DR-15); ``make spare-except-check`` holds each list
to the level's spare-cell list. Goals: ``cells_moved``, ``cells_removed``
and ``cells_resized`` 0, ``cells_added`` exactly 272 and 374, and
``nets_rerouted`` exactly 32 and 44, the tie nets (above).

The record was written with ``--record`` on the build of ``5ada36f``'s stage
(one whole run a level, the partition first; 39 and 57 minutes), whose GDS,
DEF and views are identical to the release build's (the spare stage's
scripts did not change after it); the release run compared its figures with
that record (21 of 21 and 23 of 23).

Release run
-----------

``make -j2 -k signoff SIGNOFF_FLAGS="-j 8 --release"`` in a fresh clone of
``bb2bbdd`` with an empty build folder, started 2026-12-21 13:27 UTC and run
without a stop; it ended at 15:16 with exit 0 (1 hour 49 minutes). Excerpts:
``runs/excerpts/subcarrier_eq_spare_release_1_2.txt``,
``runs/excerpts/eq_group_spare_release_1_2.txt`` and
``runs/excerpts/release_1_2_own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - rebuild of 1.0.1 with its GDS check, the 1.1 ECO with its GDS check,
       the spare stage of both levels with the GDS streams and views
     - both 1.0.1 GDS equal the 1.0.1 manifest and both 1.1 GDS the 1.1
       manifest; the ECO database at 7 minutes from the clone, the spare
       stage started at 11 minutes, the group's 1.2 GDS at 20 minutes
   * - partition, ``--release``
     - SIGNOFF PASS, 30 checks passed, frozen (32 changes allowed, the spare
       flops), goals and record (21 of 21) among them (38 min)
   * - group, ``--release``
     - SIGNOFF PASS, 31 checks passed, frozen (44), goals, levels and
       record (23 of 23) among them (53 min)
   * - spare check, its test, equivalence, clock report, own checks, DFT,
       hand-off (``make spare-check spare-check-test spare-equivalence
       spare-clock spare-own-checks spare-dft spare-handoff
       spare-handoff-timing spare-pictures``, one at a time)
     - every item of the spare check passes on both levels and the check
       fails on each of 8 broken copies; ``spare-except-check`` 32 and 44
       listed, as many spare flops; the routed 1.2 partition netlist,
       spares included, is proved equal to the 1.1 RTL; clock insertion and
       skew, flat timing in all four sessions, per-placement IR, layout
       figures and skew by part pass; scan shift through every chain of
       both levels (partition 1,468, 1,468, 1,467 and 1,467 flops; group
       four chains of 6,104, four of 6,100 and one of 83; 0 wrong bits), memory
       BIST and four-state on RTL and netlist pass; ``make spare-handoff``
       24 files (the 22 views and both spare lists, manifest at ``bb2bbdd``
       without ``-dirty``); the 12 stand-alone timing sessions of the views
       pass within 1.0 ps of sign-off

After the run, ``make spare-worst-paths spare-ir-report`` in the clone wrote
``runs/excerpts/*_worst_paths.txt`` and ``doc/ir_report.rst`` with its two
pictures from the release runs (``release-5`` and ``release-6`` of the run
table).

Before and after
----------------

Release 1.1's figures from its release run at ``6227e63``, release 1.2's
from this one.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - partition setup at SS, hold at FF (sign-off)
     - +23.1 ps, +6.9 ps
     - +23.1 ps, +6.9 ps (+23.058 and +6.869 ps, as recorded)
   * - group setup at SS, hold at FF (sign-off)
     - +82.2 ps, +12.3 ps
     - +82.2 ps, +12.3 ps
   * - flat timing, func SS (setup, hold)
     - +21.7 ps, +21.0 ps
     - +21.7 ps, +21.0 ps
   * - flat timing, func FF (setup, hold)
     - +291.4 ps, +6.9 ps
     - +290.5 ps, +6.9 ps
   * - flat timing, shift SS and FF (setup, hold)
     - +609.8/+21.0 ps, +784.8/+6.9 ps
     - the same
   * - clock insertion from the corner pin, SS and FF (flat)
     - 439.4 ps, 290.4 ps
     - 439.5 ps, 290.5 ps
   * - clock skew over the group, SS (derated, without derates) and FF
     - 80.8 ps, 41.0 ps; 67.9 ps
     - 80.8 ps, 40.9 ps; 67.9 ps
   * - partition, group static IR (1.0 x power)
     - 0.502%, 0.963%
     - 0.502%, 0.964%
   * - per-placement IR at 1.25 x power, worst VDD and VSS
     - 8.93 mV, 10.70 mV
     - 8.93 mV, 10.69 mV
   * - partition utilization (cells and macros over the core)
     - 56.9%
     - 57.3%
   * - group power on the workload (partition)
     - 143.15 mW (16.79 mW)
     - 143.23 mW (16.80 mW)
   * - cells: partition, top, group
     - 37,817; 10,012; 312,548
     - 38,089; 10,386; 315,098 (272, 374 and 8 x 272 + 374 more)
   * - SLVT share: partition, top, group
     - 12.1%, 1.1%, 11.7%
     - 12.1%, 1.0%, 11.7%

Flat timing, insertion and skew are 1.1's within 0.1 ps, but for the flat
func FF setup figure, 0.9 ps lower. No wire of 1.1 changed, so the cause is
capacitance: the spare cells' pin shapes and the tie nets' M2 and M3 wires
stand beside existing wires and couple to them. Compared net by net, the
partition's final extractions of 1.1 and 1.2 (the working build, whose files
equal the release build's) give 753 of the 40,906 nets a changed
capacitance, by at most 0.17 fF, 33 clock leaf nets among them with 0.45 fF
in all. The worst func FF setup path of 1.2 ends at the scan input of
``u_sc0/sym_data[0]``, a partition output register, with 290.5 ps; it was
not traced net by net against 1.1's. The
power rises by the spare cells' leakage (0.08 mW at the group).

DRC over the spare clusters
---------------------------

Sign-off runs the deck on a draw of windows of about 10 um: 36 of the
partition's 121 and 231 of the group's 1,152; ``--seed`` draws others.
Further runs of ``signoff run signoff/LEVEL_spare.toml --only drc --seed N``
ran on a working build whose two GDS files are byte-identical to the release
build's (compared with ``cmp``), and ``signoff/drc_coverage.py --boxes``
counts a cluster as reached when every window that its box overlaps was
checked by one of the runs. No run found a marker outside the classes that
stock blocks break too.

- Partition: the release run and seeds 1 to 12 (14 to 20 minutes each at
  three cores) checked 109 of the 121 windows and every window of all 16
  clusters (``runs/excerpts/drc_coverage_subcarrier_eq_spare.txt``).
- Group: the release run and seeds 1 to 7 (58 to 78 minutes each at three
  or four cores) checked 767 of the 1,152 windows, and every window of 21 of
  the 22 clusters (``runs/excerpts/drc_coverage_eq_group_spare.txt``). Not
  reached: ``spare_c17``, the second cluster of the east end column, whose
  box overlaps windows (46, 7) and (47, 7); the first was checked, the second
  was in none of the eight draws. The reason is the draw alone: each run
  adds fewer new windows than the last (231, 120, 102, 77, 78, 63, 46, 50),
  and a ninth run (over an hour) did not fit before the release was handed
  in. That cluster's half in window (47, 7) was checked by the router's own
  check of the whole layout (0 violations) and traced by sign-off's LVS, not
  by the deck.

Not checked
-----------

- DRC covers the sampled windows only, above: 12 of the partition's 121
  windows and 385 of the group's 1,152, among them one window of the group's
  cluster ``spare_c17``, were checked by no DRC run of 1.2, though the
  router's own checks of the whole layout found no broken rule and sign-off's
  LVS traces all of it.
- The FF setup path's 0.9 ps (above) was not traced net by net.
