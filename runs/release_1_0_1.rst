Release 1.0.1
=============

Release 1.0 (``b7a4a83``) was signed off at both levels. A review of its
hand-off, as a chip team would read it, found defects in the hand-off alone:
the partition's constraints sourced the sign-off command's procedures, the
views had never been timed on their own, a clock figure of the integration
notes came from a session that no make target ran, the IR report's text on
the activity contradicted its run, the GDS files carried their write time,
and most of each die had not been checked by any DRC run on record. Release
1.0.1 corrects them. The RTL, the floorplan and the routed databases are those
of 1.0, and every sign-off figure came out as in 1.0.

Release run
-----------

``make -j2 -k signoff SIGNOFF_FLAGS="-j 6 --release"`` in a fresh clone of
``3baae1b`` with an empty build folder, started 2026-12-21 00:11 UTC and run
without a stop. No record run was needed: the figures did not move, so the
release compared them with the 1.0 record as it stands in
``runs/signoff.csv``. DRC review runs of other seeds (below) ran on the same
machine at the same time, at a lower priority.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - partition, ``--release``
     - SIGNOFF PASS, 29 checks passed, record 21 of 21 (42 min)
   * - group, ``--release``
     - SIGNOFF PASS, 30 checks passed, levels and record (23 of 23) among them (75 min)
   * - own checks (``make own-checks``)
     - flat timing in all four sessions, per-placement IR, layout figures and skew by part all pass, with the figures of 1.0
   * - DFT (``make dft``)
     - scan shift through every chain of both levels, memory BIST, four-state on RTL and netlist all pass
   * - ``make handoff-timing``
     - 12 sessions, 18 timing views read, PASS
   * - ``make handoff-timing-extraction``
     - 12 sessions on sign-off's extractions, PASS

Make took 2 hours 3 minutes from the clone: synthesis and both layouts about 7
minutes, the partition's sign-off 42 minutes (with the group's layout beside
it), the group's 75 minutes, and the own checks, DFT simulations, hand-off
views and both stand-alone timing targets 2.7 minutes. Excerpts:
``runs/excerpts/subcarrier_eq_release_1_0_1.txt``,
``runs/excerpts/eq_group_release_1_0_1.txt`` and
``runs/excerpts/release_1_0_1_own_checks.txt``.

Compared with the release 1.0 runs, the partition's report gives the same
value for each of its 101 figures but the simulation time, and the group's
for each of its 110. Both worst-path excerpts came out the same but for their
header line, and every figure of the IR report the same.

Hand-off constraints
--------------------

The partition's hand-off SDC had been the source file, which sources the
sign-off command's port budget procedures from its install path. The
partition's ``subcarrier_eq_func.sdc`` and ``subcarrier_eq_shift.sdc`` are now
written by ``write_sdc`` from a session on the final database with its SPEF,
as the group's are: every budget stands as a number against one register's
clock pin. The stage stops if a written line sources a file or a budget has no
reference pin. The source constraints in ``constraints/`` are unchanged.

Stand-alone timing
------------------

``make handoff-timing`` runs one timing session for each level, mode and
corner in the router's timer. A session reads only ``build/handoff`` and the
kit's cell and SRAM libraries. The target fails on a missing view, on a
timing view of the manifest that no session read, on a file read from
outside the folder, on a driver with loads and no parasitics, and on any
warning. Its first version, in OpenSTA, read the unannotated drivers' nets in
a way that printed a warning for each in the router's timer, and the check
caught it. Seven new own-check test cases fail as they should (missing view,
unread view, file from elsewhere, two forms of warning, a session not run).

Results of the release run (``build/handoff_timing/summary.txt``):

