Top level
~~~~~~~~~

The top level, ``eq_group``, holds the port registers, the sample fan-out and
symbol gather stages in the spine, the pilot timing, the register port with its
``cfg`` bus, the top registers, the memory BIST controller, the reset
synchronizers and the scan routing. Its units are:

- ``grp_sample_fanout`` and ``grp_symbol_gather``, one register stage each in
  the spine.
- ``grp_pilot_timing``, described with the pilots.
- ``grp_reg_port_host`` (on ``clk_reg``) and ``grp_reg_port_core`` (on
  ``clk``), the two halves of the register port.
- ``grp_cfg_bus``, which carries one register access at a time to the top
  registers or a partition.
- ``grp_regs``, the top registers.
- ``grp_bist_ctrl``, the March C- controller.
- ``grp_reset``, the reset synchronizers and the reset tree.

Sample path
^^^^^^^^^^^

The samples pass four registers at the top: the input port register, the
fan-out stage, the gather stage and the output port register. The fan-out stage
sends each partition its own 48 bits with its own copy of ``smp_valid``. The
pilot timing takes the strobes from the input port registers and registers its
grid marker one cycle later, so the marker leaves it in step with the fan-out
stage and goes to every partition as ``smp_pilot``.

The eight partitions leave reset in the same cycle and see the same strobes, so
their ``sym_valid`` and ``sym_pilot`` agree. The gather stage merges them by OR.
With the seven cycles of the partition, a sample reaches ``sym_data`` 11 cycles
after it is presented at ``smp_data``.

Register port
^^^^^^^^^^^^^

The two halves and their crossing are described here. The protocol at the pins,
its timing and the outcome of a reset of one domain are in the interface
specification (register port).

The ``clk_reg`` half registers the port, forwards the request as a level to
the ``clk`` half, and raises ``reg_ack`` when the acknowledge comes back. Each
level crosses through a two-flop synchronizer. Address, write select and write
data are held stable by the handshake, and the ``clk`` half takes them only
after it has seen the request, so they cross as held data without
synchronizers. The read data crosses the same way in the other direction. The
``clk`` half starts one access on the ``cfg`` bus for each request and raises
its acknowledge with the response. It lowers the acknowledge once it has seen
the request fall.

``cfg`` bus
^^^^^^^^^^^

The ``clk`` half hands each access to the ``cfg`` bus, which takes one access
at a time and tells the ``clk`` half when it is idle. Byte address bits
[15:12] choose the target, and bits [1:0] are ignored.

.. list-table::
   :header-rows: 1

   * - ``reg_addr[15:12]``
     - target
     - word address
   * - 0
     - top registers
     - ``reg_addr[11:2]``
   * - n + 1, n = 0 to 7
     - partition n
     - ``cfg_addr`` = ``reg_addr[11:2]``
   * - 9 to 15
     - none, answered by the bus with zero data
     -

