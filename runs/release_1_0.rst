Closure and release 1.0
=======================

The second pass (run record "RTL freeze and second pass") signed off both
levels. A review of its results found the items below, which we took to their
cause. One rebuild from an empty build folder then signed off both levels
again, with the outline held by sign-off, as the release run.

Release run
-----------

The release run was ``make -j2 -k signoff SIGNOFF_FLAGS="-j 4 --release"`` in
a fresh clone with an empty build folder, on 2026-12-20. Sign-off compares a
release's figures with ``runs/signoff.csv`` and will not record them in the
same run, so the record was written first by ``--only ... --record`` runs on
an identical build of the same code (every DEF, netlist and view of both
levels came out byte-identical in the two clones) and committed. The
partition's rows went in at ``799669c`` and the release run started there.
The group's power counts each partition at the power of its own passing run,
so its rows could only be recorded once the partition's release run had
passed. We stopped make when it reached the group, committed the group's rows
(``b7a4a83``, which changes ``runs/signoff.csv`` alone), moved the clone to it
and ran the rest of make's recipe by hand, with the same commands:
``signoff run signoff/eq_group.toml -j 4 --release``, then ``make -j2 -k
clock-eq_group own-checks dft handoff``. The release commit is ``b7a4a83``.

The partition's layout took about 6 minutes and its release run 63 minutes,
with the group's layout beside it. The group's record runs took 25 minutes,
its release run 92 minutes, and the own checks, DFT simulations and hand-off
views 1.4 minutes: 3 hours 1 minute from the clone to the end. Excerpts:
``runs/excerpts/subcarrier_eq_release.txt``, ``runs/excerpts/eq_group_release.txt``
and ``runs/excerpts/release_own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - partition, ``--release`` at ``799669c``
     - SIGNOFF PASS, 29 checks passed, record 21 of 21
   * - group, ``--release`` at ``b7a4a83``
     - SIGNOFF PASS, 30 checks passed, levels and record (23 of 23) among them
   * - own checks (``make own-checks``)
     - flat timing in all four sessions, per-placement IR, layout figures and
       skew by part all pass
   * - DFT (``make dft``)
     - scan shift through every chain of both levels, memory BIST, four-state
       on RTL and netlist all pass
   * - ``make handoff``
     - 21 views and the manifest, naming ``b7a4a83`` without changes



Outline held by sign-off
------------------------

Both limits files now carry the frozen outline as a goal on ``die_area_um2``
(partition 10,630 to 10,645 um2, group 111,800 to 111,900 um2). The partition's
floorplan had derived its side from the netlist's cell area on every run, so a
netlist change would have moved a frozen outline. Both floorplan scripts now
set the frozen sizes in rows and sites (partition core 374 rows by 1,870 sites,
group partition side, channel, spine and end columns), and the group's stops if
the partition view has another side. The floorplan DEFs of both levels came out
identical to the second pass's. The own layout check reports the starting
utilization of the fixed core and fails above 55% (a new test case with the
netlist grown to 56% fails as it should).

Reset bypass
------------

Synthesis had built the test-mode reset bypass of ``grp_reset`` with a
consensus term (``rst_n`` and the tree), so in ``func`` a path ran from
``rst_n`` to the partitions' ``rst_n`` pins. It cost a crossing entry of
scheme "other" and a two-period ``func`` max delay through ``u_sc*/rst_n``.
The change entered the design review (F-1) first. The twelve bypasses are now
``reset_bypass`` wrappers of an inverter and an AND-OR cell, which synthesis
keeps, and case analysis on ``test_mode`` cuts the pin's arcs. Both exceptions
are gone. Synthesis now warns that a change of ``test_mode`` reaches the
partitions' resets by two ways (a possible pulse), so ``test_mode`` may change
only while both resets are held, which the integration notes state.

Every remaining exception has its reason in place. The exceptions check
failed once in CI on the shift-mode reset bound, whose reason stood above the
``if`` instead of right above the line.

Repair buffers at the top
-------------------------