::

    Stand-alone timing of the hand-off views (ps), beside the sign-off run of the same level, mode and corner

    level          mode   corner    setup sign-off   diff     hold sign-off   diff
    subcarrier_eq  func   SS         18.5     23.1   -4.6     21.2     21.0    0.2
    subcarrier_eq  func   TT        248.3    251.1   -2.8     12.1     12.0    0.1
    subcarrier_eq  func   FF        355.7    357.0   -1.3      6.9      6.9    0.0
    subcarrier_eq  shift  SS       9077.5   9082.1   -4.6     21.2     21.0    0.2
    subcarrier_eq  shift  TT       9307.3   9310.1   -2.8     12.1     12.0    0.1
    subcarrier_eq  shift  FF       9414.7   9416.0   -1.3      6.9      6.9    0.0
    eq_group       func   SS         80.8     82.5   -1.7     43.1     36.9    6.2
    eq_group       func   TT        241.2    236.3    4.9     26.1     22.4    3.7
    eq_group       func   FF        316.6    305.9   10.7     17.8     12.3    5.5
    eq_group       shift  SS        609.8    609.8    0.0     43.1     36.9    6.2
    eq_group       shift  TT        721.5    721.2    0.3     26.1     22.4    3.7
    eq_group       shift  FF        785.1    784.7    0.4     17.8     12.3    5.5

    18 timing views of the manifest, each read; 12 sessions

Every difference over a picosecond comes from the SPEF. The hand-off SPEF is
the router's extraction, which gives the partition's nets a median 15% more
capacitance than sign-off's own extraction and 2% less resistance.
``make handoff-timing-extraction`` runs the same sessions with each SPEF
replaced by the sign-off run's extraction of that level and corner:

::

    Stand-alone timing of the hand-off views (ps), beside the sign-off run of the same level, mode and corner

    level          mode   corner    setup sign-off   diff     hold sign-off   diff
    subcarrier_eq  func   SS         23.0     23.1   -0.1     21.0     21.0   -0.0
    subcarrier_eq  func   TT        251.4    251.1    0.3     12.0     12.0   -0.0
    subcarrier_eq  func   FF        357.9    357.0    0.9      6.9      6.9    0.0
    subcarrier_eq  shift  SS       9082.0   9082.1   -0.1     21.0     21.0   -0.0
    subcarrier_eq  shift  TT       9310.4   9310.1    0.3     12.0     12.0   -0.0
    subcarrier_eq  shift  FF       9416.9   9416.0    0.9      6.9      6.9    0.0
    eq_group       func   SS         83.6     82.5    1.1     36.9     36.9   -0.0
    eq_group       func   TT        235.5    236.3   -0.8     22.5     22.4    0.1
    eq_group       func   FF        305.8    305.9   -0.1     12.2     12.3   -0.1
    eq_group       shift  SS        609.8    609.8    0.0     36.9     36.9   -0.0
    eq_group       shift  TT        721.2    721.2    0.0     22.5     22.4    0.1
    eq_group       shift  FF        784.8    784.7    0.1     12.2     12.3   -0.1

    18 timing views of the manifest, each read; 12 sessions

The remaining 1.1 ps is the timer: a scratch run of the same
script in OpenSTA on the 1.0 views with sign-off's SPEF gave the group's SS
setup as 82.5 ps and FF hold as 12.3 ps, sign-off's own figures. We also
tried to reduce the gap at its cause by giving the router's extraction the
kit's via resistances before extracting; its SPEF came out with the same
resistance to within 0.001%, so that change was dropped.

Clock figures
-------------

Flat timing's clock table (``build/own/flat/func.SS.clock.tsv``,
``func.FF.clock.tsv``) now has a row for each clock and level with the
earliest early, the latest late and the mean arrival, and a ``clk_reg`` row
for the top's 88 register-port flops: 144.5, 171.3 and 158.8 at SS and 81.7, 97.3 and 89.8 at FF
(earliest early, latest late, mean, in ps). The integration notes take their
clock table from these rows.

IR report
---------

The report's paragraph on activity said that activity was counted over the
whole run with samples valid in every cycle, and called the power an average
over the run. Sign-off counted it from 14,522.9 to 18,342.4 ns of a
41,780.9 ns run, the sustained window only. The generator now reads that
stretch from the power check's note of each level, fails if either note is
missing (seen to fail on a report without it) or if the two levels or the
bench's window disagree, and writes what the run did. ``make ir-report``
regenerated it from the release 1.0.1 runs.

Reproducible views
------------------

