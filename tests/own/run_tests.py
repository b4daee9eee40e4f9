#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
SUPPLY = 0.63
results = []


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def expect(name, command, passes, message=None):
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = run.stdout + run.stderr
    good = (run.returncode == 0) == passes and (message is None or message in output)
    results.append(good)
    outcome = "passes" if run.returncode == 0 else "fails"
    last = output.strip().splitlines()[-1] if output.strip() else ""
    print(f"{'PASS' if good else 'FAIL'} {name}: {outcome}: {last}")


# SRAM POWER VIEWS

def test_macro_views(folder):
    os.makedirs(folder, exist_ok=True)
    source = f"{PLATFORM}/lib/NLDM/fakeregfile_32x46.lib"
    expect("macro view from the kit", ["python3", "flow/macro_power_views.py", source, f"{folder}/good.lib"], True)
    with open(f"{folder}/good.lib") as handle:
        text = handle.read()
    results.append("1.345" not in text and "cell_leakage_power : 0;" in text)
    print(f"{'PASS' if results[-1] else 'FAIL'} macro view has no energy or leakage left")

    with open(source) as handle:
        lines = handle.read().splitlines(keepends=True)
    split = 'values ("1.345, \\\n 1.345")'
    write(f"{folder}/split_table.lib", "".join(line.replace('values ("1.345, 1.345")', split) for line in lines))
    expect("macro view, table over two lines", ["python3", "flow/macro_power_views.py", f"{folder}/split_table.lib",
                                                f"{folder}/out.lib"], False, "not on one line")
    expect("macro view, missing file", ["python3", "flow/macro_power_views.py", f"{folder}/none.lib",
                                        f"{folder}/out.lib"], False, "FAIL")


# IR AT EACH PLACEMENT
# A partition 100 um square placed in two rows of four, the north row mirrored. Its own map has one hot cell at
# (10, 90), which the mirror brings next to the spine in the north row.

PLACED = {f"u_sc{index}": ((10 + 110 * (index % 4)) * 1000, (0 if index < 4 else 130) * 1000,
                           "N" if index < 4 else "FS") for index in range(8)}


