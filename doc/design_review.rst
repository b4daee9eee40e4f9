Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second review of the plan followed. Each finding
below was worked through a concrete case. The fix is in the design, and the
last column names the bench run, unit test or flow run that shows it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The far-end pilot sequence starts at an arbitrary phase and only a
       strobe marks the pilots, so a sequence restarted from a register seed
       correlates with noise, and one missing strobe shifts it for good.
     - high
     - Each partition generates both pilot sequences itself, steps them on the
       64-symbol grid and locks them to the decided signs of its own equalized
       pilots. The LS path runs only while locked, and lock is acquired again
       after a reset, a grid fault or lock loss.
     - bench ``pilot_faults``, ``converge_bpsk``; unit test pilot tracking
   * - DR-2
     - Over the 64-pilot window a carrier offset of 259 kHz turns the pilot
       phase once, so the cross-correlations cancel and the LS taps go to zero.
     - high
     - A phase tracker per polarization gives the LS reference
       d e^(j phi), stored with each regressor. The tolerated residual offset
       and linewidth are stated in the pilot section.
     - bench ``converge_bpsk``, ``converge_qpsk`` (offset and phase noise);
       unit test pilot tracking
   * - DR-3
     - At ``TAPS`` = 4 the solve takes 250 to 280 cycles on one MAC lane,
       beyond the 256-cycle snapshot period.
     - high
     - Two MAC lanes at ``TAPS`` = 4. The cycle count for each ``TAPS`` is
       fixed and stated in the solver section.
     - unit test LS solver (cycle count); trial synthesis record
   * - DR-4
     - Exact sliding sums never forget: random power-up content, a reset in
       mid-sweep or a doubled strobe leaves the correlation sums wrong for ever.
     - high
     - After any reset, BIST run, grid fault or lock loss the correlation SRAM
       is cleared and the window marked empty. Nothing is subtracted until 64
       regressors are in. A pilot is accepted only when no sweep is running,
       and the top forwards only strobes on the grid.
     - bench ``resets``, ``pilot_faults``, ``converge_qpsk`` (a reset timed
       into a sweep); unit test correlation engine
   * - DR-5
     - A register access in flight at a reset of one domain makes the
       handshake run an access twice or acknowledge the wrong one.
     - high
     - Each half of the handshake is reset by both resets, synchronized into
       its own domain. The rules for an access in flight at a reset are in the
       interface specification (register port).
     - bench ``resets``; unit test register port
   * - DR-6
     - A register write to a tap word is overwritten by a blind
       read-modify-write already in flight, the solver's writes are not
       ranked, and a revert held as a level starves the register port.
     - medium
     - Tap SRAM priority is revert, LS load, tap sequences, register access,
       blind update. Every write above the blind update cancels blind
       read-modify-writes in flight to the same word. A revert fires on the
       threshold crossing, waits for the solver's writes, and is followed by a
       hold-off.
     - bench ``taps``; unit test tap control
   * - DR-7
     - For BPSK the running mean is about z^2, so the blind update settles at
       \|z\|^2 = 2R. With R at the LS output level the output climbs 3 dB after
       every LS load.
     - medium
     - The modulus register is set to A^2/2 for BPSK and A^2 for QPSK, and
       the running mean is sized for 2R.
     - bench ``blind`` (the error and the blind update checked exactly),
       ``converge_bpsk`` and ``converge_qpsk`` (output power across LS loads)
   * - DR-8
     - At the default typical corner the IR shares in percent allow 21 mV
       against the 19 mV limit.
     - medium
     - Power and IR are taken at SS, 0.63 V. The per-placement IR script
       compares the combined drop at 1.25 times the power-virus power with
       19 mV.
     - sign-off power configuration; per-placement IR report
   * - DR-9
     - At ``TAPS`` = 4 a full-width solver snapshot adds 3,300 flip-flops and
       breaks the 54% starting utilization on the planned outline.
     - medium
     - The snapshot is 24 bits per part, which holds the exact sums. The
       partition outline is derived from the first synthesis at the chosen
       ``TAPS``.
     - trial synthesis record; floorplan record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The power-virus run drives uncorrelated samples, so pilot tracking
       never locks, the LS path stays idle, and the blind and LS updates move
       the full-scale taps. The IR check then signs off on too little power.
     - high
     - ``CTRL.force_ls`` runs the sweeps and re-solves without lock, and
       ``CTRL.hold_fir`` holds the FIR copies while both updates keep writing
       the tap SRAM. The workload run fails unless the sweep count, solve count
       and held taps are as specified.
     - bench ``workload``
   * - R2-2
     - A core-only reset during a register access leaves the host holding
       ``reg_req`` for an acknowledge that never comes.
     - high
     - A request still held and unacknowledged after a core-only reset is
       executed once both domains are out of reset and acknowledged normally.
       The core half waits for ``reg_req`` low only if the acknowledge had
       already been raised.
     - bench ``resets``; unit test register port
   * - R2-3
     - The blind equalizer can converge with X and Y exchanged, or with both
       outputs on one signal, and then never locks.
     - medium
     - Acquisition compares each output with both pilot sequences. An
       exchange swaps the X and Y tap rows. Both outputs on one sequence
       restarts the other row orthogonal to the first.
     - bench ``orthogonal`` and ``converge_bpsk`` (subcarrier 7 arrives
       exchanged); unit tests pilot tracking and tap control
   * - R2-4
     - After memory BIST the tap SRAM holds zeros, the outputs are zero, and
       the equalizer cannot leave that state.
     - high
     - After every reset, restart and BIST run, start taps are written to
       both tap areas and the FIR copies before the blind update runs, and no
       revert fires until then.
     - bench ``bist``; unit test tap control
   * - R2-5
     - Before lock the carrier phase turns the decided pilot signs, and the
       phase tracker needs lock first, so lock is never acquired.
     - high
     - Acquisition uses differential decisions on consecutive pilots, which
       the carrier phase does not change. They obey the same recurrence as the
       pilot sequence.
     - bench ``converge_bpsk``; unit test pilot tracking
   * - R2-6
     - After a slip of the sample stream every real strobe is off the grid,
       and the pilots are lost until reset.
     - medium
     - The grid moves after three consecutive strobes 64 symbols apart at one
       new position. The partitions see one irregular marker interval, treat
       it as a grid fault and acquire lock again.
     - bench ``pilot_faults``; unit test pilot timing

