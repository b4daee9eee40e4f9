Test access
~~~~~~~~~~~

Both levels are full scan. Synthesis maps every register to ``DFFHQN``, and
the floorplan step of each level swaps each one for the ``SDFH`` scan flip-flop
of the same size and Vt. The chains are stitched after the first global
placement, by location, and only the reset synchronizers and the first stages
of the two register port synchronizers stay off them. In ``shift`` mode
``scan_en`` and ``test_mode`` are high, ``clk`` and ``clk_reg`` run at 10 ns,
the clock gates are open and each domain takes its reset from its own pin.

The reset bypass of each of the twelve reset outputs of ``grp_reset`` is a
wrapper of two kit cells (an inverter on ``test_mode`` and an AND-OR), which
synthesis keeps, so it has no consensus term. A change of ``test_mode`` can
then pulse a reset output, which is harmless because ``test_mode`` only
changes while both resets are held.

Chains
^^^^^^

Each partition has four chains on ``clk``. The group has nine. Chains 0 to 3
run from ``scan_in[i]`` through chain i of ``u_sc0`` to ``u_sc3`` in turn, then
through a segment of top registers, to ``scan_out[i]``. Chains 4 to 7 do the
same through ``u_sc4`` to ``u_sc7``. Chain 8 holds the ``clk_reg`` registers
alone, so no chain mixes the two domains.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - path
     - length (flops)
   * - ``subcarrier_eq``
     - 0, 1 and 2
     - ``clk``
     - own flops
     - 1,468 each
   * - ``subcarrier_eq``
     - 3
     - ``clk``
     - own flops
     - 1,467
   * - ``eq_group``
     - 0, 1 and 2
     - ``clk``
     - ``u_sc0`` to ``u_sc3``, then 231 top flops
     - 6,103 each
   * - ``eq_group``
     - 3
     - ``clk``
     - ``u_sc0`` to ``u_sc3``, then 235 top flops
     - 6,103
   * - ``eq_group``
     - 4, 5 and 6
     - ``clk``
     - ``u_sc4`` to ``u_sc7``, then 231 top flops
     - 6,103 each
   * - ``eq_group``
     - 7
     - ``clk``
     - ``u_sc4`` to ``u_sc7``, then 235 top flops
     - 6,103
   * - ``eq_group``
     - 8
     - ``clk_reg``
     - register port host half
     - 83

The lengths are those of the design built at ``TAPS`` = 2. The stitch
balances the chains of one clock to within one flop, counting the partitions'
chains, and writes a chain description (``scan_chains.txt`` beside the placed
database) that lists each chain's ports, length and inversions and each flop
in order with its polarity.

The partition's chains take strips of the core a quarter wide, in the order of
their pins on the north edge. A chain runs away from the pin edge over the half
of its strip next to ``scan_in[i]`` and comes back over the other half, in rows
5 um tall taken alternately east and west. At the top, the segment of each
chain starts at the last partition's ``scan_out`` pin and sweeps west in
columns 5 um wide to the scan pins at the southwest corner, each chain over its
own band of the die. Links average 1.9 um in the partition and 3.0 um at the
top. Each top segment has to cross the group from east to west anyway, so where
the spine holds few registers a link can be long (168 um at most in the first
layout).

Polarity
^^^^^^^^

``SDFH`` has only an inverted output, and the chain runs from ``QN`` to the
next ``SI``. A bit is therefore inverted once for every flop that it passes,
and a chain of odd length delivers the complement of what entered. The chain
description gives each flop's polarity against ``scan_in`` so that a pattern
can be set or read at any position.

Synchronizers and scan enable
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both stages of the four reset synchronizers in ``grp_reset`` stay plain
flip-flops. The first stages of ``u_request_sync`` and ``u_acknowledge_sync``
are scan flip-flops off the chains, with ``SI`` joined to their own ``D``, so
they go on synchronizing in shift mode and no chain ends on them. Their second
stages are on the chain of their own clock.

