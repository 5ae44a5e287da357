#!/usr/bin/env python3
"""Share of each level's standard-cell area that hold repair has added."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402

FIGURE = "hold_buffer_pct"
LIMIT = 2.0
# Hold repair names its buffers holdN, and mostly takes the kit's delay cells.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")


def share(path, masters):
    design = layout_reader.read_def(path)
    total = 0.0
    hold = 0.0
    count = 0
    for name, (component, master) in layout_reader.placed_masters(design, masters).items():
        if not layout_reader.is_standard_cell(master):
            continue
        cell = master["size"][0] * master["size"][1]
        total += cell
        if HOLD_NAME.match(name) or DELAY_CELL.match(component["master"]):
            hold += cell
            count += 1
    if total == 0:
        raise layout_reader.ReadError("%s has no standard cells" % path)
    return 100.0 * hold / total, count, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=DEF",
                        help="a level's final layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's, such as the tile's abstract")
    args = parser.parse_args()

    masters = layout_reader.read_lef(layout_reader.kit_lefs() + args.lef)
    notes = []
    failures = []
    worst = 0.0
    for item in args.defs:
        level, _, path = item.rpartition("=")
        level = level or os.path.basename(path)
        percent, count, total = share(path, masters)
        notes.append("%s: %d hold buffers, %.2f%% of %.0f um2" % (level, count, percent, total))
        if percent >= LIMIT:
            failures.append("%s: hold buffers take %.2f%% of the cell area" % (level, percent))
        worst = max(worst, percent)
    return layout_reader.finish(FIGURE, "%.2f" % worst, failures, notes)


if __name__ == "__main__":
    sys.exit(layout_reader.run(main, FIGURE))
