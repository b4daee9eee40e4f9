"""After a scratch routing attempt that stopped on pins without an access point, or on a rule broken at a branch's
old pin: adds each such pin that was a branch's old pin to the exclusion list, so that the next attempt branches from
another old pin. Fails when a pin without access is anything else, or when no pin is named."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--branches", required=True, help="branch net, net, gained pin, old pin")
    parser.add_argument("--exclude", required=True, help="old pins not to branch from, appended to")
    parser.add_argument("--broken", help="old pins at which the attempt broke a rule")
    args = parser.parse_args()

    shut = re.findall(r"No access point for (\S+) \(", open(args.log).read())
    if not shut and args.broken:
        try:
            shut = open(args.broken).read().split()
        except FileNotFoundError:
            shut = []
    if not shut:
        sys.exit("shut_in: the attempt failed without naming a pin that has no access point")
    anchors = {}
    for line in open(args.branches):
        if line.startswith("#") or not line.strip():
            continue
        branch, net, gained, old = line.split()
        anchors[old] = net
    others = sorted(set(pin for pin in shut if pin not in anchors))
    if others:
        sys.exit(f"shut_in: pins without access that are no branch's old pin: {' '.join(others)}")
    with open(args.exclude, "a") as handle:
        for pin in sorted(set(shut)):
            handle.write(pin + "\n")
            print(f"shut_in: {anchors[pin]} branches from another pin than {pin}, which is shut in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
