#!/usr/bin/env python3
"""Widths of the channels between neighbouring tiles in the top's layout."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402

FIGURE = "tile_channel_um"
LIMIT = 15.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's layout")
    parser.add_argument("--lef", required=True, help="the tile's abstract")
    args = parser.parse_args()

    masters = layout_reader.read_lef([args.lef])
    if "mle_tile" not in masters:
        return layout_reader.unchecked(FIGURE, "%s has no macro mle_tile" % args.lef)
    design = layout_reader.read_def(args.def_path)

    failures = []
    boxes = []
    for index in range(4):
        name = "u_tile_%d" % index
        component = design["components"].get(name)
        if component is None or component["origin"] is None:
            return layout_reader.unchecked(FIGURE, "%s has no placed %s" % (args.def_path, name))
        boxes.append(layout_reader.box_of(component, masters["mle_tile"], design["units"]))

    widths = []
    for index in range(3):
        left, right = boxes[index], boxes[index + 1]
        width = right[0] - left[2]
        widths.append(width)
        if not 0 <= width <= LIMIT:
            failures.append("channel between u_tile_%d and u_tile_%d is %.2f um" % (index, index + 1, width))
        if (left[1], left[3]) != (right[1], right[3]):
            failures.append("u_tile_%d and u_tile_%d do not stand in one row" % (index, index + 1))
    notes = ["channels %s um" % ", ".join("%.2f" % width for width in widths)]
    return layout_reader.finish(FIGURE, "%.2f" % max(widths, key=abs), failures, notes)


if __name__ == "__main__":
    sys.exit(layout_reader.run(main, FIGURE))
