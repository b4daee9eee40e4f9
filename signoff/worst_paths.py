#!/usr/bin/env python3
import argparse
import datetime
import json
import os
import re
import shlex
import sys
import tempfile

SECTIONS = [
    ("setup", "func", "SS"),
    ("hold", "func", "FF"),
    ("setup", "shift", "SS"),
    ("hold", "shift", "FF"),
]
PATH_TYPE = {"setup": "max", "hold": "min"}
SRAM_CELL = re.compile(r"(fakeram7_|fakeregfile_)\w+")
PARTITION_INSTANCE = re.compile(r"u_sc\d+")
BUFFER_CELL = re.compile(r"(BUF|HB)\w*_ASAP7")
INVERTER_CELL = re.compile(r"INV\w*_ASAP7")
PIN_LINE = re.compile(r"^(?P<numbers>(?:\s+-?\d+(?:\.\d+)?)+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)\s*$")
VALUE_LINE = re.compile(r"^(?P<numbers>(?:\s+-?\d+\.\d+)+)\s+(?:[\^v]\s+)?(?P<text>[A-Za-z_].*?)\s*$")
SLACK_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
TIE_NS = 0.00005
EXCERPT_DATA_LINES = 32


class InputError(Exception):
    pass


# One line of a path: a pin with its cell, or a value with its label.
class Line:
    def __init__(self, text, number):
        self.text = text
        self.number = number
        self.pin = self.cell = self.label = None
        self.driver = False
        self.time = self.delay = None
        match = PIN_LINE.match(text) or VALUE_LINE.match(text)
        if not match:
            return
        numbers = [float(number) for number in match.group("numbers").split()]
        self.time = numbers[-1]
        self.delay = numbers[-2] if len(numbers) > 1 else None
        if "pin" in match.groupdict():
            self.pin = match.group("pin")
            self.cell = match.group("cell")
            self.driver = len(numbers) >= 4
        else:
            self.label = match.group("text")

    def instance(self):
        return self.pin.rsplit("/", 1)[0] if "/" in self.pin else None


class Path:
    pass


def read_header(lines, index, key, path, where):
    if index >= len(lines) or not lines[index].startswith(key + ": "):
        raise InputError(f"{path}:{where}: no '{key}:' line")
    rest = lines[index][len(key) + 2:].strip()
    name, _, description = rest.partition(" ")
    index += 1
    if not description and index < len(lines) and lines[index].strip().startswith("("):
        description = lines[index].strip()
        index += 1
    return name, description.strip("() "), index


