# Sandhill-EQ subcarrier group

A pilot-aided 2x2 equalizer for eight digital subcarriers of a 50G-class
point-to-multipoint coherent access DSP, in ASAP7 at 1.0625 GHz (941 ps). One
hardened partition, `subcarrier_eq`, equalizes one subcarrier and is placed
eight times in the top level, `eq_group`, which fans the samples out, gathers
the symbols, keeps the pilot grid, and holds the register port, memory BIST and
test access. Each partition adapts its taps blind (CMA with a non-circular
running-mean term) between pilots, and by least squares over a sliding window
of 64 pilots.

![eq_group layout](doc/eq_group.png)

**Release 1.2** places spare-cell clusters into free sites of both levels'
routed release 1.1 databases (`6227e63`), so that a change found after
tapeout can be made in metal and vias alone. Every cell and wire of 1.1 is
kept and no function changes. **SIGNOFF PASS at both
levels, with `--release`,** in one uninterrupted `make -j2 -k signoff
SIGNOFF_FLAGS="-j 8 --release"` from a fresh clone of commit `bb2bbdd` with an
empty build folder: exit 0 in 1 h 49 min, with every own check, the spare
checks and every DFT simulation run and passed (run record "Release 1.2").
What changed:

- The cluster (specification, spare cells): 14 spares whose mix follows the
  masters of the 1.1 ECO's copied cones (three INV, three OAI22, and one each
  of BUF, NOR2, AOI22, OAI221, AOI221, AO32, plus two scan flops), a spare
  clock buffer of the level's leaf master, a TIELO and a TIEHI: 17 cells.
  Every input is on the cluster's own tie net, every output open; the spare
  flops are on no clock net and in no chain.
- 16 clusters on a 4 x 4 grid in the partition (272 cells, 0.38 points of
  utilization; no site more than 27.1 um from a cluster) and 22 at the group
  (374 cells: 11 along the spine, five in each end column, one at the
  register port and BIST logic; no top cell more than 35.4 um away).
- The spare stage (`flow/spare/`) places them with every start cell locked,
  connects supplies and tie nets before setting dont_touch, routes the 76 tie
  nets on M2 and M3 in a scratch session where every other net is fixed
  special wiring, and splices only their wiring back. No other net changed.
- Each level has a 1.2 configuration (`signoff/*_spare.toml`) with the same
  locked limits, the 1.1 RTL and bench, and a `[frozen]` table against the
  1.1 layout that keeps ports, pins, pin order, outline, placement, clock
  tree and every layer from V3 up; goals: nothing moved, removed or resized,
  exactly 272 and 374 cells added, and exactly the 32 and 44 tie nets routed.
- Each level's spare-cell list joins the hand-off views (24 files), and the
  integration notes describe a metal-only change.

Earlier releases, each frozen and still runnable: **1.1** (`6227e63`, the
`ERROR_PEAK` register by a functional ECO; `make signoff-1.1`;
run record "Release 1.1"), **1.0.1** (`3baae1b`, hand-off corrections; `make
signoff-1.0.1`; run record "Release 1.0.1"), **1.0** (`b7a4a83`;
run record "Closure and release 1.0"). The RTL is frozen (specification, RTL freeze); the
partition's die is 103.14 x 103.14 um, the group's 472.93 x 236.52 um.

## Targets and results

