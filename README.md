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

**Release 1.0.1.** **SIGNOFF PASS at both levels, with `--release`,** in one
uninterrupted `make -j2 -k signoff SIGNOFF_FLAGS="-j 6 --release"` from a
fresh clone of commit `3baae1b` with an empty build folder (run record
"Release 1.0.1"). It corrects the hand-off of release 1.0 (`b7a4a83`); the
RTL, floorplan and routed databases are those of 1.0, and every figure of the
table below came out as in 1.0. What changed:

- The partition's hand-off constraints are written from its routed database
  for each mode, like the group's, with the port budgets' reference pins
  resolved; they source nothing.
- `make handoff-timing` times each level, mode and corner from the hand-off
  folder alone and fails on a missing or unread view; `make
  handoff-timing-extraction` shows that its differences from sign-off (up to
  10.7 ps) come from the extraction: on sign-off's SPEF they fall within
  1.1 ps (integration notes, "Stand-alone timing").
- Flat timing's clock table has `clk_reg` rows, which the integration notes
  cite; the IR report reads where sign-off counted the activity (the
  workload's sustained window).
- Both GDS files carry no write time: two builds from empty build folders gave
  identical hashes for all 22 views of the manifest.
- DRC ran with further seeds on the release databases, 10 on the partition
  and 5 on the group: with the release runs' draws, 107 of the partition's
  121 windows (88.4%) and 673 of the group's 1,152 (58.4%) have been checked,
  with no marker outside the stock classes in any run.

The own checks that sign-off does not make pass on the same runs: flat timing
across both levels in func and shift at SS and FF, clock insertion and skew
over every register of the group, static IR at each of the eight placements,
utilization, channels and SLVT share, scan shift, memory BIST and four-state
simulations on the final netlists, and the stand-alone timing of the hand-off
views. `signoff/pending` is empty.

**RTL frozen** (see the specification, section "RTL freeze"). The outlines are
fixed with it and held by sign-off as die-area goals: the partition's die is
103.14 x 103.14 um (10,638 um2), its core filled to 53.8% at the floorplan; the
group's die is 472.93 x 236.52 um (111,857 um2). One change followed the
freeze, entered in the design review first: the test-mode reset bypass is
built from kit cells, so that functional timing sees no path from `rst_n`
through it.

## Targets and results

Every figure comes from the release 1.0.1 run at `3baae1b` unless the row names
another; the run records are in `runs/`. Slack through an SRAM rests on the
kit's typical-only view with a 10% derate and is an estimate; no worst path of
either level runs through an SRAM. The group's slack counts the partitions
through their timing views, and flat timing covers the paths across them.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 8.5 GBd | 8.5016 GBd (8.000 symbols a cycle at 941 ps) | bench `workload`, goal of the group release run |
| latency, `smp_data` to `sym_data` | at most 15 cycles | 11 cycles | bench `workload` |
| partition cells | about 26,000 (ceiling 52,000) | 34,424 synthesized, 37,674 routed, `TAPS` = 2 | partition release run |
| partition setup at SS, hold at FF | 0 ps | +23.1 ps, +6.9 ps | partition release run |
| group setup at SS, hold at FF | 0 ps | +82.5 ps, +12.3 ps | group release run |
| flat timing across both levels, func and shift at SS and FF | 0 ps | func SS +21.5 ps setup, +21.0 ps hold; func FF +6.9 ps hold; shift SS +609.8/+21.0 ps, shift FF +784.8/+6.9 ps; all four pass | `make own-flat` on the release runs |
| clock insertion from the corner pin | at most 600 ps | 439.4 ps at SS over every register and SRAM clock pin | `make own-flat` |
| clock skew over the group | at most 100 ps | 80.7 ps at SS (40.9 ps without the derates) | `make own-flat`, `make own-skew` |
| SLVT share | at most 35% of cells | 12.1% in the partition, 11.8% over the group | `make own-layout` |
| channels between partitions | at most 12 um | 4.860 um | `make own-layout` |
| outline | die-area goals (specification, RTL freeze) | partition 10,638 um2, group 111,858 um2; partition starting utilization 53.8% | goals of both release runs; `make own-layout` |
| partition static IR at 1.0 x power | 0.6% (3.8 mV) | 0.502% (3.16 mV) | partition release run |
| group static IR at 1.0 x power | 1.8% (11.3 mV) | 0.961% (6.06 mV) | group release run |
| static IR at 1.25 x, every placement | 19 mV per rail | worst 8.92 mV at u_sc0 VDD, 10.54 mV at u_sc7 VSS | `make own-ir`; the IR report |
| group power on the power-virus workload at SS | no limit | 142.86 mW (partition 16.76 mW, top 8.80 mW), over the workload's sustained window | release runs |
| group cells, all levels | about 220,000 | 279,977 synthesized, the top 10,012 cells routed (16,935 before repair lost its crosstalk cures) | group release run |
| scan shift, BIST, four-state on the final netlists | pass | pass, every chain of both levels | `make dft` on the release build |
| line and branch coverage of the bench | 90% | 99.0% and 98.9% over both levels' RTL | group release run |
| mutants caught | 26 of 30, 14 of 20 | partition 28 and 17, group 26 and 17 | release runs |
| hand-off views timed alone | — | 12 sessions pass; worst slack within 4.6 ps of sign-off at the partition and 10.7 ps at the group, all from the extraction (within 1.1 ps on sign-off's) | `make handoff-timing`, `make handoff-timing-extraction` |
| DRC windows checked, in union over all runs on record | — | partition 107 of 121 windows (88.4%, seeds 0 to 10), group 673 of 1,152 (58.4%, seeds 0 to 5); no marker outside the stock classes | release runs and DRC review runs (run record "Release 1.0.1") |

Left open: the partition keeps 6.9 ps of hold at FF, on a scan path
(`u_input_stage.out_regr[45]` to `out_regr[44]`); three control mutants of the
LS solver survive at one level or both and look equivalent at the ports, but
the equivalence checker gave no answer on them (specification, verification
section); DRC has covered 107 of the partition's 121 windows and 673 of the group's
1,152, not the whole of either die; the hand-off
SPEF is the router's extraction, which reads hold at the group up to 8 ps more
optimistic than sign-off's; SRAM timing and power rest on the kit's
typical-only views and the specification's figures. See
`runs/release_1_0_1.rst` and `runs/release_1_0.rst`.

## Use

The project needs the team's synthesis, layout, simulation and equivalence
tools (see `tools/README.rst` for versions and which runs each step),
OpenROAD, Verilator, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS is
signed off.

    make unit        # unit tests against the reference model
    make bench       # sign-off lock, design, bench and mutants on both levels, coverage at the group
    make -j3 ci      # the test command of continuous integration
    make -j2 signoff # both levels to GDS, the whole sign-off, the own checks, DFT and hand-off views
    make handoff     # the views for chip integration, into build/handoff
    make handoff-timing  # each level, mode and corner timed from build/handoff alone
    make worst-paths ir-report  # regenerate the committed worst-path excerpts and the IR report

`.ci/run` calls `make -j3 ci` (three targets at a time: 15 minutes on a
clean clone of the release 1.0.1 record with an empty HOME, with DRC runs
beside it; 11 minutes on an idle machine for 1.0), which also takes the partition through global
placement, checks it against the floorplan and scan targets, proves the
placed netlist equal to the RTL and runs the early sign-off of both levels.
The group's checks in CI read partition views written from the placed
partition.

The release procedure, as run for 1.0.1: commit; in a fresh clone of that
commit with an empty build folder, run `make -j2 -k signoff
SIGNOFF_FLAGS="-j 6 --release"` once, without a stop. It builds both levels,
signs off the partition and then the group with `--release`, and runs the own
checks, the DFT simulations, `make handoff`, `make handoff-timing` and `make
handoff-timing-extraction`. A release compares its figures with the record
(`runs/signoff.csv`) and cannot write it; where a change moves a recorded
figure, `signoff run ... --only CHECKS --record` on an identical build writes
it first (as for 1.0), and the release starts from the commit that holds it.
After the run: `make worst-paths ir-report` in the clone, and the run's
figures go into `runs/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | the bit-exact reference model |
| `tb/` | the group testbench |
| `tests/` | unit tests, DFT simulations, own-check tests and test inputs |
| `constraints/` | SDC for both levels, both modes |
| `flow/` | floorplan, power grid, placement, clock, routing and GDS scripts per level |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, interface, design review, integration notes, the IR report of the hand-off |
| `runs/` | run table and run records |