The request passes one register stage in the spine, which raises ``cfg_valid``
of the addressed partition for one cycle and drives ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` to all of them. The response passes one register
stage on the way back. Only the addressed target answers, so the responses are
merged by OR. From the start of an access to its response the bus takes:

.. list-table::
   :header-rows: 1

   * - target
     - cycles
   * - absent partition
     - 2
   * - top registers
     - 3
   * - partition register (3 cycles in the partition)
     - 5
   * - partition tap word
     - 5 plus the wait for tap control

Every ``cfg_valid`` gets exactly one ``cfg_ready`` from the partition, with
``cfg_rdata`` valid in that cycle. The partition answers in three cycles (input
port register, register file, output port register) except for tap word
accesses, which take six cycles for a ``TAP_Q`` write and seven for a tap read
when tap control is free.

Memory BIST
^^^^^^^^^^^

One controller tests all 24 macros at once with March C-. A write of 1 to bit 0
of ``BIST_CTRL`` starts it and clears the done and fail bits of
``BIST_STATUS``, and a start while it runs is ignored. It raises
``bist_run``, sends ``bist_clear`` for one cycle to clear the partitions' fail
flags, which drop at each partition's port three cycles after it, and then
sends one command per cycle:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations per address
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

Addresses run from 0 to 127, and each operation takes its own cycle, so the
single-port window macro never reads and writes at once. ``bist_data`` gives
the background of the operation (0 for all zeros, 1 for all ones), which is the
write data or the expected read data. ``bist_last`` marks the final read. That
makes 1,280 commands.

Each partition registers the bus at its port. Each SRAM wrapper registers the
commands again beside its macro and takes part only for addresses below the
macro's depth (128, 64 and 32 words). While ``bist_run`` is high the macro
takes the BIST commands instead of the functional side. A read's data is
compared with the background in the cycle after the read, and a mismatch in any
bit sets the wrapper's sticky fail flag. ``BIST_INJECT`` can invert bit 0 of
one macro's compared data to show that the comparison works. The partition
returns ``bist_last`` as ``bist_done`` through three registers, as many as from
the wrappers' inputs to their fail flags, so ``bist_fail`` is final when
``bist_done`` is seen.

The controller waits for ``bist_done`` from all eight partitions, takes their
24 fail bits into ``BIST_STATUS``, sets the done bit and lowers ``bist_run``.
The partitions see ``bist_run`` fall two cycles later and restart, with start
taps, a cleared correlation window and a new pilot acquisition. A whole run
takes 1,288 cycles (1.21 us) from the start pulse to the fall of the busy bit.

.. list-table::
   :header-rows: 1

   * - stage
     - register
   * - controller
     - command
   * - spine
     - broadcast stage
   * - partition
     - input port register
   * - wrapper
     - command register beside the macro
   * - macro
     - read data
   * - wrapper
     - sticky fail flag
   * - partition
     - output port register
   * - spine
     - return stage into the controller

Reset tree
^^^^^^^^^^

``rst_n`` and ``rst_reg_n`` are asynchronous at the pins. Each is synchronized
into both clock domains by two flip-flops, so four synchronizers in all. The
``clk`` resets then pass two more register stages, and every ``clk`` reset
leaves the last stage, so the partitions, the top logic and the register port's
``clk`` half leave reset in the same cycle. The ``cfg`` bus therefore cannot
send an access into a partition that is still in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - asserted by
     - used by
   * - ``partition_rst_n[7:0]``
     - ``clk``
     - ``rst_n``
     - the partitions, one copy each
   * - ``clk_rst_n``
     - ``clk``
     - ``rst_n``
     - port registers, fan-out, gather, pilot timing, ``cfg`` bus, top
       registers, BIST controller
   * - ``core_rst_n``
     - ``clk``
     - ``rst_n`` or ``rst_reg_n``
     - register port, ``clk`` half
   * - ``clk_reg_rst_n``
     - ``clk_reg``
     - ``rst_reg_n``
     - register port, ``reg_ack``, ``reg_rdata`` and the request port register
   * - ``host_rst_n``
     - ``clk_reg``
     - ``rst_reg_n`` or ``rst_n``
     - register port, ``clk_reg`` half

Every register is reset synchronously. A reset takes effect four ``clk``
cycles after ``rst_n`` falls, and the logic leaves reset four ``clk`` cycles
after it rises. In ``test_mode`` every reset comes straight from its own
domain's pin.

Test access
^^^^^^^^^^^

The top has nine scan chains. Chains 0 to 3 run through the south row, from
``scan_in[i]`` through chain i of ``u_sc0``, ``u_sc1``, ``u_sc2`` and ``u_sc3`` to
``scan_out[i]``. Chains 4 to 7 run the same way through chain i - 4 of
``u_sc4`` to ``u_sc7``. The top's ``clk`` registers join these chains as
top-level segments, and chain 8 holds the ``clk_reg`` registers. Chains are
stitched after placement, so in the RTL the partitions and chain 8 drive their
scan outputs low.

The reset synchronizers are left off the chains. No chain mixes ``clk`` and
``clk_reg`` registers or ends on the first stage of a synchronizer. Clock gates
are the kit's integrated clock gating cell behind the ``clock_gate`` wrapper,
with the test enable driven by ``scan_en`` or ``test_mode``.

The kit has no simulation model of the clock gating cell or of the three SRAM
macros that the simulator can build, so the project keeps its own. The clock
gate model latches the enable while the clock is low. Each macro model has the
pins of the kit's abstract, registers its read data on the clock edge and holds
it until the next read, writes on the clock edge, and starts with unknown
contents.
