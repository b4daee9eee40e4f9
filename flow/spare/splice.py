"""Takes the tie nets' wiring out of the scratch session's DEF, as a Tcl list of paths.

The spare stage's third part builds each tie net's wire from it in the placed database, so that every other net keeps
its wiring exactly as it was. Each path is a layer and its items: a point {p X Y}, a via {via NAME} or a patch
{rect DX1 DY1 DX2 DY2}, as the DEF gives them. Fails if a tie net is missing from the scratch DEF, has no wiring there,
or its wiring holds anything else (an extension, a mask, a virtual point, a non-default rule).
"""

import argparse
import re
import sys


def net_entries(text):
    """The NETS section's entries by net name, each as written."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end]
    entries = {}
    for entry in re.split(r"(?m)^\s*(?=- )", body):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split()[1]
        entries[name] = entry
    return entries


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def paths(entry, name):
    """The wiring of one net entry as a list of (layer, items)."""
    if entry.count("+ ROUTED") != 1:
        sys.exit(f"splice: tie net {name} has no single ROUTED wiring")
    body = entry.split("+ ROUTED", 1)[1].rstrip(" ;\n")
    if "+" in body:
        body = body.split("+", 1)[0]
    result = []
    for part in re.split(r"\bNEW\b", body):
        tokens = TOKEN.findall(part)
        if not tokens:
            continue
        layer, rest = tokens[0], tokens[1:]
        items = []
        last = None
        i = 0
        while i < len(rest):
            token = rest[i]
            if token == "(":
                close = rest.index(")", i)
                values = rest[i + 1:close]
                if len(values) != 2:
                    sys.exit(f"splice: tie net {name}: point {values} is not x y")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                items.append(f"{{p {x} {y}}}")
                last = (x, y)
                i = close + 1
            elif token == "RECT":
                if rest[i + 1] != "(" or rest[i + 6] != ")":
                    sys.exit(f"splice: tie net {name}: patch not understood")
                items.append("{rect " + " ".join(str(int(v)) for v in rest[i + 2:i + 6]) + "}")
                i += 7
            elif re.fullmatch(r"VIA\w*", token):
                items.append(f"{{via {token}}}")
                i += 1
            else:
                sys.exit(f"splice: tie net {name}: '{token}' not understood")
        result.append(f"{{{layer} {{{' '.join(items)}}}}}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", required=True, help="DEF written by the scratch session")
    parser.add_argument("--nets", required=True, help="file of tie net names, one a line")
    parser.add_argument("--out", required=True, help="Tcl file that sets spare_wiring")
    args = parser.parse_args()

    text = open(args.scratch).read()
    names = open(args.nets).read().split()
    if not names:
        sys.exit("splice: no tie nets listed")
    entries = net_entries(text)
    out = ["# written by flow/spare/splice.py from the scratch session's DEF", "set spare_wiring {"]
    count = 0
    for name in names:
        entry = entries.get(name)
        if entry is None:
            sys.exit(f"splice: tie net {name} is not in {args.scratch}")
        wiring = paths(entry, name)
        count += len(wiring)
        out.append(f"    {name} {{")
        out += [f"        {path}" for path in wiring]
        out.append("    }")
    out += ["}", ""]
    open(args.out, "w").write("\n".join(out))
    print(f"splice: {len(names)} tie nets, {count} paths written to {args.out}")


if __name__ == "__main__":
    main()
