"""Wiring for the metal-only stage's third part, as Tcl data.

New wiring: every net that the scratch session routed (new nets, nets routed whole again, branch nets), keyed by the
net of the layout that takes it. Kept wiring: for every net with old wiring that lost a pin, the old wiring less the
stub to each lost pin, found by taking off, over and over, any segment or via that joins at most one other and
touches no kept pin (a patch goes with what it sits on). Fails on anything in the wiring that it does not read.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "spare"))
from splice import net_entries, TOKEN  # noqa: E402


def via_layers(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        sys.exit(f"splice: via {name} not understood")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def elements(entry, name):
    """The wiring of a net entry as segments, vias and patches, each with the path text that rebuilds it alone."""
    if entry.count("+ ROUTED") != 1:
        sys.exit(f"splice: net {name} has no single ROUTED wiring")
    body = entry.split("+ ROUTED", 1)[1].rstrip(" ;\n")
    if re.search(r"\+\s*(?!$)", body):
        body = re.split(r"\s\+\s", body)[0]
    result = []
    for part in re.split(r"\bNEW\b", body):
        tokens = TOKEN.findall(part)
        if not tokens:
            continue
        layer, rest = tokens[0], tokens[1:]
        last = None
        index = 0
        while index < len(rest):
            token = rest[index]
            if token == "(":
                close = rest.index(")", index)
                values = rest[index + 1:close]
                if len(values) != 2:
                    sys.exit(f"splice: net {name}: point {values} is not x y")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    result.append(("segment", layer, last, (x, y)))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                if rest[index + 1] != "(" or rest[index + 6] != ")":
                    sys.exit(f"splice: net {name}: patch not understood")
                box = tuple(int(value) for value in rest[index + 2:index + 6])
                result.append(("rect", layer, last, box))
                index += 7
            elif re.fullmatch(r"(?i)via\w*", token):
                bottom, top = via_layers(token)
                result.append(("via", token, last, (bottom, top)))
                if layer not in (bottom, top):
                    sys.exit(f"splice: net {name}: via {token} on layer {layer}")
                layer = top if layer == bottom else bottom
                index += 1
            else:
                sys.exit(f"splice: net {name}: '{token}' not understood")
    return result


def path_text(element):
    kind, first, point, last = element
    if kind == "segment":
        return f"{{{first} {{{{p {point[0]} {point[1]}}} {{p {last[0]} {last[1]}}}}}}}"
    if kind == "via":
        return f"{{{last[0]} {{{{p {point[0]} {point[1]}}} {{via {first}}}}}}}"
    return f"{{{first} {{{{p {point[0]} {point[1]}}} {{rect {' '.join(str(v) for v in last)}}}}}}}"


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and \
        (x1 == x2 or y1 == y2)


def touches(a, b):
    """Whether two segments or vias join."""
    if a[0] == "segment" and b[0] == "segment":
        if a[1] != b[1]:
            return False
        return any(on_segment(p, b[2], b[3]) for p in (a[2], a[3])) or \
            any(on_segment(p, a[2], a[3]) for p in (b[2], b[3]))
    if a[0] == "via" and b[0] == "via":
        return a[2] == b[2] and bool(set(a[3]) & set(b[3]))
    via, segment = (a, b) if a[0] == "via" else (b, a)
    return segment[1] in via[3] and on_segment(via[2], segment[2], segment[3])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def prune(items, kept_boxes, lost_boxes, name):
    nodes = [index for index, item in enumerate(items) if item[0] != "rect"]
    neighbours = {index: set() for index in nodes}
    for position, first in enumerate(nodes):
        for second in nodes[position + 1:]:
            if touches(items[first], items[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)

    def at_pin(item, boxes):
        points = [item[2]] if item[0] == "via" else [item[2], item[3]]
        return any(inside(point, box) for point in points for box in boxes)

    def on_layer(index, other, layer):
        item = items[other]
        return item[1] == layer if item[0] == "segment" else layer in item[3]

    def dangling(index, alive):
        item = items[index]
        joined = neighbours[index] & alive
        if item[0] == "via":
            bottom, top = item[3]
            below = [other for other in joined if on_layer(index, other, bottom)]
            above = [other for other in joined if on_layer(index, other, top)]
            return not above or (not below and not at_pin(item, kept_boxes))
        for end in (item[2], item[3]):
            at_end = [other for other in joined if
                      (items[other][0] == "via" and items[other][2] == end) or
                      (items[other][0] == "segment" and on_segment(end, items[other][2], items[other][3]))]
            if not at_end:
                inner = [other for other in joined if other not in at_end]
                middle = [other for other in inner if
                          not (items[other][0] == "segment" and
                               any(on_segment(p, items[other][2], items[other][3]) for p in (item[2], item[3])))]
                return not middle and not at_pin(item, kept_boxes)
        return False

    protected = {index for index in nodes if items[index][0] == "via" and at_pin(items[index], kept_boxes)}
    if not any(at_pin(items[index], lost_boxes) for index in nodes):
        sys.exit(f"splice: net {name}: no wiring reaches a lost pin")
    alive = set(nodes)
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if index not in protected and dangling(index, alive):
                alive.discard(index)
                changed = True
    removed = set(nodes) - alive
    kept = []
    for index, item in enumerate(items):
        if item[0] == "rect":
            holders = [node for node in nodes if
                       ((items[node][0] == "via" and items[node][2] == item[2]) or
                        (items[node][0] == "segment" and items[node][1] == item[1] and
                         on_segment(item[2], items[node][2], items[node][3])))]
            if not holders:
                sys.exit(f"splice: net {name}: a patch at {item[2]} sits on nothing")
            if any(node in alive for node in holders):
                kept.append(item)
        elif index in alive:
            kept.append(item)
    # A kept wire that still crosses a lost pin shuts it in: the net must be routed whole again.
    crossing = any(item[0] == "segment" and any(
        min(item[2][0], item[3][0]) <= box[2] and max(item[2][0], item[3][0]) >= box[0] and
        min(item[2][1], item[3][1]) <= box[3] and max(item[2][1], item[3][1]) >= box[1] for box in lost_boxes)
        for item in kept if item[1] in ("M1", "M2"))
    return kept, len(removed), crossing


def read_pins(path):
    pins = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        net, state, box = fields[0].strip("{}"), fields[1], fields[-4:]
        pins.setdefault(net, {"kept": [], "lost": []})[state].append(tuple(int(v) for v in box))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--connected", help="DEF of the connected layout, with the old wiring: writes metal_kept")
    parser.add_argument("--changes", help="changed nets with their kind")
    parser.add_argument("--pins", help="pin boxes of the changed nets, kept or lost")
    parser.add_argument("--scratch", action="append", help="DEF written by a scratch pass: writes metal_wiring")
    parser.add_argument("--routed", action="append", help="that pass's routed net and the layout's net, a pair a line")
    parser.add_argument("--out", required=True, help="Tcl file")
    args = parser.parse_args()

    if args.scratch:
        if len(args.scratch) != len(args.routed or []):
            sys.exit("splice: each scratch DEF needs its list of routed nets")
        out = ["# written by flow/metal/splice.py from the scratch passes' DEFs", "set metal_wiring {"]
        new_paths = 0
        for scratch_path, routed_path in zip(args.scratch, args.routed):
            scratch = net_entries(open(scratch_path).read())
            for line in open(routed_path):
                if not line.strip():
                    continue
                routed, net = line.split()
                entry = scratch.get(routed)
                if entry is None:
                    sys.exit(f"splice: routed net {routed} is not in {scratch_path}")
                texts = [path_text(item) for item in elements(entry, routed)]
                new_paths += len(texts)
                out.append(f"    {{{routed}}} {{{net}}} {{")
                out += [f"        {text}" for text in texts]
                out.append("    }")
        out += ["}", ""]
        open(args.out, "w").write("\n".join(out))
        print(f"splice: {new_paths} new paths")
        return 0

    connected = net_entries(open(args.connected).read())
    pins = read_pins(args.pins)
    out = ["# written by flow/metal/splice.py from the connected DEF", "set metal_kept {"]
    whole = []
    removed_total = 0
    pruned = 0
    for line in open(args.changes):
        if line.startswith("#") or not line.strip():
            continue
        fields = re.match(r"(\S+) (\w+) ", line)
        name, kind = fields.group(1).strip("{}"), fields.group(2)
        if kind not in ("stub", "branch") or name not in pins or not pins[name]["lost"]:
            continue
        entry = connected.get(name)
        if entry is None or "+ ROUTED" not in entry:
            continue
        kept, removed, crossing = prune(elements(entry, name), pins[name]["kept"], pins[name]["lost"], name)
        if crossing:
            whole.append(name)
            continue
        removed_total += removed
        pruned += 1
        out.append(f"    {{{name}}} {{")
        out += [f"        {path_text(item)}" for item in kept]
        out.append("    }")
    out += ["}", "set metal_whole {" + " ".join(f"{{{name}}}" for name in whole) + "}", ""]
    open(args.out, "w").write("\n".join(out))
    print(f"splice: {pruned} nets lose {removed_total} segments and vias of stubs; "
          f"{len(whole)} nets whose kept wiring crosses a lost pin are routed whole: {' '.join(whole)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
