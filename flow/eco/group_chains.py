"""Rewrites the group's chain description for partitions whose own chains changed length in an ECO.

The group's netlist and stitching stay as they are. Each block entry keeps its place in the chain order, and every
entry after it moves on by the flops that the blocks before it gained, with the inversions that they add.
"""

import argparse
import sys


def read_chains(path):
    chains = {}
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 7:
                chains[int(fields[1])] = fields
            elif fields[0] in ("cell", "block") and len(fields) in (6, 7):
                entries.append(fields)
            else:
                raise SystemExit(f"{path}:{number}: unread line: {line.rstrip()}")
    return chains, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", required=True, help="the group's frozen chain description")
    parser.add_argument("--partition-before", required=True, help="the partition's frozen chain description")
    parser.add_argument("--partition-after", required=True, help="the partition's chain description after the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, _ = read_chains(args.partition_before)
    after, _ = read_chains(args.partition_after)
    if sorted(before) != sorted(after):
        raise SystemExit("the partition's chains differ in number before and after the ECO")
    added = {}
    for index in before:
        length = int(after[index][5]) - int(before[index][5])
        inversions = int(after[index][6]) - int(before[index][6])
        if length < 0 or inversions < 0:
            raise SystemExit(f"partition chain {index} is shorter after the ECO")
        added[index] = (length, inversions)

    chains, entries = read_chains(args.group)
    shift = {index: [0, 0] for index in chains}
    lines = []
    grown = {index: [0, 0] for index in chains}
    for fields in sorted(entries, key=lambda item: (int(item[1]), int(item[2]), item[0] != "block")):
        chain = int(fields[1])
        position = int(fields[2]) + shift[chain][0]
        polarity = (int(fields[-1]) + shift[chain][1]) % 2
        if fields[0] == "block":
            block_chain = int(fields[4])
            if block_chain not in added:
                raise SystemExit(f"block {fields[3]} chain {block_chain} is not in the partition's description")
            length = int(fields[5]) + added[block_chain][0]
            if int(fields[5]) != int(before[block_chain][5]):
                raise SystemExit(f"block {fields[3]} chain {block_chain} is {fields[5]} long in the group's "
                                 f"description and {before[block_chain][5]} in the partition's")
            lines.append(f"block {chain} {position} {fields[3]} {block_chain} {length} {polarity}")
            shift[chain][0] += added[block_chain][0]
            shift[chain][1] += added[block_chain][1]
            grown[chain][0] += added[block_chain][0]
            grown[chain][1] += added[block_chain][1]
        else:
            lines.append(f"cell {chain} {position} {fields[3]} {fields[4]} {polarity}")

    with open(args.out, "w") as handle:
        handle.write("# chain index clock input output length inversions\n")
        for index in sorted(chains):
            fields = chains[index]
            handle.write(f"chain {index} {fields[2]} {fields[3]} {fields[4]} {int(fields[5]) + grown[index][0]} "
                         f"{int(fields[6]) + grown[index][1]}\n")
        handle.write("# cell chain position instance pin polarity, block chain position instance chain length "
                     "polarity\n")
        handle.write("\n".join(lines) + "\n")
    for index in sorted(chains):
        print(f"group chain {index}: {int(chains[index][5])} -> {int(chains[index][5]) + grown[index][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
