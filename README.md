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

**Release 1.4** lets memory BIST run against sample traffic as the interface
description states: from the cycle in which the macros pass to BIST, tap
control starts no sequence and stops the one that runs, no write reaches the
FIR copies, so symbols keep flowing on the copies held at the start of BIST,
and the LS solver is held in abort; a BIST start also clears the fail bits of
`BIST_STATUS`. Both levels are laid out again from the RTL, which now carries
`ERROR_PEAK` and `STATUS.lock_lost` itself, and the spare stage places its
clusters into each new routed database, so every spare is unused.
**SIGNOFF PASS at both levels, with `--release`,** in one uninterrupted
`make -j2 -k signoff SIGNOFF_FLAGS="-j 8 --release"` from a fresh clone of
commit `740354e` with an empty build folder (45 min, exit 0); the spare
check, the own checks, every DFT simulation and the hand-off timing passed in
it. What changed (run record "Release 1.4"):

- The RTL of tap control, the partition's solver abort and the BIST
  controller, reviewed cycle by cycle (design review DR-24 to DR-28), with new
  unit tests and the bench run `bist+bist_traffic+bist_status`.
- The partition's power grid has one more M5 pair beside each macro's halo,
  where the rails end, which took the partition's static drop from 0.758% to
  0.383% of the supply.
- The group's repair may now add hold delay on a port net that has no port
  buffer; the spare stage keeps spares off bins with two or more taken M2
  tracks and routes the tie nets in up to three further calls.

Earlier releases were changes on routed databases; their scripts, patches
and configurations stay in the tree outside the build, and each runs at its
own commit: **1.3** (`fb65d09`, `STATUS.lock_lost` by a metal-only change
with the spares; its second release run there ended with exit 0, run record
"Release 1.3"), **1.2** (`bb2bbdd`, spare cells), **1.1** (`6227e63`,
`ERROR_PEAK` by a functional ECO), **1.0.1** (`3baae1b`), **1.0**
(`b7a4a83`). The partition's die is 103.14 x 103.14 um, the group's
472.93 x 236.52 um.

## Targets and results

