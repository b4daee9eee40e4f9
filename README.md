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

**Signed off: SIGNOFF PASS at both levels.** The partition's whole sign-off
(run 3) and the group's (run 2, whose levels check reads the partition's run)
both end in SIGNOFF PASS, on a build made from an empty build folder. The own
checks that sign-off does not make pass too: flat timing across both levels in
func and shift at SS and FF, clock insertion and skew over every register of
the group, static IR at each of the eight placements, utilization, channels and
SLVT share, and scan shift, memory BIST and four-state simulations on the final
netlists. `signoff/pending` is empty. The run record is
`runs/rtl_freeze.rst`. The bench gained one exact LS check after those runs,
and its bench, mutant, gate-level and coverage checks were run again on it.

**RTL frozen** (see the specification, section "RTL freeze"). The outlines are
fixed with it: the partition's die is 103.14 x 103.14 um (10,638 um2), its core
filled to 53.8% at the floorplan; the group's die is 472.93 x 236.52 um
(111,857 um2). A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Figures name the run that gave them; the run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 8.5 GBd | 8.5016 GBd (8.000 symbols a cycle at 941 ps) | bench `workload`, goal of group sign-off run 2 |
| latency, `smp_data` to `sym_data` | at most 15 cycles | 11 cycles | bench `workload` |
| partition cells | about 26,000 (ceiling 52,000) | 34,427 synthesized, 37,535 routed, `TAPS` = 2 | sign-off run 3 of the partition |
| partition setup at SS, hold at FF | 0 ps | +34.9 ps, +6.8 ps | sign-off run 3 of the partition |
| group setup at SS, hold at FF | 0 ps | +65.8 ps, +16.2 ps | sign-off run 2 of the group |
| flat timing across both levels, func and shift at SS and FF | 0 ps | func SS +30.9 ps setup, +20.6 ps hold; func FF +6.8 ps hold; all four sessions pass | `make own-flat` (flat-2) |
| clock insertion from the corner pin | at most 600 ps | 449.3 ps at SS over every register (444.9 ps over the flops) | `make own-flat`; `make clock-eq_group` |
| clock skew over the group | at most 100 ps | 95.8 ps at SS over every register (85.5 ps over the flops) | `make own-flat`; `make clock-eq_group` |
| SLVT share | at most 35% of cells | 13.0% in the partition, 13.1% over the group | `make own-layout` |
| channels between partitions | at most 12 um | 4.86 um | `make own-layout` |
| partition static IR at 1.0 x power | 0.6% (3.8 mV) | 0.542% (3.42 mV) | sign-off run 3 of the partition |
| group static IR at 1.0 x power | 1.8% (11.3 mV) | 0.894% (5.63 mV) | sign-off run 2 of the group |
| static IR at 1.25 x, every placement | 19 mV per rail | worst 8.89 mV VDD (u_sc0), 10.28 mV VSS (u_sc7) | `make own-ir` on both runs |
| group power on the power-virus workload at SS | no limit | 134.7 mW (partition 15.55 mW) | sign-off runs |
| group cells, all levels | about 220,000 | 279,991 synthesized, 317,215 placed | sign-off run 2 of the group |
| scan shift, BIST, four-state on the final netlists | pass | pass, every chain | `make dft` (dft-2) |
| line and branch coverage of the bench | 90% | 98.9% and 98.8% over both levels' RTL | sign-off run 2 of the group |
| mutants caught | 26 of 30, 14 of 20 | partition 28 and 17, group 26 and 17 | `--only` mutant runs on the final bench (mutants-2) |

Left open: the partition keeps 6.8 ps of hold at FF, on a path into a scan
input; the group's mutant score stands at the bar (26 of 30); DRC runs on the
windows that sign-off draws, not the whole die. See `runs/rtl_freeze.rst`.

## Use

The project needs the team's synthesis, layout, simulation and equivalence
tools (see `tools/README.rst` for versions and which runs each step),
OpenROAD, Verilator, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS is
signed off.

    make unit        # unit tests against the reference model
    make bench       # sign-off lock, design, bench and mutants on both levels, coverage at the group
    make -j3 ci      # the test command of continuous integration
    make signoff     # both levels to GDS, the whole sign-off, and the own checks

`.ci/run` calls `make -j3 ci` (three targets at a time: 12 minutes on a clean
clone, against 22 one at a time), which also takes the partition through global
placement, checks it against the floorplan and scan targets, proves the
placed netlist equal to the RTL and runs the early sign-off of both levels.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | the bit-exact reference model |
| `tb/` | the group testbench |
| `tests/` | unit tests, DFT simulations, own-check tests and test inputs |
| `constraints/` | SDC for both levels, both modes |
| `flow/` | floorplan, power grid, placement, clock, routing and GDS scripts per level |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
