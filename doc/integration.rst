Integration notes
=================

These notes are for the chip integration team that places ``eq_group`` beside
the channelizer and carrier recovery. The group is delivered as a routed
block with its own power grid up to M9.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, the group's from its routed database and the partition's
from its final one. ``MANIFEST.txt`` lists every file with its size and
SHA-256, under the commit that built it (with ``-dirty`` when the work tree had
changes).

.. list-table:: Group views, in ``build/handoff/``
   :header-rows: 1

   * - view
     - file
     - how it is written
   * - GDS
     - ``eq_group.gds``
     - the group's own stream, with the partition's GDS merged at its eight
       placements (four in R0 on the south row, four in MX on the north row)
   * - LEF
     - ``eq_group.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed group, in
       the SS session. Every layer in use (M1 to M9 and the threshold
       implants) is an obstruction over the whole outline. VDD and VSS each
       have their 47 M9 straps as pin shapes, and the rule fails if the
       abstract lacks any of them.
   * - Liberty
     - ``eq_group_SS.lib``, ``eq_group_TT.lib``, ``eq_group_FF.lib``
     - ``write_timing_model`` on the routed group with the SPEF below and
       clocks propagated, one session a corner. Each session reads only its own
       corner's cells and the partition's view of the same corner, and the
       functional constraints without their ``set_driving_cell`` lines.
   * - netlist
     - ``eq_group.v``
     - the routed database without fill and tap cells. The eight partitions
       are instances of ``subcarrier_eq``.
   * - SPEF
     - ``eq_group_SS.spef``, ``eq_group_TT.spef``, ``eq_group_FF.spef``
     - the top's nets with couplings, extracted from the routed database.
       ASAP7 has one set of extraction rules, so the three files are one
       extraction.
   * - SDC
     - ``eq_group_func.sdc``, ``eq_group_shift.sdc``
     - ``write_sdc`` from a session on the routed group with the SPEF above,
       one a mode, so that every variable and port budget stands as a number.
       The driving cells are named without their library, so that the files
       serve every corner.

.. list-table:: Partition views, in ``build/handoff/subcarrier_eq/``
   :header-rows: 1

   * - view
     - file
     - how it is written
   * - GDS
     - ``subcarrier_eq.gds``
     - streamed from the final DEF. The SRAMs are empty cells, since the kit
       has no layout for them.
   * - LEF
     - ``subcarrier_eq.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       with M1 to M6 blocked and the supply pins on M6
   * - Liberty
     - ``subcarrier_eq_SS.lib``, ``subcarrier_eq_TT.lib``,
       ``subcarrier_eq_FF.lib``
     - as for the group, from the final database
   * - netlist
     - ``subcarrier_eq.v``
     - the final stage's netlist, without fill and tap cells
   * - SPEF
     - ``subcarrier_eq_SS.spef``, ``subcarrier_eq_TT.spef``,
       ``subcarrier_eq_FF.spef``
     - the final stage's extraction, the same file under each corner's name
   * - SDC
     - ``subcarrier_eq.sdc``
     - the constraints as synthesis wrote them, with both modes chosen by
       ``SIGNOFF_MODE`` (``func`` when unset). They source the sign-off
       command's port budget helper (``/opt/signoff/sdc.tcl``).

A few points need care when the views are used:

- The timing views leave out the exceptions that use ``-through`` or
  ``-to``, which are the bounds on the register port's crossings between
  ``clk`` and ``clk_reg``. These paths are timed from the SDC with the
  netlist.
- The group's SDC counts the port budgets from one register's clock pin
  (``-reference_pin``), the one that stood for the mean arrival when the file
  was written. We timed the group's netlist and SPEF with these files and with the
  source constraints, which find that pin afresh in each session. Over the 50
  worst paths of each path group, port slacks differed by up to 1.3 ps at SS
  and 12 ps at FF, where the two pins share different lengths of the clock
  tree with the launching registers.
- The SPEF files come from the router's extraction, not from the sign-off
  run's. On them the group's clock insertion reads 462 ps at SS and 282 ps at
  FF, against 445 ps and 290 ps on the sign-off parasitics.
- Supply shapes reach up to 23 nm beyond the north and south edges of the
  outline (the M9 straps 9 nm), and the LEF's pins and obstructions show them
  as they are.

Placement in the chip
---------------------

The samples enter on the west edge and the symbols leave on the east edge. The
clock, both resets, the register port and the scan pins sit at the southwest
corner, next to the clock generator. The block is a 2:1 rectangle whose size
follows the partition (see the group floorplan section of the specification).
Signals use M1 to M7. M8 and M9 carry power only, and the block expects the
chip's bump array at a 50 um pitch, VDD and VSS alternating, landing on its M9
straps.

Clock and timing
----------------

The clock's insertion from the corner pin is budgeted at 600 ps to every
register, to match the neighbouring blocks, with at most 100 ps of skew over
the group. The port budgets at the top are 420 ps of input delay on ``smp_*``,
380 ps of output delay on ``sym_*`` and 4.0 ns each way on ``reg_*``, counted
from the mean clock arrival at the port registers. ``clk_reg`` is asynchronous
to ``clk``. The chip's constraints must keep ``rst_n`` and ``rst_reg_n`` as
asynchronous inputs, which the group synchronizes itself.

Register map and bring-up
-------------------------

The register port is described in the interface specification. A typical
bring-up is:

#. Release ``rst_reg_n`` and ``rst_n`` with both clocks running.
#. Optionally run memory BIST (``BIST_CTRL``), and read ``BIST_STATUS``.
#. Set each partition's ``MODULUS`` for the format (2016 for BPSK, 4032 for
   QPSK at the default output level), and the step sizes in ``SHIFTS``.
#. Start the sample stream with pilots. Each partition locks within about 80
   pilots and loads its first LS solution 64 pilots later.

Samples should sit at about 10 to 14 LSB rms per component. Much smaller
inputs need LS taps beyond the range of the tap word.

Test
----

Scan shift runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` high.
The nine chains, their lengths and their inversion count are listed in the
test access section of the specification. ``test_mode`` opens every clock gate
and takes the resets straight from the pins.
