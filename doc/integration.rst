Integration notes
=================

These notes are for the chip integration team that places ``eq_group`` beside
the channelizer and carrier recovery. The group is delivered as a routed
block with its own power grid up to M9.

Hand-off views
--------------

``make release-handoff`` builds the views of the release into
``build/handoff/`` from the spare stage's databases, the group's from its
routed database and the partition's from its final one. Each corner's SPEF is
copied from the sign-off run of its level, so the views follow both sign-off
runs, and ``make signoff`` builds them in that order. Each level's spare-cell
list goes beside its views. ``MANIFEST.txt`` lists all 24 files with their
size and SHA-256, under the commit that built them (with ``-dirty`` when the
work tree had changes).

``make handoff`` alone writes the same 22 views of the layout before the spare
stage into the same folder, with the router's one extraction under every
corner's name and no spare lists. These are not the released views.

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
     - the top's nets with couplings, as the group's sign-off run extracted
       them for its timing at each corner
   * - SDC
     - ``eq_group_func.sdc``, ``eq_group_shift.sdc``
     - ``write_sdc`` from a session on the routed group with the SPEF above,
       one a mode, so that every variable and port budget stands as a number.
       The driving cells are named without their library, so that the files
       serve every corner.
   * - spare cells
     - ``eq_group_spares.txt``
     - the spare stage's list from the final database: instance, master, the
       place of its lower left corner in um, orientation and cluster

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
     - the partition's sign-off extraction at each corner, as for the group
   * - SDC
     - ``subcarrier_eq_func.sdc``, ``subcarrier_eq_shift.sdc``
     - ``write_sdc`` from a session on the final database with the SPEF
       above, one a mode, as for the group: every variable and port budget
       stands as a number, each budget counted from one register's clock pin
       (``-reference_pin``). They source no file; the stage stops if a written
       line sources one or a budget lacks its reference pin.
   * - spare cells
     - ``subcarrier_eq_spares.txt``
     - as for the group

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
- Supply shapes reach up to 23 nm beyond the north and south edges of the
  outline (the M9 straps 9 nm), and the LEF's pins and obstructions show them
  as they are.

The measured figures in these notes come from the release 1.0.1 sign-off runs
(commit ``3baae1b``) of both levels, and from the flat timing and the own
checks on the same runs, unless they name another run. Release 1.4 is a new
layout from the RTL, so they are not its figures.

Stand-alone timing
------------------

