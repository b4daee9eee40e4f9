Sandhill-EQ subcarrier group specification
==========================================

The subcarrier group equalizes eight digital subcarriers of one
polarization-multiplexed BPSK or QPSK stream, after bulk dispersion
compensation and ahead of carrier recovery. Each subcarrier runs in its own
copy of one hardened partition, ``subcarrier_eq``, placed eight times. The top
level, ``eq_group``, fans the samples out to the partitions, gathers their
symbols, keeps the pilot grid, and holds the register port, memory BIST and
test access. The clock is 1.0625 GHz (941 ps), signed off at the ASAP7 SS
corner (0.63 V, 100 C).

Each subcarrier carries one dual-polarization symbol per clock, so the group
carries 8.5 GBd. The ports, registers and the outcome of every conflict are in
the interface specification (``Sandhill-EQ interface``). The units are
described in the sections included at the end of this document.

Data flow
---------

A partition takes two T/2-spaced samples per polarization per cycle. The input
stage keeps the newest ``TAPS`` + 1 samples of each polarization and forms the
regressor of the current symbol. The butterfly FIR multiplies the regressor by
short working copies of the taps and gives one symbol per polarization per
cycle. The taps are adapted in two ways:

- Blind update. Between pilots a modified CMA error, with the non-circular
  running-mean term of "Novel Blind Equalizer for Coherent DP-BPSK
  Transmission Systems: Theory and Experiment" (Section III, equations (7)
  and (8)), moves one tap word per cycle through the tap SRAM.
- Pilot least squares. One BPSK pilot is sent every 64 symbols. The pilot
  tracker locks to the pilot sequences and tracks the carrier phase at the
  pilots. The correlation engine keeps exact sliding sums of the correlation
  matrix and the cross-correlations over the last 64 pilot regressors, and the
  solver re-solves the taps every fourth pilot.

Tap control loads each LS solution, lets the blind update run between loads,
and falls back to the last LS taps when a running error estimate crosses a
threshold.

Sizing parameter
----------------

``TAPS`` is the number of T/2-spaced complex taps of each of the four FIRs.
The regressor of one output holds ``TAPS`` samples of X and of Y, so
N = 2 x ``TAPS`` complex values.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - N
     - correlation entries
     - tap words
     - solver lanes
   * - 2
     - 4
     - 18
     - 8
     - 1
   * - 3
     - 6
     - 33
     - 12
     - 1
   * - 4
     - 8
     - 52
     - 16
     - 2

The trial syntheses at each value are recorded in the run records (trial
synthesis). We build ``TAPS`` = 2, the value nearest the estimate of 26,000
cells per partition.

Latency
-------

Every subcarrier has the same latency from ``smp_data`` to ``sym_data``.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - top input port register
     - 1
   * - fan-out stage in the spine
     - 1
   * - partition input port register
     - 1
   * - input stage
     - 1
   * - butterfly FIR
     - 4
   * - partition output port register
     - 1
   * - gather stage in the spine
     - 1
   * - top output port register
     - 1
   * - total (limit 15)
     - 11

The FIR output symbol ``z(n)`` is formed from the samples that arrived with
symbol ``n``. A sample therefore reaches ``sym_data`` 11 cycles after it is
presented at ``smp_data``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - use
   * - ``clk``
     - 941 ps
     - southwest corner pin
     - core, both levels
   * - ``clk_reg``
     - 8 ns
     - southwest corner pin, asynchronous to ``clk``
     - register port host half
   * - scan shift
     - 10 ns
     - both clock pins
     - mode ``shift``

``rst_n`` resets the core domain and ``rst_reg_n`` the register port's host
half. Both are asynchronous at the pins and synchronized at the top. Inside the
partitions every register has a synchronous reset, because the kit's scan
flip-flops have no asynchronous reset. The top pipelines the synchronized core
reset to the partitions, so a partition leaves reset a fixed number of cycles
after the top's core logic.

In ``test_mode`` the clock gates are open and the resets come straight from the
pins.

Test
----

The design is full scan with synchronous resets. Only the reset
synchronizers are left off the chains. No chain mixes ``clk`` and
``clk_reg`` registers or ends on the first stage of a synchronizer. Each
partition has four chains. The top has nine: chains 0 to 3 run through the
south row and chains 4 to 7 through the north row, each with a top-level
segment, and chain 8 holds the ``clk_reg`` registers. Clock gates take their
test enable from ``scan_en`` or ``test_mode``.

Release 1.1 adds the 14 ``ERROR_PEAK`` flops to each partition by an ECO on
the routed database, after the chains were stitched. They are spread over the
partition's four chains, so those stay within one flop of each other. Each
group chain on ``clk`` passes the same partition chain in four placements, so
after the ECO the group's chains of one clock differ by up to four flops
instead of one. The ECO writes the partition's chain description, and
the group's is rewritten from its release 1.0.1 description with the new
partition chain lengths. The shift tests of both levels read these
descriptions.

One March C- controller at the top tests all 24 macros at once, at speed, by
broadcasting commands on the ``bist_`` bus. Each partition compares its own
read data.

RTL freeze
----------

The RTL is frozen. The last change before the freeze took out the LS solver's
entry-stream assertion, which needed a reset history that the RTL can't hold
(the run record "RTL freeze and second pass" names the commit). The outlines
are fixed with it:

- the partition, ``subcarrier_eq``: a die of 103.14 x 103.14 um (10,638 um2)
  around a core of 100.98 x 100.98 um, which its netlist fills to 53.8% at the
  floorplan (54% as planned), with signals on M2 to M6;
- the group, ``eq_group``: a die of 472.93 x 236.52 um (111,857 um2), with the
  eight placements in two rows, 4.86 um channels, a 30.24 um spine and 22.90 um
  end columns, with signals on M2 to M7.

Both floorplan stages set these sizes directly, and the group's stops if the
partition's view has another side. The own layout check reports the starting
utilization of the fixed core and fails above 55%, where the netlist would no
longer fit the outline that 54% gave.

A later RTL change needs a reason from a report, a review or a failing test,
and enters the design review with that reason before it is made. One such
change followed (design review, changes after RTL freeze): the test-mode reset
bypass is built from kit cells, so that functional timing sees no path from
``rst_n`` through it.

Unit sections
-------------

.. include:: units/datapath.rst

.. include:: units/pilots.rst

.. include:: units/correlation.rst

.. include:: units/ls_solver.rst

.. include:: units/tap_control.rst

.. include:: units/top.rst

.. include:: units/test_access.rst

.. include:: units/floorplan.rst

.. include:: units/floorplan_group.rst

.. include:: units/spares.rst

.. include:: units/own_checks.rst

.. include:: units/verification.rst
