run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_or_note
trial-taps2,subcarrier_eq,place,-80.8,-125,,,,4455,trial synthesis; three-multiplier solver lane
trial-taps3,subcarrier_eq,place,-22.8,-35,,,,5157,trial synthesis; three-multiplier solver lane
trial-taps4,subcarrier_eq,place,-69.6,-3038,,,,6626,trial synthesis; three-multiplier solver lane
place-1,subcarrier_eq,place,-22.6,-81,,,,5624,scan stitched by location; 55.2% after legalization
place-1,eq_group,place,-151.2,-856,-7.1,,,1278,partition abstract from its placement; reset bypass path in func
place-2,eq_group,place,-81.6,-274,,,,1243,routed partition views (103.14 um side); reset bypass bound set by mode
cts-1,eq_group,cts,42.7,0,6.9,,,1244,trunk and H-tree placed by script; top registers balanced to the partitions with 15 delay buffers
groute-1,eq_group,groute,37.0,0,20.0,0,,1866,625 nets across the busiest spine cut; 6959 buffers from repair of nets into and over the partitions
route-1,eq_group,route,115.9,0,2.8,0,0,1866,router's own extraction; 701654 fillers
signoff-partial-1,eq_group,signoff,-21.3,-44,12.7,,0,1839,timing crossings structure and layout groups; shift reset bound and scan_en slew missed
signoff-partial-2,eq_group,signoff,65.8,0,16.2,,0,1866,15 checks of timing crossings structure and layout pass
route-1,subcarrier_eq,final,28.8,0,7.3,0,0,5865,TAPS = 3 netlist before the solver rework; sign-off timing and layout groups: port_buffers failed on 6 inputs
route-2,subcarrier_eq,final,32.6,0,5.7,0,0,5084,TAPS = 2; input port buffers; whole sign-off 1: structure and test-enable slew failed; bench checks failed
cts-3,subcarrier_eq,cts,17.7,0,6.2,,,5051,tree 177 to 192 ps with 15 ps skew; SRAM clock pins on leaf nets; test-enable buffers; 516 hold buffers
groute-3,subcarrier_eq,groute,19.1,0,6.9,0,,5087,no layer adjustment: 12 to 21% per layer and tightest gcell 86%; 614 hold buffers
route-3,subcarrier_eq,final,34.9,0,6.8,0,0,5087,whole sign-off 2: 26 checks pass; gatesim fails on reset from random starts (signoff/pending)
dft-1,both,final,,,,,,,scan shift through all 4 partition and 9 group chains; BIST clean and planted; four-state: 0 unknown
signoff-1,eq_group,signoff,65.8,0,16.2,,0,1866,whole run: 27 pass; gatesim from random starts and levels fail; IR 5.6 mV (0.89%); power 134.7 mW
own-1,both,signoff,,,,,,,per-placement IR at 1.25 x: worst 8.89 mV VDD u_sc0 and 10.28 mV VSS u_sc7 against 18.9 mV; channels 4.86 um; SLVT 13.1%
flat-1,both,signoff,-490.1,-804239,20.6,,,,func SS flat: clk group +34.9 ps; the failing paths run from rst_n through the reset bypass, whose bound names a pin a flat netlist lacks; insertion 449.5 ps, skew 95.8 ps
signoff-3,subcarrier_eq,signoff,34.9,0,6.8,0,0,5087,second pass from an empty build folder after the last RTL change: SIGNOFF PASS (27 pass); runs/rtl_freeze.rst
gatesim-1,eq_group,signoff,,,,,,,--only gatesim on the second-pass layout: 22 of 22 items (88 runs) pass
signoff-2,eq_group,signoff,65.8,0,16.2,0,0,1866,whole run: SIGNOFF PASS (29 pass; levels and gatesim among them); IR 5.63 mV (0.89%); power 134.7 mW
flat-2,both,signoff,30.9,0,6.8,,,,four sessions pass: func SS +30.9/+20.6 ps; func FF +272.6/+6.8 ps; insertion 449.3 ps; skew 95.8 ps
own-2,both,signoff,,,,,,,per-placement IR worst 8.89 mV VDD u_sc0 and 10.28 mV VSS u_sc7 against 18.9 mV; layout figures as own-1
dft-2,both,final,,,,,,,make dft on the final databases (the default now): every chain shifts clean; BIST clean then planted; four-state 0 unknown
mutants-2,both,bench,,,,,,,--only bench and mutants on the bench with the restart check: partition 28/30 and 17/20 (take_first caught); group 26/30 and 17/20; gatesim 22/22; coverage 99.0%/98.9%
record-1,subcarrier_eq,signoff,23.1,0,6.9,,,5088,--only runs with --record at 7eb8a93 on the closure rebuild: the partition's figures written to the record (power 16.76 mW over the sustained window)
record-1,eq_group,signoff,82.5,0,12.3,0,,1343,--only runs with --record at 7eb8a93 and 799669c: the group's figures written to the record (power 142.86 mW with each partition at its own run's 16.76 mW)
release-1,subcarrier_eq,signoff,23.1,0,6.9,0,0,5088,release run at 799669c in a fresh clone from an empty build folder: SIGNOFF PASS with --release (29 pass; record 21 of 21); IR 3.16 mV (0.50%); power 16.76 mW; 63 min
release-1,eq_group,signoff,82.5,0,12.3,0,0,1343,release run at b7a4a83 in the same clone: SIGNOFF PASS with --release (30 pass; levels and record 23 of 23); IR 6.06 mV (0.96%); power 142.86 mW; 92 min
flat-3,both,signoff,21.5,0,6.9,,,,four sessions pass on the release runs: func SS +21.5/+21.0 ps; func FF +290.5/+6.9 ps; insertion 439.4 ps; skew 80.7 ps (40.9 ps without derates)
own-3,both,signoff,,,,,,,per-placement IR worst 8.92 mV VDD u_sc0 and 10.54 mV VSS u_sc7 against 18.9 mV; starting utilization 53.8%; channels 4.86 um; SLVT 12.1%/11.8%
dft-3,both,final,,,,,,,make dft on the release build: every chain shifts clean; BIST clean then planted; four-state 0 unknown; make handoff 21 views at b7a4a83
release-2,subcarrier_eq,signoff,23.1,0,6.9,0,0,5088,release 1.0.1 run at 3baae1b in a fresh clone from an empty build folder: SIGNOFF PASS with --release (29 pass; record 21 of 21); every figure as in release 1.0; 42 min
release-2,eq_group,signoff,82.5,0,12.3,0,0,1343,release 1.0.1 run in the same make: SIGNOFF PASS with --release (30 pass; levels and record 23 of 23); every figure as in release 1.0; 75 min; whole make 2 h 3 min
flat-4,both,signoff,21.5,0,6.9,,,,four sessions pass on the release 1.0.1 runs as on 1.0; clock table with clk_reg rows: 144.5/171.3/158.8 ps at SS and 81.7/97.3/89.8 ps at FF
own-4,both,signoff,,,,,,,release 1.0.1: per-placement IR, layout figures and skew by part pass with the figures of 1.0
dft-4,both,final,,,,,,,make dft on the release 1.0.1 build: every chain shifts clean; BIST; four-state; all pass
handoff-2,both,final,,,,,,,release 1.0.1: make handoff 22 views at 3baae1b (clean); handoff-timing 12 sessions pass (within 4.6 ps of sign-off at the partition and 10.7 ps at the group); with sign-off's extraction within 1.1 ps
eco-1,subcarrier_eq,eco,23.1,0,6.9,0,0,5102,release 1.1 ECO stage at 331c880: 28 cones (297 cells) copied, 174 swept, 316 added; detailed route 0 violations; sign-off (all but bench/power/drc) pass; group electrical failed: scan_en pin slew 331 ps against 275 (new flops on the port net)
record-1,subcarrier_eq,signoff,23.1,0,6.9,0,0,5102,release 1.1 partition --record at 331c880 (ECO before the scan-enable fix): SIGNOFF PASS 29; 19 figures recorded; 50 min
record-2,eq_group,signoff,82.1,0,12.3,0,,1343,release 1.1 group --record in two runs (all checks but DRC; then power ir levels): electrical FAIL (scan_en slew, fixed in eco-2); 21 figures recorded; power 143.15 mW
eco-2,subcarrier_eq,eco,23.1,0,6.9,0,0,5102,release 1.1 ECO stage at 7659efc: scan enable from a buffer of its own; 317 added, 174 removed, 0 moved, 885 nets rerouted; partition frozen/slack/electrical/clocks pass; group electrical and slack pass (82.2/12.3 ps)
release-3,subcarrier_eq,signoff,23.1,0,6.9,0,0,5102,release 1.1 run at 6227e63: SIGNOFF PASS with --release (30 pass; frozen; goals 317 added/174 removed/0 moved/885 rerouted; record 21/21); 33 min
release-4,eq_group,signoff,82.2,0,12.3,0,0,1343,release 1.1 run in the same make: SIGNOFF PASS with --release (31 pass; frozen; levels; record 23/23); 54 min; whole make 1 h 38 min (exit 2: group scan shift rule and a stamp race in the checks)
flat-5,both,signoff,21.7,0,6.9,,,,release 1.1: four flat sessions pass; insertion 439.4 ps SS; skew 80.8 ps (41.0 without derates)
own-5,both,signoff,,,,,,,release 1.1: per-placement IR (worst 8.93 VDD / 10.70 VSS mV), layout figures (SLVT 12.1%/11.7%), skew by part, eco-except-check and equivalence of the ECO netlist to the patched RTL pass
dft-5,both,final,,,,,,,release 1.1 make: partition scan shift, BIST, four-state pass; group scan shift not run (rule fault), run after the fix in a fresh clone
handoff-3,both,final,,,,,,,release 1.1: make eco-handoff 22 views (SPEF per corner from sign-off); eco-handoff-timing 12 sessions pass within 1.6 ps of sign-off
dft-6,both,final,,,,,,,release 1.1: make -j2 eco-dft in a fresh clone of b556f81 (rule fixed): scan shift of both levels (group chains 6104/6100/83), BIST, four-state all pass; 12 min
spare-1,subcarrier_eq,spare,,,,0,0,5140,release 1.2 spare stage at 5ada36f: 16 clusters (272 cells) in free sites; 32 tie nets on M2-M3 (235 um; 1236 vias); router 0 violations; no other net changed; early subset (structure constrained clocks equiv frozen): frozen clock_tree failed on the 32 spare flops until they were excepted
spare-2,eq_group,spare,,,,0,0,1395,release 1.2 spare stage at 5ada36f: 22 clusters (374 cells); 44 tie nets on M2-M3 (217 um; 1530 vias); router 0 violations; no other net changed; early subset passes
record-3,subcarrier_eq_spare,signoff,23.1,0,6.9,0,0,5140,release 1.2 partition --record at 5ada36f's stage (same GDS as the release build): all checks pass but goals (nets_rerouted 32 against the plan's 0; goals now the tie-net counts); 19 figures; 39 min
record-4,eq_group_spare,signoff,82.2,0,12.3,0,0,1395,release 1.2 group --record on the same build: all checks pass but levels (the partition's record run had failed goals); power 143.23 mW; IR VDD 0.684% VSS 0.964%; 21 figures; 57 min
release-5,subcarrier_eq_spare,signoff,23.1,0,6.9,0,0,5140,release 1.2 run at bb2bbdd: SIGNOFF PASS with --release (30 pass; frozen with the 32 spare flops excepted; goals 272 added/0 moved/0 removed/0 resized/32 tie nets; record 21/21); IR 0.502%; power 16.80 mW
release-6,eq_group_spare,signoff,82.2,0,12.3,0,0,1395,release 1.2 run in the same make: SIGNOFF PASS with --release (31 pass; frozen; levels; goals 374 added/44 tie nets; record 23/23); IR 0.964%; power 143.23 mW; whole make 1 h 49 min exit 0
flat-6,both,signoff,21.7,0,6.9,,,,release 1.2 make: four flat sessions pass (func SS 21.7/21.0; func FF 290.5/6.9; shift SS 609.8/21.0; shift FF 784.8/6.9); insertion 439.5 ps SS; skew 80.8 ps (40.9 without derates)
own-6,both,signoff,,,,,,,release 1.2 make: spare check and its 8 broken copies; spare-except-check 32/44; equivalence of the spare partition netlist to the 1.1 RTL; per-placement IR (worst 8.93 VDD / 10.69 VSS mV); layout figures (SLVT 12.1/1.0/11.7%); skew by part; all pass
dft-7,both,final,,,,,,,release 1.2 make: scan shift of both levels, BIST, four-state RTL and netlist all pass
handoff-4,both,final,,,,,,,release 1.2 make: spare-handoff 24 views (spare lists of both levels) at bb2bbdd (clean); spare-handoff-timing 12 sessions pass within 1.0 ps of sign-off
metal-1,subcarrier_eq,metal,,,,0,0,5140,release 1.3 metal-only stage at 772b8e8: cluster spare_c10; 11 spares by the mapping; taps by logic function (least critical within 20 um); read term into the OAI31 input at +119.8 ps; 25 nets changed (11 new; 11 branches; 3 routed again); V5 and M6 unchanged; no cell changed; router's checks clean
record-5,subcarrier_eq_metal,signoff,23.1,0,6.9,0,0,5140,release 1.3 partition --record on the working build of the stage (GDS byte-identical to the release build's): layout checks pass; bench checks failed on the 1.1 bench (registers reads STATUS 0 after reset; 13 runs); workload figures equal the 1.3 bench's
record-6,eq_group_metal,signoff,82.2,0,12.3,0,0,1395,release 1.3 group --record on the same build: layout checks pass; bench checks and levels failed as above; power 143.33 mW; IR 0.965%
release-7,subcarrier_eq_metal,signoff,23.1,0,6.9,0,0,5140,release 1.3 run at 772b8e8: SIGNOFF PASS with --release (30 pass; frozen 2 excepted; goals 0 added/moved/removed/resized and 25 nets; record 21/21); power 16.82 mW; IR 0.502%
release-8,eq_group_metal,signoff,82.2,0,12.3,0,0,1395,release 1.3 run at 772b8e8: SIGNOFF PASS with --release (31 pass; frozen; levels; goals 0 added/removed/resized; record 23/23); power 143.33 mW; IR 0.965%; whole make 1 h 31 min exit 2 (metal-handoff-timing stopped on a rule fault; every other check passed)
own-7,both,signoff,,,,,,,release 1.3 make: metal spare check and its broken copy; GDS layer comparison (9 layers; all metal or via) and its 9 test cases; timing through the change; clock report; flat timing (func SS 21.7/21.0; func FF 291.2/6.9; shift SS 609.8/21.0; FF 784.8/6.9); per-placement IR (8.93/10.70 mV); layout figures; all pass
dft-8,both,final,,,,,,,release 1.3 make: scan shift of both levels with the grown chains; BIST; four-state RTL and netlist all pass
release-9,subcarrier_eq_metal,signoff,23.1,0,6.9,0,0,5140,second release 1.3 run at fb65d09 (fresh clone; empty build): SIGNOFF PASS with --release (30 pass; frozen 2 excepted; goals 25 nets; record 21/21); power 16.82 mW
release-10,eq_group_metal,signoff,82.2,0,12.3,0,0,1395,second release 1.3 run at fb65d09: SIGNOFF PASS with --release (31 pass; levels; record 23/23); power 143.33 mW; whole make 52 min exit 0
own-8,both,signoff,,,,,,,second release 1.3 make at fb65d09: spare check and GDS layer comparison with their tests; flat timing as release-8's run; per-placement IR; hand-off 24 views and 12 stand-alone sessions PASS
layout-14,both,route,84.9,0,14.1,0,0,,release 1.4 layout from the RTL at 6c27acf (partition then group; spare stage on both routed databases): router's estimate partition +10.8/+7.1 ps at final; group +83.9/+14.2 ps at route; 272 and 374 spare cells; 32 and 44 tie nets
first-14,subcarrier_eq,signoff,19.5,0,7.1,0,0,5074,release 1.4 first whole partition run (at ab19073): 28 pass; ir FAIL 0.758% (4.77 mV at the blind update's registers beside the tap SRAM; rails fed from one side past the last M5 pair); fixed by M5 pairs beside each macro halo (c06865e)
slack-14,eq_group,signoff,15.4,0,-10.9,,,,release 1.4 group --only slack after the partition's new grid: hold FAIL -10.9 ps reg_wdata[26] into its register (port net held against repair); fixed in 6c27acf
record-7,subcarrier_eq,signoff,20.6,0,7.0,0,0,5074,release 1.4 partition --record at c06865e on the working build: SIGNOFF PASS (29 pass; frozen; goals 272 added and 32 tie nets; IR 0.383%; power 16.76 mW; mutants 28/30 and 18/20)
record-8,eq_group,signoff,84.9,0,14.1,0,0,1415,release 1.4 group --record at 6c27acf on the working build: 28 pass; drc and lvs FAIL on a stale group GDS (not streamed again after the spare DEF changed; fixed in 740354e; drc and lvs then pass on the fresh GDS); IR 0.961%; power 142.97 mW; mutants 26/30 and 18/20
own-9,both,signoff,,,,,,,release 1.4 checks on the working build after the record runs: spare check and its 8 broken copies; flat timing (func SS 20.4/15.0; func FF 287.0/7.0; shift SS 448.8/15.0; shift FF 717.7/7.0); insertion 437.1 ps; skew 81.2 ps; per-placement IR worst 7.83 VDD (u_sc0) / 10.59 VSS (u_sc7) mV; SLVT 12.8/3.0/12.5%; DFT pass; hand-off 24 views and 12 sessions pass twice
release-11,subcarrier_eq,signoff,20.6,0,7.0,0,0,5074,release 1.4 run at 740354e (fresh clone; empty build): SIGNOFF PASS with --release (30 pass; frozen 32 excepted; goals 272 added and 32 tie nets; record 21/21); power 16.76 mW; IR 0.383%
release-12,eq_group,signoff,84.9,0,14.1,0,0,1415,release 1.4 run at 740354e: SIGNOFF PASS with --release (31 pass; frozen 44 excepted; levels; goals 374 added and 44 tie nets; record 23/23); power 142.97 mW; IR 0.961%; whole make 45 min exit 0
own-10,both,signoff,,,,,,,release 1.4 make at 740354e: spare check and its 8 broken copies; flat timing, insertion, skew, per-placement IR and layout figures as own-9; scan shift, BIST, four-state pass; hand-off 24 views; 12 stand-alone sessions pass on both extractions
