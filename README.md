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

**Release 1.3** adds `STATUS.lock_lost` (partition word 0x008, bit 7: set
after every cycle with `locked` low, cleared by the `STATUS` read that
returns it) to the routed release 1.2 partition (`bb2bbdd`) with spare cells
alone: no cell is added, removed, moved or resized, and only metal and vias
change. **SIGNOFF PASS at both levels, with `--release`,** in one
uninterrupted `make -j2 -k signoff SIGNOFF_FLAGS="-j 8 --release"` from a
fresh clone of commit `772b8e8` with an empty build folder (1 h 31 min). The
own checks, the spare check, the GDS layer comparison and every DFT
simulation passed in it, but the make **ended with exit 2**: the stand-alone
timing of the hand-off views did not run, because a rule of the partition's
spare list named a stage prerequisite whose sub-make rebuilt nothing but
stopped on the ECO tree's paths (run record "Release 1.3"). The rule is fixed
after `772b8e8`; the release run is to be repeated on the fixed commit. What
changed:

- The RTL (specification, status bit lock_lost): one flop in `sc_regs`,
  written without a reset branch as the spare flop holds it, and bit 7 of the
  `STATUS` read. A second patch in `eco/` carries it, with the reference
  model, a unit test, the bench's checks and tests for the mutants that
  survived the 1.2 draws.
- The metal-only stage (`flow/metal/`) finds every tap in the routed 1.2
  netlist by its logic function and takes the least critical branch, wires
  11 spares of cluster `spare_c10` by the committed mapping, and routes new
  nets and branches in scratch sessions with every old wire held (signals on
  M2 and M3, the clock branch on M4 and M5). 25 nets changed; V5 and M6, the
  base layers and every other wire are 1.2's. The flop runs on the ungated
  clock through the cluster's spare clock buffer and joins chain 2.
- The spare check holds the used spares to the mapping pin by pin; a GDS
  layer comparison shows that only metal and via layers differ from 1.2 at
  both levels. Both are seen to fail on broken copies.
- The group keeps 1.2's netlist, placement and wiring; its GDS is streamed
  again with the 1.3 partition, and its chains 2 and 6 grow by four flops.

Earlier releases, each frozen and still runnable: **1.2** (`bb2bbdd`, spare
cells; `make signoff-1.2`; run record "Release 1.2"), **1.1** (`6227e63`, the
`ERROR_PEAK` register by a functional ECO; `make signoff-1.1`; run record
"Release 1.1"), **1.0.1** (`3baae1b`, hand-off corrections; `make
signoff-1.0.1`), **1.0** (`b7a4a83`; run record "Closure and release 1.0").
The partition's die is 103.14 x 103.14 um, the group's 472.93 x 236.52 um.

## Targets and results

