#!/usr/bin/env python3
"""Picture of a merged GDS, with the contents of every level drawn."""

import argparse
import sys
import time

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="layer properties of the kit (.lyp)")
    parser.add_argument("--output", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--hide", action="append", default=[],
                        help="layer/datatype to leave out, such as 126/0 for fill")
    args = parser.parse_args()

    start = time.time()
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    print(f"gds picture: {args.gds}, top cell {top.name}, {layout.cells()} cells, "
          f"box {top.dbbox()}")

    # draw every level of the hierarchy, the partitions and memories included
    view.max_hier()
    hidden = set(args.hide)
    for entry in view.each_layer():
        source = f"{entry.source_layer}/{entry.source_datatype}"
        if source in hidden:
            entry.visible = False
    view.zoom_fit()

    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.output, args.width, height)
    print(f"gds picture: wrote {args.output}, {args.width} x {height} pixels, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
