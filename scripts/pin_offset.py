#!/usr/bin/env python3
"""Finds the offset in y between every west input of mle_tile and the east output of the same name.

With the top's DEF it also finds where each tile's east pins meet the next tile's west pins.
"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402

FIGURE = "pin_offset_um"
TILES = ["u_tile_%d" % index for index in range(4)]

# west input, east output, bits
BUSES = [
    ("wb_in_valid", "wb_out_valid", 1),
    ("wb_in_head", "wb_out_head", 1),
    ("wb_in_sel", "wb_out_sel", 4),
    ("wb_in_data", "wb_out_data", 128),
    ("rb_in_valid", "rb_out_valid", 1),
    ("rb_in_first", "rb_out_first", 1),
    ("rb_in_data", "rb_out_data", 64),
    ("ring_in", "ring_out", 44),
    ("scan_in", "scan_out", 16),
    ("scan_ring_in", "scan_ring_out", 1),
]


def pairs():
    for west, east, bits in BUSES:
        if bits == 1:
            yield west, east
        else:
            for bit in range(bits):
                yield "%s[%d]" % (west, bit), "%s[%d]" % (east, bit)


def edge_shape(shapes, side, edge, tolerance):
    """The first shape that touches the edge, or None."""
    for shape in shapes:
        if side == "west" and abs(shape[1] - edge) <= tolerance:
            return shape
        if side == "east" and abs(shape[3] - edge) <= tolerance:
            return shape
    return None


def middle(shape):
    return (shape[2] + shape[4]) / 2


def tile_pins(pins, west_edge, east_edge, unit, tolerance, source, failures):
    """Heights of every pair's pins on their edges, and the offsets between them, in microns."""
    heights = {}
    offsets = []
    for west, east in pairs():
        found = {}
        for name, side, edge in ((west, "west", west_edge), (east, "east", east_edge)):
            if name not in pins or not pins[name]:
                failures.append("%s: no pin %s" % (source, name))
                continue
            shape = edge_shape(pins[name], side, edge, tolerance)
            if shape is None:
                failures.append("%s: %s is not on the %s edge" % (source, name, side))
                continue
            found[name] = middle(shape) / unit
        if len(found) == 2:
            heights[west] = found[west]
            heights[east] = found[east]
            offsets.append((round(abs(found[east] - found[west]), 6), west))
    for offset, west in sorted(offsets, reverse=True)[:5]:
        if offset > 0:
            failures.append("%s: %s stands %.4f um off its east pin" % (source, west, offset))
    return heights, [offset for offset, west in offsets]


def check_lef(path, failures):
    masters = layout_reader.read_lef([path])
    if "mle_tile" not in masters:
        raise layout_reader.ReadError("%s has no macro mle_tile" % path)
    master = masters["mle_tile"]
    pins = {name: pin["shapes"] for name, pin in master["pins"].items()}
    return master, tile_pins(pins, 0.0, master["size"][0], 1.0, 1e-4, os.path.basename(path), failures)


def check_def(path, failures):
    design = layout_reader.read_def(path)
    die = design["die"]
    pins = {name: pin["shapes"] for name, pin in design["pins"].items() if not pin["special"]}
    return tile_pins(pins, die[0], die[2], design["units"], 0, os.path.basename(path), failures)


def check_top(path, master, failures):
    """Heights where each tile's east pins meet the next tile's west pins, and the nets between them."""
    design = layout_reader.read_def(path, nets=lambda instance: instance in TILES)
    units = design["units"]
    offsets = []
    tiles = []
    for name in TILES:
        component = design["components"].get(name)
        if component is None or component["origin"] is None:
            failures.append("%s: %s is missing or not placed" % (os.path.basename(path), name))
            return offsets
        if component["orient"] != "N":
            failures.append("%s: %s stands in %s, not R0" % (os.path.basename(path), name, component["orient"]))
        tiles.append(component)

    def height(component, pin):
        shape = master["pins"][pin]["shapes"][0]
        origin = (component["origin"][0] / units, component["origin"][1] / units)
        box = layout_reader.place_box(shape[1:], origin, component["orient"], master["size"])
        return round((box[1] + box[3]) / 2 * units)

    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net
    apart = []
    unjoined = []
    for index in range(3):
        left, right = TILES[index], TILES[index + 1]
        for west, east in pairs():
            if not master["pins"].get(east, {}).get("shapes") or not master["pins"].get(west, {}).get("shapes"):
                continue
            offset = abs(height(tiles[index], east) - height(tiles[index + 1], west)) / units
            offsets.append(offset)
            if offset > 0:
                apart.append((offset, "%s/%s" % (left, east), "%s/%s" % (right, west)))
            net = net_of.get((left, east))
            if net is None or net_of.get((right, west)) != net:
                unjoined.append("%s/%s" % (left, east))
    for offset, east, west in sorted(apart, reverse=True)[:5]:
        failures.append("%s meets %s %.4f um apart" % (east, west, offset))
    if apart:
        failures.append("%d tile pins meet their neighbours at another height" % len(apart))
    if unjoined:
        failures.append("%d east pins, such as %s, are not wired straight to the next tile's west pin" % (
            len(unjoined), unjoined[0]))
    return offsets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", action="append", default=[], help="the tile's LEF abstract or DEF")
    parser.add_argument("--top", help="the top's DEF, read with the abstract given by --tile")
    args = parser.parse_args()
    if not args.tile:
        return layout_reader.unchecked(FIGURE, "no tile layout given")

    failures = []
    notes = []
    offsets = []
    master = None
    for path in args.tile:
        if path.endswith(".lef"):
            master, (heights, found) = check_lef(path, failures)
        else:
            heights, found = check_def(path, failures)
        notes.append("%s: %d pairs on their edges" % (os.path.basename(path), len(found)))
        offsets += found
    if args.top:
        if master is None:
            return layout_reader.unchecked(FIGURE, "the top needs the tile's LEF abstract")
        found = check_top(args.top, master, failures)
        notes.append("%s: %d tile pins meet the next tile" % (os.path.basename(args.top), len(found)))
        offsets += found
    if not offsets:
        return layout_reader.unchecked(FIGURE, "no pin pair was found")
    return layout_reader.finish(FIGURE, "%.4f" % max(offsets), failures, notes)


if __name__ == "__main__":
    sys.exit(layout_reader.run(main, FIGURE))
