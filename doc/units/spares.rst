Spare cells
~~~~~~~~~~~

The spare stage places clusters of unconnected spare cells into free sites of
both levels' routed databases, so that a change found after tapeout can be
made in metal and vias alone. Every cell and wire of the route stays as it
was, and no function changes: a spare's inputs are tied and its outputs are
open. The final, stream, view and constraint stages then run on the spare
stage's databases. Every spare of release 1.4 is unused.

The cluster
^^^^^^^^^^^

The mix follows the best record of what a register-level change needs, the
functional ECO of release 1.1 (run record "Release 1.1"). Its copied cones
held 297 cells, and beside them the ECO stage added 14 flops, a clock leaf
buffer, a scan-enable buffer and six hold buffers. The cones' masters by
function:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 12

   * - function
     - cells
     - share
     - slots (11 x share)
   * - OAI22
     - 73
     - 24.6%
     - 2.70
   * - INV
     - 70
     - 23.6%
     - 2.59
   * - OAI221
     - 29
     - 9.8%
     - 1.07
   * - NOR2
     - 18
     - 6.1%
     - 0.67
   * - AOI22
     - 16
     - 5.4%
     - 0.59
   * - AOI221, AO32
     - 10 each
     - 3.4% each
     - 0.37 each
   * - OAI31, NAND2
     - 8 each
     - 2.7% each
     - 0.30 each
   * - 21 other functions (OAI322, NOR3, NAND3, OR3, NAND4 and smaller)
     - 68
     - 22.9%
     - 0.26 or less each

A cluster holds 14 spares. Two are scan flops, so that a cluster can take a
two-bit register, and one is a buffer, for the repairs that the ECO also
needed. The other 11 go to the cones' functions in proportion to their share,
whole numbers first and then by the largest remainder: OAI22 and INV three
each, OAI221 one, and the remainders give one each to NOR2 (0.67), AOI22 and
INV's third (0.59), and AOI221 and AO32 (0.37, equal). With a spare clock
buffer and a tie cell of each kind, a cluster has 17 cells:

.. list-table::
   :header-rows: 1
   :widths: 30 8 40

   * - master
     - count
     - inputs
   * - ``INVx2_ASAP7_75t_R``
     - 3
     - A low
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - A low
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - A, B low
   * - ``OAI22x1_ASAP7_75t_R``
     - 3
     - A1, A2, B1, B2 low
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - A1, A2, B1, B2 high
   * - ``OAI221xp5_ASAP7_75t_R`` (the kit has no x1)
     - 1
     - A1, A2, B1, B2 low, C high
   * - ``AOI221x1_ASAP7_75t_R``
     - 1
     - A1, A2, B1, B2 high, C low
   * - ``AO32x1_ASAP7_75t_R``
     - 1
     - A1, A2, A3, B1, B2 high
   * - ``SDFHx1_ASAP7_75t_R``, the scan flop that most of the design's flops
       are
     - 2
     - CLK, D, SE, SI low
   * - the master of most of the level's clock leaf buffers:
       ``BUFx12f_ASAP7_75t_SL`` in the partition, ``BUFx10_ASAP7_75t_R`` at
       the group
     - 1
     - A low
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - drive the cluster's low and high tie nets

All spares are RVT, at x1 or x2. Every spare input is on its own cluster's
tie net, so no tie net leaves the cluster, and every output is open. An input
sits at the value that lets its gate serve as a smaller gate once a change
takes over some of its inputs: 0 into an OR, 1 into an AND. A spare flop's
clock, data, scan input and scan enable are low, so it is on no clock tree and
in no chain, and the chains, their descriptions and the clock trees stay
as the route left them. A cluster is 2.42 um2 in the partition and 2.36 um2
at the group.

Where
^^^^^

Partition, 16 clusters. The core of 100.98 x 100.98 um is cut into a 4 x 4
grid of 25.25 um squares, and each cluster's point is a square's centre, 12.62
um plus a multiple of 25.25 um from the core's corner in x and y. The nominal
largest distance from a standard-cell site to a point is then 25.2 um
(Manhattan). The window SRAM's halo covers the south-west point, whose cluster
stands about 8 um away, so the largest distance is about 27 um; the spare
check's limit is 28 um. The 272 cells add 38.7 um2 to a core of 10,197 um2,
0.38 points of utilization.

Group, 22 clusters:

- 11 along the spine's midline (y = 118.26 um), at a pitch of 38.83 um, the
  length from the west to the east partition edge (22.90 to 450.04 um) in 11
  equal parts;
- five in each end column, at x = 11.45 um (west) and 461.48 um (east), at a
  pitch of 47.30 um, the die's height in five equal parts, which reach the
  sample and symbol port registers;
- one at the median place of the register port's and BIST controller's cells,
  (121.77, 107.46) um in the spine's south half.

The spare check's limit from a top standard cell to its nearest cluster is
50 um (Manhattan). The 374 cells add 52.0 um2. The partitions' placements do
not change.

Each new cell goes to the free site nearest its cluster's point, with every
start cell locked. Every wire stays, so a spare may only stand where M2 is free
enough above it: around each point, a bin of four sites over which other nets
use two or more of the row's M2 tracks is kept free of spares while they are
legalized, and a cell that still has a pin with no free M2 track across it
(54 nm clear either side), or whose own M2 shapes (the scan flop's) would touch
another net's wire, is taken back to its point and legalized again with its
last site barred. The tie nets are routed on M2 and M3 alone, and while
violations remain the route goes on from its own wires in up to three further
calls. Every layer from V3 up is therefore that of the routed layout before
the spare stage, in both levels.

The spare check
^^^^^^^^^^^^^^^

``make spare-check`` holds each level's final database to this section:
clusters counted by master, one spare clock buffer of the leaf master in each,
the largest distance to a cluster, every spare input on its own cluster's tie
net and no tie net leaving its cluster, every new cell's VDD and VSS pins on
the supply nets, no spare output connected, no spare clock pin on a clock net,
no spare flop in the chain description, and every new cell dont_touch. It
also holds the ``except`` list of the ``[frozen]`` table in each level's
sign-off configuration to exactly the spare flops of its final database.
``make spare-check-test`` makes eight broken copies of the partition's
database (a spare supply pin left open, an input on another cluster's tie net,
an output driving another spare, a spare flop on a clock leaf, a spare flop in
the chain description, a spare missing, a corner cluster moved away, the spare
clock buffer missing) and sees the check fail on each.

After a metal-only change the check takes the change's mapping, its list of
used spares and its tap nets. It then holds each used spare to the mapping
pin by pin, each used flop to its cluster's spare clock buffer and to its
place in the chain description, and every other spare to the rules above.