Both stream scripts write the GDS without time stamps. The 1.0 GDS of the
partition differed from a second stream of the same DEF in 4,494 bytes, all
in time stamps; two streams now give one hash. Two builds from empty build
folders, the release clone and a second fresh clone of ``3baae1b`` (``make -j2
handoff``, 10 min 30 s beside the DRC runs), wrote the same manifest, commit
line included, with identical SHA-256 for all 22 views:

::

    commit 3baae1b05589d08992eeaaccb64b5e59df715db3

           bytes  sha256                                                            file
       129239518  f93aca85f68e5244f5bb1bb74bf227adb147f727fdef1ef018c07c434fded534  eq_group.gds
          299300  66136b292f2a44fad9fcb689468156671281963d5dd8d08d88365db5a918da23  eq_group.lef
         2254208  e3f197be605db5dce3073c69c97b0efc9db9b6aca5d82341fee8fe346d8e1757  eq_group_SS.lib
         2238417  8a27272ec75af64858822f1d26455f311e3b80bd0e2a84582109e093cbb83129  eq_group_TT.lib
         2240390  4acb810639484f56d7fb3b2a06aa01e16ab44d79b48e58ebf24645af1fbc3f58  eq_group_FF.lib
         1187528  299319c69e74fb627506162e25b7f98cb36d3cf7f028168853c09915c67ba2fe  eq_group.v
        31863786  31d9621590e2cfe96bfa6b8e52b4d2ca4d69057f18ba763660c6a5c3b125d090  eq_group_SS.spef
        31863786  31d9621590e2cfe96bfa6b8e52b4d2ca4d69057f18ba763660c6a5c3b125d090  eq_group_TT.spef
        31863786  31d9621590e2cfe96bfa6b8e52b4d2ca4d69057f18ba763660c6a5c3b125d090  eq_group_FF.spef
          354143  0f5386c9daec705289fd1d0698ed7c64415885e9847dc606bee24f1e1590bcc4  eq_group_func.sdc
          354148  202d9e5776aa59b91600eccd7d1bdab81ea37cd4aee551cf881a737f1fe17993  eq_group_shift.sdc
        57640490  1ccce822a86a8d2d251d02f27eeda16ff9aeeb6dbed210ae92f76c58be6f3267  subcarrier_eq/subcarrier_eq.gds
           33367  28b01ae96e0201671bf9e4f2a578376db9bdff0e324c982179d78d4b3931aa4c  subcarrier_eq/subcarrier_eq.lef
         7589317  5fcbb78ba22f40cd764aafbbedf17f93453bc8678bcdc0bcc8790940202b1385  subcarrier_eq/subcarrier_eq.v
          521877  666355ad4e1aca6f0ada9dfc32996f1e69f230c15ea9315e83acc68d5945faa0  subcarrier_eq/subcarrier_eq_SS.lib
          524398  70d58acd7b1579166058a86e6c4ede7a8002b9e7938540137d1121a5ad261b5f  subcarrier_eq/subcarrier_eq_TT.lib
          530781  d752fa693c8e660e7ac3c375e2f856f949b666bfc2b419c356e641c4d70cef5d  subcarrier_eq/subcarrier_eq_FF.lib
           93106  6c34ed6a8b66905b4d150ee56e5a0ee0de5dbb9d130b3fc3a08fad221a9dc7b2  subcarrier_eq/subcarrier_eq_func.sdc
           93108  bf16d6bf158ddf3f52eb16c9c21f4e5b67dad4dae2206efae4dfb3ffca37bb1c  subcarrier_eq/subcarrier_eq_shift.sdc
        34464500  cc376fb9627db8606ec9f02b9933bb1ad31297f5e2ad7fb7235fd3cf51df68d9  subcarrier_eq/subcarrier_eq_SS.spef
        34464500  cc376fb9627db8606ec9f02b9933bb1ad31297f5e2ad7fb7235fd3cf51df68d9  subcarrier_eq/subcarrier_eq_TT.spef
        34464500  cc376fb9627db8606ec9f02b9933bb1ad31297f5e2ad7fb7235fd3cf51df68d9  subcarrier_eq/subcarrier_eq_FF.spef

