import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Drawn metal M2 to M7, by GDS layer: the partitions' own routing, the spine's buses and the clock trunk. Cell insides
# and M1 would only darken the picture, and the supply straps of M8 and M9 would cover half of it.
METALS = [
    ("M2", 20, "#9cc3ee"),
    ("M3", 30, "#9fd9ae"),
    ("M4", 40, "#e8b85c"),
    ("M5", 50, "#c77ccc"),
    ("M6", 60, "#e06b6b"),
    ("M7", 70, "#3fa5a2"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=880)
    args = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(args.gds, False)
    view.max_hier()
    view.clear_layers()
    for name, layer, color in METALS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.name = name
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-flag", "false")
    view.set_config("ghost-cells-visible", "false")

    # The picture keeps the group's own shape.
    outline = view.cellview(index).layout().top_cell().dbbox()
    height = int(round(args.width * outline.height() / outline.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, outline, False)
    print(f"wrote {args.out}: {args.width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
