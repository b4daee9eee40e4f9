Release 1.4
===========

Release 1.4 repairs memory BIST against sample traffic and the fail bits of
``BIST_STATUS``, and lays both levels out again from the RTL. Releases 1.1
to 1.3 were changes on routed databases (run records "Release 1.1" to
"Release 1.3"); their functions, ``ERROR_PEAK`` and ``STATUS.lock_lost``,
are now in the RTL itself, and the spare stage places its clusters into each
new routed database, so every spare is unused again.

The faults
----------

- BIST against traffic. Tap control learnt of BIST only through ``run``
  (``CTRL.run`` and not ``bist_run``), so every sequence that ran or became
  due went on with the macro that BIST owned: register tap writes, the start
  taps, reverts and the LS load reached the FIR copies, some with BIST's
  background read from the macro, and a solve running at the start of BIST
  completed, was counted and was loaded from BIST's data. Seen at the
  partition's ports as wrong symbols during BIST (design review DR-24).
- ``BIST_STATUS`` kept the previous run's fail bits while the next run was
  busy (0x46231105 where 0x00000001 is due), because a start cleared only the
  done bit (DR-25).

A functional change on the routed 1.3 partition would have been the fourth
change on that database: the repair reaches tap control's copy path, its
sequence engine, the blind issue and the register access, and the solver's
abort, across the partition, and the 1.3 metal change's own equivalence proof
had ended undecided. A new layout from the RTL is proved equal to it by the
flow's own proof of the placed netlist and by sign-off's ``rtl`` and
``equiv``, and both levels go from RTL to GDS in minutes. The scripts and
patches of releases 1.1 to 1.3 stay in the tree, outside the build, and each
release runs at its own commit.

RTL repair
----------

Tap control takes the partition's registered ``bist_run``, which is the
macros' select. From the first cycle in which it is high no sequence starts,
a running one stops without finishing, no blind read is issued, and no write
reaches a FIR copy, so the copies hold what was written before that cycle.
Register tap accesses are still served and acknowledged, their writes lost
in the macro. The solver is held in abort throughout BIST, so a solve in
progress is abandoned and not counted. A BIST start clears the fail bits
with the done bit.

A review of the repair, cycle by cycle and in simulation, found two more
faults in it and three outcomes that the interface description did not give
(DR-26 to DR-28): a tap access pending in the cycle of the ``init_req`` that
ends BIST was served before the start taps, which then overwrote it (it now
waits for them, as at any ``init_req``); an LS load whose last write fell in
the first BIST cycle still set ``ls_loaded`` (a step in a BIST cycle now
finishes no sequence). The interface description now states the copies after
BIST with ``CTRL.hold_fir`` high, the count of a revert that BIST stops, and
``STATUS`` [5] during BIST.

Tests: the tap control model takes ``bist_run`` and its unit test drives BIST
across every sequence and edge case; the LS solver's and the BIST controller's
unit tests hold the abort and the status bits; the bench run ``bist`` became
``bist+bist_traffic+bist_status``, which checks the symbols during BIST
against the copies held at its start, the tap accesses, the counters and
``BIST_STATUS`` through two runs (verification notes, "BIST in traffic").
Each check was seen to fail on the RTL before the repair or on a broken
copy; the unit test of tap control also fails on the two review faults.

Layout
------

Make now runs the partition and then the group from the RTL to routing, the
spare stage on each routed database, and the final, stream and view stages on
the spare stage's folders. The level configurations are the 1.2 spare
configurations pointed at the new layout, with ``[frozen]`` against each
level's layout before the spare stage and the spare goals (cells added 272
and 374, tie nets 32 and 44, nothing moved, removed or resized).

What failed on the way, each mended in the script that caused it:

.. list-table::
   :header-rows: 1

   * - run
     - what failed
     - cause and fix
   * - spare stage on the first 1.4 partition
     - the tie-net route left 7 violations, all between ``spare_c05_lo`` and
       ``spare_c05_hi`` on M2 at one OAI221, and four calls of the router did
       not clear them
     - the OAI221 stood under two held M2 wires, which left its five pins of
       two nets too few tracks. A spare now stands only where fewer than two
       (was three) of the row's M2 tracks carry other nets' wires, and the
       route goes on from its wires up to three more times while violations
       remain
   * - partition sign-off, first whole run
     - ``ir``: 4.77 mV, 0.758% against 0.6%, at the blind update's registers
       beside the tap SRAM; every other check passed (28)
     - the rails stop at the macro's halo, and the last M5 pair that crosses
       them stood 5.2 um before their ends, so those ends were fed from one
       side. One more M5 pair now stands just outside each halo edge that faces
       rows: 2.42 mV (0.383%)
   * - group layout after the partition's new grid
     - sign-off hold -10.9 ps, ``reg_wdata[26]`` into its register, and setup
       only +15.4 ps
     - the port fed the register directly and its net was held against repair
       with every port net, so the hold repair could not add delay and gave
       up on setup too. Only port nets that carry a port buffer are held now:
       +84.9 ps setup, +14.1 ps hold