Repair at the group's global route added 6,959 buffers. Its own messages:
5,714 nets "into or over blocks that need sharper edges", 1,032 long wires,
one slew violation and 1,328 nets near their limits. All but 18 were the
router's crosstalk cures, which it applies unless told otherwise and which no
limit of sign-off asks for (sign-off's timing has no crosstalk term). Their
delay had taken the worst setup slack from -53 ps to -262 ps before repair,
which setup repair then mended with 1,048 resized cells.

.. list-table:: Buffers of the global-route repair by kind of net
   :header-rows: 1

   * - nets
     - buffers
   * - symbols (partition outputs, ports, gather)
     - 2,586
   * - samples (port registers to the fanout, partition inputs)
     - 1,840
   * - register bus
     - 1,774
   * - scan
     - 457
   * - BIST bus
     - 248
   * - reset
     - 23
   * - pilot timing and other
     - 31

A hook under ``tools/`` turns the cures off in the group's placement, tree and
global-route stages. The cures had also given the ports their buffers, so the
global-route stage now puts a buffer at each port that meets logic (183 in the
rebuild) and keeps those nets as they are.

Clock skew
----------

Skew over every register of the group was 95.8 ps at SS against 100 ps. The
new ``own-skew`` report split it on the second pass's netlists:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - the constraints' 5% derates over about 400 ps of insertion
     - 40.0
   * - early and late pin loads of the kit's Liberty, without derates
     - 22.4
   * - partition tree (of which SRAM pins after the latest flop 2.9)
     - 31.1
   * - trunk to the eight partition pins
     - 2.4
   * - total
     - 95.9

Two parts were unbalanced. In the partition, each SRAM clock pin (25 fF, as
much as 40 flop clock pins) had joined the nearest leaf with its 24 flops,
which slowed that leaf by 27 ps and set the latest arrival of the group. Each
SRAM clock pin now gets a leaf buffer of its own beside the nearest leaf
driver, fed from the same net. At the top, the balance loop added a whole
delay buffer (18 to 25 ps) to any tap more than 8 ps early, and tap 1 ended
9 ps late. A buffer that leaves its tap further off is now taken back. Flat
timing also counts the SRAMs' write clocks now (5,861 clock pins a partition),
which it had left out.

Power window
------------

The power-virus power was averaged over the whole workload run, in which
samples are valid in 14% of the cycles. Sign-off now counts activity over the
run's sustained window (``workload_start_ns`` to ``workload_end_ns``). On the
second pass's layout that took the partition from 15.55 to 16.85 mW and its IR
from 0.542% to 0.566% (limit 0.6%).

Other fixes
-----------

- The partition's views named the cell libraries by an unsorted glob, which at
  FF could take either release of SIMPLE RVT. Every script now names them in
  full, and the views use the routed database unless CI asks for the placed
  one.
- The views read the extraction back as SPEF instead of the router's own
  timing option. The written SS view is byte-identical.
- The group's route stage had timed without wires, since it never loaded its
  extraction. It now reads it back for both corners.

Before and after
----------------

The second pass is the whole runs 3 (partition) and 2 (group) of the run
record "RTL freeze and second pass"; the release is this run.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - release
   * - partition setup at SS, hold at FF
     - +34.9 ps, +6.8 ps
     - +23.1 ps, +6.9 ps
   * - partition power (the workload's whole run, then its sustained window)
     - 15.55 mW
     - 16.76 mW
   * - partition IR at 1.0 x (limit 0.6%)
     - 0.542% (3.42 mV)
     - 0.502% (3.16 mV)
   * - partition cells routed
     - 37,535
     - 37,674 (the SRAM leaf buffers and repair)
   * - group top cells after the tree, after global route (second pass)
     - 9,021, 16,935
     - 9,164, and 10,012 at the end
   * - group top cell area
     - 1,866 um2
     - 1,343 um2
   * - buffers added by repair at global route
     - 6,959 (6,941 crosstalk cures), 955 hold
     - 18 for slew, 183 port buffers, 647 hold
   * - group global-route overflow after repair
     - 0
     - 0
   * - group setup at SS, hold at FF (partitions by their views)
     - +65.8 ps, +16.2 ps
     - +82.5 ps, +12.3 ps
   * - group power (partitions at their own runs' power)
     - 134.67 mW
     - 142.86 mW
   * - top power
     - 10.27 mW
     - 8.80 mW
   * - group IR at 1.0 x (limit 1.8%)
     - 0.894% (5.63 mV)
     - 0.961% (6.06 mV)
   * - worst IR at 1.25 x over the eight placements (limit 18.9 mV)
     - 10.28 mV VSS (``u_sc7``)
     - 10.54 mV VSS (``u_sc7``), 8.92 mV VDD (``u_sc0``)
   * - flat timing, func SS setup and hold; func FF hold
     - +30.9, +20.6, +6.8 ps
     - +21.5, +21.0, +6.9 ps
   * - clock insertion and skew over every register at SS
     - 449.3 ps, 95.8 ps
     - 439.4 ps, 80.7 ps
   * - skew without the derates
     - 55.9 ps
     - 40.9 ps
   * - exceptions in the group's constraints, crossing entries
     - 12, 6
     - 11, 5

Worst paths and what limits them
--------------------------------

``make worst-paths`` writes the excerpts (``runs/excerpts/subcarrier_eq_worst_paths.txt``
and ``runs/excerpts/eq_group_worst_paths.txt``). No worst path of either level
runs through an SRAM, so none of these slacks rests on the SRAMs'
typical-only views. The group's worst setup path ends at a partition pin and
rests on the partition's timing view, so it is an estimate, which flat timing
covers.

.. list-table::
   :header-rows: 1

   * - level, check
     - path
     - slack
     - cell arcs
   * - partition, setup func SS
     - ``u_pilot_track.product_subtract`` to ``u_pilot_track.result[15]``
     - +23.1 ps
     - 19
   * - partition, hold func FF (the same in shift)
     - ``u_input_stage.out_regr[45]`` to ``out_regr[44]``, scan input
     - +6.9 ps
     - 0
   * - partition, setup shift SS
     - the func path at the 10 ns shift clock
     - +9,082 ps
     - 19
   * - group, setup func SS
     - ``u_reset.partition_stage[4]`` to ``u_sc4/rst_n``
     - +82.5 ps
     - 2
   * - group, hold func FF (the same in shift)
     - ``u_reset.partition_stage[6]`` to ``u_sample_fanout.out_data[137]``,
       scan input
     - +12.3 ps
     - 2
   * - group, setup shift SS
     - ``u_reg_port_host.access_wdata[15]`` to ``u_reg_port_core.cmd_wdata[15]``,
       the 941 ps bound of the register port's crossing
     - +609.8 ps
     - 2

In the partition, setup is limited by logic depth: the pilot tracker's
product and subtraction in one cycle, 19 cells, with the FIR product path
close behind. The next step would be SLVT on those cells (the partition uses
12.1% against 35%), or a second stage on the product, which the latency
(11 of 15 cycles) allows but which is an RTL change. Hold is limited by
scan stitching: a flop's output straight into its neighbour's scan input,
where the clock-to-output just covers the 10 ps hold uncertainty. A larger
hold margin in the tree stage's repair would pad those.

In the group, setup is limited by the reset into each partition: the
partition's view puts the pin's setup after its internal reset fanout, and the
top's registers are clocked about 200 ps after the partition pins, on the
branch that balances them with the partitions' registers. Clocking the
``partition_stage`` registers from the partitions' branch would recover most
of that. Hold is again a scan path, behind the reset stage's inverters.

Skew by part, release
---------------------

With the SRAM leaves and the balance fix, skew over every register at SS is
80.7 ps (40.9 ps without the derates), against 95.8 ps. The latest arrival is
still an SRAM clock pin of ``u_sc1`` (439.4 ps), but inside the partition the
SRAM pins now arrive at most 1.4 ps after the latest flop (163.8 against
162.4 ps from the partition pin), where they had been 3 ps after and on a leaf
27 ps slower than the rest. The eight partition pins lie within 2.5 ps of each
other. What is left is mostly the derates over about 400 ps of shared
insertion, which the skew as the specification counts it gets no credit for,
and the spread of the partition's own tree (121.5 to 163.8 ps from its pin).


Mutants
-------

The release runs caught 28 of 30 and 17 of 20 control mutants in the
partition, and 26 of 30 and 17 of 20 at the group (the bar is 26 and 14). Three
control survivors of the LS solver, the stall on a busy word (at both levels)
and the factor-0 clock gate enable (partition), look equivalent at the ports,
and the specification's verification section gives the reasoning. The
equivalence checker, run from reset on the solver with each mutation, gave no
answer in 77 minutes, so they are explained but not proved, and no test was
added. They are not in ``signoff/pending``, since the mutants check passes.

Estimates and what was not run
------------------------------

- Slack through the SRAMs rests on the kit's typical-only views with a 10%
  derate, and their power on the specification's figures. No worst path runs
  through an SRAM.
- The group's slack reads the partitions through their timing views. Flat
  timing covers the paths across them.
- DRC ran on the windows that sign-off draws (as in the second pass), not on
  the whole die.
- The activity for power and IR has no cell delays, so glitch power is left
  out.
- ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
- The record of the group was written by two ``--only`` runs in two clones of
  identical builds, whose rows were put together in ``runs/signoff.csv``; the
  release run then matched all 23 recorded figures.
