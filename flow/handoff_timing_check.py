#!/usr/bin/env python3
"""Checks the stand-alone timing sessions of the hand-off views and tabulates their slack.

Each timing view that the manifest lists (netlist, Liberty, SPEF, constraints) must be in the hand-off folder and
read by at least one session; each session must have run, read nothing outside the hand-off folder but the kit's
libraries, and printed no warning or error. The slack of each session stands beside that of the sign-off run of
the same level, mode and corner, where that run's report is there.
"""
import argparse
import json
import os
import re
import sys

TIMING_VIEWS = (".v", ".lib", ".spef", ".sdc")
RESULT = re.compile(r"^(\S+) (\S+) (\S+) setup_ps (-?[\d.]+) hold_ps (-?[\d.]+)$")
READS = re.compile(r"^handoff-timing: reads (\S+)$")


class CheckError(Exception):
    pass


def manifest_views(handoff):
    path = os.path.join(handoff, "MANIFEST.txt")
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no manifest")
    views = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("commit "):
        raise CheckError(f"{path}: no commit line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields or fields == ["bytes", "sha256", "file"]:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            raise CheckError(f"{path}:{number}: not understood: {line}")
        views.append(fields[2])
    if not views:
        raise CheckError(f"{path}: lists no view")
    return [view for view in views if view.endswith(TIMING_VIEWS)]


def read_session(folder, session, handoff):
    level, mode, corner = session.split(".")
    log = os.path.join(folder, f"{session}.log")
    result = os.path.join(folder, f"{session}.txt")
    for path in (log, result):
        if not os.path.isfile(path):
            raise CheckError(f"session {session}: no {os.path.basename(path)}; it did not run")
    reads = []
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if re.match(r"^\s*(Warning|Error)\b|^\s*\[(WARNING|ERROR)\b", line, re.IGNORECASE):
                raise CheckError(f"{log}:{number}: {line}")
            match = READS.match(line)
            if match:
                path = os.path.realpath(match.group(1))
                if not path.startswith(os.path.realpath(handoff) + os.sep):
                    raise CheckError(f"{log}:{number}: reads {path}, outside the hand-off folder")
                reads.append(os.path.relpath(path, os.path.realpath(handoff)))
    with open(result) as handle:
        text = handle.read().strip()
    match = RESULT.match(text)
    if not match or match.groups()[:3] != (level, mode, corner):
        raise CheckError(f"{result}: not understood: {text[:80]}")
    return reads, float(match.group(4)), float(match.group(5))


def signoff_slack(signoff, level, mode, corner, suffix=""):
    path = os.path.join(signoff, level + suffix, "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    values = []
    for kind in ("setup", "hold"):
        name = f"{kind}_slack_{mode}_{corner}_ns"
        if name not in figures:
            raise CheckError(f"{path}: no figure {name}")
        value = figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
        values.append(float(value) * 1000.0)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--sessions", required=True, help="folder of the sessions' logs and results")
    parser.add_argument("--names", nargs="+", required=True, help="LEVEL.MODE.CORNER of each session")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--suffix", default="", help="of the runs' names after the level's, as in subcarrier_eq_eco")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        views = manifest_views(args.handoff)
        missing = [view for view in views if not os.path.isfile(os.path.join(args.handoff, view))]
        if missing:
            raise CheckError(f"missing view: {', '.join(missing)}")
        read = set()
        rows = []
        for session in args.names:
            reads, setup, hold = read_session(args.sessions, session, args.handoff)
            read.update(reads)
            rows.append((session.split("."), setup, hold))
        unread = [view for view in views if view not in read]
        if unread:
            raise CheckError(f"a view that no session read: {', '.join(unread)}")
        lines = ["Stand-alone timing of the hand-off views (ps), beside the sign-off run of the same level, mode and "
                 "corner", "",
                 f"{'level':14} {'mode':6} {'corner':6} {'setup':>8} {'sign-off':>8} {'diff':>6}"
                 f" {'hold':>8} {'sign-off':>8} {'diff':>6}"]
        for (level, mode, corner), setup, hold in rows:
            reference = signoff_slack(args.signoff, level, mode, corner, args.suffix)
            if reference is None:
                lines.append(f"{level:14} {mode:6} {corner:6} {setup:8.1f} {'no run':>8} {'':>6} {hold:8.1f}"
                             f" {'no run':>8}")
            else:
                lines.append(f"{level:14} {mode:6} {corner:6} {setup:8.1f} {reference[0]:8.1f}"
                             f" {setup - reference[0]:6.1f} {hold:8.1f} {reference[1]:8.1f} {hold - reference[1]:6.1f}")
        lines += ["", f"{len(views)} timing views of the manifest, each read; {len(rows)} sessions"]
    except (CheckError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"handoff-timing: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("handoff-timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
