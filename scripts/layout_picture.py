#!/usr/bin/env python3
# Layout picture

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS to a PNG with the chosen layers.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--layers", default="1/0,19/0,20/0,30/0,40/0,50/0,60/0",
                        help="layer/datatype pairs to show, comma separated")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, 0)
    view.max_hier()
    layout = view.cellview(0).layout()
    box = view.active_cellview().cell.dbbox()
    height = int(args.width * box.height() / box.width())

    # Show only the named layers, so that the supply straps above do not hide the cells
    wanted = set(tuple(int(part) for part in pair.split("/")) for pair in args.layers.split(","))
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        visible = info is not None and (info.layer, info.datatype) in wanted
        properties.visible = visible
        shown += visible
        view.set_layer_properties(iterator, properties)
        iterator.next()
    if shown == 0:
        sys.exit(f"layout_picture: none of the layers {args.layers} is in {args.gds}")

    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {shown} layers of {args.gds} drawn to {args.out} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
