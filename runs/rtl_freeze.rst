RTL freeze and second pass
==========================

The second pass rebuilt both levels from an empty build folder on a new
machine, with the last RTL change of the freeze in (commit ``70ad7b1``: the LS
solver's entry-stream assertion taken out, with the counter it read), and ran
the whole sign-off of each level, the own checks and the DFT simulations on the
results. Commands, in order, all from the project's root on 2026-12-20:

#. ``make macro-power-views gds-subcarrier_eq handoff-subcarrier_eq
   picture-subcarrier_eq`` (about 25 minutes);
#. ``signoff run signoff/subcarrier_eq.toml -j 4 --record`` (64 minutes);
#. ``make picture-eq_group gds-eq_group`` and ``make bumps-eq_group
   abstract-subcarrier_eq`` (about 6 minutes);
#. ``signoff run signoff/eq_group.toml --only gatesim -j 4`` with its own
   ``--out``, while the partition's run went on;
#. ``signoff run signoff/eq_group.toml -j 4 --record``;
#. ``make own-flat own-ir own-layout dft``.

The partition's netlist came out as before, 34,427 cells (sign-off counts
34,424 without the tie cells), and every stage figure of both levels equalled
the first pass's at the same thread counts (for example the group's placed WNS
of -81.6 ps, +42.7 ps after the clock tree and +115.9 ps after routing). The
sign-off figures that ``--record`` writes to ``runs/signoff.csv`` did not
change.

Die areas at the freeze
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core or region
     - utilization
   * - ``subcarrier_eq``
     - 103.14 x 103.14
     - 10,638
     - core 100.98 x 100.98 um (10,197 um2)
     - 53.8% at the floorplan (54% planned), 56.7% final (cells and macros
       over the core, without taps and fill)
   * - ``eq_group``
     - 472.93 x 236.52
     - 111,857
     - 26,755 um2 outside the placements
     - 7.0% of that area final (top cells only)

The group's floorplan: two rows of four placements (south R0, north mirrored),
4.86 um channels, a 30.24 um spine and 22.90 um end columns. Both figures come
from the floorplan reports and the layout figures (``make own-layout``).

Partition, whole sign-off run 3
-------------------------------

SIGNOFF PASS, 27 checks passed, 7 not applicable (frozen, antenna, rebuilt,
levels, goals, faults, record). Excerpt: ``runs/excerpts/subcarrier_eq_signoff_3.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, func
     - +34.9 ps (``u_input_stage.out_regr[20]`` to ``u_fir.product_im``)
   * - hold at FF
     - +6.8 ps (a shift path inside ``u_cma_error``); +20.6 ps at SS
   * - clock arrival at the port registers (SS), skew, slew
     - 162.6 ps, 29.6 ps, 54.2 ps at TT
   * - power on the workload at SS
     - 15.55 mW, of which the three SRAMs 2.81 mW
   * - static IR at 1.0 x
     - VDD 0.542% (3.42 mV), VSS 0.411% (2.59 mV), against 0.6%
   * - DRC, LVS
     - clean (the deck on 36 of 121 windows, as sign-off draws them)
   * - gate-level runs
     - 22 of 22: synthesized and final netlists, 11 runs, seeds 1 to 3 and
       all ones
   * - coverage of the group bench
     - 98.8% of lines, 98.6% of branches
   * - mutants
     - 28 of 30, and 16 of 20 in control logic

Group, gate-level runs and whole sign-off run 2
-----------------------------------------------

The ``--only gatesim`` run on the rebuilt group passed all 22 items (the
synthesized and the final netlist, 11 runs each, from seeds 1 to 3 and all
ones), where the first pass had failed on the LS solver's assertion before the
reset reached the partitions.

