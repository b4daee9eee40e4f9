"""Writes a sign-off design file whose RTL, bench, model and test data come from the patched copy of the tree."""

import argparse
import json
import sys

PATCHED_FOLDERS = ("rtl/", "tb/", "model/", "tests/", "models/")


def patched(path, tree):
    return f"{tree}/{path}" if path.startswith(PATCHED_FOLDERS) or path in ("tb", "tests/cases") else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the frozen design file")
    parser.add_argument("--tree", required=True, help="the patched copy of the tree")
    parser.add_argument("--plusargs", nargs="*", default=[], help="bench runs that the patch adds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [patched(path, args.tree) for path in design["files"]]
    design["inc"] = [patched(path, args.tree) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [patched(path, args.tree) for path in bench.get(key, [])]
    # The bench runs from the project's root and reads its test data from tests/cases unless told otherwise.
    runs = bench["plusargs"] + [item for item in args.plusargs if item not in bench["plusargs"]]
    cases = patched("tests/cases", args.tree)
    bench["plusargs"] = [f"{run} +cases={cases}" for run in runs]
    design["model"] = patched(design["model"], args.tree)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
