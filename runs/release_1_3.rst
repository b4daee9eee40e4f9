Release 1.3
===========

Release 1.3 adds ``STATUS.lock_lost`` (partition word 0x008, bit 7) to the
routed release 1.2 partition (``bb2bbdd``) with the spare cells of one
cluster alone: no cell is added, removed, moved or resized, and only metal and
vias change (specification, status bit lock_lost and release 1.3 metal-only
change). Release 1.2 is frozen: make rebuilds 1.0.1, applies the 1.1 ECO and
the spare stage, and holds both levels' rebuilt 1.2 GDS to the 1.2 manifest
(``eco/release_1_2_manifest.txt``, the hand-off manifest of the 1.2 release
run) before the 1.3 stage starts; ``metal-start-check`` was seen to fail on a
copy of the manifest with one hash changed. The review of the plan found DR-19 to DR-23
of the design review, and the stage was written with their fixes.

Change
------

The RTL change is a second patch, ``eco/lock_lost.patch``, applied after the
1.1 patch to the same copy of the tree (each must apply exactly). It changes
``sc_regs`` alone: the flop, without a reset branch since the spare flop has
no reset pin, and bit 7 of the ``STATUS`` read. Synthesis of the copy with the
frozen settings gives ``files.synth`` of the 1.3 configurations.

The stage (``flow/metal/``) works on the routed 1.2 partition with its
extracted wires:

- **Taps** (``taps.py``): every net of the 1.2 netlist is evaluated from the
  cells' Liberty functions over the registers that the decode reads, and each
  signal that the change needs is matched by function. A simulation of the
  ``cfg_rdata[7]`` cone finds the inputs into which the read term can be ORed
  (6 of 164 cone pins).
- **Connect** (``connect.tcl``): the cluster nearest the ``cfg_rdata[7]``
  flop (``spare_c10``, 9.8 um); for each signal, of the candidates with a pin
  within 20 um, the one with the most setup slack; the read-term pin within
  15 um with at least 100 ps, on a net whose wiring keeps to M3 if there is
  one; the input net of the nearest leaf driver of the ungated clock; the
  chain link of the shorter chain nearest the cluster. Then dont_touch comes
  off the used spares and the cluster's tie nets, the used inputs leave their
  tie nets, every pin goes to the net of the committed mapping
  (``mapping.txt``), the tapped load and the next chain flop move to the new
  outputs, and dont_touch goes back on every spare.
- **Stubs** (``splice.py``): each net that lost a pin gets its old wiring back
  less the segments and vias that served only that pin.
- **Route** (``route.tcl``), two scratch passes from DEF: every net keeps its
  wiring as special wiring; new nets and nets left with one old pin are routed
  whole, and each gained pin of any other net gets a branch net from the
  net's old pin nearest it. The signal pass routes on M2 and M3, the clock
  pass, with the signal pass's wiring held too, on M4 and M5. A branch whose
  old pin has no access point, or that breaks a rule at it, makes the stage
  try again from the next old pin (``shut_in.py``).
- **Finish** (``finish.tcl``): new nets and whole nets take their wires, each
  branch is built on a net of its own and appended to its net's old wire,
  which is not rebuilt. The stage compares every net's wiring and every cell
  with the start and stops if anything else changed, then runs the router's
  own checks of the whole layout.

The frozen final, stream, view and constraint stages then run on the 1.3
folder. The group keeps 1.2's netlist, placement and wiring; its GDS is
streamed again with the 1.3 partition under each placement, and its chain
description takes the grown partition chain.

Spares used (cluster ``spare_c10``, the mapping of the specification): two
INV and the OAI221, AOI221, NOR2 and two OAI22 for the decode and the next
state, the third INV and the AO32 for the read term, one scan flop and the
spare clock buffer, 11 of the cluster's 17 cells. Left in the cluster: BUF,
OAI22, AOI22, one scan flop and the two ties.

Taps and slack
--------------