Changes after RTL freeze
------------------------

A change to the frozen RTL is entered here, with the result that called for
it, before it is made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - Synthesis builds the test-mode reset bypass with a consensus term
       (pin and tree), so in functional mode ``rst_n`` still reaches the
       partitions' ``rst_n`` pins. Timing and the crossing check then need an
       exception for a path that cannot change the output.
     - low
     - The bypass is a wrapper of kit cells, as the clock gates are, and
       synthesis keeps them. Case analysis on ``test_mode`` cuts the pin's
       path, and the crossing entry and the functional-mode bound on it are
       removed.
     - sign-off equivalence, crossings and timing in both modes; bench
       ``resets``; scan shift and four-state simulations

Release 1.1 ECO review
----------------------

The plan of the functional ECO that adds ``ERROR_PEAK`` was reviewed in the
same way before the ECO stage was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-10
     - The partition's worst hold at FF in 1.0.1 is a scan hop at +6.9 ps,
       reached only by two rounds of hold repair with a 6 ps margin. An ECO
       that places, stitches and routes with no repair gives a new hop from an
       existing chain flop to a new flop on another leaf about -1 ps for a leaf
       8 ps later. Hanging 14 clock pins on an existing leaf of up to 24 sinks
       delays that leaf by several ps and raises its slew, so every hold path
       captured there loses margin too.
     - high
     - The new flops get a leaf buffer of their own, fed from the input net of
       the nearest leaf driver of the free-running clock. The ECO stage repairs
       design rules, setup at SS and hold at FF with the flow's 6 ps margin on
       the changed nets, with every start cell locked and kept out of the
       repair, before it routes.
     - ECO partition sign-off (slack, clocks, electrical); flat timing on the
       ECO design; the release 1.1 run record's table of worst paths through
       the new flops
   * - DR-11
     - Sign-off's frozen placement compares start cells with signal pins, so
       fillers never count, and an ``except`` list of removed fillers matches
       no change and fails as unused. The swept read-multiplexer cones are
       removed start cells, which fail placement unless listed. The copied
       cones come in whole, so ``cells_added`` is about twice the net
       difference of the two syntheses, and a bound taken from that difference
       fails.
     - medium
     - ``except`` lists exactly the start cells that the stage removes, as it
       writes them out, and ``make eco-except-check`` holds the list to the
       stage's output. ``cells_moved`` stays 0, and the bounds on
       ``cells_added``, ``cells_removed`` and ``nets_rerouted`` are the first
       ECO run's figures with about 10% to spare.
     - ECO partition sign-off (frozen, goals); the run record gives the
       figures and the bounds
   * - DR-12
     - All 14 new flops in the nearest chain make it 1,478 long against 1,464,
       outside the stated balance of one flop. At the group, chains k and k+4
       pass that chain in four partitions and grow by 56 to 6,144, but the
       group's chain description is written only by its place stage, which the
       ECO does not rerun, so the group's scan shift test shifts 56 cycles
       short and fails.
     - medium
     - The new flops go to the four partition chains in turn, shortest first,
       so the chains stay within one flop of each other (1,468, 1,468, 1,467,
       1,467). The ECO stage writes the partition's chain description, and
       the group's is rewritten from its frozen one with the new block
       lengths (6,104 or 6,100 flops on each clock chain). The specification
       states the balance rule after the ECO.
     - ``make eco-dft``: scan shift through every chain of both levels at its
       new length

