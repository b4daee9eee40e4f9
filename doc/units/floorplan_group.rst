Group floorplan
~~~~~~~~~~~~~~~

The group ``eq_group`` holds eight copies of the partition in two rows of four,
with the spine between the rows and an end column at each side. The samples
enter on the west edge, cross the spine eastward to the partitions and come back
as symbols that leave on the east edge. The clock, the resets, the register
port and the scan pins sit at the southwest corner. The floorplan stage reads
the partition's size from its LEF view and builds the outline, the pins and the
keep-outs from it, so the group follows the partition at any ``TAPS``.

Outline
^^^^^^^

With partition side P, channel width c, spine height s and end columns of
width e, the group is W = 4P + 3c + 2e wide and H = 2P + s high. It stays at
2:1 when 3c + 2e = 2s, whatever P is. Every length is a whole number of
rows (0.27 um) in y and of sites (0.054 um) in x.

- The spine is 112 rows (30.24 um), an even number, so the north row of
  partitions starts on a row of the same orientation as the south row. It
  has 630 M4 tracks and 472 M6 tracks for the 470 or so east-west wires at
  its busiest cut.
- The channel is the narrowest of at least 4 um that makes P + c a whole
  number of 10.8 um strap pairs, and every partition starts on a multiple of
  8 sites. Every partition then sees the same M7 straps over its supply pins,
  and its pins lie on the top's M5 tracks.
- The end columns take the rest of 2s.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition side P (from its LEF)
     - 103.14 um
   * - spine s
     - 30.24 um
   * - channel c
     - 4.86 um (limit 12 um)
   * - end column e
     - 22.90 um
   * - group W x H
     - 472.93 x 236.52 um
   * - top region (group less partitions)
     - 26,755 um2

At P = 103.14 um (``TAPS`` = 2, routed partition) the channel comes out at
4.86 um. The whole-site grid of the end columns takes the group 0.02% off
2:1. With partitions off the top's M5 tracks, an earlier floorplan left every
partition pin without an access point for the router.

Partitions
^^^^^^^^^^

``u_sc0`` to ``u_sc3`` form the south row, west to east, in R0. ``u_sc4`` to
``u_sc7`` form the north row in MX, so every pin edge faces the spine.
Subcarrier s goes to ``u_scs``. The south row stands on the south edge of the
group and the north row reaches its north edge. The partitions lie on the row
and site grid, so their rows continue the top's rows with the same
orientation, and their 5.4 um supply grid lines up from column to column.

Rows stop 1.08 um short of every partition, and a placement blockage over the
same ring keeps top cells off them. The channels carry supply straps and the
scan links between partitions, and no cells: their rows and taps are removed,
and placement blockages cover them. All top logic lies in the spine and the end
columns.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer and spacing
   * - ``smp_data``, ``smp_valid``, ``smp_pilot``
     - west, centred on the spine (37 um)
     - M4, every second track
   * - ``sym_data``, ``sym_valid``, ``sym_pilot``
     - east, centred on the spine (31 um)
     - M4, every second track
   * - ``clk``
     - south, middle of the west column
     - M5, a free track each side
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - south, west of ``clk``
     - M5, every second track
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, east of ``clk``
     - M5, every second track

On both long edges the subcarriers of the south row take the lower half of the
pins and those of the north row the upper half, with the strobes between them.
Signals route on M2 to M7, and clocks on M4 to M7.

Placement
^^^^^^^^^

The sample port registers are held to the west column and the symbol port
registers to the east column, within 20 um of the spine. The fan-out and gather
stages, which drive and read the partitions' pins, settle in the spine by their
nets. The register port and the reset synchronizers settle in the west column
near the corner pins.

The top's scan segment of chains 0 to 3 follows ``u_sc3``, and that of chains
4 to 7 follows ``u_sc7``. Each segment runs back west through the top's flops
to its ``scan_out`` pin, so no chain needs a bare wire across the group.
Chain 8 holds the ``clk_reg`` flops of the register port. The reset
synchronizers stay off the chains.

Power grid and bumps
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width, pitch (VDD and VSS)
     - where
   * - M1, M2
     - horizontal
     - rails on every row
     - top rows
   * - M5
     - vertical
     - 0.12 um, 5.4 um
     - top regions, in line with the partition's M5
   * - M6
     - horizontal
     - 0.288 um, 5.4 um
     - top regions
   * - M7
     - vertical
     - 0.544 um, 5.4 um
     - whole group, landing on the partitions' M6 pins
   * - M8
     - horizontal
     - 2.0 um, 6.0 um
     - whole group, supply only
   * - M9
     - vertical
     - 4.0 um, 10.0 um
     - whole group, supply only

The M7 straps are set as far as they can be from both ends of the partitions'
M6 pins, since a strap across a pin end gets no via. The M6 to M7 vias use a
cut pitch of 0.078 um and the M8 to M9 vias one of 0.114 um, to keep the cut
spacing rules.

The bumps lie on a 50 um grid centred on the group, 9 columns by 4 rows, with
VDD and VSS alternating along rows and columns and VDD at the southwest bump
(36.47, 43.26 um). That gives 18 bumps on each rail. Each bump column falls
midway between a VDD and a VSS strap of M9, so a 16 um pad covers the same
width of either net. A bump is modeled by three feed points (the pad's centre
line and 2 um inside its north and south edges) on each M9 strap of its net
under the pad. That is two straps and six points a bump, and 108 points a
rail. The bump stage writes them as the power sources of the sign-off
configuration.

Every placement sees the same M7 straps, but each lands differently on the
bump grid. The group's first whole sign-off run read 5.63 mV (0.89%) at
1.0 times the power-virus power, and the per-placement check puts the worst
combined drop at 1.25 times at 10.28 mV (VSS, ``u_sc7``) against 19 mV.

Clock path
^^^^^^^^^^

The trunk runs from the clock pin north in the west column to the middle of the
spine (118 um), and east to the middle of the group (225 um). A two-level
H-tree (108 um and 54 um) then reaches the four column taps, and each tap feeds
the clock pins of its two partitions across half the spine (15 um).

.. list-table::
   :header-rows: 1

   * - partitions
     - wire from the clock pin
   * - ``u_sc0``, ``u_sc4``
     - 520 um
   * - ``u_sc1``, ``u_sc5``
     - 520 um
   * - ``u_sc2``, ``u_sc6``
     - 520 um
   * - ``u_sc3``, ``u_sc7``
     - 520 um

The plan's trunk budget of 330 ps was set for about 490 um at P = 93 um. At the
measured side the path is 520 um, and the built trunk brings the clock to
every partition pin in 229 to 266 ps at SS, within its budget.