From ``build/metal/subcarrier_eq/metal_report.txt`` (setup slack at SS
through each net on the 1.2 partition, router's extraction):

.. code-block:: text

   locked_n           _1439_                   293.6 ps taken, 19.57 um
   rst_n              net1395                  217.0 ps taken, 2.17 um
   cfg_valid          net2397                  488.7 ps taken, 3.79 um
   cfg_write_n        _1435_                   175.7 ps taken, 3.65 um
   address_low        u_regs._0257_            251.7 ps taken, 3.38 um
   address_mid_n      u_regs._0250_            311.5 ps taken, 11.21 um
   address_high       u_regs._0236_            301.7 ps taken, 6.11 um
   tap_finish         u_regs._0226_            413.6 ps taken, 4.57 um
   eco_net_448        eco_cell_191/A3          119.8 ps   3.22 um  M3   (read term taken)
   clock: input net clknet_4_4__f_clk of clkbuf_leaf_55_clk, 2.75 um from the spare clock buffer
   chain 2 (1467 flops): between u_regs.holdoff[7] and u_regs.holdoff[8], 3.34 um in all

Bit 7's own D net had +39.7 ps, too little for an AO32 and its detour (DR-19),
so the term goes into the read multiplexer's OAI31 beside the cluster. Of the
six cone inputs that can take it, the stage took the third input of the OAI31
(+119.8 ps), whose net keeps to M3; the second (+171.0 ps) had M4 wiring, and
taking it in a first version changed M4.

Timing through the change on the router's extraction (``make metal-timing``):

.. list-table::
   :header-rows: 1

   * - point
     - 1.2
     - 1.3
   * - setup at SS, ``cfg_rdata[7]`` D
     - +39.7 ps
     - +37.0 ps
   * - setup at SS, the read-term pin (``eco_cell_191/A3``)
     - +119.8 ps
     - +56.3 ps
   * - setup and hold of the new flop's D and SI
     - not clocked
     - +301.4 / +45.4 ps and +739.1 / +36.1 ps
   * - hold at FF, worst of the 288 flops under the leaf drivers fed by
       ``clknet_4_4__f_clk``
     - +13.3 ps
     - +12.5 ps
   * - worst setup and hold over the partition
     - +18.5 / +6.9 ps
     - +18.5 / +6.9 ps

Nets changed
------------

25 nets, as the stage lists them in ``metal_nets.txt``: 11 new nets (the
gates' outputs, the flop's clock and QN, and the new read-data net into the
OAI31); 11 nets with a branch to a new pin (the eight taps, the chain link,
the scan enable and the clock net ``clknet_4_4__f_clk``); the read-term net
``eco_net_448``, whose only load moved to the AO32, routed again from its
driver; and the two tie nets of ``spare_c10``, routed again whole (below).
551 shapes were added and 152 taken off, all on these nets. Changed layers,
from the old and new shapes of every changed net: M1 to M5 and V1 to V4 (the
M1 and V1 shapes are the vias' own). V5 and M6 are unchanged, and sign-off's
``[frozen] layers`` holds them.

What failed on the way
----------------------

- The first taps took the address from the 1.1 read cone's
  ``~(cfg_addr == 0x008)`` net, the only net with that function, at +28.2 ps.
  Its branch added about 2 fF to a fanout-7 INVx1 on the ``cfg_rdata[0]``
  path, which went to -0.9 ps on the router's extraction. The taps are now
  taken by slack among all nets of a function, and the address comes in three
  parts from the 1.0 register decode (over 250 ps each), with two more spares.
- Pins without an access point stopped the first scratch route: the tie nets'
  remaining wires ran across the inputs that left them (the M2 comb over the
  AOI221's A1 and B1), so those inputs could not be reached. A tie net whose
  kept wire crosses a lost pin is now routed again whole (both of
  ``spare_c10``'s). The old pin that a branch starts from can be shut in by
  its own net's wires too (``u_regs._1747_/A2``, ``u_regs._1749_/C``); the
  stage then takes the next old pin.
- The router's rule check of the spliced layout found an end-of-line
  violation within ``u_regs._0250_`` at its old pin: the branch's via stood
  beside the old via, which the scratch session had left out. Such a pin is
  now named shut in by the check, and the branch starts elsewhere (two pins
  in all were given up this way, ``u_regs._1762_/A2`` and ``u_regs._1361_/A``).
- Holding the left-out via as the branch's own special wiring instead made
  the router report the same shapes as shorts against the old wire, so the
  stage keeps them out of the scratch session and lets the final check judge.
- In one scratch pass with the top layer at M6, signal branches went up to M6
  although global routing gave them M2 and M3. The stage now routes in two
  passes: signals with M3 as the top layer, then the clock nets on M4 and M5
  with the signal wiring held; M6, which carries most of the clock trunks,
  stays as it was.
- The first five-check run stopped on missing SRAM power views (``make
  macro-power-views`` had not run in the working build).
- The record runs' bench checks failed: the 1.1 bench's ``registers`` run
  expects ``STATUS`` to read 0 after reset, and bit 7 is now 1, and 13 bench
  runs are one over sign-off's limit. The 1.3 bench reads the new bit there,
  and runs ``lock_lost`` after ``error_peak`` in one run (twelve runs); it
  passes on this commit (``--only lock,design,bench``: design 14 of 14,
  bench 16 of 16, its figures equal to the record's).
- The own equivalence proof of the routed partition against the patched RTL
  (``make metal-equivalence``) ended undecided at its 1,800 s budget three
  times: with the 1.3 synthesis's hints, with two reset cycles added, and with
  the 1.1 synthesis's hints, each with about 1,960 registers of the RTL left
  unrelated. Sign-off's ``rtl`` check (the routed netlist against the patched
  RTL, 7 of 7) and ``equiv`` (against the patched RTL's synthesis, 6 of 6)
  pass, and the proof is not part of ``make signoff``.
- The skeleton commit copied the make include of the 1.3 stage into neither
  patched tree, so the unit tests of either copy stopped on a missing
  include; the tree now takes ``flow/metal/``.

Sign-off
--------

``signoff/subcarrier_eq_metal.toml`` and ``signoff/eq_group_metal.toml``
include the same locked limits as every earlier release and name the
twice-patched RTL, bench and model. The partition is held to the 1.2 layout
by ``[frozen]``: base layers, ports, pins, pin order, outline, placement and
clock tree, with ``except`` exactly ``spare_c10_dff0`` and
``spare_c10_clkbuf``, each with its reason (sign-off counts the flop and the
buffer that now drives it as clock-tree changes; no leaf driver is counted),
and ``layers`` V5 and M6. Goals: ``cells_added``, ``cells_moved``,
``cells_removed`` and ``cells_resized`` 0, ``nets_rerouted`` exactly 25. The
group keeps its ports, netlist and clock tree against its routed 1.2 netlist,
with no cell added, removed or resized; its base layers are held by the GDS
layer comparison.

The five checks ``structure,constrained,clocks,equiv,frozen`` on the first
1.3 layout with the final taps passed (excerpt
``runs/excerpts/subcarrier_eq_metal_first_layout.txt``). The record was then
written with ``--record``, one whole run a level on the working build of the
stage (partition 33 min, group 48 min); their layout checks pass (24 and 24),
and their bench checks read the earlier bench (above).

Release run
-----------

``make -j2 -k signoff SIGNOFF_FLAGS="-j 8 --release"`` in a fresh clone of
``772b8e8`` with an empty build folder, started 2026-12-21 22:45 UTC and run
without a stop; it ended at 00:16 on 2026-12-22 with **exit 2** (1 hour 31 minutes). Excerpts:
``runs/excerpts/subcarrier_eq_metal_release_1_3.txt``,
``runs/excerpts/eq_group_metal_release_1_3.txt`` and
``runs/excerpts/release_1_3_own_checks.txt``. A first release run, of
``9d18cd4``, stopped at its start on the group's chain description, whose rule
named a file that no rule makes in an empty build (the working build had it);
only the partition's sign-off ran there (SIGNOFF PASS, 30 checks). The rule
was fixed in ``772b8e8``, and a dry run from an empty build names no missing
rule.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - rebuild of 1.0.1, the 1.1 ECO and the spare stage, each held to its
       manifest, then the metal-only stage and the group's stream
     - the 1.0.1, 1.1 and 1.2 GDS of both levels equal their manifests; the
       stage changed the same 25 nets, and its partition GDS is byte-identical
       to the working build's, on which the record and the DRC seed runs were
       made
   * - partition, ``--release``
     - SIGNOFF PASS, 30 checks passed, frozen (2 changes allowed), goals
       (25 nets) and record (21 of 21) among them
   * - group, ``--release``
     - SIGNOFF PASS, 31 checks passed, frozen, goals, levels and record
       (23 of 23) among them
   * - spare check, GDS layer comparison, their tests, timing through the
       change, clock report, own checks, DFT, hand-off, pictures (one at a
       time)
     - every item of the spare check passes on both levels and the check fails
       on the broken copy; the GDS layer comparison passes at both levels (9
       layers, all metal or via) and its test gives all nine expected
       verdicts; timing through the change, clock report, flat timing in all
       four sessions, per-placement IR, layout figures, scan shift of both
       levels, BIST and four-state on RTL and netlist pass; the pictures were
       drawn. ``metal-handoff-timing`` stopped before it ran a session: the
       rule of the partition's spare list named the 1.2 partition's database,
       whose rule, in the sub-make of the hand-off, re-entered the ECO stage
       with the ECO tree's RTL paths prefixed twice and stopped on them. This
       is the make's exit 2. The rule now names only the 1.3 database
       (fixed after ``772b8e8``), and the hand-off timing is listed below

Second release run
------------------

The same ``make -j2 -k signoff SIGNOFF_FLAGS="-j 8 --release"`` in a fresh
clone of ``fb65d09``, which holds the fixed rule, with an empty build folder,
started 2026-12-22 23:07 UTC and run without a stop, ended at 23:59 with
**exit 0** (52 minutes on this machine). Every step above ran again with the
same verdicts and figures: the 1.0.1, 1.1 and 1.2 GDS equal their
manifests, SIGNOFF PASS at both levels with ``--release`` (partition 30
checks, record 21 of 21, setup +23.1 ps and hold +6.9 ps, 16.82 mW; group 31
checks, levels and record 23 of 23, +82.2 ps and +12.3 ps, 143.33 mW), the
spare check and the GDS layer comparison with their tests, flat timing, the
per-placement IR, scan shift, BIST and four-state, and this time the hand-off
(24 views) and its stand-alone timing (12 sessions, PASS). Excerpts:
``runs/excerpts/subcarrier_eq_metal_release_1_3_fb65d09.txt``,
``runs/excerpts/eq_group_metal_release_1_3_fb65d09.txt`` and
``runs/excerpts/release_1_3_fb65d09_own_checks.txt``.

Before and after
----------------

Every figure from the 1.2 and 1.3 release runs; slack on sign-off's
extraction unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - partition setup at SS, hold at FF
     - +23.1, +6.9 ps
     - +23.1, +6.9 ps
   * - group setup at SS, hold at FF
     - +82.2, +12.3 ps
     - +82.2, +12.3 ps
   * - flat func SS setup/hold; func FF setup/hold
     - +21.7/+21.0; +290.5/+6.9 ps
     - +21.7/+21.0; +291.2/+6.9 ps
   * - flat shift SS; shift FF
     - +609.8/+21.0; +784.8/+6.9 ps
     - the same
   * - insertion at SS; skew at SS
     - 439.5 ps; 80.8 ps
     - the same
   * - ``cfg_rdata[7]`` D setup at SS (router's extraction)
     - +39.7 ps
     - +37.0 ps
   * - partition, group IR at 1.0 x
     - 0.502%, 0.964%
     - 0.502%, 0.965%
   * - per-placement IR at 1.25 x, worst VDD, VSS
     - 8.93, 10.69 mV
     - 8.93, 10.70 mV
   * - power, partition power
     - 143.23, 16.80 mW
     - 143.33, 16.82 mW
   * - partition wire length; timed endpoints
     - 165,435 um; 24,140
     - 165,539 um; 24,144
   * - cells moved, removed, resized, added
     - 0, 0, 0, 272 (against 1.1)
     - 0, 0, 0, 0 (against 1.2)
   * - mutants caught, partition (all, control)
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - scan chains, partition; group
     - 1,468 x 2, 1,467 x 2; 6,104 x 4, 6,100 x 4, 83
     - 1,468 x 3, 1,467; 6,104 x 6, 6,100 x 2, 83

The 0.1 mW of power at the group (0.01 mW at the partition) is the new flop,
its clock buffer and the 25 changed nets; the IR figures move within 0.01 mV.
The flat func FF setup figure moved by 0.7 ps with the changed wiring, which
was not traced further. The four new timed endpoints are the new flop's.

DRC of the change
-----------------

The change's wiring crosses 5 of the partition's 121 DRC windows
(``flow/metal/change_windows.py`` from the changed nets' old and new shapes).
The release run's draw and the draws of eight ``--seed`` runs (1 to 8) on the
working build, whose 1.3 GDS is byte-identical to the release build's, reach
all five, with every window that each overlaps (104 of 121 windows in all), and
no run has a marker outside the stock classes
(``runs/excerpts/drc_coverage_subcarrier_eq_metal.txt``). The group's
``spare_c17`` window stays as 1.2 left it.

Not checked
-----------

- The first release run ended with exit 2 (above); the second, on the commit
  with the fixed rule, ended with exit 0 and ran the hand-off timing too.
- The own equivalence proof of the routed partition against the patched RTL
  ended undecided (above); sign-off's ``rtl`` and ``equiv`` hold it.
- DRC covers 104 of the partition's 121 windows and not the whole die; the
  group's DRC draw is the release run's alone.
- Dropping ``rst_n`` or ``tap_finish`` from the read decode passes every bench
  run, since neither shows at the ports in a legal sequence; the unit test and
  the equivalence checks cover them.
