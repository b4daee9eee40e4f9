Trial synthesis at TAPS = 2, 3 and 4
====================================

We synthesized the partition at the three tap counts that the architects
accept, to set ``TAPS`` nearest the requirements' estimate of 26,000 cells, and
took each netlist through floorplan, power grid and global placement
(``make trials-subcarrier_eq``, into ``build/subcarrier_eq/trial_taps2`` to
``trial_taps4``). All three used the same RTL, with the LS solver's
three-multiplier lane (hash of the RTL files ``76450646f5fb``), the SS
libraries, the functional constraints at 941 ps, and the flow's settings of
this landing.

Results
-------

Cells are the synthesized standard cells without the three macros, area is
their Liberty area, and the side is that of the partition's die at 54%. Slack
by estimate is synthesis's own figure, from its estimate of the layout. The
solve time is counted from ``snap_last`` to ``sol_last``. The LS solver's unit
bench checks it, cycle by cycle, against the reference model's schedule, and
passes at each ``TAPS``. A new snapshot comes every fourth pilot, every 256
cycles.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - registers
     - area (um2)
     - SLVT
     - slack by estimate (ps)
     - solve (cycles)
     - side (um)
     - WNS / TNS placed (ps)
   * - 2
     - 35,171
     - 5,945
     - 4,455
     - 18.9%
     - +1
     - 82
     - 104.22
     - -80.8 / -125
   * - 3
     - 39,732
     - 7,143
     - 5,157
     - 18.4%
     - +3
     - 164
     - 111.24
     - -22.8 / -35
   * - 4
     - 51,093
     - 9,066
     - 6,626
     - 17.1%
     - -54
     - 192
     - 124.20
     - -69.6 / -3,038

No tap count comes near 26,000 cells. ``TAPS`` = 2 is the nearest, at 1.35
times the estimate, and ``TAPS`` = 4 is 2% under the ceiling of 52,000 in the
partition's limits. The LS solver is the largest unit at every tap count
(12,062, 13,178 and 21,991 cells), then the FIR (5,381, 7,935 and 10,178) and
the CMA error (6,100 to 6,400). The SLVT share stays under 35% with the
leakage price of 0.04, and is 18.4% or less after placement's repairs.

Only ``TAPS`` = 3 meets the target of -47 ps at placement. ``TAPS`` = 2 misses
by 80.8 ps on one path in the solver's lane. ``TAPS`` = 4 misses the clock at
synthesis already, by 54 ps from the input stage into the FIR's products, and
after placement by 69.6 ps in the solver's reciprocal.

Worst paths
-----------

From each trial's ``place_timing.rpt``, SS with 5% derates and 30 ps of setup
uncertainty, placement wires and ideal clocks:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - slack (ps)
     - start
     - end
   * - 3
     - -22.8
     - ``u_fir.product_im[0][0][3]``
     - ``u_fir.sum_im[0][18]``
   * - 3
     - -11.7
     - ``u_fir.product_im[0][0][3]``
     - ``u_fir.sum_im[0][19]``
   * - 3
     - -0.3
     - ``u_fir.product_im[1][3][2]``
     - ``u_fir.sum_im[1][17]``
   * - 3
     - -0.1
     - ``u_ls_solver.g_lane[0].u_lane.k3_low[20]``
     - ``u_ls_solver.g_lane[0].u_lane.acc_i[39]``
   * - 2
     - -80.8
     - ``u_ls_solver.g_lane[0].u_lane.mode1[1]``
     - ``u_ls_solver.g_lane[0].u_lane.cd2[14]``
   * - 2
     - -9.4
     - ``u_cma_error.drive_i[1][3]``
     - ``u_cma_error.full_re[1][21]``
   * - 4
     - -69.6
     - ``u_ls_solver.u_reciprocal.error_c[3]``
     - ``u_ls_solver.u_reciprocal.out_mantissa[5]``
   * - 4
     - -56.2
     - ``u_ls_solver.u_reciprocal.seed_b[7]``
     - ``u_ls_solver.u_reciprocal.error_c[11]``
   * - 4
     - -50.8
     - ``u_cma_error.drive_zh_i[0][7]``
     - ``u_cma_error.full_re[0][25]``

At ``TAPS`` = 3 the FIR's sum stage, which adds the 2 x ``TAPS`` products of an
output in one cycle, is the only path group beyond -1 ps.

Earlier netlists
----------------

On the first complete RTL, synthesis missed the clock by 211 ps in the solver's
lane (``u_ls_solver/g_lane[0].u_lane/y_q1[11]`` to ``high_q2[29]``) and so
relaxed every other path to the same miss. Each rework of the solver since then
met the clock at ``TAPS`` = 3. The second row also gave the register and BIST
buses the budgets of the samples (170 ps in, 90 ps out), before they were
widened for the broadcast along the spine.

.. list-table::
   :header-rows: 1

   * - ``TAPS`` = 3
     - cells
     - registers
     - slack by estimate (ps)
     - WNS placed (ps)
   * - first complete RTL
     - 44,908
     - 7,255
     - -211
     - -63.0
   * - first solver rework
     - 41,483
     - 7,388
     - +3
     - -18.9
   * - three-multiplier lane
     - 39,732
     - 7,143
     - +3
     - -22.8

Block-floating-point solver
---------------------------

The solver was then reworked for area: 18-bit parts in block floating point,
a five-stage lane, and a reciprocal from an interpolated table. It came down
from 15,034 to 11,386 cells alone at ``TAPS`` = 3, with its error against a
float64 solve at 6.6e-4 or better. Synthesis of the partition with it
(``make synth-subcarrier_eq TAPS=n``):

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - registers
     - area (um2)
   * - 2
     - 34,427
     - 5,856
     - 5,021
   * - 3
     - 37,929
     - 7,054
     - 5,640

Decision
--------

We set ``TAPS`` = 2, the count nearest 26,000 cells in both rounds. It is
still 1.32 times the estimate. The solver is the largest unit at every tap
count, and the remaining levers on it (a streaming bank, 16-bit parts) are worth
about 3,000 cells together, which would not bring any tap count to the
estimate. A 2-tap T/2-spaced FIR spans one symbol, so the partition relies on
the bulk dispersion compensation ahead of it, as the requirements place it.

Not checked
-----------

Hold was not timed, clocks are ideal, and wires are placement estimates. The
placed netlist at ``TAPS`` = 3 was proved equal to the RTL with scan held off
(``make equivalence-subcarrier_eq``); the other two were not. The leakage price
was also tried at 0.02 and 0 at ``TAPS`` = 3 on the first solver rework (SLVT
22% and 31%). Placed WNS moved by tens of ps either way, about as much as a new
draw of the netlist, so we kept 0.04.