All views but the two GDS files and the partition's two new constraint files
have the same hashes as in 1.0.

DRC beyond the sampled windows
------------------------------

Each sign-off run checks 36 of the partition's 121 windows and 231 of the
group's 1,152, drawn by its seed. We ran sign-off's DRC with other seeds on
the release 1.0 databases (the same layout; the 1.0.1 GDS differ only in their
time stamps), each with its own output folder, as ``signoff run
signoff/NAME.toml --only drc --seed N -j 4 --out FOLDER``, beside the other
work: seeds 1 to 10 on the partition (13 to 26 minutes each) and 1 to 5 on
the group (90 to 97 minutes each), more than the six and three first planned,
while the machine had cores to spare. All passed. ``signoff/drc_coverage.py``
places each window that a run wrote on the die's grid and counts them in
union (five own-check test cases, four of them failing inputs); the tables
below (``runs/excerpts/drc_coverage_*.txt``) come from ``signoff/drc_coverage.py
--level NAME --run LABEL:SEED:FOLDER ...`` with the runs in the order shown, a
release run's folder being its ``build/signoff/NAME``. No run found a marker
outside the stock classes ("markers" counts the others; each run also noted
12,000 to 367,000 stock markers, which sign-off does not judge). The release
1.0.1 runs drew the same windows as 1.0's, as the same seed should.

::

    DRC windows of subcarrier_eq: 121 windows of the die, its sides cut into parts of at most 10 um
    Generated by signoff/drc_coverage.py from each run's drc/window*.gds and report.json.

    run                          seed   drc markers windows  new union
    release-1.0                     0  pass       0      36   36    36
    review                          1  pass       0      36   24    60
    review                          2  pass       0      36   13    73
    review                          3  pass       0      36   10    83
    review                          4  pass       0      36    8    91
    review                          5  pass       0      36    4    95
    review                          6  pass       0      36    3    98
    review                          7  pass       0      36    5   103
    review                          8  pass       0      36    1   104
    review                          9  pass       0      36    2   106
    review                         10  pass       0      36    1   107
    release-1.0.1                   0  pass       0      36    0   107

    union: 107 of 121 windows (88.4%)

::

    DRC windows of eq_group: 1152 windows of the die, its sides cut into parts of at most 10 um
    Generated by signoff/drc_coverage.py from each run's drc/window*.gds and report.json.

    run                          seed   drc markers windows  new union
    release-1.0                     0  pass       0     231  231   231
    review                          1  pass       0     231  120   351
    review                          2  pass       0     231  102   453
    review                          3  pass       0     231   76   529
    review                          4  pass       0     231   79   608
    review                          5  pass       0     231   65   673
    release-1.0.1                   0  pass       0     231    0   673

    union: 673 of 1152 windows (58.4%)

Open and noticed
----------------

- DRC has still not covered either die whole: 107 of the partition's 121 windows and 673 of the group's 1,152 have been checked. Sign-off's
  windows are drawn at random, so further seeds add fewer new windows each.
- The hand-off SPEF is the router's extraction. At the group it reads hold up
  to 7.6 ps more optimistic than sign-off's extraction on sign-off's worst
  hold path, so the integration notes ask for 8 ps of extra hold margin when
  the group is timed on it. Shipping sign-off's extraction instead would need
  the open extractor in the flow, which the router's extraction was not seen
  to fail at.
- The timer's last picosecond against sign-off, and the 19.9 ps of sign-off's
  worst group hold path on the hand-off SPEF, come from scratch OpenSTA
  sessions that no make target runs.
- The group's DRC windows over a partition hold only the top's shapes there;
  the partition inside is checked by the partition's own runs.
- The partition keeps 6.9 ps of hold at FF on a scan hop, and three control
  mutants of the LS solver survive unproved, as in 1.0.
- The hand-off timing views still leave out the ``-through``/``-to`` bounds on
  the ``clk``/``clk_reg`` crossings, as in 1.0.
- Reproducibility was shown on this machine, at the flow's fixed thread counts
  (4 for the stages, 8 for detailed routing).
