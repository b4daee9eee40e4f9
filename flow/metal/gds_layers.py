import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Shapes that a region or text list cannot hold, so that the check could not compare them.
UNREADABLE = {
    db.Shapes.SEdges: "edge",
    db.Shapes.SEdgePairs: "edge pair",
    db.Shapes.SPoints: "point",
    db.Shapes.SUserObjects: "user object",
}


class CheckError(Exception):
    pass


# KIT LAYERS

def kit_names(properties_path, technology_path):
    names = {}
    try:
        tree = ElementTree.parse(properties_path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"{properties_path}: cannot read: {error}")
    for node in tree.iter("properties"):
        source = (node.findtext("source") or "").strip()
        name = (node.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source)

        # A name reads as "19   / 251   M1 pin": the number, the kit's layer name and its purpose.
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name.replace(source, "")).strip()
        if match and name:
            names[(int(match[1]), int(match[2]))] = name

    # The technology's LEF/DEF map names the layers that the layer properties leave unnamed (DIEAREA).
    technology = db.Technology()
    try:
        technology.load(technology_path)
    except RuntimeError as error:
        raise CheckError(f"{technology_path}: cannot read: {error}")
    options = technology.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"(\S+) : (\d+)/(\d+)", line.strip())
        if match:
            names.setdefault((int(match[2]), int(match[3])), match[1])
    if not names:
        raise CheckError(f"{properties_path}, {technology_path}: no layer named")
    return names


def kit_classes(lef_path):
    types = {}
    current = None
    try:
        with open(lef_path) as handle:
            for line in handle:
                match = re.match(r"LAYER (\S+)\s*$", line)
                if match:
                    current = match[1]
                    continue
                match = re.match(r"\s*TYPE (\w+)", line)
                if current and match:
                    types[current] = match[1]
                if current and line.startswith(f"END {current}"):
                    current = None
    except OSError as error:
        raise CheckError(f"{lef_path}: cannot read: {error}")

    # The top routing layer and the cut under it carry the bump pads above the wiring stack, so a change on them is
    # not taken as a metal-only change.
    stack = [name for name, kind in types.items() if kind in ("ROUTING", "CUT")]
    if len(stack) < 3 or types[stack[-1]] != "ROUTING" or types[stack[-2]] != "CUT":
        raise CheckError(f"{lef_path}: no routing and cut layer stack")
    classes = {name: "base" for name in types}
    for name in stack[:-2]:
        classes[name] = "metal" if types[name] == "ROUTING" else "via"
    for name in stack[-2:]:
        classes[name] = "pad"
    return classes


def layer_class(key, names, classes):
    name = names.get(key)
    if name is None:
        return "", "unknown"
    return name, classes.get(re.split(r"[ .]", name)[0], "base")


# LAYOUTS

class Drawing:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"{path}: cannot read: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        for cell in self.layout.each_cell():
            for key, index in self.layers.items():
                for flag, kind in UNREADABLE.items():
                    for _ in cell.shapes(index).each(flag):
                        raise CheckError(f"{path}: cannot read layer {key[0]}/{key[1]} of cell {cell.name}: "
                                         f"{kind} shapes")
        self.placements = {self.top.cell_index(): 1}
        self.flat = {}

    def times(self, cell):
        """How often the top draws a cell."""
        if cell is None:
            return 0
        index = cell.cell_index()
        if index not in self.placements:
            self.placements[index] = sum(self.times(self.layout.cell(parent.parent_cell_index()))
                                         * parent.child_inst().size() for parent in cell.each_parent_inst())
        return self.placements[index]

    def flat_content(self, index):
        """A cell's drawing with its children's, by layer: shape count and area in dbu squared."""
        if index not in self.flat:
            cell = self.layout.cell(index)
            content = {}
            for key, layer in self.layers.items():
                # Merged first: the count of a region taken under a child cell is that of the whole layer.
                region = db.Region(cell.begin_shapes_rec(layer)).merged()
                texts = sum(1 for _ in db.Texts(cell.begin_shapes_rec(layer)).each())
                if not region.is_empty() or texts:
                    content[key] = (region.count() + texts, region.area())
            self.flat[index] = content
        return self.flat[index]


