#!/usr/bin/env python3
import argparse
import re
import sys


# Sign-off adds the specification's power to each SRAM instance. The kit's view carries placeholder energies
# (1.345 pJ a clock edge) and leakage that would be counted on top, so its copy has none. Timing stays as it is.
def zero_power(text, source):
    lines = text.splitlines(keepends=True)
    out = []
    depth = 0
    power_depth = None
    groups = 0
    tables = 0
    leakages = 0

    for number, line in enumerate(lines, 1):
        stripped = line.strip()

        if power_depth is None and re.match(r"internal_power\s*\(\s*\)\s*\{", stripped):
            power_depth = depth
            groups += 1

        if power_depth is not None and stripped.startswith("values"):
            match = re.match(r'(\s*values\s*\(\s*)"([^"]*)"(\s*\)\s*;?\s*)$', line)
            if not match:
                raise ValueError(f"{source}:{number}: power table not on one line: {stripped}")
            count = len([value for value in match.group(2).split(",") if value.strip()])
            line = match.group(1) + '"' + ", ".join(["0"] * count) + '"' + match.group(3)
            tables += 1

        match = re.match(r"(\s*cell_leakage_power\s*:\s*)([-+0-9.eE]+)(\s*;.*)$", line)
        if match:
            line = match.group(1) + "0" + match.group(3) + "\n"
            leakages += 1
        elif stripped.startswith("leakage_power") and "(" in stripped:
            raise ValueError(f"{source}:{number}: state-dependent leakage is not handled: {stripped}")

        depth += line.count("{") - line.count("}")
        if power_depth is not None and depth <= power_depth:
            power_depth = None
        out.append(line)

    if depth != 0:
        raise ValueError(f"{source}: braces do not balance")
    if groups == 0 or tables < groups:
        raise ValueError(f"{source}: {groups} internal_power groups with {tables} tables")
    if leakages != 1:
        raise ValueError(f"{source}: {leakages} cell_leakage_power lines, one expected")
    return "".join(out), groups, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.source) as handle:
            text = handle.read()
        result, groups, tables = zero_power(text, args.source)
        with open(args.output, "w") as handle:
            handle.write(result)
    except (OSError, ValueError) as error:
        print(f"FAIL macro power view: {error}", file=sys.stderr)
        return 1

    print(f"{args.output}: {groups} internal_power groups, {tables} tables and the leakage set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