``make release-handoff-timing`` shows that the released views stand alone
(``make handoff-timing`` does the same for the views of ``make handoff``). It
runs one timing session for each level, mode and corner, as sign-off times
them, in the router's timer. Each session reads only the files in
``build/handoff`` (netlist, SPEF and SDC of its level; at the group the
partition's Liberty view of the corner, and the group's own Liberty view,
whose pins it holds to the netlist's ports) and the kit's cell and SRAM libraries: no file of
``constraints/`` and nothing of the sign-off command. The target fails on a
missing view, on a timing view of the manifest that no session read, on a
file read from outside the folder, on a driver with loads but no parasitics,
and on any warning of a session.

.. list-table:: Worst slack of the stand-alone sessions and of the sign-off runs in ps (release 1.0.1 run)
   :header-rows: 1

   * - level
     - mode, corner
     - setup, stand-alone
     - setup, sign-off
     - hold, stand-alone
     - hold, sign-off
   * - ``subcarrier_eq``
     - func, SS
     - 18.5
     - 23.1
     - 21.2
     - 21.0
   * - ``subcarrier_eq``
     - func, TT
     - 248.3
     - 251.1
     - 12.1
     - 12.0
   * - ``subcarrier_eq``
     - func, FF
     - 355.7
     - 357.0
     - 6.9
     - 6.9
   * - ``subcarrier_eq``
     - shift, SS
     - 9,077.5
     - 9,082.1
     - 21.2
     - 21.0
   * - ``subcarrier_eq``
     - shift, FF
     - 9,414.7
     - 9,416.0
     - 6.9
     - 6.9
   * - ``eq_group``
     - func, SS
     - 80.8
     - 82.5
     - 43.1
     - 36.9
   * - ``eq_group``
     - func, TT
     - 241.2
     - 236.3
     - 26.1
     - 22.4
   * - ``eq_group``
     - func, FF
     - 316.6
     - 305.9
     - 17.8
     - 12.3
   * - ``eq_group``
     - shift, SS
     - 609.8
     - 609.8
     - 43.1
     - 36.9
   * - ``eq_group``
     - shift, FF
     - 785.1
     - 784.7
     - 17.8
     - 12.3

In that run the hand-off SPEF was the router's extraction. TT in shift mode
differs from sign-off as in func mode. Every difference over 1.1 ps comes from
the SPEF. ``make handoff-timing-extraction`` runs the
same sessions on a copy of the folder in which each SPEF is replaced by the
sign-off run's own extraction of the same level and corner, and there every
slack of both levels, modes and corners lies within 1.1 ps of sign-off's (the
group's setup at SS, 83.6 against 82.5 ps). That last picosecond is the
timer: a scratch run of the same script in OpenSTA, sign-off's timer, gave
82.5 ps on the same files. It is not a make target.

The router's extraction counts more capacitance (a median 15% more on the
partition's nets, and 2% less resistance), which slows the partition's long
adder paths (setup 4.6 ps worse at SS). At the group the worst setup paths
at TT and FF start at the scan input ports, whose budgets count from a
register's clock arrival, and that arrival moves with the extraction (setup
up to 10.7 ps better on the hand-off SPEF). The group's worst hold path
differs too: on the hand-off SPEF it is a scan hop inside
``u_sample_fanout`` (17.8 ps at FF), while sign-off's path from
``u_reset.partition_stage[6]`` to ``u_sample_fanout.out_data[137]`` (12.3 ps)
reads 19.9 ps there (a scratch OpenSTA session on the same files). Timing the
group on the router's extraction therefore needs 8 ps of hold margin beyond
sign-off's. The released views carry sign-off's own extraction of each corner
and need no such margin.

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare cells for a later change in metal and
vias alone: 16 in the partition and 22 at the group, of 17 cells each
(specification, spare cells). In release 1.4 every spare is unused, with its
inputs tied and its output open, and the spare lists in the hand-off give each
spare's place and cluster. The outlines, pins, ports, clock trees and chains
are those of the routed layout before the spare stage.

A metal-only change uses the spares as follows.

