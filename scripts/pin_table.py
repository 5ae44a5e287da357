#!/usr/bin/env python3
"""Write the pin tables of doc/pins.rst from a block's LEF abstract."""

import argparse
import re
import statistics
import textwrap
from collections import defaultdict
from pathlib import Path


def read_lef(path):
    """Size and pins of the first macro: {name: {direction, use, shapes: [(layer, x1, y1, x2, y2)]}}."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            pin["shapes"].append((layer, *(float(value) for value in words[1:5])))
        elif in_port and words[0] == "END":
            in_port = False
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            break
    if size is None or not pins:
        raise SystemExit(f"{path}: no macro with pins")
    return size, pins


def edge_of(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(gaps, key=gaps.get)


def position(shape, edge):
    _, x1, y1, x2, y2 = shape
    return (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def number(value):
    return f"{value:,.2f}"


def signal_rows(size, pins):
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, size)
        rows.append((name, pin["direction"], edge, shape[0], position(shape, edge), split_name(name)))
    rows.sort(key=lambda row: (row[5][0], -1 if row[5][1] is None else row[5][1]))
    return rows


def group_rows(rows):
    groups = defaultdict(list)
    for row in rows:
        groups[row[5][0]].append(row)
    result = []
    for base, members in groups.items():
        members.sort(key=lambda row: -1 if row[5][1] is None else row[5][1])
        edges = sorted({row[2] for row in members})
        layers = sorted({row[3] for row in members})
        places = [row[4] for row in members]
        steps = [abs(later - earlier) for earlier, later in zip(places, places[1:])]
        pitch = number(statistics.median(steps)) if steps else ""
        bits = str(len(members)) if members[0][5][1] is not None else "1"
        result.append((base, members[0][1], bits, ", ".join(edges), ", ".join(layers),
                       number(places[0]), number(places[-1]) if len(places) > 1 else "", pitch))
    order = {"west": 0, "north": 1, "south": 2, "east": 3}
    result.sort(key=lambda row: (order.get(row[3].split(",")[0], 4), row[1] != "input", row[0]))
    return result


def strap_rows(size, pins):
    """Straps that run the block's full width or height; shorter pieces of a supply pin are counted apart."""
    rows = []
    pieces = 0
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            upright = [shape for shape in shapes if (shape[3] - shape[1]) < (shape[4] - shape[2])]
            level = [shape for shape in shapes if shape not in upright]
            for kind, chosen, axis in (("vertical", upright, 1), ("horizontal", level, 2)):
                reach = size[1] if kind == "vertical" else size[0]
                full = [shape for shape in chosen if shape[5 - axis] - shape[3 - axis] >= 0.9 * reach]
                pieces += len(chosen) - len(full)
                chosen = full
                if not chosen:
                    continue
                centres = sorted({round((shape[axis] + shape[axis + 2]) / 2, 3) for shape in chosen})
                widths = sorted({round(shape[axis + 2] - shape[axis], 3) for shape in chosen})
                steps = [later - earlier for earlier, later in zip(centres, centres[1:])]
                pitch = number(statistics.median(steps)) if steps else ""
                rows.append((name, layer, kind, "/".join(number(width) for width in widths), pitch,
                             number(centres[0]), number(centres[-1]), str(len(centres))))
    return rows, pieces


def refresh(path, marker, body):
    """Replace the text between the comments MARKER-start and MARKER-end of a document."""
    text = Path(path).read_text()
    pattern = re.compile(rf"\.\. {marker}-start\n.*?\.\. {marker}-end", re.S)
    if not pattern.search(text):
        raise SystemExit(f"{path} has no {marker}-start and {marker}-end comments")
    block = f".. {marker}-start\n\n{body}\n\n.. {marker}-end"
    Path(path).write_text(pattern.sub(lambda match: block, text))


def paragraph(text):
    return textwrap.fill(text, width=100)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--run", required=True, help="the run whose layout the LEF was written from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--notes", help="a document whose pin-groups and supply tables are refreshed too")
    options = parser.parse_args()

    size, pins = read_lef(options.lef)
    name = Path(options.lef).stem
    signals = signal_rows(size, pins)
    straps, pieces = strap_rows(size, pins)
    groups = table(["group", "dir", "bits", "edge", "layer", "bit 0 at", "last bit at", "pitch"],
                   group_rows(signals))
    supplies = table(["pin", "layer", "straps", "width", "pitch", "first at", "last at", "count"], straps)
    text = [
        f"{name} pins",
        "=" * len(f"{name} pins"),
        "",
        paragraph(f"Generated by ``scripts/pin_table.py`` from the LEF abstract of ``make views``, on the layout "
                  f"of {options.run}. Regenerate it, rather than edit it, when the layout changes."),
        "",
        paragraph(f"The block is {number(size[0])} um wide and {number(size[1])} um tall. Positions are pin "
                  "centres in um from the block's lower left corner, along the edge: y on the west and east "
                  "edges, x on the north and south edges."),
        "",
        "Pin groups",
        "----------",
        "",
        ".. pin-groups-start",
        "",
        groups,
        "",
        ".. pin-groups-end",
        "",
        "Supply straps",
        "-------------",
        "",
        paragraph("Each supply pin is a set of straps across the block. The columns first at and last at give "
                  "the centre of the first and the last strap, x for vertical straps and y for horizontal ones."
                  + (f" {pieces} shorter pieces of the supply pins are left out." if pieces else "")),
        "",
        ".. supply-start",
        "",
        supplies,
        "",
        ".. supply-end",
        "",
        "Signal pins",
        "-----------",
        "",
        table(["pin", "dir", "edge", "layer", "position"],
              [(row[0], row[1], row[2], row[3], number(row[4])) for row in signals]),
        "",
    ]
    Path(options.out).write_text("\n".join(text))
    print(f"{options.out}: {len(signals)} signal pins of {name}")
    if options.notes:
        refresh(options.notes, "pin-groups", groups)
        refresh(options.notes, "supply", supplies)
        print(f"{options.notes}: pin groups and supply straps refreshed")


if __name__ == "__main__":
    main()