def parse_path(path, lines, first):
    result = Path()
    result.start, result.start_kind, index = read_header(lines, first, "Startpoint", path, first + 1)
    result.end, result.end_kind, index = read_header(lines, index, "Endpoint", path, index + 1)
    fields = {}
    while index < len(lines) and not lines[index].startswith("Fanout"):
        if lines[index].strip():
            key, _, value = lines[index].partition(":")
            fields[key.strip()] = value.strip()
        index += 1
    if "Path Group" not in fields or "Path Type" not in fields:
        raise InputError(f"{path}:{first + 1}: path without 'Path Group' or 'Path Type'")
    result.group = fields["Path Group"]
    result.type = fields["Path Type"]
    if index + 1 >= len(lines) or not lines[index + 1].startswith("---"):
        raise InputError(f"{path}:{index + 1}: no column header under the path from {result.start}")
    result.header = [line for line in lines[first:index + 1] if line.strip()]

    body = [Line(text, number + 1) for number, text in enumerate(lines[index + 2:], index + 2)]
    arrival = next((i for i, line in enumerate(body) if line.label == "data arrival time"), None)
    required = next((i for i, line in enumerate(body) if line.label == "data required time"), None)
    slack = next((i for i, line in enumerate(body) if SLACK_LINE.match(line.text)), None)
    for label, found in (("data arrival time", arrival), ("data required time", required), ("slack", slack)):
        if found is None:
            raise InputError(f"{path}:{first + 1}: the path from {result.start} has no '{label}' line")
    if not arrival < required < slack:
        raise InputError(f"{path}:{first + 1}: the path from {result.start} has its arrival, required time and "
                         f"slack out of order")
    result.slack = float(SLACK_LINE.match(body[slack].text).group(1))
    result.met = SLACK_LINE.match(body[slack].text).group(2)
    body = body[:slack + 1]
    launch = body[:arrival]

    # Where the data path begins: the start port's own line, or the start instance's first output.
    if "input port" in result.start_kind:
        begin = next((i for i, line in enumerate(launch) if line.pin == result.start and line.cell == "in"), None)
    elif "/" in result.start:
        begin = next((i for i, line in enumerate(launch) if line.pin == result.start), None)
    else:
        begin = next((i for i, line in enumerate(launch) if line.driver and line.instance() == result.start), None)
    if begin is None:
        raise InputError(f"{path}:{first + 1}: no line launches from {result.start}")
    end = max((i for i, line in enumerate(launch) if line.pin), default=None)
    if end is None or end <= begin:
        raise InputError(f"{path}:{first + 1}: no endpoint line after the launch from {result.start}")
    endpoint = launch[end]
    if "output port" in result.end_kind:
        matches = endpoint.pin == result.end and endpoint.cell == "out"
    elif "/" in result.end:
        matches = endpoint.pin == result.end
    else:
        matches = endpoint.instance() == result.end
    if not matches:
        raise InputError(f"{path}:{endpoint.number}: last line {endpoint.pin} is not endpoint {result.end}")

    result.body = body
    result.arrival = arrival
    result.required = required
    result.begin = begin
    result.end_index = end
    result.launch_line = launch[begin]
    result.end_line = endpoint
    result.arcs = [line for line in launch[begin + 1:end] if line.driver]
    result.on_path = [line for line in launch[begin:end + 1] if line.pin]
    return result


def read_report(path, kind):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not text.strip():
        raise InputError(f"{path}: empty")
    lines = text.splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise InputError(f"{path}: no path in the report")
    paths = []
    for number, first in enumerate(starts):
        last = starts[number + 1] if number + 1 < len(starts) else len(lines)
        path_lines = lines[:last]
        parsed = parse_path(path, path_lines, first)
        if parsed.type != PATH_TYPE[kind]:
            raise InputError(f"{path}:{first + 1}: path type {parsed.type} in a {kind} report")
        paths.append(parsed)
    return paths