- Layers. Base layers and the placement are fixed: a metal-only change alters
  only metal and vias. The spare stage routed its tie nets on M2 and M3, and
  everything from V3 up is the routed layout's before the spare stage. A
  change should keep its signal wiring on M2 and M3 and its clock branches on
  M4 and M5 where it can, and leave the supply straps (M1 rails, M2 to M9
  grid, the group's M9 straps under the bumps) and the clock trunks on M4 to
  M7 as they are. Any change reruns the sign-off of the level that it
  touches, with a ``[frozen]`` table against the layout before it.
- Taps. Find each signal that the change needs in the routed netlist by its
  logic function, evaluated from the cells' Liberty functions, since the
  netlist's names do not say which net carries it. Of the candidates near the
  cluster take the one with the most setup slack, because a new branch slows
  every path through its net. A new term ORed into a flop's D cone can go one
  gate earlier where the D net itself has too little slack for the added
  gate and its detour.
- Taking a spare off its tie net. Each cluster ``spare_cNN`` has a low net
  ``spare_cNN_lo`` from its TIELO and a high net ``spare_cNN_hi`` from its
  TIEHI. Cut the spare input's via or stub to the tie net, leave the tie net
  on the other inputs, and wire the input to its new source; wire the
  output to its loads. The tie inputs sit at their gate's non-controlling
  value, so a gate whose other inputs stay tied acts as a smaller gate (an
  OAI22 with A2 and B2 low is a NAND2 of A1 and B1).
- Wiring. No wire of the layout moves. New nets are routed whole. A net that
  gains a pin keeps its wiring and gains a branch from its old pin nearest the
  new pin; that pin may be shut in by the net's own wires, so be ready to
  start from the next one. A net that loses a pin loses only the stub to it,
  and a net whose only other pin is its driver is routed again from the
  driver. A tie net whose remaining wire runs across an input that leaves it
  is routed again whole.
- Spare flops (design review, DR-16). Never join a spare flop to an existing
  leaf net: the partition's hold margin is about 6 ps and an added sink and
  wire slow the leaf. Feed the cluster's spare clock buffer from the input net
  of the nearest leaf driver that carries the right clock (``clk`` or
  ``clk_reg``) behind the right clock gate, drive the spare flops' CLK from
  that buffer, and stitch the flops into a shorter chain of that clock (SI
  from the chain, the next cell's SI from the flop's QN, SE from the scan
  enable), so that the chains stay within one flop of each other. Then
  rewrite the level's chain description and, for the partition, the group's
  with the new partition chain lengths. The design then stays full scan.
- The spares and tie nets are dont_touch in the databases. A change in the
  router must lift that first and set it again on every spare, used or not.
- Give the spare check the change's mapping (specification, spare cells), and
  mark each used spare in the hand-off spare list with the function that it
  took.

Reproducible views
------------------

Both GDS files are streamed without a write time, and no other view carries a
time stamp of its own. The SPEF files are copied from the sign-off runs and
keep the date line of their extraction, so two builds of one commit from
empty build folders give the same bytes for every view but the six SPEF
files. Two builds of ``3baae1b`` with ``make handoff``, whose SPEF files were
the router's, gave identical SHA-256 for all 22 views (run record "Release
1.0.1").

Outline and pins
----------------

The block is 472.932 x 236.52 um, with its origin at the southwest corner. Its
815 signal pins are 24 x 84 nm shapes on the edge, on every second routing
track (96 nm), and the chip's wires reach them from outside the outline on
the pin's own layer.

.. list-table:: Signal pins in ``eq_group.lef``
   :header-rows: 1

   * - pins
     - edge
     - layer
     - count
     - position along the edge (um)
   * - ``smp_data[383:0]``, ``smp_valid``, ``smp_pilot``
     - W
     - M4
     - 386
     - y 99.756 to 136.716
   * - ``sym_data[319:0]``, ``sym_valid``, ``sym_pilot``
     - E
     - M4
     - 322
     - y 102.828 to 133.644
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - S
     - M5
     - 83
     - x 3.180 to 11.052
   * - ``rst_reg_n``, ``clk_reg``, ``clk``, ``rst_n``
     - S
     - M5
     - 4
     - x 11.148, 11.244, 11.436, 11.628
   * - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - S
     - M5
     - 20
     - x 11.724 to 13.548

On the west and east edges the subcarriers of the south row take the lower
half of the bits (``smp_data[191:0]``, ``sym_data[159:0]``) and those of the
north row the upper half, with the strobes between them. The memory BIST bus
stays inside the block, so the group has no ``bist_`` pins. Its controller is
reached through the register port.

Layers and obstructions
-----------------------

The group routes signals on M2 to M7 and clocks on M4 to M7. Inside it the
partition keeps to M2 to M6 for signals and M4 to M6 for clocks, and its LEF
blocks M1 to M6. M8 and M9 carry the supply alone. The group's grid has rails
on M1 and M2, M5 and M6 straps in the spine and end columns, M7 straps over
the whole group that land on the partitions' M6 supply pins, and wide M8 and
M9 straps. The widths and pitches are in the specification
(group floorplan, power grid and bumps).

The group's LEF blocks M1 to M9 and the six threshold implant layers over the
whole outline, from 23 nm below the south edge to 23 nm above the north edge.
The chip can therefore route nothing over the block, and it connects to the
block only at the signal pins and the M9 straps. The supply pins also carry
the block's shapes on M1, M2 and M6 to M8, which lie under the obstructions
and need no connection.

Supply and bumps
----------------

VDD and VSS each have 47 straps on M9, 4.0 um wide, running north to south
over the full height. The straps of one net repeat every 10.0 um, and a VSS
strap lies 1.0 um east of each VDD strap. The first VDD strap spans x = 1.966
to 5.966 um and the first VSS strap x = 6.966 to 10.966 um. The straps end
9 nm beyond the north and south edges.

The block expects the chip's bump array at a 50 um pitch, VDD and VSS
alternating along rows and columns, landing on these straps. The sign-off runs
assume exactly the grid that the bump stage writes: 9 columns by 4 rows
centred on the block, with a VDD bump at (36.466, 43.26 um) from the block's
origin, so 18 bumps on each rail. Each bump column falls midway between a VDD
and a VSS strap, and each 16 um pad covers two straps of its own net. The IR
analysis feeds each bump at three points on each of those two straps, 108
ideal sources on each rail. A chip bump grid that lands elsewhere on the block
needs a new IR run.

The supply current is the group's power on the power-virus run
(``test=workload``) of the group's release 1.0.1 sign-off run, at SS
in mode ``func``, over the SS supply of 0.63 V. VDD carries it in and VSS
carries it out.

.. list-table:: Power and current at SS, 0.63 V (release 1.0.1 run)
   :header-rows: 1

   * - part
     - power (mW)
     - current per rail (mA)
   * - eight partitions, 16.76 mW each, SRAMs included
     - 134.06
     - 212.8
   * - top cells
     - 8.80
     - 14.0
   * - whole group
     - 142.86
     - 226.8
   * - whole group at 1.25 times, as the IR limit counts it
     - 178.58
     - 283.5

Each of the 18 bumps of a rail carries 12.6 mA on average, or 15.7 mA at 1.25
times. The static drop at each of the eight placements, with its worst node and
instance, is given in "Static IR drop at each placement".

Clock insertion
---------------

The specification allows an insertion of at most 600 ps from the corner pin to
every register, to match the neighbouring blocks, and at most 100 ps of skew
over the group. The table gives the arrivals at the registers and SRAM clock
pins of both levels, from the clock pin driven by the constraints' ``BUFx4``,
early with the 0.95 derate and late with 1.05. Every figure comes from the
flat timing on the sign-off netlists and parasitics of both levels (``make
own-flat``) of the release 1.0.1 runs, from its clock tables
(``func.SS.clock.tsv`` and ``func.FF.clock.tsv`` in ``build/own/flat``, quoted
in ``runs/excerpts/release_1_0_1_own_checks.txt``). For ``clk`` the earliest
early and latest late arrival are taken over the rows of every level, and
the mean, of each register's early and late arrival, is the top row's: the
port registers from which the port budgets are counted. ``clk_reg`` has one
row, the register port's 88 flops, all in the top.

.. list-table:: Clock arrival from the clock pin (release 1.0.1 run)
   :header-rows: 1

   * - clock
     - corner
     - earliest early (ps)
     - latest late (ps)
     - mean at port registers (ps)
     - hand-off Liberty, min and max at 20 ps slew (ps)
   * - ``clk``
     - SS
     - 358.7
     - 439.4
     - 398.7
     - 392.1, 429.2
   * - ``clk``
     - FF
     - 222.5
     - 290.4
     - 245.1
     - 228.6, 268.4
   * - ``clk_reg``
     - SS
     - 144.5
     - 171.3
     - 158.8
     - 125.6, 136.7
   * - ``clk_reg``
     - FF
     - 81.7
     - 97.3
     - 89.8
     - 76.1, 83.2

The skew of ``clk`` over the group is 80.7 ps at SS and 67.9 ps at FF. At SS
the latest arrival is at an SRAM clock pin of ``u_sc1`` and the earliest at a
register of ``u_sc7``. The hand-off Liberty
gives the latency as min and max clock tree paths over the slew at the pin,
measured on the hand-off extraction without a driving cell. Its range is
narrower than the flat figures at both ends, so the chip's clock balancing
should use the table's arrivals.

Port budgets
------------

The constraints of both modes give every data and scan port a budget against
a clock, and count it from the mean arrival of that clock at the group's port
registers (``at_mean_arrival`` of the sign-off command). The chip's register
at the other end of a port should therefore see its clock edge at that mean
arrival. The release 1.0 run found the port registers of ``clk`` within
9.1 ps of the mean at SS.

.. list-table:: Port budgets in ``constraints/eq_group.sdc``
   :header-rows: 1

   * - ports
     - clock
     - late (ps)
     - early (ps)
   * - ``smp_data``, ``smp_valid``, ``smp_pilot``, ``scan_in[7:0]``
     - ``clk``
     - input delay 420
     - input delay 0
   * - ``sym_data``, ``sym_valid``, ``sym_pilot``, ``scan_out[7:0]``
     - ``clk``
     - output delay 380
     - output delay 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``scan_in[8]``
     - ``clk_reg``
     - input delay 4000
     - input delay 0
   * - ``reg_ack``, ``reg_rdata``, ``scan_out[8]``
     - ``clk_reg``
     - output delay 4000
     - output delay 0

The chip's side of a sample path, from its clock edge to the pin, must
therefore fit in 420 ps at SS, and its side of a symbol path, from the pin to
the setup of its register, in 380 ps.

In ``func`` the clocks run at 941 ps and 8 ns, and in ``shift`` both run at
10 ns with the same budgets. Setup uncertainty is 30 ps and hold uncertainty
10 ps. Every input is driven by a ``BUFx4`` and every output loads 10 fF. The
paths between ``clk`` and ``clk_reg`` are bounded at 941 ps without clock
latency and have no hold check, since the register port's handshake crosses
through synchronizers. The reset pins are bounded at 941 ps to their
synchronizers in ``func`` and at one shift period to every register in
``shift``, also without a hold check. ``scan_en`` and ``test_mode`` are
constants in each mode.

Resets
------

Each clock domain has its own active-low reset pin. Both pins are
asynchronous inputs, but every register of the design has a synchronous reset,
so assertion and release both pass the reset synchronizers, and both clocks
must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - pin
     - what it resets
     - in effect
     - released
   * - ``rst_n``
     - all ``clk`` logic of the top and the partitions, the register map, and
       both halves of the register port
     - 4 ``clk`` cycles after the pin falls (the register port's ``clk_reg``
       half 2 ``clk_reg`` cycles after)
     - 4 ``clk`` cycles after the pin rises, all ``clk`` logic in the same
       cycle
   * - ``rst_reg_n``
     - both halves of the register port only
     - 2 ``clk_reg`` cycles after the pin falls (the ``clk`` half 4 ``clk``
       cycles after)
     - alike, after the pin rises

The interface specification (resets, and resets of the register port) gives
the full rules. In short:

- A reset must be held low for at least six cycles of the slower clock.
- No port accepts a transfer while the logic behind it is in reset.
  ``sym_valid`` stays low, samples are ignored and ``reg_ack`` does not rise.
- A reset of ``rst_n`` alone restarts the datapath. Every register returns to
  its reset value, and each partition writes its start taps, clears its
  correlation sums and acquires the pilots again. A register access in flight
  runs again once both domains are out of reset, so a write may take effect
  twice.
- A reset of ``rst_reg_n`` alone clears the register port and nothing else.
  The registers keep their values and the symbols keep flowing. An access in
  flight is dropped, may or may not take effect, and is never acknowledged.
- A request raised in the first cycle after a reset ends waits until both
  halves of the register port are out of reset, and then runs normally.

In ``test_mode`` each domain takes its reset straight from its own pin
(``rst_n`` for the ``clk`` logic, including the register port's ``clk`` half,
and ``rst_reg_n`` for the ``clk_reg`` half), past the synchronizers. The
bypass is a fixed pair of cells without a consensus term, so a change of
``test_mode`` can pulse a reset output. ``test_mode`` must therefore change
only while both reset pins are held low and have been low for the six cycles
above, so that the pin and the synchronized reset agree. In ``shift`` both
reset pins are held high for the whole test.

Register map and bring-up
-------------------------

The register port is described in the interface specification. A typical
bring-up is:

#. Release ``rst_reg_n`` and ``rst_n`` with both clocks running.
#. Optionally run memory BIST (``BIST_CTRL``), and read ``BIST_STATUS``.
#. Set each partition's ``MODULUS`` for the format (2016 for BPSK, 4032 for
   QPSK at the default output level), and the step sizes and the loop gains
   (phase 0, frequency 3) in ``SHIFTS``.
