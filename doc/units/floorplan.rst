Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition ``subcarrier_eq`` is a square block with all its signal pins on
the edge that faces the spine. The samples come in there, pass the input stage
and the FIR near that edge, and leave as symbols on the same edge. The tap SRAM
and the blind update sit in the middle band, and the correlation engine, the LS
solver and the two SRAMs that only they use sit in the band farthest from the
pins. The floorplan stage builds all of this from the synthesized netlist. The
side was derived from the netlist as below until RTL freeze, and the
floorplan has set the frozen outline directly since then.

Outline
^^^^^^^

The core is a square at 54% utilization, counting the standard cells with the
scan flops already swapped in (a scan flop is about a quarter larger than its
plain twin) and the three macros. The side is rounded up to an even number of
rows, so that both supply rails close the core, and the die adds 1.08 um all
round for the pins. At ``TAPS`` = 3 the first synthesis gives:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells with scan flops
     - 5,677 um2
   * - macros
     - 697 um2
   * - core at 54%
     - 11,805 um2, 108.65 um on a side
   * - core, 404 rows
     - 109.08 x 109.08 um (53.6%)
   * - partition side (die)
     - 111.24 um

The plan's first estimate was 93 um. At 111.24 um the group, with the plan's
channel of 10 um, spine of 30 um and end columns of 15 um, is 505.0 um by
252.5 um and keeps its 2:1 shape, since 3c + 2e = 2s does not depend on the
side. At ``TAPS`` = 2 the side would be 104.22 um and at ``TAPS`` = 4
124.20 um (trial synthesis).

Macros
^^^^^^

The macros have all their pins on their left edge on M4 and cannot be turned
by 90 degrees, so they stand on the side edges with the pin edge turned to the
logic.

.. list-table::
   :header-rows: 1

   * - macro
     - contents
     - place
     - orientation
   * - ``fakeram7_128x64``
     - pilot window
     - southwest corner
     - MY
   * - ``fakeregfile_64x64``
     - correlation
     - southeast corner
     - R0
   * - ``fakeregfile_32x46``
     - taps
     - east edge, middle
     - R0

The window and correlation SRAMs serve only the correlation engine, which sits
between them. The tap SRAM is read and written every cycle by the blind update,
which sits beside it in the middle band, between the FIR that takes the tap
copies and the solver that writes the LS area.

Rows stop 2 um short of every macro, and a placement blockage covers the same
ring, so no cell stands on the pins' side within 2 um and the router has room
for the 140 to 210 pins of each macro.

Pins
^^^^

Every signal pin is on the north edge, on M5. The north-row copies are mirrored
about the x axis, so in both rows this edge faces the spine. The clock pin is
in the middle of the edge, where the partition's tree starts. Each of the four
scan chains takes the flops of a quarter of the core, and its ``scan_in`` and
``scan_out`` pins stand over that quarter. The other pins are placed by wire
length in groups: samples, symbols, register requests, register responses and
the BIST bus.

Placement bands
^^^^^^^^^^^^^^^

Timing-driven global placement, with the pins on the north edge and the macros
in the corners, already puts the units in the planned bands. The depth below is
measured from the pin edge on the placed design at ``TAPS`` = 3 (core
109.08 um):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - mean depth (um)
   * - input stage
     - 248
     - 10
   * - port registers
     - 187
     - 12
   * - CMA error
     - 6,356
     - 19
   * - FIR
     - 7,920
     - 32
   * - tap control and blind update
     - 2,386
     - 45
   * - pilot tracking
     - 4,076
     - 50
   * - LS solver
     - 13,148
     - 75
   * - correlation engine
     - 2,532
     - 100

We tried a fence for the solver and the correlation engine over the southern
45% of the core. The placer treats a region as a fence whatever its type, so
the units around it (pilot tracking, registers, the SRAM wrappers) were pushed
out, and WNS at placement went from -63.0 ps to -90.6 ps on an earlier netlist
of 44,911 cells. We therefore place without regions.

Routing layers
^^^^^^^^^^^^^^

Signals route on M2 to M6 and clock nets on M4 to M6, which have the lowest
resistance. M1 carries the cells' own pins and the rails. M7 and above belong
to the top.

Power grid
^^^^^^^^^^

The grid has M1 and M2 rails on every row, M5 straps (0.12 um) and M6 straps
(0.288 um), both at a 5.4 um pitch for each net. The M6 straps are the
partition's supply pins over its whole area, and the top's M7 straps join them.
The M5 straps cross the SRAMs' M4 supply rows and connect them. A strap that
ends half over the side of an SRAM gets no via there, so the power grid stage
shifts the M5 straps, in steps of one track, to the first offset that keeps
them clear of every macro's sides. The rails stop at each macro's halo, so a
rail end there can lie almost a pitch beyond the last regular strap, fed from
one side only. One more M5 pair just outside each halo edge that faces rows,
moved away from the macro by whole tracks where it would touch a regular pair,
feeds those ends.