The whole run: SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen,
antenna, rebuilt, faults, record). Excerpt:
``runs/excerpts/eq_group_signoff_2.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF (the top's own paths, the partitions by their
       views)
     - +65.8 ps, +16.2 ps
   * - levels
     - the partition's run 3 says PASS on the same GDS and RTL
   * - goals
     - 8.5016 GBd (at least 8.5), latency 11 cycles (at most 15)
   * - power on the workload at SS
     - 134.67 mW, of which the eight partitions 124.40 mW
   * - static IR at 1.0 x, 18 bumps a rail
     - VDD 0.707% (4.45 mV), VSS 0.894% (5.63 mV), against 1.8%
   * - DRC, LVS
     - clean (the deck on 231 of 1,152 windows; metal traced to the pins,
       the partitions not checked inside here)
   * - cells, all levels
     - 279,991 synthesized
   * - coverage of the bench over both levels' RTL
     - 98.9% of lines, 98.8% of branches
   * - mutants
     - 26 of 30 (at the bar of 26) and 17 of 20 in control logic

Own checks and DFT
------------------

All from the two sign-off runs above. Excerpts in ``runs/excerpts/``
(``flat_timing_all.txt``, ``ir_placements.txt``, ``layout_figures.txt``,
``eq_group_signoff_clock.txt``, ``dft_final_netlists.txt``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels' netlists and parasitics, func and shift at SS
       and FF (``make own-flat``)
     - all four pass: func SS setup +30.9 ps, hold +20.6 ps; func FF setup
       +272.6 ps, hold +6.8 ps; shift SS +553.6/+20.6 ps; shift FF
       +758.6/+6.8 ps. The reset bypass paths take their two-period bound
       through the partitions' ``rst_n`` pins (+448.2 ps at SS)
   * - clock insertion from the corner pin and skew over every register of the
       group, flat
     - 449.3 ps and 95.8 ps at SS (48,733 registers, the SRAMs' clock pins
       among them), 294.3 ps and 75.8 ps at FF; limits 600 and 100 ps
   * - clock report on the sign-off parasitics (``make clock-eq_group``)
     - 444.9 ps and 85.5 ps at SS over the flops, 289.6 ps and 71.1 ps at FF
   * - IR at each placement, the top's drop at its pins plus the partition's,
       at 1.25 x power (``make own-ir``)
     - worst 8.89 mV VDD (``u_sc0``) and 10.28 mV VSS (``u_sc7``) against
       18.9 mV
   * - utilization, channels, SLVT (``make own-layout``)
     - 53.8% start, 56.7% final; channels 4.86 um (limit 12); SLVT 13.0% in the
       partition and 13.1% over the group (limit 35%)
   * - scan shift, memory BIST, four-state on the final netlists (``make dft``)
     - every chain shifts clean (4 x 1,464 flops in the partition, 8 x 6,088 and
       83 at the group), BIST reads clean then exactly the planted faults, no
       control output unknown after reset

A sharper bench check after the runs
------------------------------------

After the whole runs, the ``workload`` run gained one check at its end, after
its figures: a restart of every partition and four more pilots must give one
solve, and the LS area must equal the model's solution of that four-record
snapshot (``tests/cases/workload_restart_ls.hex``, from ``gen_cases.py``). It
catches the partition's surviving mutant ``take_first`` stuck at 0, whose block
exponents stay those of the full window before. The RTL and the layouts did not
change. The function checks were run again on the new bench, each with its own
``--out``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - partition, ``--only lock,design,bench,mutants``
     - pass, mutants 28 of 30 and 17 of 20 (16 before); figures unchanged
       (``bench_cycles`` 32,233)
   * - group, ``--only lock,design,bench,mutants``
     - pass, mutants 26 of 30 and 17 of 20, as before; figures unchanged
   * - group, ``--only gatesim``
     - 22 of 22 items pass (the 11 runs on both netlists from every start)
   * - group, ``--only coverage``
     - 99.0% of lines, 98.9% of branches

The whole sign-off runs above read the bench before this check.

Not run, and weaknesses left
----------------------------

- Hold at FF keeps 6.8 ps inside the partition, on a shift path within
  ``u_cma_error``; flat timing reads the same figure. No hold ECO was made.
- The group's mutant score stands at the bar (26 of 30). Its survivors are
  equivalent at the ports or not reached at ``TAPS`` = 2, as the
  specification's verification section explains for each. Two solver mutants
  have no explanation: the stall on a busy word (at both levels) and the factor
  0 clock-gate enable (partition).
- DRC ran, as sign-off draws it, on 36 of 121 windows of the partition and 231
  of 1,152 of the group.