#. Start the sample stream with pilots. Each partition locks within about 80
   pilots and loads its first LS solution 64 pilots later.

Samples should sit at about 10 to 14 LSB rms per component. Much smaller
inputs need LS taps beyond the range of the tap word.

Test
----

Both levels are full scan. Scan shift runs both clocks at 10 ns with
``scan_en`` and ``test_mode`` high, which opens every clock gate. The group
has nine chains, stitched through the partitions' own chains. The
partition's chains 0 to 2 hold 1,468 flops and chain 3 holds 1,467.

.. list-table:: Scan chains of the routed group
   :header-rows: 1

   * - chain
     - clock
     - path
     - length (flops)
     - ``scan_out`` gives
   * - 0 to 7
     - ``clk``
     - chain i of ``u_sc0`` to ``u_sc3`` (chains 0 to 3) or chain i - 4 of
       ``u_sc4`` to ``u_sc7`` (chains 4 to 7), then 231 top flops, or 235
       after partition chain 3
     - 6,103 each
     - the complement of ``scan_in``
   * - 8
     - ``clk_reg``
     - the register port's ``clk_reg`` flops
     - 83
     - the complement of ``scan_in``

Every flop inverts the shifted bit once, so a chain of odd length delivers the
complement of what entered. The chain description (``scan_chains.txt``) gives
each flop's position and polarity. ``make release-dft`` simulates the shift
through all nine chains of the released netlists. The test access section of
the specification describes the stitch.

