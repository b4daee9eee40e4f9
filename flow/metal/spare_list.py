"""The partition's spare list with a last column: the function that each used spare took, or 'unused'."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="the 1.2 spare list")
    parser.add_argument("--used", required=True, help="the stage's used-spare list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = {}
    for line in open(args.used):
        if line.startswith("#") or not line.strip():
            continue
        instance, master, function = line.split()[:3]
        used[instance] = function
    lines = [line.rstrip("\n") for line in open(args.spares) if line.strip()]
    if not lines or not lines[0].startswith("#"):
        sys.exit(f"spare_list: {args.spares} has no header")
    out = [lines[0] + " function"]
    for line in lines[1:]:
        out.append(f"{line} {used.get(line.split()[0], 'unused')}")
    listed = {line.split()[0] for line in lines[1:]}
    missing = sorted(set(used) - listed)
    if missing:
        sys.exit(f"spare_list: used spares not in the spare list: {' '.join(missing)}")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"spare_list: {len(lines) - 1} spares, {len(used)} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