Sign-off
--------

The record was written with ``--record``, one whole run a level on the
working build (partition at ``c06865e``, SIGNOFF PASS with 29 checks; group
at ``6c27acf``, 28 checks passed and drc and lvs failed on the stale group
GDS above). The group's drc and lvs then passed on the freshly streamed GDS
(``--only drc,lvs``), and the checks after sign-off passed on the same
build (run table rows record-7, record-8 and own-9).

Release run
-----------

``make -j2 -k signoff SIGNOFF_FLAGS="-j 8 --release"`` in a fresh clone of
``740354e`` with an empty build folder, started 2026-12-23 01:48 UTC and run
without a stop, ended at 02:33 with **exit 0** (45 minutes). Excerpts:
``runs/excerpts/subcarrier_eq_release_1_4.txt``,
``runs/excerpts/eq_group_release_1_4.txt`` and
``runs/excerpts/release_1_4_own_checks.txt``. The commits after ``740354e``
change only documents, pictures and run records, no input of a stage or a
check.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - partition, ``--release``
     - SIGNOFF PASS, 30 checks, frozen (32 spare flops excepted), goals (272
       cells added, 32 tie nets, nothing moved, removed or resized) and record
       (21 of 21) among them
   * - group, ``--release``
     - SIGNOFF PASS, 31 checks, frozen (44 excepted), goals (374 cells, 44 tie
       nets), levels and record (23 of 23) among them
   * - spare check and its test, clock report, own checks, DFT, hand-off,
       stand-alone timing, pictures (one at a time)
     - every spare item passes on both levels and the check fails on each of
       8 broken copies; flat timing in all four sessions, per-placement IR and
       layout figures pass; scan shift of both levels, BIST and four-state on
       RTL and netlist pass; 24 hand-off views; 12 stand-alone sessions pass
       on the router's and on sign-off's extraction

Before and after
----------------

Sign-off's extraction unless it says otherwise; 1.3 from its release runs.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - partition setup at SS, hold at FF
     - +23.1, +6.9 ps
     - +20.6, +7.0 ps
   * - group setup at SS, hold at FF
     - +82.2, +12.3 ps
     - +84.9, +14.1 ps
   * - flat func SS setup/hold; func FF hold
     - +21.7/+21.0; +6.9 ps
     - +20.4/+15.0; +7.0 ps
   * - flat shift SS; shift FF setup
     - +609.8; +784.8 ps
     - +448.8; +717.7 ps
   * - insertion, skew at SS
     - 439.5, 80.8 ps
     - 437.1, 81.2 ps
   * - static IR, partition and group
     - 0.502%, 0.965%
     - 0.383%, 0.961%
   * - per-placement IR at 1.25 x, worst VDD and VSS
     - 8.93, 10.70 mV
     - 7.83, 10.59 mV
   * - power, group and partition
     - 143.33, 16.82 mW
     - 142.97, 16.76 mW
   * - partition cells placed; SLVT share partition, group
     - 38,089; 12.1%, 11.7%
     - 37,103; 12.8%, 12.5%
   * - mutants caught, partition and group
     - 28/30 and 18/20; 26/30 and 18/20
     - the same
   * - line and branch coverage
     - 99.2%, 99.1%
     - the same

Not checked
-----------

- DRC covers the windows that sign-off draws (partition 36 of 121, group
  231 of 1,152), not the whole of either die. No ``--seed`` runs were made for
  1.4.
- No bench run ends BIST with ``CTRL.hold_fir`` high, and none checks
  ``STATUS`` [5] after a swap or orthogonal request during BIST.
- The ``~bist_run`` term of the revert condition has no effect at the
  ports, since no sequence starts during BIST; a mutant there survives.
- The sign-off ``rtl`` check rests 862 of 18,061 compare points of the
  partition on random cycles, as its note says; no own equivalence proof of the
  routed partition was run for 1.4 (CI proves the placed netlist).