The partition's share of static drop is 0.6% of 0.63 V, 3.8 mV at the
power-virus power. With an estimate of 30 mW a partition (21 mW of cells at an
activity of 0.3 and the specification's 2.8 mW of SRAMs), the current is
48 mA, or 4.0 uA per um2. At a 5.4 um strap pitch this gives, as an estimate:

.. list-table::
   :header-rows: 1

   * - part of the path
     - drop
   * - M1 and M2 rails, 5.4 um between straps
     - 0.2 mV
   * - via stacks M2 to M5, one cut at each rail
     - 0.5 mV
   * - M5 straps, 5.4 um between M6 straps
     - 0.4 mV
   * - vias M5 to M6
     - 0.35 mV
   * - total
     - 1.5 mV

That leaves more than twice the power before the share is used up. The IR run
on the routed partition replaces this estimate.

Port budgets
^^^^^^^^^^^^

The budgets count from the mean clock arrival at the partition's registers,
and the top's registers that face the partition must arrive within 50 ps of
that mean. Every partition port has a register behind it, so the partition
keeps more than 500 ps for the path from a pin to its first register at every
budget below.

Samples, symbols, ``rst_n`` and the scan chains have their other end beside the
partition. The samples come from the fan-out stage in the spine, which holds
each partition's 48 bits, the symbols go to the gather stage, ``rst_n`` comes
from the last stage of the reset pipeline, and a scan chain runs on to the next
partition across the channel. The wire crosses the channel of at most 12 um
and up to about 18 um of the spine.

.. list-table::
   :header-rows: 1

   * - term (SS for late, FF for early, 5% derates)
     - late (ps)
     - early (ps)
   * - clock to QN of the top's register, DFFHQNx2
     - 89
     - 41
   * - channel and spine wire, about 30 um, and one buffer
     - 22
     - 0
   * - skew between the top's register and the partition's mean
     - 50
     - -50
   * - input delay
     - 170 (161 rounded up)
     - -10 (-9 rounded down)

.. list-table::
   :header-rows: 1

   * - term
     - late (ps)
     - early (ps)
   * - channel and spine wire, and one buffer
     - 22
     - 0
   * - setup (late) or hold (early) of the top's register
     - 15
     - -13
   * - skew between the partition's mean and the top's register
     - 50
     - not counted
   * - output delay
     - 90 (87 rounded up)
     - -15 (-13 rounded down)

The register bus (``cfg_``) and the BIST bus are driven by one register each
and broadcast along the spine to all eight partitions, and their responses
(``cfg_ready``, ``cfg_rdata``, ``bist_fail``, ``bist_done``) go back to one
register. From the middle of the spine to the farthest partition pin is half
the group's width and the channel, about 265 um. Repeated M4 or M5 wire at SS
takes about 55 ps per 70 um segment, so the wire, with the branches to eight
partitions, is estimated at 240 ps.

.. list-table::
   :header-rows: 1

   * - term
     - input (ps)
     - output (ps)
   * - clock to QN of the top's register
     - 89
     -
   * - broadcast or return wire with repeaters
     - 240
     - 240
   * - setup of the top's register
     -
     - 15
   * - skew
     - 50
     - 50
   * - late delay
     - 400 (379 rounded up)
     - 320 (305 rounded up)

The early budgets of the buses are those of the nearest partition, -10 ps in
and -15 ps out. Hold is mended at the receiving register, so each early budget
carries the skew only on the side that receives. The partition covers it for
its inputs, and the top covers it for the partition's outputs. If the top gives
each partition its own copy of the bus registers in the spine, the tighter
budgets apply to the buses too.

Scan
^^^^

Synthesis maps every register to a DFFHQN flop, which has a scan twin (SDFH)
of the same size and Vt. The floorplan stage swaps each flop for its twin and
ties its scan enable to ``scan_en``. Both kinds put out only QN, so the
functional paths keep their polarity. After global placement the flops are
stitched into four chains of equal length, one for each quarter of the flops
from west to east. A chain runs down the west half of its strip and back up the
east half, in rows 5 um tall taken in alternate directions. Every flop inverts
the shifted data once, so a scan test expects the value at ``scan_out`` to be
inverted once for each flop of the chain. ``scan_chains.rpt`` gives each
chain's length and its first and last flop.