# COMPARISON
# Cell by cell, by name: each cell's own shapes and its instances. A difference counts once for every time the top
# draws the cell that holds it, and a moved or changed instance counts all that it draws, so the figures are those
# of the flattened top.

FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
         | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts
         | db.LayoutDiff.DontSummarizeMissingLayers)


def compare(before, after):
    if before.layout.dbu != after.layout.dbu:
        raise CheckError(f"database units differ: {before.layout.dbu} and {after.layout.dbu} um")
    if before.top.name != after.top.name:
        raise CheckError(f"top cells differ: {before.top.name} and {after.top.name}")
    shapes = collections.Counter()
    area = collections.Counter()
    where = collections.defaultdict(list)
    current = {}
    sides = (before, after)

    def note(key, text):
        if len(where[key]) < 3 and text not in where[key]:
            where[key].append(text)

    # A cell's placements are counted only where it differs: counting them for every cell takes longer than the
    # comparison.
    def begin_cell(cell_before, cell_after):
        current["cell"] = (cell_before or cell_after).name
        current["cells"] = (cell_before, cell_after)

    def begin_layer(info, index_before, index_after):
        current["layer"] = (info.layer, info.datatype)

    def shape(side, shape_area=0):
        key = current["layer"]
        times = sides[side].times(current["cells"][side])
        if times == 0:
            return
        shapes[key] += times
        area[key] += shape_area * times
        note(key, f"shapes of {current['cell']}")

    def instance(side, array):
        times = sides[side].times(current["cells"][side])
        if times == 0:
            return
        child = sides[side].layout.cell(array.cell_index).name
        for key, (child_shapes, child_area) in sides[side].flat_content(array.cell_index).items():
            shapes[key] += child_shapes * times
            area[key] += child_area * times
            note(key, f"placements of {child} in {current['cell']}")

    difference = db.LayoutDiff()
    difference.on_begin_cell = begin_cell
    difference.on_begin_layer = begin_layer
    difference.on_polygon_in_a_only = lambda polygon, property: shape(0, polygon.area())
    difference.on_polygon_in_b_only = lambda polygon, property: shape(1, polygon.area())
    difference.on_text_in_a_only = lambda text, property: shape(0)
    difference.on_text_in_b_only = lambda text, property: shape(1)
    difference.on_instance_in_a_only = lambda array, property: instance(0, array)
    difference.on_instance_in_b_only = lambda array, property: instance(1, array)
    difference.compare(before.layout, after.layout, FLAGS)
    return shapes, area, where


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the earlier release's GDS")
    parser.add_argument("--after", required=True, help="the later release's GDS")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for the layer types")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    lines = [f"gds layers: {args.before} against {args.after}"]
    try:
        names = kit_names(args.layer_properties, args.tech)
        classes = kit_classes(args.tech_lef)
        before = Drawing(args.before)
        after = Drawing(args.after)
        shapes, area, where = compare(before, after)
    except CheckError as error:
        lines.append(f"FAIL gds layers: {error}")
        write(args.report, lines)
        return 1

    square = before.layout.dbu ** 2
    lines.append(f"{'layer':<8} {'name':<16} {'class':<8} {'shapes':>9} {'area_um2':>12}  where")
    wrong = []
    for key in sorted(shapes):
        name, kind = layer_class(key, names, classes)
        number = f"{key[0]}/{key[1]}"
        lines.append(f"{number:<8} {name or '-':<16} {kind:<8} {shapes[key]:>9} {area[key] * square:>12.4f}  "
                     f"{'; '.join(where[key])}")
        if kind not in ("metal", "via"):
            wrong.append(f"{name or 'unnamed'} {number} ({kind})")
    for key in sorted((set(before.layers) | set(after.layers)) - set(shapes)):
        name, kind = layer_class(key, names, classes)
        if kind == "unknown":
            lines.append(f"note: layer {key[0]}/{key[1]} has no name in the kit, and is equal in both")
    seconds = time.time() - start
    if wrong:
        lines.append(f"FAIL gds layers: {len(shapes)} layers differ, {len(wrong)} of them not metal or via: "
                     f"{', '.join(wrong)} ({seconds:.0f} s)")
    else:
        lines.append(f"pass gds layers: {len(shapes)} layers differ, all metal or via ({seconds:.0f} s)")
    write(args.report, lines)
    return 1 if wrong else 0


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