Memory BIST runs at speed on ``clk`` and is driven through the register port,
with both domains out of reset. A write of 1 to bit 0 of ``BIST_CTRL`` (byte
address 0x030) starts one March C- run over all 24 SRAMs, which takes 1,288
``clk`` cycles. ``BIST_STATUS`` (0x034) then shows busy in bit 0, done in bit 1
and a fail in any macro in bit 2, and bit 8 + 3n + m is the fail flag of macro
m of partition n. A start clears the done and fail bits, and a clean run reads
0x00000002. While BIST runs the symbols keep flowing on the FIR copies held at
its start and the adaptation stops, and at its end every partition restarts
with its start taps and acquires the pilots again. Tap words written during
BIST are lost.

Estimates and unchecked items
-----------------------------

- The SRAMs have typical timing views only. The constraints derate their cell
  delays by 10% at every corner (0.90 early, 1.10 late), and every slack
  through an SRAM is an estimate.
- The SRAM power is the specification's figure at full access rate (1.2, 1.0
  and 0.6 mW for the window, correlation and tap SRAMs), not a characterized
  one. Power and IR drop rest on it and are estimates.
- The cell power is averaged over the power-virus run's sustained window
  (14,522.9 to 18,342.4 ns of the 41,780.9 ns run, where sign-off counts the
  activity), and the activity comes from a simulation without cell delays, so
  glitch power is left out.
- DRC runs on the windows that sign-off draws (231 of the group's 1,152 and
  36 of the partition's 121 a run). On the release 1.0.1 layout, the release
  runs and review runs of seeds 1 to 10 on the partition and 1 to 5 on the
  group checked 107 of the partition's windows (88.4%) and 673 of the group's
  (58.4%), none with a marker outside the stock classes; the rest of each die
  was not checked. The group's windows over a partition hold only the top's
  shapes, since the partition's own runs check its inside. ASAP7 has no LVS
  deck, so the GDS's metal and vias were traced to the cells' pins and no
  device was extracted. The SRAMs have no layout and count as their LEF pins.
- ASAP7 has one set of extraction rules, so a single extraction serves SS, TT
  and FF, at the same wire capacitance.
- The hand-off timing views leave out the bounds on the ``clk`` and
  ``clk_reg`` crossings, as noted under the hand-off views.
- ``scan_en`` and ``test_mode`` are constants in each mode, so no path from
  them is timed.
- The release 1.0.1 sign-off runs passed at both levels, and no miss
  stands open in the pending list.
