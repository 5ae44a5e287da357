#!/usr/bin/env python3
"""Utilization of a level of Trachyte-MLE in its final layout, against the plan's target.

The tile counts its standard cells over its core. The top counts its standard
cells and memories over the west and east regions, since the corridor over
the tiles and the channels between them hold only wiring and buffers.
"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402

TARGETS = {"tile": 68.0, "top": 62.0}
# The die is sized for the target, so the final figure may stray by this much either way.
TOLERANCE = 2.0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def center_in(box, region):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return region[0] <= x <= region[2] and region[1] <= y <= region[3]


def tile_utilization(design, masters, core, notes):
    cells = 0.0
    count = 0
    for name, (component, master) in layout_reader.placed_masters(design, masters).items():
        if layout_reader.is_standard_cell(master) or master["class"].startswith("BLOCK"):
            cells += area(layout_reader.box_of(component, master, design["units"]))
            count += 1
    notes.append("tile: %d cells, %.0f um2 over a core of %.0f um2" % (count, cells, area(core)))
    return 100.0 * cells / area(core)


def top_utilization(design, masters, core, notes, failures):
    placed = layout_reader.placed_masters(design, masters)
    units = design["units"]
    tiles = []
    for index in range(4):
        name = "u_tile_%d" % index
        if name not in placed:
            raise layout_reader.ReadError("%s has no %s" % (design["path"], name))
        tiles.append(layout_reader.box_of(*placed[name], units))
    channel = tiles[1][0] - tiles[0][2]
    tile_top = max(box[3] for box in tiles)
    west = (core[0], core[1], tiles[0][0] - channel, tile_top)
    east = (tiles[3][2], core[1], core[2], tile_top)

    counted = {"cells": 0.0, "memories": 0.0}
    outside = 0
    memories = 0
    for name, (component, master) in placed.items():
        if master["class"].startswith("BLOCK") and component["master"] == layout_reader.SRAM:
            box = layout_reader.box_of(component, master, units)
            if not (center_in(box, west) or center_in(box, east)):
                failures.append("memory %s lies outside the west and east regions" % name)
            counted["memories"] += area(box)
            memories += 1
        elif layout_reader.is_standard_cell(master):
            box = layout_reader.box_of(component, master, units)
            if center_in(box, west) or center_in(box, east):
                counted["cells"] += area(box)
            else:
                outside += 1
    if memories != 16:
        failures.append("%d memories, not 16" % memories)
    notes.append("top: west region %.1f x %.1f um, east region %.1f x %.1f um" % (
        west[2] - west[0], west[3] - west[1], east[2] - east[0], east[3] - east[1]))
    notes.append("top: cells %.0f um2 and memories %.0f um2 in the regions, %d cells in the corridor and channels" % (
        counted["cells"], counted["memories"], outside))
    return 100.0 * (counted["cells"] + counted["memories"]) / (area(west) + area(east))


def main(args, figure):
    settings = layout_reader.read_config(args.config)
    if "CORE_AREA" not in settings:
        return layout_reader.unchecked(figure, "%s sets no CORE_AREA" % args.config)
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    masters = layout_reader.read_lef(layout_reader.kit_lefs() + args.lef)
    design = layout_reader.read_def(args.def_path)
    die = tuple(value / design["units"] for value in design["die"])
    planned = tuple(float(value) for value in settings.get("DIE_AREA", "").split())
    if len(planned) != 4 or max(abs(a - b) for a, b in zip(die, planned)) > 1e-3:
        return layout_reader.unchecked(figure, "the die of %s is not the DIE_AREA of %s" % (args.def_path, args.config))

    notes = []
    failures = []
    if args.level == "tile":
        utilization = tile_utilization(design, masters, core, notes)
    else:
        utilization = top_utilization(design, masters, core, notes, failures)
    target = TARGETS[args.level]
    if abs(utilization - target) > TOLERANCE:
        failures.append("%s utilization %.1f%%, target %.0f%% within %.0f points" % (
            args.level, utilization, target, TOLERANCE))
    return layout_reader.finish(figure, "%.1f" % utilization, failures, notes)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final layout")
    parser.add_argument("--config", required=True, help="the level's flow settings, for CORE_AREA")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's, such as the tile's abstract")
    arguments = parser.parse_args()
    name = "%s_utilization_pct" % arguments.level
    sys.exit(layout_reader.run(lambda: main(arguments, name), name))
