#!/usr/bin/env python3
"""Trim the wires of nets that lose a pin in a metal-only change.

Reads the base layout's DEF and the change's plan (retie and pin lines from
retie_plan.tcl). For each net that loses a pin, the branch that served only
that pin is cut back to the junction where it meets the rest of the net, and
every other shape stays where it is. Writes a Tcl script that rebuilds each
trimmed net's wire in the database, and prints what it removed. Fails if a
trimmed net would fall apart or keep a dangling branch.
"""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_plan(path):
    retie = defaultdict(list)
    pins = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "retie":
                inst, pin, net = fields[1:4]
                retie[net].append((inst, pin))
            elif fields[0] == "pin":
                net, inst, pin = fields[1:4]
                box = tuple(int(value) for value in fields[4:8])
                pins[net].append((inst, pin, box))
            else:
                sys.exit(f"unparsed plan line: {line.strip()}")
    return retie, pins


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def net_routing(def_path, names):
    """The ROUTED text of each named net, from the NETS section."""
    wanted = {def_name(name): name for name in names}
    found = {}
    current = None
    text = []
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if current is None and stripped.startswith("- "):
                name = stripped.split()[1]
                if name in wanted:
                    current = wanted[name]
                    text = [stripped]
                    if stripped.endswith(";"):
                        found[current] = " ".join(text)
                        current = None
                continue
            if current is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    found[current] = " ".join(text)
                    current = None
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"nets not found in the DEF: {' '.join(missing)}")
    return found


def layer_index(layer):
    match = re.fullmatch(r"Metal(\d)", layer)
    if not match:
        sys.exit(f"signal wire on an unexpected layer {layer}")
    return int(match.group(1))


def via_layers(via):
    match = re.match(r"Via(\d)_", via)
    if not match:
        sys.exit(f"unexpected via {via}")
    bottom = int(match.group(1))
    return bottom, bottom + 1


def parse_paths(text):
    """Segments (layer, p, q), vias (name, layer, p) and patches (layer, p, rect) of a net."""
    body = text.split("+ ROUTED", 1)
    if len(body) != 2:
        sys.exit("net has no routing")
    body = body[1].rstrip(" ;")
    body = re.sub(r"\+ USE \S+", "", body)
    segments, vias, patches = [], [], []
    for path in body.split(" NEW "):
        tokens = path.split()
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        position = 0
        last = None
        while position < len(rest):
            if rest[position] == " ":
                position += 1
                continue
            match = POINT.match(rest, position)
            if match:
                x, y, extension = match.groups()
                if extension is not None:
                    sys.exit(f"point extension not handled: {match.group(0)}")
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                point = (x, y)
                if last is not None:
                    segments.append((layer, last, point))
                last = point
                position = match.end()
                continue
            rect = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)").match(rest, position)
            if rect:
                patches.append((layer, last, tuple(int(value) for value in rect.groups())))
                position = rect.end()
                continue
            word = re.compile(r"(\S+)").match(rest, position)
            via = word.group(1)
            if not via.startswith("Via"):
                sys.exit(f"unparsed routing word {via}")
            vias.append((via, layer, last))
            bottom, top = via_layers(via)
            layer = f"Metal{top if layer_index(layer) == bottom else bottom}"
            position = word.end()
    return segments, vias, patches


