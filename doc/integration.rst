Integration notes
=================

These notes are for the chip integration team that places ``eq_group`` beside
the channelizer and carrier recovery. The group is delivered as a routed
block with its own power grid up to M9.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - GDS
     - ``eq_group.gds``
     - the group with the partition merged at its eight placements
   * - LEF
     - ``eq_group.lef``
     - abstract with pins, and obstructions on M1 to M9
   * - Liberty
     - ``eq_group_SS.lib``, ``_TT``, ``_FF``
     - one timing view per corner, each written in a session of its own
   * - netlist
     - ``eq_group.v``, ``subcarrier_eq.v``
     - the group instantiates the partition eight times
   * - parasitics
     - ``eq_group.spef``, ``subcarrier_eq.spef``
     - the partition's SPEF is read once per instance
   * - constraints
     - ``eq_group.sdc``
     - both modes, chosen by ``SIGNOFF_MODE``

The partition's own views (GDS, LEF, Liberty, netlist, SPEF, SDC) are built
beside them, since the partition is also its own hardened block.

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