Release 1.2 spare-cell review
-----------------------------

The plan for spare cells was reviewed before the spare stage was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - The stage placed the clusters, set them dont_touch and then connected
       the tie nets. The database refuses a new connection on a pin of a
       dont_touch cell, so the first tie connection stops the stage; and the
       global supply connection passes over dont_touch cells without a
       message, so the spares' VDD and VSS would be on no net, and LVS, the
       grid and IR would fail on them.
     - high
     - The stage creates and places the cells, connects the supply pins by
       the global connections, connects the tie nets, and sets every spare,
       tie cell and tie net dont_touch last. The spare check counts every new
       cell's supply pins on VDD and VSS.
     - ``make spare-check`` on both final databases, and
       ``make spare-check-test``, whose first broken copy leaves one spare's
       VDD pin open and fails the check; sign-off grid, LVS and IR of both 1.2
       runs
   * - DR-14
     - The router, run incrementally on a routed database, also moves
       neighbouring wires and clock trunks, whatever their wire type or
       dont_touch setting: in release 1.1 it rerouted 885 nets for 636 changed
       ones. A moved branch of the group's trunk would shift the clock at
       partition pins against the skew limit and the hold margin, and a
       ``nets_rerouted`` bound taken from a first run would record whatever
       moved.
     - high
     - The tie nets are routed in a scratch session read from the placed
       DEF, in which every other net is special wiring, shape for shape, and
       only the tie nets' wiring is spliced back into the database. The
       splice stops the stage if any other net's wiring differs, and the
       router then finds no rule broken in the whole layout. Sign-off counts
       every new net as rerouted, so the goals hold ``nets_rerouted`` at
       exactly the tie nets, 32 in the partition and 44 at the group (two a
       cluster): a moved neighbour would raise it. ``[frozen] layers`` holds
       V3 to M6 in the partition and V3 to M9 at the group.
     - ``frozen`` and ``goals`` of both 1.2 sign-off runs; flat timing,
       insertion and skew on the 1.2 design against release 1.1's (run record
       of release 1.2)
   * - DR-15
     - Sign-off's frozen clock tree counts every added flop as a change, so
       the spare flops fail it, and a partition configuration that did not
       keep ``clock_tree`` would not check its claim that the trees stay as in
       1.1.
     - high
     - Both levels keep ``clock_tree``. The first spare layouts, checked with
       ``--only structure,constrained,clocks,equiv,frozen``, failed only
       ``clock_tree``, on exactly the 32 (partition) and 44 (group) spare flops
       as added; ``except`` lists exactly those flops, with the reason that
       their clock pins are tied low. The spare clock buffers were not counted
       and are not listed.
     - ``frozen`` of both 1.2 sign-off runs; ``make spare-except-check`` holds
       each list to the spare flops of the final database
   * - DR-16
     - Joining a spare flop to the nearest clock leaf net gives that leaf a
       sink and its wire, which DR-10 ruled out for the partition's 6 ps hold
       margin; the nearest leaf can be behind another unit's clock gate, or
       carry ``clk_reg`` at the south-west corner; and a flop with its scan
       pins tied is in no chain, so the design is no longer full scan.
     - high
     - Each cluster holds a spare clock buffer of the level's leaf master. A
       change that uses spare flops feeds that buffer from the input net of
       the nearest leaf driver with the right clock and gate, drives the
       flops from it, and stitches them into a chain of that clock, with the
       chain descriptions rewritten as in release 1.1.
     - the integration notes state the rule; the spare check counts one
       spare clock buffer of the leaf master in every cluster
   * - DR-17
     - Clusters along the spine and at the south-west corner alone leave the
       end columns, which hold the sample and symbol port registers, about
       150 um (Manhattan) from the nearest cluster, and no target would see
       it.
     - medium
     - Five clusters in each end column at 47.3 um pitch, and a stated
       largest distance of about 50 um from any top standard cell to a
       cluster (35.4 um as built).
     - the spare check's distance figure at the group
   * - DR-18
     - The plan's mix is 14 cells, not 16, so 16 clusters hold 224 spares and
       32 tie cells, and a cluster's share of the core was overstated.
     - low
     - 14 spares, one spare clock buffer and two ties: 17 cells a cluster, 272
       in the partition and 374 at the group, 38.7 um2 or 0.38 points of the
       partition's core. ``cells_added`` is the specification's exact count
       (minimum and maximum), not a bound from a first run.
     - ``goals`` of both 1.2 sign-off runs

