Sandhill-EQ interface
=====================

This is what the subcarrier group shows at its ports and registers. Every
input and output of both levels is registered at the port, except the clocks,
the resets, ``scan_en``, ``test_mode`` and the scan chains.

Group ports
-----------

Samples enter on the west edge and symbols leave on the east edge. The clocks,
resets, register port and scan pins sit at the southwest corner.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 941 ps
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - ``smp_data``
     - 384
     - in
     - ``clk``
     - subcarrier s in bits [48s+47:48s]
   * - ``smp_valid``
     - 1
     - in
     - ``clk``
     - sample strobe
   * - ``smp_pilot``
     - 1
     - in
     - ``clk``
     - marks the samples of a pilot symbol
   * - ``sym_data``
     - 320
     - out
     - ``clk``
     - subcarrier s in bits [40s+39:40s]
   * - ``sym_valid``
     - 1
     - out
     - ``clk``
     - symbol strobe
   * - ``sym_pilot``
     - 1
     - out
     - ``clk``
     - marks a pilot symbol on the group's pilot grid
   * - ``clk_reg``
     - 1
     - in
     -
     - register port clock, 8 ns, asynchronous to ``clk``
   * - ``rst_reg_n``
     - 1
     - in
     - asynchronous
     - register port reset, active low
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - four-phase request
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - 16
     - in
     - ``clk_reg``
     - byte address, [15:12] selects the top (0) or partition n (n+1)
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - four-phase acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     -
     - clock gates open, resets from the pins
   * - ``scan_in``
     - 9
     - in
     - shift clock
     - chains 0 to 7 on ``clk``, chain 8 on ``clk_reg``
   * - ``scan_out``
     - 9
     - out
     - shift clock
     - chain outputs

Sample and symbol words
-----------------------

A subcarrier's 48-bit sample word holds two samples of each polarization. The
field of polarization p (0 for X, 1 for Y), sample k (0 for the earlier one) and
part c (0 for I, 1 for Q) is bits [24p + 12k + 6c + 5 : 24p + 12k + 6c], in two's
complement. Samples s(2n) and s(2n+1) arrive together.

A subcarrier's 40-bit symbol word holds field [20p + 10c + 9 : 20p + 10c] for
polarization p and part c, in two's complement. The equalized output is scaled
so that the pilots come out at a magnitude of about 254 once the LS taps are
loaded.

``smp_valid`` low holds the sample history. Every subcarrier gives its symbol
11 cycles after its samples, with ``sym_valid`` and ``sym_pilot`` delayed
alike. ``sym_pilot`` marks the symbols that the group's pilot grid takes as
pilots, which follows ``smp_pilot`` as described under pilot timing.

Partition ports
---------------

Every signal pin of the partition is on the edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock, synchronous reset from the top's reset tree
   * - ``smp_data``, ``smp_valid``
     - 48, 1
     - in
     - this subcarrier's samples
   * - ``smp_pilot``
     - 1
     - in
     - pilot marker on the grid, from the top's pilot timing
   * - ``sym_data``, ``sym_valid``, ``sym_pilot``
     - 40, 1, 1
     - out
     - this subcarrier's symbols
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 10, 32
     - in
     - register request on ``clk``, one cycle, word address
   * - ``cfg_ready``, ``cfg_rdata``
     - 1, 32
     - out
     - one-cycle response, exactly one for each request
   * - ``bist_run``, ``bist_write``, ``bist_read``, ``bist_addr``,
       ``bist_data``, ``bist_clear``, ``bist_last``
     - 1, 1, 1, 7, 1, 1, 1
     - in
     - memory BIST command bus
   * - ``bist_fail``
     - 3
     - out
     - sticky fail per macro: window, correlation, taps
   * - ``bist_done``
     - 1
     - out
     - ``bist_last`` returned after the compare pipeline
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - test access
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - scan chains

Registers
---------

.. include:: units/registers.rst