Every figure comes from the release 1.2 run at `bb2bbdd` (in brackets: release 1.1's);
the run records are in `runs/`. Slack through an SRAM rests on the kit's
typical-only view with a 10% derate and is an estimate; no worst path runs
through an SRAM. The group's slack counts the partitions through their timing
views, and flat timing covers the paths across them.

| target | limit | measured, release 1.2 (1.1) | run |
|---|---|---|---|
| throughput; latency `smp_data` to `sym_data` | 8.5 GBd; at most 15 cycles | 8.5016 GBd, 8 symbols a cycle at 941 ps; 11 cycles (the same) | bench `workload`, group goals |
| spare cells (specification, spare cells) | 16 and 22 clusters of 17; within about 25 and 50 um | 272 and 374 cells; largest distance 27.1 um from a partition site, 35.4 um from a top cell; every check item passes, and the check fails on each of 8 broken copies | `make spare-check spare-check-test` |
| against 1.1: cells moved, removed, resized; cells added; nets routed | 0, 0, 0; 272 and 374; 32 and 44 | 0, 0, 0; 272 and 374; 32 and 44 (the tie nets); layers V3 and up unchanged | `frozen` and goals of both runs |
| partition setup at SS, hold at FF | 0 ps | +23.1 ps, +6.9 ps (the same) | partition run |
| group setup at SS, hold at FF | 0 ps | +82.2 ps, +12.3 ps (the same) | group run |
| flat timing, func and shift at SS and FF | 0 ps | func SS +21.7 ps setup, +21.0 ps hold; func FF +6.9 ps hold; shift SS +609.8/+21.0 ps, FF +784.8/+6.9 ps (the same) | `make spare-own-checks` |
| clock insertion from the corner pin | at most 600 ps | 439.5 ps at SS (439.4 ps) | `make spare-own-checks` |
| clock skew over the group | at most 100 ps | 80.8 ps at SS, 40.9 ps without the derates (80.8, 41.0 ps) | `make spare-own-checks` |
| partition, group static IR at 1.0 x power | 0.6%, 1.8% | 0.502%, 0.964% (0.502%, 0.963%) | both runs |
| static IR at 1.25 x, every placement | 19 mV per rail | worst 8.93 mV VDD (`u_sc0`), 10.69 mV VSS (`u_sc7`) (8.93, 10.70 mV) | `make spare-own-checks` |
| power on the workload at SS | no limit | 143.23 mW, partition 16.80 mW (143.15, 16.79 mW) | both runs |
| utilization; SLVT share | partition start 54%; at most 35% | partition 57.3% routed (56.9%); SLVT 12.1% partition, 11.7% group (the same) | `make spare-own-checks` |
| cells | about 220,000 at the group | partition 34,471 synthesized, 38,089 routed (37,817); top 10,386 routed (10,012); 315,098 over the group | both runs, own layout figures |
| scan shift, BIST, four-state on the final netlists | pass | scan shift through every chain of both levels (1,468/1,467 and 6,104/6,100/83 flops), memory BIST, four-state RTL and netlist pass | `make spare-dft` |
| line and branch coverage; mutants caught | 90%; 26 of 30, 14 of 20 | 99.0% and 98.9%; partition 28 and 17, group 26 and 17 (the same) | group and partition runs |
| equivalence of the routed partition to the RTL | proof | proved, with the spares in the netlist | `make spare-equivalence` |
| hand-off views timed alone | — | 12 sessions pass, within 1.0 ps of sign-off; 24 files with the spare lists | `make spare-handoff-timing` |
| DRC over the spare clusters | every cluster in a checked window | partition: all 16 clusters (release run and 12 seeds, 109 of 121 windows); group: 21 of 22 (release run and 7 seeds, 767 of 1,152 windows); 0 markers outside the stock classes | release runs and `--seed` runs, `signoff/drc_coverage.py --boxes` |

Left open: DRC does not cover the whole of either die, and one window of the
group's cluster `spare_c17` (east end column) was in none of the eight draws
(run record "Release 1.2", DRC over the spare clusters); the
partition keeps 6.9 ps of hold at FF on a scan path, as since 1.0; each
sign-off draw leaves mutants alive within the limits (release run: 2 of 30
and 3 of 20 control mutants at the partition, 4 and 3 at the group, most in
the LS solver's and pilot tracking's control; listed in the run's excerpts),
and the bench, release 1.1's, gained no test for them in 1.2; SRAM timing and power
rest on the kit's typical-only views and the specification's figures;
`write_timing_model` drops the crossing bounds from the group's Liberty
(integration notes). `signoff/pending` is empty.

## Use

The project needs the team's synthesis, layout, simulation and equivalence
tools (the tool layer's README in `tools/` gives their versions and which runs each step),
OpenROAD, Verilator, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS is
signed off.

    make -j3 ci      # the test command of continuous integration
    make eco-unit    # unit tests of the current RTL (release 1.1's patched copy), ERROR_PEAK's among them
    make bench-subcarrier_eq_spare bench-eq_group_spare  # sign-off lock, design, bench and mutants of release 1.2
    make -j2 signoff # release 1.2: 1.0.1 to GDS, the 1.1 ECO, the spare stage, sign-off of both 1.2 levels, checks
    make spare       # the spare stage alone on both 1.1 levels, with the views and GDS
    make spare-check spare-check-test  # the 1.2 databases against the plan, and the check on broken copies
    make spare-handoff  # the views of release 1.2 with the spare lists, into build/spare/handoff
    make spare-worst-paths spare-ir-report  # regenerate the worst-path excerpts and the IR report from the 1.2 runs
    make -j2 signoff-1.1 signoff-1.0.1  # the earlier releases, each by its own configurations

`.ci/run` calls `make -j3 ci` (14 min 25 s on a clean clone of `0ee3e80` with an
empty HOME), which runs the unit tests of the patched copy, the bench checks
of both 1.2 configurations (lock, design, bench and mutants, coverage at the
group), takes the frozen partition through global placement, checks it
against the floorplan and scan targets, proves the placed netlist equal to the
frozen RTL, and runs the early sign-off of both levels and of the ECO
partition's resynthesized netlist.

The release procedure, as run for 1.2: write the record with `signoff run
... --record` on a build identical to the release commit's (one run a level,
the partition first) and commit it; then, in a fresh clone of that commit
with an empty build folder, run `make -j2 -k signoff SIGNOFF_FLAGS="-j 8
--release"` once, without a stop. It builds both levels of 1.0.1, holds their
GDS to the 1.0.1 manifest, applies the 1.1 ECO, holds both 1.1 GDS to the 1.1
manifest, runs the spare stage, signs off both 1.2 levels with `--release`,
and runs on the 1.2 design the spare check and its test, the equivalence
proof, the clock report, the own checks, the DFT simulations, the hand-off
views with their stand-alone timing, and the pictures. After the run: `make
spare-worst-paths spare-ir-report` in the clone, and the run's figures go into
`runs/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | the bit-exact reference model |
| `tb/` | the group testbench |
| `tests/` | unit tests, DFT simulations, own-check tests and test inputs |
| `constraints/` | SDC for both levels, both modes |
| `flow/` | floorplan, power grid, placement, clock, routing and GDS scripts per level; `flow/eco/` the 1.1 ECO stage; `flow/spare/` the 1.2 spare stage, its check and make rules |
| `eco/` | the release 1.1 change as a patch to the frozen tree, and the hand-off manifests of releases 1.0.1 and 1.1 |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions, log excerpts |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, interface, design review, integration notes, the IR report of the hand-off |
| `runs/` | run table and run records |