Release 1.3 metal-only ECO review
---------------------------------

The plan of the metal-only change that adds ``STATUS.lock_lost`` was reviewed
against the requirements, the whole plan and the routed release 1.2 project
(RTL, spare stage and sign-off configurations) before the stage was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - Bit 7 of ``STATUS`` reads a constant 0 in 1.2 and release 1.1 replaced
       the read cones whole, so the plan put the read term on the D net of
       the ``cfg_rdata[7]`` flop, behind the reset, the ``tap_finish``
       priority and the write check, with only "read of 0x008 and
       ``lock_lost``" as its inputs. A ``STATUS`` read still held in the first
       reset cycle (the partition's cfg input flops reset synchronously) meets
       ``rst_n`` low with the bit at 1. The RTL loads 0, the netlist loads 1,
       and equivalence fails. A read in the cycle of a tap response fails the
       same way. The read-data endpoints had about +28 ps at SS after 1.1, and
       no cell may be added or resized to win slack back.
     - high
     - One decode T (``rst_n``, not ``tap_finish``, ``cfg_valid``, not
       ``cfg_write``, address 0x008) serves both the read term
       ``T & lock_lost`` and the clear. Bit 7's D net had +39.7 ps at SS in
       the routed 1.2 partition, less than an AO32 and about 24 um of detour
       cost, so the term goes one level earlier, into the third input of the
       read multiplexer's OAI31, whose term had +119.8 ps (+56.3 ps after).
       The address comes from three nets of the 1.0 register decode with over
       250 ps of slack. A first tap of the 1.1 read cone's
       ``~(cfg_addr == 0x008)`` net, at +28.2 ps, took ``cfg_rdata[0]`` to
       -0.9 ps. The RTL's flop has no reset branch, as the spare flop has no
       reset pin.
     - bench ``lock_lost`` and ``resets`` (a ``STATUS`` read in the first
       cycle after ``rst_n`` ends and across a reset in mid-traffic); unit
       test ``regs_lock``; equivalence of the 1.3 partition sign-off and of
       the routed netlist to the patched RTL; setup at SS on
       ``cfg_rdata[7]`` in the 1.3 partition sign-off
   * - DR-20
     - The spare clock buffer's input joins the input net of a leaf driver,
       a clock net routed on M4 to M6. Routed again whole, as the spare
       stage routed its tie nets, its new wiring lies on M2 and M3 and its old
       trunk shapes go. A ``layers`` list of the layers that the new wiring
       does not use then holds layers that changed, so the frozen check
       fails, and the trunk's new RC moves every leaf under it against the
       partition's +6.9 ps hold at FF. Every other changed net (``locked``,
       the taps, the scan links, the tie nets) fails the same way.
     - medium
     - Changed nets keep their whole wiring. A net that gains a pin gets only
       a new branch from its nearest point, on its own layers (a clock net on
       the clock layers), and a net that loses a pin loses only the stub to
       it. Every other net is held as the spare stage held it. ``layers`` is
       derived from the old and new shapes of every changed net. The stage
       reports hold at FF on the flops under the leaf driver that gains the
       buffer before it routes on.
     - ``frozen`` (with ``layers``) and ``goals`` of the 1.3 partition run;
       hold at FF on the flops under that leaf driver, reported by the
       metal-only stage, and in flat timing
   * - DR-21
     - On the 1.3 database the 1.2 spare check finds used inputs off their
       tie nets, connected outputs, and a spare flop on a clock net and in a
       chain, and stops the make.
     - medium
     - The check reads the used-spare list. It holds the other spares to the
       spare rules and the used ones to the specification's gate-by-gate
       mapping, with the flop on the spare clock buffer and in its chain.
     - ``make metal-spare-check`` on the 1.3 database, and
       ``make metal-spare-check-test``, a broken copy with one used pin on
       the wrong net, on which the check must fail
   * - DR-22
     - A group DRC draw checks 231 of 1,152 windows in about an hour, and
       the eighth 1.2 draw reached 50 of the 435 windows still unchecked.
       Reaching the window of ``spare_c17`` with a 90% chance then takes about
       19 more runs, 18 to 25 hours. The partition's 13 draws levelled off at
       109 of 121 windows, so a window of the change among the other 12 may
       never be reached.
     - medium
     - DRC of the change is judged at the partition, where it lies, with the
       release run and eight ``--seed`` runs counted over the windows that the
       change's wiring crosses. A window not reached is listed as not
       checked, with the router's own check and LVS over it. ``spare_c17``
       stays listed as in 1.2.
     - ``signoff/drc_coverage.py`` over the change's region on the 1.3
       partition runs (the release run and eight ``--seed`` runs), in the run
       record
   * - DR-23
     - With a write to clear, the host reads ``lock_lost`` 1 with ``locked``
       1, lock is lost and regained (at least 1.6 us) before its clearing
       write, and the write, in a cycle with ``locked`` high, clears the bit.
       The second loss is never seen.
     - low
     - The bit clears on a ``STATUS`` read, which returns the value that it
       clears, and a loss in the read's own cycle wins. A write of ``STATUS``
       does nothing. A read replayed after ``rst_n`` alone returns 1, and a
       read in flight at ``rst_reg_n`` alone may clear the bit without a
       response, which the interface description states.
     - bench ``lock_lost`` (a read meeting a cycle with ``locked`` low, two
       losses between reads, the replayed read after ``rst_n`` alone) and
       ``resets``; unit test ``regs_lock``