def read_run(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON: {error}")
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            raise InputError(f"{path}: no '{key}'")
    return path, report


# The sign-off's own statement of the worst path, to pick among equal slacks.
def named_path(report, kind, mode, corner):
    for item in report["checks"].get("slack", {}).get("items", []):
        if item.get("name") == f"{kind}/{mode}/{corner}":
            match = re.search(r", (\S+) to (\S+)$", item.get("text", ""))
            if match:
                return match.group(1), match.group(2)
    return None


def place(line, kind):
    if line.cell and SRAM_CELL.fullmatch(line.cell):
        return f"SRAM macro pin ({line.cell})"
    if line.cell in ("in", "out") or "port" in kind:
        return "input port" if line.cell == "in" else "output port"
    instance = line.instance()
    if instance and PARTITION_INSTANCE.fullmatch(instance):
        return f"partition boundary ({line.cell})"
    if "internal path" in kind:
        return "internal pin (a path delay exception)"
    if line.cell and line.cell.startswith("ICG"):
        return f"clock gate, pin {line.pin.rsplit('/', 1)[-1]}"
    return f"register, pin {line.pin.rsplit('/', 1)[-1]}"


def describe(path):
    body = path.body
    facts = []
    before = body[:path.begin]
    edge = body[0].time if body[0].label and body[0].label.startswith("clock ") else None
    clock_pins = [line for line in before if line.pin and not line.driver and line.cell != "in"]
    if clock_pins and edge is not None:
        reference = "input delay reference clock" if path.launch_line.cell == "in" else "launch clock"
        facts.append(f"{reference} {clock_pins[-1].time - edge:.4f}")
    for line in before:
        if line.label == "input external delay":
            facts.append(f"input external delay {line.delay:+.4f}")
    origin = body[path.begin - 1].time if path.begin > 0 and body[path.begin - 1].time is not None else 0.0
    data = body[path.arrival].time - origin

    capture = body[path.arrival + 1:path.required]
    capture = [line for line in capture if line.time is not None]
    if capture and capture[0].label and not capture[0].label.startswith("clock "):
        facts.append(f"{capture[0].label} {capture[0].time:.4f}")
    pins = [line for line in capture if line.pin and not line.driver]
    if pins and capture[0].label and capture[0].label.startswith("clock "):
        facts.append(f"capture clock {pins[-1].time - capture[0].time:.4f}")
    for line in capture[1:]:
        if line.label and line.label != "clock source latency" and line.delay is not None:
            facts.append(f"{line.label} {line.delay:+.4f}")
    return data, facts


def excerpt(path):
    out = list(path.header)
    omitted = 0
    half = EXCERPT_DATA_LINES // 2
    data_lines = path.end_index - path.begin + 1

    for index, line in enumerate(path.body):
        clock_side = index < path.begin or path.arrival < index <= path.required
        if clock_side and line.driver:
            omitted += 1
            continue
        if omitted:
            out.append(f"[{omitted} clock network cells left out]")
            omitted = 0
        position = index - path.begin
        if data_lines > EXCERPT_DATA_LINES and half <= position < data_lines - half:
            if position == half:
                out.append(f"[{data_lines - 2 * half} data path lines left out]")
            continue
        if clock_side and (line.label == "clock source latency" or not line.text.strip()):
            continue
        if index <= path.required or SLACK_LINE.match(line.text):
            out.append(line.text)
    return out


def section(report_path, run, kind, mode, corner):
    paths = read_report(report_path, kind)
    worst = min(path.slack for path in paths)
    tied = [path for path in paths if path.slack - worst <= TIE_NS]
    chosen = tied[0]
    named = named_path(run, kind, mode, corner)
    if named:
        for path in tied:
            if path.launch_line.pin == named[0] and path.end_line.pin == named[1]:
                chosen = path
                break

    figure_key = f"{kind}_slack_{mode}_{corner}_ns"
    figure = run["figures"].get(figure_key)
    if figure is None:
        raise InputError(f"report.json has no figure {figure_key}")
    if abs(float(figure) - chosen.slack) > 0.00006:
        raise InputError(f"{report_path}: worst slack {chosen.slack:.4f} ns, but report.json gives {figure_key} "
                         f"{figure} ns, so they come from different runs")

    groups = {}
    for path in paths:
        groups[path.group] = min(groups.get(path.group, path.slack), path.slack)
    group_text = ", ".join(f"{group} {slack:.4f}" for group, slack in sorted(groups.items(), key=lambda item: item[1]))
    srams = sorted({line.cell for line in chosen.on_path if line.cell and SRAM_CELL.fullmatch(line.cell)})
    partitions = sorted({line.instance() for line in (chosen.launch_line, chosen.end_line)
                         if line.instance() and PARTITION_INSTANCE.fullmatch(line.instance())})
    cells = {line.instance() for line in chosen.arcs}
    buffers = {line.instance() for line in chosen.arcs if BUFFER_CELL.match(line.cell)}
    inverters = {line.instance() for line in chosen.arcs if INVERTER_CELL.match(line.cell)}
    data, facts = describe(chosen)

    estimate = []
    if srams:
        estimate.append(f"SRAM {', '.join(srams)} on the path, typical-only timing view with a 10% derate")
    if partitions:
        estimate.append(f"rests on the partition's timing view at {', '.join(partitions)}")

    lines = [f"{kind.upper()} {mode} {corner}: {os.path.relpath(report_path)}, worst of {len(paths)} paths "
             f"(worst per group: {group_text})"]
    lines.append(f"  startpoint  {chosen.launch_line.pin}  [{place(chosen.launch_line, chosen.start_kind)}]")
    lines.append(f"  endpoint    {chosen.end_line.pin}  [{place(chosen.end_line, chosen.end_kind)}]")
    lines.append(f"  slack       {chosen.slack:.4f} ns {chosen.met}, group {chosen.group} "
                 f"(sign-off figure {float(figure):.6f} ns)")
    if len(tied) > 1:
        others = [f"{path.start} to {path.end_line.pin} ({path.group})" for path in tied if path is not chosen]
        lines.append(f"  also at this slack: {'; '.join(others)}")
    lines.append(f"  depth       {len(chosen.arcs)} cell arcs after the launch arc, through {len(cells)} cells, "
                 f"of which buffers {len(buffers)}, inverters {len(inverters)}")
    lines.append(f"  timing (ns) {data:.4f} from the launch clock pin or port to the endpoint; {'; '.join(facts)}")
    lines.append(f"  SRAM        {'none' if not srams else ', '.join(srams)}")
    lines.append(f"  estimate    {'no' if not estimate else 'yes, ' + '; '.join(estimate)}")
    lines.append("")
    lines.extend("    " + line for line in excerpt(chosen))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="one level's sign-off folder")
    parser.add_argument("--excerpt", required=True, help="file to write")
    args = parser.parse_args()

    try:
        run_path, run = read_run(args.run)
        reports = [os.path.join(args.run, "timing", mode, corner, f"{kind}.rpt") for kind, mode, corner in SECTIONS]
        body = []
        for (kind, mode, corner), report_path in zip(SECTIONS, reports):
            body.extend(section(report_path, run, kind, mode, corner))
    except InputError as error:
        print(f"FAIL worst paths: {error}", file=sys.stderr)
        return 1

    checks = run["checks"]
    seconds = {name: check.get("seconds", 0.0) for name, check in checks.items()}
    longest = max(seconds, key=seconds.get)
    written = datetime.datetime.fromtimestamp(os.path.getmtime(run_path), datetime.timezone.utc)
    now = datetime.datetime.now(datetime.timezone.utc)
    command = " ".join(["python3", os.path.relpath(sys.argv[0])] + [shlex.quote(arg) for arg in sys.argv[1:]])
    by_make = " (make worst-paths)" if "MAKELEVEL" in os.environ else ""
    not_run = ", ".join(run.get("not_run", [])) or "none"
    first = (f"Generated {now:%Y-%m-%d %H:%M} UTC by {command}{by_make} from "
             f"{', '.join(os.path.relpath(path) for path in reports)}; sign-off run {os.path.relpath(run_path)}: "
             f"{run['name']}, signoff {run.get('version', '?')}, verdict {run['verdict']}, "
             f"release {str(run.get('release', '?')).lower()}, not run: {not_run}, {len(checks)} checks "
             f"taking {sum(seconds.values()):.0f} s together (longest {longest} {seconds[longest]:.0f} s), "
             f"report written {written:%Y-%m-%d %H:%M} UTC")

    # Written aside and renamed, so that a failed run leaves the last whole excerpt in place.
    folder = os.path.dirname(os.path.abspath(args.excerpt))
    try:
        os.makedirs(folder, exist_ok=True)
        handle, temporary = tempfile.mkstemp(dir=folder, prefix=".worst_paths.")
        with os.fdopen(handle, "w") as output:
            output.write("\n".join([first, ""] + body).rstrip("\n") + "\n")
        os.chmod(temporary, 0o644)
        os.replace(temporary, args.excerpt)
    except OSError as error:
        print(f"FAIL worst paths: {args.excerpt}: {error.strerror}", file=sys.stderr)
        return 1
    worst = [line for line in body if line.startswith(("SETUP", "HOLD"))]
    print(f"wrote {args.excerpt}: " + "; ".join(line.split(":")[0] for line in worst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
