#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db
import klayout.lay


def main():
    parser = argparse.ArgumentParser(description="Write a small picture of a GDS layout.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--height", type=int, default=600, help="picture height in pixels")
    parser.add_argument("--layers", nargs="+", metavar="LAYER/DATATYPE",
                        help="show only these GDS layers, for instance the routing metals")
    args = parser.parse_args()
    if not args.gds.is_file():
        print(f"error: {args.gds} not found", file=sys.stderr)
        return 1

    view = klayout.lay.LayoutView()
    view.load_layout(str(args.gds), True)
    view.max_hier()
    if args.layers:
        wanted = set()
        for text in args.layers:
            layer, _, datatype = text.partition("/")
            wanted.add((int(layer), int(datatype or 0)))
        shown = 0
        it = view.begin_layers()
        while not it.at_end():
            node = it.current()
            visible = (node.source_layer, node.source_datatype) in wanted
            node.visible = visible
            shown += visible
            it.next()
        if shown == 0:
            print(f"error: none of {' '.join(args.layers)} is in {args.gds}", file=sys.stderr)
            return 1
    view.zoom_fit()

    # width follows the layout's aspect ratio
    box = view.active_cellview().cell.dbbox()
    width = max(1, round(args.height * box.width() / box.height()))
    view.save_image(str(args.png), width, args.height)
    print(f"{args.png}: {width} x {args.height} pixels of {box.width():.1f} x {box.height():.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