def def_file(die, components):
    lines = ["VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    for row in range(0, die[1] - 270, 270):
        lines.append(f"ROW row_{row} asap7sc7p5t 0 {row} N DO {die[0] // 54} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def voltage_file(rows, rail):
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    for name, x, y, drop in rows:
        volts = SUPPLY - drop if rail == "VDD" else drop
        lines.append(f"{name},{rail},M1,{x:.4f},{y:.4f},{volts:.6f}")
    return "\n".join(lines) + "\n"


def ir_case(folder, top_pins, partition_drop=0.003, report_drop_mv=None, sections=("power", "ir")):
    partition_rows = [("cell_a", 50.0, 50.0, 0.001), ("cell_hot", 10.0, 90.0, partition_drop)]
    top_rows = [("top_flop", 5.0, 120.0, 0.002)] + top_pins
    for level, rows in (("eq_group", top_rows), ("subcarrier_eq", partition_rows)):
        worst = max(row[3] for row in rows) * 1000.0
        figures = {"ir_drop_mv": report_drop_mv if report_drop_mv and level == "subcarrier_eq" else worst,
                   "power_mw": 10.0}
        write(f"{folder}/{level}/report.json", json.dumps({"figures": figures,
                                                           "checks": {section: {} for section in sections}}))
        for rail in ("VDD", "VSS"):
            write(f"{folder}/{level}/ir/{rail}.voltage.csv", voltage_file(rows, rail))
    placed = [(name, "subcarrier_eq", x, y, orient) for name, (x, y, orient) in PLACED.items()]
    write(f"{folder}/eq_group/layout/final.def", def_file((450000, 230000), placed))
    write(f"{folder}/subcarrier_eq/layout/final.def", def_file((100000, 100000), []))


def ir_command(folder):
    return ["python3", "signoff/ir_placements.py", "--top", f"{folder}/eq_group", "--partition",
            f"{folder}/subcarrier_eq", "--top-def", f"{folder}/eq_group/layout/final.def", "--partition-def",
            f"{folder}/subcarrier_eq/layout/final.def", "--corner", "SS", "--supply", str(SUPPLY),
            "--report", f"{folder}/ir.rpt"]


def test_ir(folder):
    one_pin = [(name, 0.0, 0.0, 0.004) for name in PLACED]
    ir_case(f"{folder}/good", one_pin)
    expect("IR, one pin voltage a placement", ir_command(f"{folder}/good"), True, "PASS")

    # Pin nodes along both edges of each placement, 10 mV at the west end of the spine edge and 1 mV elsewhere. The
    # hot cell lies at the west end of the spine edge, so it takes the 10 mV node: 1.25 x (10 + 6) = 20 mV, over the
    # limit. Were the north row not mirrored, its hot cell would take a 1 mV node of the far edge and pass.
    map_pins = []
    for name, (x, y, orient) in PLACED.items():
        spine = y / 1000.0 + (100.0 if orient == "N" else 0.0)
        far = y / 1000.0 + (0.0 if orient == "N" else 100.0)
        map_pins.append((name, x / 1000.0 + 5.0, spine, 0.010))
        map_pins += [(name, x / 1000.0 + offset, spine, 0.001) for offset in (30.0, 60.0, 95.0)]
        map_pins += [(name, x / 1000.0 + offset, far, 0.001) for offset in (5.0, 50.0, 95.0)]
    ir_case(f"{folder}/map_over", map_pins, partition_drop=0.006)
    expect("IR, spatial map over the limit", ir_command(f"{folder}/map_over"), False, "u_sc4 VDD 20.00 mV")

    # The 10 mV node moved 75 um east, away from the hot cell: 1.25 x (1 + 6), within.
    moved = [(name, x + 75.0 if drop == 0.010 else x, y, drop) for name, x, y, drop in map_pins]
    ir_case(f"{folder}/map_good", moved, partition_drop=0.006)
    expect("IR, spatial map within the limit", ir_command(f"{folder}/map_good"), True, "PASS")

    ir_case(f"{folder}/over", one_pin, partition_drop=0.012)
    expect("IR, placement over the limit", ir_command(f"{folder}/over"), False, "over 18.90 mV")

    ir_case(f"{folder}/missing_placement", [(name, 0.0, 0.0, 0.004) for name in PLACED if name != "u_sc5"])
    expect("IR, a placement without a pin", ir_command(f"{folder}/missing_placement"), False, "no VDD pin of u_sc5")

    ir_case(f"{folder}/no_section", one_pin, sections=("power",))
    expect("IR, report without an ir section", ir_command(f"{folder}/no_section"), False, "no ir check")

    ir_case(f"{folder}/other_run", one_pin, report_drop_mv=5.0)
    expect("IR, voltages of another run", ir_command(f"{folder}/other_run"), False, "its report")

    ir_case(f"{folder}/unparsed", one_pin)
    with open(f"{folder}/unparsed/subcarrier_eq/ir/VSS.voltage.csv", "a") as handle:
        handle.write("cell_b,VSS,M1,12.0,oops,0.001\n")
    expect("IR, unparsed line", ir_command(f"{folder}/unparsed"), False, "not a number")

    ir_case(f"{folder}/missing", one_pin)
    os.remove(f"{folder}/missing/eq_group/ir/VSS.voltage.csv")
    expect("IR, missing voltage file", ir_command(f"{folder}/missing"), False, "No such file")


# UTILIZATION, CHANNELS AND THRESHOLD VOLTAGES
# A partition of 100 um with 5,300 um2 of cells in 53 cells and one SRAM, in a group with 10 um channels.

LEF = """MACRO BIG_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 10 BY 10 ;
END BIG_ASAP7_75t_SL
MACRO BIG_ASAP7_75t_R
  SIZE 10 BY 10 ;
  CLASS CORE ;
END BIG_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO fakeram7_128x64
  SIZE 10 BY 10 ;
  CLASS BLOCK ;
END fakeram7_128x64
MACRO fakeregfile_64x64
  SIZE 1 BY 1 ;
  CLASS BLOCK ;
END fakeregfile_64x64
MACRO fakeregfile_32x46
  SIZE 1 BY 1 ;
  CLASS BLOCK ;
END fakeregfile_32x46
MACRO subcarrier_eq
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
END subcarrier_eq
"""


def netlist(module, instances):
    lines = [f"module {module} (clk);", " input clk;", " wire n1;"]
    lines += [f" {master} {name} (.A(clk),\n    .Y(n1));" for name, master in instances]
    lines += ["endmodule", ""]
    return "\n".join(lines)


def layout_case(folder, channel=10, slvt=10, statement=None, final_side=100000, count=52):
    cells = [(f"c{index}", "BIG_ASAP7_75t_SL" if index < slvt else "BIG_ASAP7_75t_R") for index in range(count)]
    macros = [("u_window", "fakeram7_128x64"), ("u_corr", "fakeregfile_64x64"), ("u_taps", "fakeregfile_32x46")]
    write(f"{folder}/cells.lef", LEF)
    components = [(name, master, 0, 0, "N") for name, master in cells + macros]
    components.append(("tap0", "TAPCELL_ASAP7_75t_L", 0, 0, "N"))
    write(f"{folder}/partition.def", def_file((100000, 100000), components))
    write(f"{folder}/partition_final.def", def_file((final_side, final_side), components))
    placed = [(name, "subcarrier_eq", (20 + (100 + channel) * (index % 4)) * 1000,
               (0 if index < 4 else 130) * 1000, "N" if index < 4 else "FS") for index, name in enumerate(PLACED)]
    placed.append(("t0", "BIG_ASAP7_75t_R", 0, 0, "N"))
    write(f"{folder}/top.def", def_file(((40 + 400 + 3 * channel) * 1000, 230040), placed))
    partition = netlist("subcarrier_eq", cells + macros)
    if statement:
        partition = partition.replace("endmodule", statement + "\nendmodule")
    write(f"{folder}/partition.v", partition)
    top = [(name, "subcarrier_eq") for name in PLACED] + [("t0", "BIG_ASAP7_75t_R")]
    write(f"{folder}/top.v", netlist("eq_group", top))


def layout_command(folder):
    return ["python3", "signoff/layout_figures.py", "--lef", f"{folder}/cells.lef",
            "--partition-start", f"{folder}/partition.def", "--partition-final", f"{folder}/partition_final.def",
            "--top-final", f"{folder}/top.def", "--partition-netlist", f"{folder}/partition.v",
            "--top-netlist", f"{folder}/top.v", "--report", f"{folder}/layout.rpt"]


def test_layout(folder):
    layout_case(f"{folder}/good")
    expect("layout, 54% with 10 um channels", layout_command(f"{folder}/good"), True, "PASS")
    layout_case(f"{folder}/grown", count=55)
    expect("layout, netlist grown to 56% of the fixed core", layout_command(f"{folder}/grown"), False,
           "no longer fits")
    layout_case(f"{folder}/wide_channel", channel=13)
    expect("layout, 13 um channel", layout_command(f"{folder}/wide_channel"), False, "channel u_sc0 to u_sc1")
    layout_case(f"{folder}/slvt", slvt=20)
    expect("layout, SLVT at 38%", layout_command(f"{folder}/slvt"), False, "SLVT share")
    layout_case(f"{folder}/unparsed", statement=" always @(posedge clk) n1 <= 1;")
    expect("layout, unparsed netlist statement", layout_command(f"{folder}/unparsed"), False, "not understood")
    layout_case(f"{folder}/outline", final_side=101000)
    expect("layout, final outline not the floorplan's", layout_command(f"{folder}/outline"), False, "not its floorplan")
    layout_case(f"{folder}/missing")
    os.remove(f"{folder}/missing/top.def")
    expect("layout, missing top DEF", layout_command(f"{folder}/missing"), False, "No such file")


# FLAT TIMING
# Only the failure on a missing input is tested here, through the make target that runs the check, since a session
# needs the routed netlists of both levels.

def test_flat(folder):
    os.makedirs(folder, exist_ok=True)
    run = subprocess.run(["make", "--no-print-directory", "own-flat-func.SS", f"SIGNOFF_OUT={folder}/none",
                          f"OWN_BUILD={folder}"], cwd=ROOT, capture_output=True, text=True)
    good = run.returncode != 0 and "missing input" in run.stdout + run.stderr
    results.append(good)
    print(f"{'PASS' if good else 'FAIL'} flat timing, missing netlist: exit {run.returncode}")


# STAND-ALONE TIMING OF THE HAND-OFF
# The sessions' logs and results are written here as the sessions would write them, so that only the check runs.

HANDOFF_VIEWS = ["eq_group.v", "eq_group_SS.spef", "eq_group_func.sdc", "eq_group_SS.lib",
                 "subcarrier_eq/subcarrier_eq.v", "subcarrier_eq/subcarrier_eq_SS.lib",
                 "subcarrier_eq/subcarrier_eq_SS.spef", "subcarrier_eq/subcarrier_eq_func.sdc", "eq_group.gds"]
HANDOFF_SESSIONS = {"subcarrier_eq.func.SS": ["subcarrier_eq/subcarrier_eq.v", "subcarrier_eq/subcarrier_eq_SS.spef",
                                              "subcarrier_eq/subcarrier_eq_func.sdc"],
                    "eq_group.func.SS": ["subcarrier_eq/subcarrier_eq_SS.lib", "eq_group.v", "eq_group_SS.spef",
                                         "eq_group_func.sdc", "eq_group_SS.lib"]}


def handoff_case(folder, drop_view=None, drop_read=None, extra_line=None, outside=False, drop_session=None):
    manifest = ["commit 0123456789abcdef", "", f"{'bytes':>12}  {'sha256':64}  file"]
    for view in HANDOFF_VIEWS:
        if view != drop_view:
            write(f"{folder}/handoff/{view}", "x\n")
        manifest.append(f"{2:12d}  {'0' * 64}  {view}")
    write(f"{folder}/handoff/MANIFEST.txt", "\n".join(manifest) + "\n")
    for session, reads in HANDOFF_SESSIONS.items():
        if session == drop_session:
            continue
        level, mode, corner = session.split(".")
        lines = [f"handoff-timing: reads {folder}/handoff/{view}" for view in reads if view != drop_read]
        if outside and level == "eq_group":
            write(f"{folder}/elsewhere/eq_group.sdc", "x\n")
            lines.append(f"handoff-timing: reads {folder}/elsewhere/eq_group.sdc")
        if extra_line and level == "eq_group":
            lines.append(extra_line)
        lines.append(f"handoff-timing: {level} {mode} {corner} setup 10.0 ps hold 5.0 ps")
        write(f"{folder}/sessions/{session}.log", "\n".join(lines) + "\n")
        write(f"{folder}/sessions/{session}.txt", f"{level} {mode} {corner} setup_ps 10.0 hold_ps 5.0\n")


def handoff_command(folder):
    return ["python3", "flow/handoff_timing_check.py", "--handoff", f"{folder}/handoff", "--sessions",
            f"{folder}/sessions", "--names", *HANDOFF_SESSIONS, "--signoff",
            f"{folder}/signoff", "--report", f"{folder}/summary.txt"]


def test_handoff_timing(folder):
    handoff_case(f"{folder}/good")
    expect("hand-off timing, every view read", handoff_command(f"{folder}/good"), True, "PASS")
    handoff_case(f"{folder}/missing_view", drop_view="subcarrier_eq/subcarrier_eq_func.sdc")
    expect("hand-off timing, missing view", handoff_command(f"{folder}/missing_view"), False, "missing view")
    handoff_case(f"{folder}/unread", drop_read="eq_group_SS.lib")
    expect("hand-off timing, unread view", handoff_command(f"{folder}/unread"), False, "no session read")
    handoff_case(f"{folder}/outside", outside=True)
    expect("hand-off timing, file from elsewhere", handoff_command(f"{folder}/outside"), False,
           "outside the hand-off folder")
    handoff_case(f"{folder}/warning", extra_line="Warning 2: eq_group_func.sdc line 4, port 'x' not found.")
    expect("hand-off timing, warning in a session", handoff_command(f"{folder}/warning"), False, "Warning 2")
    handoff_case(f"{folder}/bracketed", extra_line="[WARNING STA-0001] eq_group_SS.spef line 9, net n1 not found.")
    expect("hand-off timing, bracketed warning in a session", handoff_command(f"{folder}/bracketed"), False,
           "STA-0001")
    handoff_case(f"{folder}/no_session", drop_session="eq_group.func.SS")
    expect("hand-off timing, session not run", handoff_command(f"{folder}/no_session"), False, "did not run")


# DRC WINDOW COVERAGE
# Window files drawn here: the die's outline on 235/0 and a few V1 vias in the window's grid cell.

KLAYOUT_PYTHON = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")

DRAW_WINDOW = """
import sys
import klayout.db as db
path, x, y, vias = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), int(sys.argv[4])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("test")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 103.14, 103.14))
for index in range(vias):
    top.shapes(layout.layer(21, 0)).insert(db.DBox(x + index, y + index, x + index + 0.072, y + index + 0.072))
layout.write(path)
"""


def drc_run(folder, windows, ran=None, drc=True):
    os.makedirs(f"{folder}/drc", exist_ok=True)
    for index, (x, y, vias) in enumerate(windows):
        subprocess.run([KLAYOUT_PYTHON, "-c", DRAW_WINDOW, f"{folder}/drc/window{index}.gds", str(x), str(y),
                        str(vias)], check=True)
    checks = {}
    if drc:
        checks["drc"] = {"status": "pass", "figures": {"drc_violations": {"value": 0}},
                         "notes": [f"the deck ran on {len(windows) if ran is None else ran} of the die's 121 windows;"
                                   " --seed draws others"]}
    write(f"{folder}/report.json", json.dumps({"checks": checks}))


def coverage_command(folder, runs, region=None, boxes=None):
    return [KLAYOUT_PYTHON, "signoff/drc_coverage.py", "--level", "test",
            *[f"--run={label}:{index}:{folder}/{label}" for index, label in enumerate(runs)],
            "--out", f"{folder}/coverage.txt", *([f"--region={region}"] if region else []),
            *([f"--boxes={boxes}"] if boxes else [])]


def test_drc_coverage(folder):
    # Cells of 103.14 / 11 = 9.376 um: (10, 85) lies in cell (1, 9), (20, 10) in (2, 1), (50, 50) in (5, 5).
    drc_run(f"{folder}/good/a", [(10.0, 85.0, 3), (20.0, 10.0, 3)])
    drc_run(f"{folder}/good/b", [(20.0, 10.0, 2), (50.0, 50.0, 3)])
    expect("DRC coverage, two runs", coverage_command(f"{folder}/good", ["a", "b"]), True, "union: 3 of 121")
    # 15 to 25 um in x and 5 to 15 in y overlap cells 1 and 2 by 0 and 1: (2, 1) was checked.
    expect("DRC coverage, region", coverage_command(f"{folder}/good", ["a", "b"], "15,5,25,15"), True,
           "1 of its 4 windows")
    expect("DRC coverage, region off the die", coverage_command(f"{folder}/good", ["a", "b"], "100,100,120,120"),
           False, "not inside the die")
    # Boxes: c0 lies in the checked cell (2, 1); c1 spans (5, 5) and (6, 5), of which only (5, 5) was checked.
    write(f"{folder}/good/boxes.txt", "# cluster x0 y0 x1 y1\nc0 19.5 10.0 21.0 11.0\nc1 51.0 50.0 57.0 51.0\n")
    expect("DRC coverage, boxes", coverage_command(f"{folder}/good", ["a", "b"], boxes=f"{folder}/good/boxes.txt"),
           True, "c1           NOT reached")
    expect("DRC coverage, boxes counted", coverage_command(f"{folder}/good", ["a", "b"],
                                                           boxes=f"{folder}/good/boxes.txt"), True, "1 of 2 reached")
    write(f"{folder}/good/boxes_off.txt", "c0 100.0 100.0 110.0 110.0\n")
    expect("DRC coverage, box off the die", coverage_command(f"{folder}/good", ["a", "b"],
                                                             boxes=f"{folder}/good/boxes_off.txt"), False,
           "not inside the die")
    write(f"{folder}/good/boxes_bad.txt", "c0 1.0 2.0 3.0\n")
    expect("DRC coverage, unreadable box", coverage_command(f"{folder}/good", ["a", "b"],
                                                            boxes=f"{folder}/good/boxes_bad.txt"), False,
           "not NAME X0 Y0 X1 Y1")
    drc_run(f"{folder}/no_vias/a", [(10.0, 85.0, 0)])
    expect("DRC coverage, window without vias", coverage_command(f"{folder}/no_vias", ["a"]), False, "no via")
    drc_run(f"{folder}/spread/a", [(10.0, 85.0, 12)])
    expect("DRC coverage, vias over two cells", coverage_command(f"{folder}/spread", ["a"]), False,
           "fit no one window")
    drc_run(f"{folder}/count/a", [(10.0, 85.0, 3)], ran=36)
    expect("DRC coverage, fewer windows than the run says", coverage_command(f"{folder}/count", ["a"]), False,
           "the run says 36")
    drc_run(f"{folder}/no_check/a", [(10.0, 85.0, 3)], drc=False)
    expect("DRC coverage, report without drc", coverage_command(f"{folder}/no_check", ["a"]), False, "no drc check")


def main():
    folder = os.path.abspath(sys.argv[1])
    shutil.rmtree(folder, ignore_errors=True)
    test_macro_views(f"{folder}/macro_views")
    test_ir(f"{folder}/ir")
    test_layout(f"{folder}/layout")
    test_flat(f"{folder}/flat")
    test_handoff_timing(f"{folder}/handoff_timing")
    test_drc_coverage(f"{folder}/drc_coverage")
    print(f"own checks: {results.count(True)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
