#!/usr/bin/env python3
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")

    # wires with an init value
    with_init = set()
    pending_init = False
    for line in lines:
        text = line.strip()
        if text.startswith("attribute \\init "):
            pending_init = True
            continue
        if text.startswith("wire "):
            if pending_init:
                with_init.add(text.split()[-1])
            pending_init = False
        elif not text.startswith("attribute "):
            pending_init = False

    # register cells and the line of their Q connection
    registers = {}
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell \$dff (\S+)", lines[index])
        if not match:
            index += 1
            continue
        width = None
        q_line = None
        cursor = index + 1
        while lines[cursor].strip() != "end":
            text = lines[cursor].strip()
            if text.startswith("parameter \\WIDTH "):
                width = int(text.split()[-1])
            elif text.startswith("connect \\Q "):
                q_line = cursor
            cursor += 1
        if q_line is not None:
            signal = lines[q_line].strip()[len("connect \\Q "):]
            registers[signal] = (q_line, width)
        index = cursor + 1

    # a register without reset would otherwise power up apart in the two
    # copies, so a gate register reads its gold partner in the initial state
    pairs = []
    unpaired = 0
    for signal, (q_line, width) in registers.items():
        if "\\gold." not in signal:
            continue
        partner = signal.replace("\\gold.", "\\gate.")
        if partner not in registers:
            unpaired += 1
            continue
        if partner in with_init:
            continue
        pairs.append((signal, partner, registers[partner][0], width))

    wires = ["  wire \\couple_first"]
    cells = ["  cell $initstate \\couple_initstate", "    connect \\Y \\couple_first", "  end"]
    for number, (signal, partner, q_line, width) in enumerate(pairs):
        raw = "\\couple_raw_%d" % number
        lines[q_line] = lines[q_line].replace("connect \\Q " + partner, "connect \\Q " + raw)
        wires.append("  wire width %d %s" % (width, raw))
        cells += [
            "  cell $mux \\couple_mux_%d" % number,
            "    parameter \\WIDTH %d" % width,
            "    connect \\A %s" % raw,
            "    connect \\B %s" % signal,
            "    connect \\S \\couple_first",
            "    connect \\Y %s" % partner,
            "  end",
        ]

    # the flattened miter is the last module of the file, and RTLIL wants
    # its wires declared ahead of the cells
    start = max(i for i, line in enumerate(lines) if line.startswith("module "))
    end = max(i for i, line in enumerate(lines) if line == "end")
    lines[end:end] = cells
    lines[start + 1:start + 1] = wires
    open(target, "w").write("\n".join(lines))
    bits = sum(pair[3] for pair in pairs)
    print("couple_init: %d registers (%d bits) coupled, %d gold registers without a partner"
          % (len(pairs), bits, unpaired))


if __name__ == "__main__":
    main()