The stitch builds the ``scan_en`` tree itself: every load of ``scan_en`` hangs
on a ``BUFx4`` with at most 32 loads, grouped by halving the loads' box along
its longer side, and the level above is built the same way. Any buffers that
the timing-driven placement had put on ``scan_en`` are taken out first. The
partition has 264 tree buffers in two levels and the top 66.

Shift test
^^^^^^^^^^

The shift test runs the placed netlist of each level with the kit's cell models
and our SRAM models, without delays and from unknown register values. With
``test_mode`` and ``scan_en`` high it shifts a different pseudo-random pattern
into every chain at once, and compares 256 bits at each ``scan_out`` from the
shift that equals the chain's length, each bit inverted when the chain's
inversion count is odd. A chain that is too long, too short, broken or of the
wrong polarity fails.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``subcarrier_eq``, 4 chains
     - pass, 256 bits each, 0 wrong
   * - ``eq_group``, 9 chains, both domains
     - pass, 256 bits each, 0 wrong
   * - partition netlist with one ``SI`` of chain 2 joined to its ``D``
     - fail, chain 2: 256 wrong
   * - group netlist with that partition
     - fail, chains 2 and 6: 256 wrong each
   * - chain description one flop short on chain 2
     - fail, chain 2: 111 wrong
   * - no chain description
     - fail

Memory BIST
^^^^^^^^^^^

The BIST test drives the group netlist through the register port. It starts
``BIST_CTRL``, polls ``BIST_STATUS`` until done, and checks the fail flags. It
then writes ``BIST_INJECT`` of partition n to macro n mod 3 in all eight
partitions, reads it back and runs the BIST again, then plants the two other
macros of ``u_sc0`` one at a time, and ends with a clean run.

.. list-table::
   :header-rows: 1

   * - run
     - ``BIST_STATUS``
     - result
   * - clean
     - ``0x00000002``
     - pass
   * - planted in every partition
     - ``0x46231106``
     - pass, exactly the eight planted flags
   * - planted, ``u_sc0`` correlation
     - ``0x00000206``
     - pass
   * - planted, ``u_sc0`` taps
     - ``0x00000406``
     - pass
   * - clean again
     - ``0x00000002``
     - pass
   * - clean, correlation model with bit 17 of word 37 stuck at 1
     - ``0x49249206``
     - fail, macro 1 of every partition

Four-state run
^^^^^^^^^^^^^^

The four-state run holds both resets for 16 ``clk_reg`` cycles, then sends
random full-scale samples with a pilot strobe every 64 and a gap now and then,
and makes five register accesses, over 600 ``clk`` cycles. From the release of
reset on, these control outputs must never be unknown:

- ``sym_valid`` and ``sym_pilot`` of the group, in every ``clk`` cycle.
- ``reg_ack`` of the group, in every ``clk_reg`` cycle.
- ``sym_valid``, ``sym_pilot``, ``cfg_ready``, ``bist_done`` and ``bist_fail`` of
  each partition, in every ``clk`` cycle.

``sym_data`` is checked only while ``sym_valid`` is high, and ``reg_rdata``
only while ``reg_ack`` is high. ``scan_out`` is not checked in functional mode.

.. list-table::
   :header-rows: 1

   * - design
     - symbols
     - unknown samples
     - result
   * - RTL
     - 542
     - 0
     - pass
   * - netlist of both levels
     - 542
     - 0
     - pass
   * - RTL with the pilot window wrapper's fail flag not reset
     - 542
     - 595
     - fail

Running the tests
^^^^^^^^^^^^^^^^^

``make dft`` runs all of them. ``scan-subcarrier_eq``, ``scan-eq_group``,
``bist-eq_group`` and ``four-state-eq_group`` run one each. The netlists are
written from the final databases by default (the partition's final stage and
the group's routed stage). ``make release-dft``, which ``make signoff`` runs,
tests the final netlists of the spare stage's databases. ``DFT_SC_DATABASE``
and ``DFT_EQ_DATABASE`` select an earlier stage.
Each run takes under 15 seconds.