def on_segment(point, p, q):
    x, y = point
    if p[0] == q[0] == x:
        return min(p[1], q[1]) < y < max(p[1], q[1])
    if p[1] == q[1] == y:
        return min(p[0], q[0]) < x < max(p[0], q[0])
    return False


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def trim(name, text, removed_pins, pins):
    segments, vias, patches = parse_paths(text)
    nodes = set()
    for layer, p, q in segments:
        nodes.add((layer_index(layer), p))
        nodes.add((layer_index(layer), q))
    for via, layer, p in vias:
        bottom, top = via_layers(via)
        nodes.add((bottom, p))
        nodes.add((top, p))
    for layer, p, rect in patches:
        nodes.add((layer_index(layer), p))

    # edges: segments split at every node on them, and vias
    edges = []
    for layer, p, q in segments:
        index = layer_index(layer)
        points = [p, q] + [point for level, point in nodes if level == index and on_segment(point, p, q)]
        axis = 1 if p[0] == q[0] else 0
        points = sorted(set(points), key=lambda point: point[axis])
        for a, b in zip(points, points[1:]):
            edges.append(("segment", layer, (index, a), (index, b)))
    for via, layer, p in vias:
        bottom, top = via_layers(via)
        edges.append(("via", via, (bottom, p), (top, p), layer))

    kept_boxes = [box for inst, pin, box in pins if (inst, pin) not in removed_pins]
    removed_boxes = [box for inst, pin, box in pins if (inst, pin) in removed_pins]

    def terminal(node, boxes):
        return node[0] == 1 and any(inside(node[1], box) for box in boxes)

    alive = [True] * len(edges)

    def degree_table():
        degree = defaultdict(int)
        for number, edge in enumerate(edges):
            if alive[number]:
                degree[edge[2]] += 1
                degree[edge[3]] += 1
        return degree

    # leaves that end on no pin before the change stay as they are
    degree = degree_table()
    standing = {node for node in nodes if degree[node] == 1
                and not terminal(node, kept_boxes) and not terminal(node, removed_boxes)}
    if standing:
        print(f"{name}: {len(standing)} leaves on no pin before the change, kept")

    # cut back every new leaf, one edge at a time
    while True:
        degree = degree_table()
        cut = [number for number, edge in enumerate(edges) if alive[number] and any(
            degree[end] == 1 and not terminal(end, kept_boxes) and end not in standing for end in edge[2:4])]
        if not cut:
            break
        for number in cut:
            alive[number] = False
    removed = [edge for number, edge in enumerate(edges) if not alive[number]]
    kept = [edge for number, edge in enumerate(edges) if alive[number]]

    # the kept wire joins every kept pin in one piece, pins counting as joins
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(a, b):
        parent[find(a)] = find(b)

    for edge in kept:
        join(edge[2], edge[3])
    used = {end for edge in kept for end in edge[2:4]}
    for box in kept_boxes:
        members = [node for node in used if terminal(node, [box])]
        if not members:
            sys.exit(f"{name}: a kept pin at {box} has no wire after the trim")
        for member in members[1:]:
            join(members[0], member)
    groups = {find(node) for node in used}
    if len(groups) != 1:
        sys.exit(f"{name}: the trimmed wire falls into {len(groups)} pieces")
    if any(terminal(node, removed_boxes) for node in used):
        sys.exit(f"{name}: wire still reaches a removed pin")

    kept_patches = [patch for patch in patches if (layer_index(patch[0]), patch[1]) in used]

    # a kept Metal2 wire that runs on over a removed pin shuts the pin in,
    # and such a net must be routed again
    def over(edge, box):
        (_, p), (_, q) = edge[2], edge[3]
        return (edge[0] == "segment" and edge[1] == "Metal2"
                and min(p[0], q[0]) <= box[2] and max(p[0], q[0]) >= box[0]
                and min(p[1], q[1]) <= box[3] and max(p[1], q[1]) >= box[1])
    covered = any(over(edge, box) for edge in kept for box in removed_boxes)
    return kept, removed, kept_patches, len(patches) - len(kept_patches), covered


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    options = parser.parse_args()

    retie, pins = read_plan(options.plan)
    if not retie:
        sys.exit("the plan holds no retie line")
    routing = net_routing(options.def_path, list(retie))

    lines = ["set block [ord::get_db_block]", "set tech [[ord::get_db] getTech]", "set reroute {}"]
    for name in sorted(retie):
        removed_pins = set(retie[name])
        kept, removed, patches, dropped, covered = trim(name, routing[name], removed_pins, pins[name])
        layers = sorted({edge[1] for edge in removed})
        lines.append(f"set net [$block findNet {tcl_name(name)}]")
        lines.append("odb::dbWire_destroy [$net getWire]")
        if covered:
            print(f"{name}: its Metal2 wire runs on over a removed pin, so the net is routed again")
            lines.append("lappend reroute [$net getName]")
            continue
        print(f"{name}: {len(removed)} of {len(kept) + len(removed)} wire pieces removed "
              f"({' '.join(layers) or 'none'}), {dropped} patches removed")
        lines.append("set wire [odb::dbWire_create $net]")
        lines.append("set encoder [odb::dbWireEncoder]")
        lines.append("$encoder begin $wire")
        for edge in kept:
            if edge[0] == "segment":
                layer, a, b = edge[1], edge[2][1], edge[3][1]
                lines.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
                lines.append(f"$encoder addPoint {a[0]} {a[1]}")
                lines.append(f"$encoder addPoint {b[0]} {b[1]}")
            else:
                via, layer, point = edge[1], edge[4], edge[2][1]
                lines.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
                lines.append(f"$encoder addPoint {point[0]} {point[1]}")
                lines.append(f"$encoder addTechVia [$tech findVia {via}]")
        for layer, point, rect in patches:
            lines.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
            lines.append(f"$encoder addPoint {point[0]} {point[1]}")
            lines.append(f"$encoder addRect {rect[0]} {rect[1]} {rect[2]} {rect[3]}")
        lines.append("$encoder end")
    with open(options.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