Every figure comes from the release 1.4 run at `740354e` (in brackets:
release 1.3's);
the run records are in `runs/`. Slack through an SRAM rests on the kit's
typical-only view with a 10% derate and is an estimate; no worst path runs
through an SRAM. The group's slack counts the partitions through their timing
views, and flat timing covers the paths across them.

| target | limit | measured, release 1.4 (1.3) | run |
|---|---|---|---|
| throughput; latency `smp_data` to `sym_data` | 8.5 GBd; at most 15 cycles | 8.5016 GBd, 8 symbols a cycle at 941 ps; 11 cycles (the same) | bench `workload`, group goals |
| BIST against sample traffic; `BIST_STATUS` at a new start | interface description, "Where requests meet"; registers | symbols on the copies held at the start of BIST, tap writes lost, no solve counted; 0x00000001 while busy, then 0x00000002 | bench `bist+bist_traffic+bist_status`, unit tests |
| spare stage against the routed layout before it | nothing moved, removed or resized; 16 and 22 clusters of 17 cells | 0, 0, 0; 272 and 374 cells added, 32 and 44 tie nets; V3 and above unchanged | `frozen` and goals of both runs |
| spare check | the spare rules | every item passes on both levels; fails on each of 8 broken copies | `make spare-check spare-check-test` |
| partition setup at SS, hold at FF | 0 ps | +20.6 ps, +7.0 ps (+23.1, +6.9) | partition run |
| group setup at SS, hold at FF | 0 ps | +84.9 ps, +14.1 ps (+82.2, +12.3) | group run |
| flat timing, func and shift at SS and FF | 0 ps | func SS +20.4 ps setup, +15.0 ps hold; func FF +7.0 ps hold; shift SS +448.8/+15.0 ps, FF +717.7/+7.0 ps (func SS +21.7/+21.0, FF +6.9) | `make release-own-checks` |
| clock insertion from the corner pin | at most 600 ps | 437.1 ps at SS (439.5) | `make release-own-checks` |
| clock skew over the group | at most 100 ps | 81.2 ps at SS (80.8) | `make release-own-checks` |
| partition, group static IR at 1.0 x power | 0.6%, 1.8% | 0.383%, 0.961% (0.502%, 0.965%) | both runs |
| static IR at 1.25 x, every placement | 19 mV per rail | worst 7.83 mV VDD (`u_sc0`), 10.59 mV VSS (`u_sc7`) (8.93, 10.70 mV) | `make release-own-checks` |
| power on the workload at SS | no limit | 142.97 mW, partition 16.76 mW (143.33, 16.82 mW) | both runs |
| utilization; SLVT share | partition start 54%; at most 35% | partition 53.4% at the floorplan, 56.6% routed; SLVT 12.8% partition, 12.5% group | `make release-own-checks` |
| cells | about 220,000 at the group | partition 37,103 placed, top 10,667, 307,491 over the group | both runs |
| scan shift, BIST, four-state on the final netlists | pass | scan shift through every chain of both levels, memory BIST, four-state RTL and netlist pass | `make release-dft` |
| line and branch coverage; mutants caught | 90%; 26 of 30, 14 of 20 | 99.2% and 99.1%; partition 28 and 18, group 26 and 18 (the same) | group and partition runs |
| equivalence of the routed partition to the RTL | proof | sign-off's `rtl` and `equiv` pass; CI proves the placed netlist equal to the RTL | partition run, CI |
| hand-off views timed alone | within sign-off's slack | 12 sessions pass, on the router's and on sign-off's extraction | `make release-handoff-timing release-handoff-timing-extraction` |
| DRC | no class beyond a stock block's | 0 markers outside the stock classes in the drawn windows (partition 36 of 121, group 231 of 1,152) | both runs |

Left open: DRC covers only the windows that sign-off draws, not the whole
of either die; the partition keeps 7.0 ps of hold at FF on a scan path; two
BIST outcomes that the interface description gives (copies with
`CTRL.hold_fir` high at the end of BIST, `STATUS` [5] after a swap request
during BIST) are checked by no bench run (verification notes); SRAM timing
and power rest on the kit's typical-only views and the specification's
figures; `write_timing_model` drops the crossing bounds from the group's
Liberty (integration notes). `signoff/pending` is empty.

## Use

The project needs the team's synthesis, layout, simulation and equivalence
tools (the tool layer's README in `tools/` gives their versions and which runs
each step), OpenROAD, Verilator, KLayout, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off. Only a `signoff` verdict
of SIGNOFF PASS is signed off.

    make -j3 ci       # the test command of continuous integration
    make unit         # unit tests
    make bench        # sign-off lock, design, bench and mutants of both levels, coverage at the group
    make -j2 signoff  # both levels from the RTL to GDS with the spare stage, sign-off, then the checks below
    make spare        # the layout alone: both levels, the spare stage, views and GDS
    make spare-check spare-check-test       # the spare rules on both levels, and the check's broken copies
    make release-own-checks release-dft     # flat timing, per-placement IR, layout figures; scan, BIST, four-state
    make release-handoff release-handoff-timing  # the hand-off views in build/handoff, timed alone

`.ci/run` calls `make -j3 ci` (7 min 31 s on a clean clone of `251f118` with an empty HOME), which runs the unit tests, the
bench checks of both levels (lock, design, bench and mutants, coverage at the
group), takes the partition through global placement, checks it against the
floorplan and scan targets, proves the placed netlist equal to the RTL, and
runs the early sign-off of both levels.

The release procedure: write the record with `signoff run ... --record` on a
build identical to the release commit's (one run a level, the partition
first) and commit it; then, in a fresh clone of that commit with an empty
build folder, run `make -j2 -k signoff SIGNOFF_FLAGS="-j 8 --release"` once,
without a stop. It lays out both levels, runs the spare stage, signs off both
levels with `--release`, and runs the spare check and its test, the clock
report, the own checks, the DFT simulations, the hand-off views with their
stand-alone timing, and the pictures.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | the bit-exact reference model |
| `tb/` | the group testbench |
| `tests/` | unit tests, DFT simulations, own-check tests and test inputs |
| `constraints/` | SDC for both levels, both modes |
| `flow/` | floorplan, power grid, placement, clock, routing and GDS scripts per level; `flow/spare/` the spare stage, its check and make rules; `flow/eco/` and `flow/metal/` the 1.1 and 1.3 stages, outside the build |
| `eco/` | the 1.1 and 1.3 changes as patches to the trees of 1.0.1 and 1.2, and the hand-off manifests of releases 1.0.1 to 1.2, outside the build |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions, log excerpts |
| `signoff/` | sign-off configurations (those of 1.1 to 1.3 outside the build), the specification's limits, pending items |
| `doc/` | specification, interface, design review, integration notes, the IR report of the hand-off |
| `runs/` | run table and run records |
