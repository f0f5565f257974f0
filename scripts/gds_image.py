"""Draw a GDS as a small PNG, one solid colour for each routing metal, for the run records.

    $PYTHON_EXE scripts/gds_image.py --gds build/backend/6_final.gds --lyp LYP --out runs/NAME.png

Only the layers named with --layers are shown (by default the routing metals M1 to M9), so that the picture
shows the wiring and the macros rather than the cells' inner shapes.
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay


COLOURS = {"M1": 0xb0b0b0, "M2": 0x3465a4, "M3": 0x4e9a06, "M4": 0xc4a000, "M5": 0xcc0000,
           "M6": 0x75507b, "M7": 0x06989a, "M8": 0xd0d0d0, "M9": 0xe8e8e8}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7,M8,M9",
                        help="layer names of the .lyp to show, with commas between them")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, 0)
    view.load_layer_props(args.lyp)
    layout = view.cellview(0).layout()
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"{args.gds}: {len(top)} top cells, one expected")
    box = top[0].dbbox()
    if box.empty():
        sys.exit(f"{args.gds}: the top cell is empty")

    wanted = set(args.layers.split(","))
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        # The kit's names read "19 / 0 M1 drawing": layer, datatype, name and purpose
        words = props.name.split() if props.name else []
        visible = len(words) >= 5 and words[3] in wanted and words[4] == "drawing"
        props.visible = visible
        if visible:
            # Solid fills of strong colours, since the kit's hatched light fills vanish at this scale
            colour = COLOURS.get(words[3], 0x808080)
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0
            props.transparent = False
        shown += visible
        view.set_layer_properties(iterator, props)
        iterator.next()
    if shown == 0:
        sys.exit(f"{args.lyp}: none of the layers {args.layers} found")

    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {args.width} x {height} pixels, {shown} layers, {box.width():.3f} x {box.height():.3f} um")


if __name__ == "__main__":
    main()
