#!/usr/bin/env python3
"""Holds a placed level of Trachyte-MLE and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

TILE_UTILIZATION = 0.68
TOP_UTILIZATION = 0.62
PLACED_MARGIN = (0.10, 0.02)
TILE_CHANNEL_MAX = 15.0
SRAM_CHANNEL_MIN = 40.0
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CHAINS = [str(chain) for chain in range(16)] + ["ring"]
NORTH_PINS = {"clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "test_mode"}
TOP_WEST = re.compile(r"(win_|clk$|rst_n$|ring_clk$|ring_rst_n$|ring_in|scan_in|scan_ring_in|scan_en$|test_mode$)")
TOP_EAST = re.compile(r"(res_|ring_out|scan_out|scan_ring_out)")
TILE_BUS = re.compile(r"(wb_|rb_|ring_in|ring_out|scan_in|scan_out|scan_ring_)")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "layer": None, "box": None}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "LAYER" and masters[name]["pins"][pin]["layer"] is None:
                    masters[name]["pins"][pin]["layer"] = words[1]
                elif pin and words[0] == "RECT" and masters[name]["pins"][pin]["box"] is None:
                    masters[name]["pins"][pin]["box"] = tuple(float(value) for value in words[1:5])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_statements(path, section):
    """Statements of one DEF section, each as one string."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "origin": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in def_statements(path, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+\s*LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
            pins[name] = {"special": True, "layer": layer.group(1) if layer else None}
            continue
        if not layer or not place:
            pins[name] = {"special": False, "layer": None, "center": None}
            continue
        low = [float(value) / units for value in layer.group(2, 3)]
        high = [float(value) / units for value in layer.group(4, 5)]
        origin = [float(value) / units for value in place.group(2, 3)]
        pins[name] = {
            "special": False,
            "layer": layer.group(1),
            "direction": direction.group(1) if direction else "",
            "center": (origin[0] + (low[0] + high[0]) / 2, origin[1] + (low[1] + high[1]) / 2),
        }
    nets = {}
    for statement in def_statements(path, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    return {"die": die, "components": components, "pins": pins, "nets": nets}


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def east_name(west):
    return re.sub(r"_in(?=_|\[|$)", "_out", west)


def std_cells(design, masters):
    return {name: component for name, component in design["components"].items()
            if masters.get(component["master"], {}).get("class") == "CORE"
            and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap"))}


# chains

def connectivity(design, masters):
    """Net of every instance pin, and the pins on every net."""
    pin_net = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
    return pin_net


def is_buffer(master):
    pins = master["pins"]
    inputs = [pin for pin, data in pins.items() if data["direction"] == "INPUT"]
    outputs = [pin for pin, data in pins.items() if data["direction"] == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1, inputs, outputs


def follow(design, masters, pin_net, net, stops):
    """Walks a net forward through buffers to the first pin in stops."""
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen or net not in design["nets"]:
            continue
        seen.add(net)
        for inst, pin in design["nets"][net]:
            if (inst, pin) in stops:
                return inst, pin
            if inst == "PIN" or inst not in design["components"]:
                continue
            master = masters[design["components"][inst]["master"]]
            buffer, inputs, outputs = is_buffer(master)
            if buffer and pin == inputs[0] and (inst, outputs[0]) in pin_net:
                queue.append(pin_net[(inst, outputs[0])])
    return None


def check_chains(design, masters, chains_path, level, failures):
    listed = {}
    with open(chains_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, element = line.split()
            listed.setdefault(chain, []).append(element)
    failures.check(sorted(listed) == sorted(CHAINS), "chain list holds %s, not the 17 chains" % sorted(listed))

    flops = {name for name, component in design["components"].items()
             if "SCD" in masters.get(component["master"], {}).get("pins", {})}
    # spare flops stand outside the chains, their scan enable tied low by their cluster
    spares = {name for name in flops if name.startswith("spare_")}
    flops -= spares
    plain = [unescape(name) for name, component in design["components"].items()
             if re.match(r"sg13g2_dfrbpq?_\d", component["master"])]
    failures.check(not plain, "%d flops are not scan flops, such as %s" % (len(plain), plain[:1]))

    pin_net = connectivity(design, masters)
    stops = {(name, "SCD") for name in flops}
    stops |= {("PIN", "scan_out[%d]" % chain) for chain in range(16)} | {("PIN", "scan_ring_out")}
    if level == "top":
        stops |= {("u_tile_%d" % tile, "scan_in[%d]" % chain) for tile in range(4) for chain in range(16)}
        stops |= {("u_tile_%d" % tile, "scan_ring_in") for tile in range(4)}
    stitched = set()
    lengths = []
    for chain in CHAINS:
        scan_in, scan_out = ("scan_in[%s]" % chain, "scan_out[%s]" % chain) if chain != "ring" \
            else ("scan_ring_in", "scan_ring_out")
        order = []
        net = pin_net.get(("PIN", scan_in))
        tiles = []
        while failures.check(net is not None, "chain %s is broken after %s" % (chain, order[-1:] or scan_in)):
            hit = follow(design, masters, pin_net, net, stops)
            if not failures.check(hit is not None, "chain %s ends nowhere after %s" % (chain, order[-1:] or scan_in)):
                break
            inst, pin = hit
            if inst == "PIN":
                failures.check(pin == scan_out, "chain %s leaves at %s" % (chain, pin))
                break
            if inst.startswith("u_tile_"):
                tiles.append(inst)
                net = pin_net.get((inst, east_name(pin)))
                continue
            if not failures.check(inst not in stitched, "chain %s meets %s twice" % (chain, unescape(inst))):
                break
            stitched.add(inst)
            order.append(unescape(inst))
            net = pin_net.get((inst, "Q"))
        lengths.append(len(order))
        if level == "top":
            failures.check(tiles == ["u_tile_%d" % tile for tile in range(4)],
                           "chain %s crosses tiles %s" % (chain, tiles))
        failures.check(not order or "meta" not in order[-1],
                       "chain %s ends on the synchronizer stage %s" % (chain, order[-1:]))
        local = [element for element in listed.get(chain, []) if "/" not in element]
        failures.check(order == local, "chain %s differs from its list" % chain)
    failures.check(stitched == flops, "%d scan flops are on no chain" % len(flops - stitched))
    untied = [unescape(name) for name in sorted(spares)
              if pin_net.get((name, "SCE")) != name.rsplit("_flop_", 1)[0] + "_low"]
    failures.check(not untied, "%d spare flops have their scan enable on no tie-low of their cluster, such as %s"
                   % (len(untied), untied[:1]))
    clock_lengths = lengths[:16]
    failures.check(max(clock_lengths) - min(clock_lengths) <= 2,
                   "clock chains run from %d to %d flops" % (min(clock_lengths), max(clock_lengths)))
    return lengths


# levels

def check_tile(design, masters, settings, failures):
    die = design["die"]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    cells = std_cells(design, masters)
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells.values())
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    failures.check(TILE_UTILIZATION - PLACED_MARGIN[0] <= utilization <= TILE_UTILIZATION + PLACED_MARGIN[1],
                   "tile utilization %.3f, target %.2f" % (utilization, TILE_UTILIZATION))

    failures.check(settings.get("MAX_ROUTING_LAYER") == "Metal4", "tile routes signals above Metal4")
    supply = [pin for pin in design["pins"].values() if pin["special"]]
    failures.check(supply and all(pin["layer"] == "Metal5" for pin in supply), "tile supply pins are not on Metal5")

    offsets = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if not failures.check(pin["center"] is not None, "pin %s is not placed" % name):
            continue
        x, y = pin["center"]
        if name in NORTH_PINS:
            failures.check(abs(y - die[3]) < 1.0, "pin %s is not on the north edge" % name)
        elif TILE_BUS.match(name):
            failures.check(pin["layer"] == "Metal3", "pin %s is on %s, not Metal3" % (name, pin["layer"]))
            if east_name(name) != name:
                failures.check(abs(x - die[0]) < 1.0, "input %s is not on the west edge" % name)
                east = design["pins"].get(east_name(name))
                if failures.check(east is not None and east["center"] is not None, "no east pin for %s" % name):
                    failures.check(abs(east["center"][0] - die[2]) < 1.0, "output %s is not on the east edge" % east_name(name))
                    offsets.append(abs(east["center"][1] - y))
        else:
            failures.check(False, "pin %s has no side in the plan" % name)
    failures.check(offsets and max(offsets) < 0.0005, "east pins stand up to %.3f um off their west pins" % max(offsets or [0]))

    strip = core[0] + float(settings.get("BUS_STRIP", "40"))
    pin_net = connectivity(design, masters)
    far = []
    for name, pin in design["pins"].items():
        if pin["special"] or not TILE_BUS.match(name) or east_name(name) == name or name.startswith("scan"):
            continue
        net = pin_net.get(("PIN", east_name(name)))
        drivers = [inst for inst, pin_name in design["nets"].get(net, [])
                   if inst != "PIN" and masters[design["components"][inst]["master"]]["pins"][pin_name]["direction"] == "OUTPUT"]
        for inst in drivers:
            box = cell_box(design["components"][inst], masters)
            if "SCD" in masters[design["components"][inst]["master"]]["pins"] and box[0] > strip:
                far.append(unescape(inst))
    failures.check(not far, "%d bus registers stand beyond %.0f um of the west edge, such as %s" % (len(far), strip, far[:1]))
    return {"utilization": utilization, "cells": len(cells), "area": area}


def check_top(design, masters, settings, tile_lef, failures):
    die = design["die"]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    components = design["components"]
    tile_width, tile_height = masters["mle_tile"]["size"]

    tiles = [components.get("u_tile_%d" % tile) for tile in range(4)]
    if not failures.check(all(tiles), "the four tiles are not all there"):
        return {}
    for tile, component in enumerate(tiles):
        failures.check(component["orient"] == "N", "u_tile_%d stands in %s, not R0" % (tile, component["orient"]))
    failures.check(len({component["origin"][1] for component in tiles}) == 1, "the tiles are not in one row")
    xs = [component["origin"][0] for component in tiles]
    failures.check(xs == sorted(xs), "the tiles do not run west to east")
    channels = [xs[tile + 1] - xs[tile] - tile_width for tile in range(3)]
    failures.check(all(0 < channel <= TILE_CHANNEL_MAX for channel in channels), "tile channels are %s um" % channels)
    failures.check(float(settings.get("TILE_CHANNEL", "99")) <= TILE_CHANNEL_MAX, "TILE_CHANNEL exceeds 15 um")

    # every east pin of a tile meets the west pin of the next at the same height
    offsets = []
    pins = masters["mle_tile"]["pins"]
    for west, data in pins.items():
        east = east_name(west)
        if east == west or east not in pins or data["box"] is None:
            continue
        for tile in range(3):
            y_out = tiles[tile]["origin"][1] + (pins[east]["box"][1] + pins[east]["box"][3]) / 2
            y_in = tiles[tile + 1]["origin"][1] + (data["box"][1] + data["box"][3]) / 2
            offsets.append(abs(y_out - y_in))
    failures.check(offsets and max(offsets) < 0.0005, "tile pins meet up to %.3f um apart" % max(offsets or [0]))

    tile_top = tiles[0]["origin"][1] + tile_height
    west_region = (core[0], core[1], xs[0] - channels[0], tile_top)
    east_region = (xs[3] + tile_width, core[1], core[2], tile_top)
    corridor = (xs[0], tile_top, xs[3] + tile_width, core[3])
    failures.check(core[3] - tile_top >= 35.0, "the corridor is %.1f um high" % (core[3] - tile_top))

    srams = sorted((name for name, component in components.items() if component["master"] == SRAM), key=lambda name: [
        int(number) for number in re.findall(r"\d+", name)])
    failures.check(len(srams) == 16, "%d memories, not 16" % len(srams))
    sram_width, sram_height = masters[SRAM]["size"]
    for index, name in enumerate(srams):
        component = components[name]
        box = cell_box(component, masters)
        failures.check(inside(box[:2], west_region) and inside(box[2:], west_region),
                       "memory %s lies outside the west region" % unescape(name))
        # banks are columns, the even ones turned with pins east and the odd ones
        # mirrored and turned with pins west
        bank = index // 4
        failures.check(component["orient"] == ("W" if bank % 2 == 0 else "FW"),
                       "memory %s stands in %s" % (unescape(name), component["orient"]))
        if bank % 2 == 1:
            facing = components[srams[index - 4]]
            channel = box[0] - cell_box(facing, masters)[2]
            failures.check(channel >= SRAM_CHANNEL_MIN and facing["origin"][1] == component["origin"][1],
                           "memory %s faces its pair across %.1f um" % (unescape(name), channel))

    cells = std_cells(design, masters)
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells.values())
    area += 16 * sram_width * sram_height
    regions = sum((box[2] - box[0]) * (box[3] - box[1]) for box in (west_region, east_region))
    utilization = area / regions
    failures.check(TOP_UTILIZATION - PLACED_MARGIN[0] <= utilization <= TOP_UTILIZATION + PLACED_MARGIN[1],
                   "top utilization %.3f over the west and east regions, target %.2f" % (utilization, TOP_UTILIZATION))

    # keep-outs: no cell in a tile channel or on a macro, no register in the corridor
    macros = [cell_box(components[name], masters) for name in srams] + [cell_box(c, masters) for c in tiles]
    gaps = [(xs[tile] + tile_width, core[1], xs[tile + 1], tile_top) for tile in range(3)]
    misplaced = []
    for name, component in cells.items():
        box = cell_box(component, masters)
        if any(overlaps(box, macro) for macro in macros) or any(overlaps(box, gap) for gap in gaps):
            misplaced.append(unescape(name))
        elif overlaps(box, corridor) and "SCD" in masters[component["master"]]["pins"]:
            misplaced.append(unescape(name))
    failures.check(not misplaced, "%d cells in keep-outs, such as %s" % (len(misplaced), misplaced[:1]))

    failures.check(settings.get("MAX_ROUTING_LAYER") == "Metal5", "top routes signals above Metal5")
    supply = [pin for pin in design["pins"].values() if pin["special"]]
    failures.check(supply and all(pin["layer"] in ("TopMetal1", "TopMetal2") for pin in supply),
                   "top supply pins are not on TopMetal1 and TopMetal2")

    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if not failures.check(pin["center"] is not None, "pin %s is not placed" % name):
            continue
        x, y = pin["center"]
        if TOP_EAST.match(name):
            failures.check(abs(x - die[2]) < 1.0, "pin %s is not on the east edge" % name)
            tile_pin = {"res_valid": "rb_out_valid", "res_first": "rb_out_first"}.get(name, name.replace("res_data", "rb_out_data"))
            box = pins.get(tile_pin, {}).get("box")
            if failures.check(box is not None, "pin %s has no tile output of its bit" % name):
                failures.check(abs(y - tiles[3]["origin"][1] - (box[1] + box[3]) / 2) < 0.0005,
                               "pin %s is not at the height of u_tile_3/%s" % (name, tile_pin))
        elif TOP_WEST.match(name):
            failures.check(abs(x - die[0]) < 1.0, "pin %s is not on the west edge" % name)
        else:
            failures.check(False, "pin %s has no side in the plan" % name)
    return {"utilization": utilization, "cells": len(cells), "area": area}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed design")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--chains", required=True, help="scan chain list of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the kit's cells")
    parser.add_argument("--tile-lef", help="the tile's abstract, for the top")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                            SRAM + ".lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef] + args.lef
    if args.tile_lef:
        lefs.append(args.tile_lef)

    failures = Failures()
    try:
        masters = read_lefs(lefs)
        settings = read_config(args.config)
        design = read_def(args.def_path)
        if args.level == "tile":
            figures = check_tile(design, masters, settings, failures)
        else:
            figures = check_top(design, masters, settings, args.tile_lef, failures)
        lengths = check_chains(design, masters, args.chains, args.level, failures)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print("FAIL %s: the check could not run: %r" % (args.level, error))
        return 1

    print("%s: utilization %.3f, %d cells, chains of %d to %d flops, ring chain %d" % (
        args.level, figures.get("utilization", 0), figures.get("cells", 0), min(lengths[:16]), max(lengths[:16]),
        lengths[16]))
    for item in failures.items:
        print("FAIL %s: %s" % (args.level, item))
    print("%s: %s" % (args.level, "FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
