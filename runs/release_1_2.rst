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