Every figure comes from the release 1.3 run at `772b8e8` (in brackets:
release 1.2's); the run records are in `runs/`. Slack through an SRAM rests
on the kit's typical-only view with a 10% derate and is an estimate; no worst
path runs through an SRAM. The group's slack counts the partitions through
their timing views, and flat timing covers the paths across them.

| target | limit | measured, release 1.3 (1.2) | run |
|---|---|---|---|
| throughput; latency `smp_data` to `sym_data` | 8.5 GBd; at most 15 cycles | 8.5016 GBd, 8 symbols a cycle at 941 ps; 11 cycles (the same) | bench `workload`, group goals |
| against 1.2: cells added, moved, removed, resized; nets routed | 0; exactly the stage's changed nets | 0, 0, 0, 0; 25 nets; V5, M6 and the base layers unchanged | `frozen` and goals of the partition run |
| GDS of both levels against 1.2 | metal and via layers only | 9 layers differ at each level, M1 to M5 and V1 to V4 | `make metal-gds-layers metal-gds-layers-test` |
| spare check | the mapping for used spares, the spare rules for the rest | every item passes on both levels; fails on a used pin moved to a wrong net | `make metal-spare-check metal-spare-check-test` |
| `cfg_rdata[7]` setup at SS; hold at FF under the leaf drivers that feed the spare clock buffer | 0 ps | +37.0 ps (+39.7); +12.5 ps (+13.3), router's extraction | `make metal-timing` |
| partition setup at SS, hold at FF | 0 ps | +23.1 ps, +6.9 ps (the same) | partition run |
| group setup at SS, hold at FF | 0 ps | +82.2 ps, +12.3 ps (the same) | group run |
| flat timing, func and shift at SS and FF | 0 ps | func SS +21.7 ps setup, +21.0 ps hold; func FF +6.9 ps hold; shift SS +609.8/+21.0 ps, FF +784.8/+6.9 ps (the same) | `make metal-own-checks` |
| clock insertion from the corner pin | at most 600 ps | 439.5 ps at SS (the same) | `make metal-own-checks` |
| clock skew over the group | at most 100 ps | 80.8 ps at SS (the same) | `make metal-own-checks` |
| partition, group static IR at 1.0 x power | 0.6%, 1.8% | 0.502%, 0.965% (0.502%, 0.964%) | both runs |
| static IR at 1.25 x, every placement | 19 mV per rail | worst 8.93 mV VDD (`u_sc0`), 10.70 mV VSS (`u_sc7`) (8.93, 10.69 mV) | `make metal-own-checks` |
| power on the workload at SS | no limit | 143.33 mW, partition 16.82 mW (143.23, 16.80 mW) | both runs |
| utilization; SLVT share | partition start 54%; at most 35% | partition 57.3% routed (the same); SLVT 12.1% partition, 11.7% group | `make metal-own-checks` |
| cells | about 220,000 at the group | partition 38,089 routed, top 10,386 (the same), 315,098 over the group | both runs |
| scan shift, BIST, four-state on the final netlists | pass | scan shift through every chain of both levels (partition 1,468 flops in three chains and 1,467 in one; group six of 6,104, two of 6,100, one of 83), memory BIST, four-state RTL and netlist (`STATUS` read after reset known) pass | `make metal-dft` |
| line and branch coverage; mutants caught | 90%; 26 of 30, 14 of 20 | 99.2% and 99.1%; partition 28 and 18, group 26 and 18 (28 and 17, 26 and 17) | group and partition runs |
| equivalence of the routed partition to the RTL | proof | sign-off's `rtl` (routed netlist against the patched RTL) and `equiv` pass; the own proof is undecided (left open) | partition run |
| hand-off views timed alone | — | not run in the release run (above); after it, in the same clone with the fixed rule, 12 sessions pass and the 24 files hold 8 of 1.2 byte for byte (integration notes) | `make metal-handoff-timing` |
| DRC over the change | every window that its wiring crosses | all 5 such windows of the partition in the release run's and eight seed runs' draws (104 of 121 windows in all); 0 markers outside the stock classes | release run and `--seed` runs, `make metal-drc-coverage` |

Left open: the release run's exit 2 (above), so release 1.3 is signed off at
both levels but its make is to be run once more; the own equivalence proof of the routed partition against the
patched RTL ends undecided at its budget (sign-off's `rtl` and `equiv`
checks pass); DRC does not cover the whole of either die, and one window of
the group's cluster `spare_c17` was in none of the 1.2 draws (run record
"Release 1.2"); the partition keeps 6.9 ps of hold at FF on a scan path, as
since 1.0; SRAM timing and power rest on the kit's typical-only views and the
specification's figures; `write_timing_model` drops the crossing bounds from
the group's Liberty (integration notes). `signoff/pending` is empty.

## Use

The project needs the team's synthesis, layout, simulation and equivalence
tools (the tool layer's README in `tools/` gives their versions and which runs each step),
OpenROAD, Verilator, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS is
signed off.

    make -j3 ci      # the test command of continuous integration
    make metal-unit  # unit tests of the current RTL (the twice-patched copy), lock_lost's among them
    make bench-subcarrier_eq_metal bench-eq_group_metal  # sign-off lock, design, bench and mutants of release 1.3
    make -j2 signoff # release 1.3: 1.0.1 to GDS, the 1.1 ECO, the spare stage, the metal-only stage, sign-off, checks
    make metal       # the metal-only stage on the 1.2 partition and the group streamed again, with views and GDS
    make metal-spare-check metal-spare-check-test metal-gds-layers metal-gds-layers-test  # the 1.3 checks and their tests
    make metal-timing metal-pictures  # timing through the change, and the region before and after (doc/)
    make metal-drc-coverage METAL_DRC_SEEDS="1:FOLDER ..."  # DRC windows of the change over the release and seed runs
    make -j2 signoff-1.2 signoff-1.1 signoff-1.0.1  # the earlier releases, each by its own configurations

`.ci/run` calls `make -j3 ci` (11 min 35 s on a clean clone of `772b8e8` with an empty HOME), which runs the unit tests of the
twice-patched copy, the bench checks of both 1.3 configurations (lock, design,
bench and mutants, coverage at the group), takes the frozen partition through
global placement, checks it against the floorplan and scan targets, proves the
placed netlist equal to the frozen RTL, and runs the early sign-off of both
levels and of the 1.3 partition's resynthesized netlist.

The release procedure, as run for 1.3: write the record with `signoff run
... --record` on a build identical to the release commit's (one run a level,
the partition first) and commit it; then, in a fresh clone of that commit
with an empty build folder, run `make -j2 -k signoff SIGNOFF_FLAGS="-j 8
--release"` once, without a stop. It builds both levels of 1.0.1, holds their
GDS to the 1.0.1 manifest, applies the 1.1 ECO, holds both 1.1 GDS to the 1.1
manifest, runs the spare stage, holds both 1.2 GDS to the 1.2 manifest, runs
the metal-only stage and streams the group again, signs off both 1.3 levels
with `--release`, and runs on the 1.3 design the spare check and the GDS layer
comparison with their tests, the timing through the change, the clock report,
the own checks, the DFT simulations, the hand-off views with their
stand-alone timing, and the pictures. DRC of the change adds eight `signoff
run signoff/subcarrier_eq_metal.toml --only drc --seed N` runs on a build
whose GDS equals the release build's.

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