Release 1.4 BIST review
-----------------------

The repair that lets memory BIST run against sample traffic was reviewed
against the requirements, the interface description and the RTL after it
was written, by working cases cycle by cycle and in simulation. DR-24 and
DR-25 are the faults that started the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-24
     - Samples on every cycle and BIST started by ``BIST_CTRL``. Tap control
       learnt of BIST only through ``run``, so a register tap write, the
       start taps, a revert or the LS load after a solve reached the FIR
       copies during BIST, some with BIST's background read from the macro,
       and a solve running at the start of BIST completed and was counted.
     - high
     - Tap control takes the partition's registered ``bist_run``: no
       sequence starts and a running one stops, no blind read is issued, and
       no write in a BIST cycle reaches a copy. The solver is held in abort
       throughout BIST.
     - bench ``bist_traffic``; unit tests ``tap_control`` and ``ls_solver``
   * - DR-25
     - ``BIST_STATUS`` read during a second run still showed the first
       run's fail bits (0x46231105 where 0x00000001 is due).
     - low
     - A start clears the fail bits with the done bit.
     - bench ``bist_status``; unit test ``sram_bist``
   * - DR-26
     - A tap access taken in the last BIST cycle is pending in the cycle of
       the ``init_req`` that ends BIST, with the engine idle, so it was
       served first and then overwritten by the start taps.
     - medium
     - A tap access waits in the cycle of ``init_req``, so that it runs
       after the start taps as at any other ``init_req``.
     - unit test ``tap_control`` (access pending at the end of BIST)
   * - DR-27
     - An LS load whose last step falls in the first BIST cycle loses that
       write in the macro, yet set ``ls_loaded``.
     - low
     - A step in a BIST cycle finishes no sequence, so the abandoned load
       sets neither ``ls_loaded`` nor the hold-off.
     - unit test ``tap_control`` (each sequence cut at its last step)
   * - DR-28
     - With ``CTRL.hold_fir`` high at the end of BIST the start taps reach
       no copy; a revert started just before BIST is counted although BIST
       stops it; a swap or orthogonal request during BIST sets ``STATUS``
       [5] although no swap runs. The interface description said none of
       this.
     - low
     - Stated in the interface description's rows for BIST. The RTL is
       unchanged.
     - bench ``bist_traffic`` for the revert count; the other two are listed
       as not covered in the verification notes
