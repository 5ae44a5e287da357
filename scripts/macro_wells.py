#!/usr/bin/env python3
"""The kit's wells rules (NWell and nBuLay tables) on the SRAM alone and in the top's layout."""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader  # noqa: E402

import klayout.db as db  # noqa: E402
import klayout.rdb as rdb  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
DECK = os.path.join(KIT, "libs.tech", "klayout", "tech", "drc", "ihp-sg13g2.drc")
SRAM_GDS = os.path.join(KIT, "libs.ref", "sg13g2_sram", "gds", layout_reader.SRAM + ".gds")
SRAM_LEF = os.path.join(KIT, "libs.ref", "sg13g2_sram", "lef", layout_reader.SRAM + ".lef")
RESULTS = "build/flow/results/ihp-sg13g2/mle_top/eco"

# the switches of sign-off's wells run of the top
DECK_SWITCHES = [
    ("thr", "1"), ("threads", "1"), ("run_mode", "deep"), ("log", "/dev/null"),
    ("no_recommended", "false"), ("no_feol", "true"), ("no_beol", "true"), ("no_offgrid", "true"),
    ("no_angle", "true"), ("no_pin", "true"), ("no_forbidden", "true"), ("tables", "nwell nbulay"),
]

# DEF orientation as a KLayout transformation
ORIENTATION = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FS": db.Trans.M0, "FW": db.Trans.M45, "FN": db.Trans.M90, "FE": db.Trans.M135,
}

# the memory's NWell reaches 0.225 um past its outline
OVERHANG = 0.3
CHANNEL_MARGIN = 20.0
SLICE_MARGIN = 2.0


def sram_placements(def_path):
    design = layout_reader.read_def(def_path)
    size = layout_reader.read_lef([SRAM_LEF])[layout_reader.SRAM]["size"]
    units = design["units"]
    placements = []
    for name, component in sorted(design["components"].items()):
        if component["master"] != layout_reader.SRAM or component["origin"] is None:
            continue
        origin = (component["origin"][0] / units, component["origin"][1] / units)
        box = layout_reader.place_box((0.0, 0.0) + size, origin, component["orient"], size)
        placements.append({"name": name, "bank": name.split(".")[0], "orient": component["orient"],
                           "box": db.DBox(*box)})
    die = db.DBox(*[value / units for value in design["die"]])
    return placements, die, size


def wrapper(out_dir, orient, size):
    layout = db.Layout()
    layout.read(SRAM_GDS)
    macro = layout.cell(layout_reader.SRAM)
    name = "sram_" + orient.lower()
    top = layout.create_cell(name)

    # outline's lower left corner at the origin in every orientation
    outline = db.DBox(0, 0, *size).to_itype(layout.dbu)
    turned = ORIENTATION[orient]
    corner = turned * outline
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(-corner.left, -corner.bottom) * turned))

    path = os.path.join(out_dir, name + ".gds")
    layout.write(path)
    box = db.DBox(0, 0, corner.width() * layout.dbu, corner.height() * layout.dbu)
    return name, path, [{"name": "macro", "bank": "the macro", "box": box}]


def window(source, out_dir, name, box):
    layout = db.Layout()
    layout.read(source)
    clipped = layout.cell(layout.clip(layout.top_cell().cell_index(), box.to_itype(layout.dbu)))
    target = db.Layout()
    target.dbu = layout.dbu
    target.create_cell(name).copy_tree(clipped)
    path = os.path.join(out_dir, name + ".gds")
    target.write(path)
    return path


def run_deck(case_dir, name, gds):
    report = os.path.join(case_dir, name + ".lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", DECK, "-rd", "input=" + os.path.abspath(gds),
               "-rd", "report=" + os.path.abspath(report), "-rd", "top_cell=" + name, "-rd", "topcell=" + name]
    for key, value in DECK_SWITCHES:
        command += ["-rd", "%s=%s" % (key, value)]
    start = time.time()
    with open(os.path.join(case_dir, name + ".log"), "w") as log:
        log.write(" ".join("'%s'" % word if " " in word else word for word in command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return report, status, time.time() - start


def count_markers(report, memories):
    database = rdb.ReportDatabase("")
    database.load(report)
    inside = {}
    elsewhere = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().strip("'")
        boxes = [value.polygon().bbox() if value.is_polygon() else value.box()
                 for value in item.each_value() if value.is_polygon() or value.is_box()]
        if not boxes:
            elsewhere[rule] = elsewhere.get(rule, 0) + 1
            continue
        centre = boxes[0].center()
        owner = next((memory for memory in memories if memory["box"].enlarged(OVERHANG, OVERHANG).contains(centre)),
                     None)
        if owner is None:
            elsewhere[rule] = elsewhere.get(rule, 0) + 1
        else:
            key = (rule, owner["bank"])
            inside[key] = inside.get(key, 0) + 1
    return inside, elsewhere


def prepare(args, placements, die, size):
    cases = []

    # the kit's macro alone, as built and in each orientation of the banks
    orients = ["N"] + sorted({placement["orient"] for placement in placements})
    macro_dir = os.path.join(args.out, "macro")
    os.makedirs(macro_dir, exist_ok=True)
    for orient in orients:
        banks = sorted({placement["bank"] for placement in placements if placement["orient"] == orient})
        name, path, memories = wrapper(macro_dir, orient, size)
        label = "%s (%s)" % (orient, ", ".join(banks)) if banks else orient + " (as built)"
        cases.append({"name": name, "dir": macro_dir, "gds": path, "memories": memories,
                      "source": "kit", "what": "macro alone, " + label, "judged": True})

    # windows of the top: one memory with its neighbours, and every memory
    first = next(placement for placement in placements if placement["name"] == args.memory)
    one = first["box"].enlarged(CHANNEL_MARGIN, SLICE_MARGIN) & die
    stack = db.DBox()
    for placement in placements:
        stack += placement["box"]
    stack = stack.enlarged(CHANNEL_MARGIN, CHANNEL_MARGIN) & die
    sources = [("top", args.top, True)]
    if args.reference:
        sources.append(("reference", args.reference, False))
    for tag, source, judged in sources:
        case_dir = os.path.join(args.out, tag)
        os.makedirs(case_dir, exist_ok=True)
        if not os.path.exists(source):
            cases.append({"name": tag, "source": source, "what": "not run: no such file", "judged": judged,
                          "missing": True})
            continue
        for suffix, box, what in (("memory", one, "window of %s" % args.memory), ("stack", stack, "all memories")):
            name = "%s_%s" % (tag, suffix)
            path = window(source, case_dir, name, box)
            cases.append({"name": name, "dir": case_dir, "gds": path, "memories": placements,
                          "source": source, "what": "%s, %s" % (what, box), "judged": judged})
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=os.path.join(RESULTS, "6_final.def"))
    parser.add_argument("--top", default=os.path.join(RESULTS, "6_final.gds"), help="the top's GDS")
    parser.add_argument("--reference", default="", help="another GDS of the top, whose markers are counted, not judged")
    parser.add_argument("--memory", default="u_bank_0.g_sram[0].u_sram.u_macro")
    parser.add_argument("--out", default="build/wells")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    for path in (DECK, SRAM_GDS, SRAM_LEF, args.def_path):
        if not os.path.exists(path):
            print("FAIL %s is missing" % path)
            return 1
    os.makedirs(args.out, exist_ok=True)
    placements, die, size = sram_placements(args.def_path)
    if not any(placement["name"] == args.memory for placement in placements):
        print("FAIL %s has no placed %s" % (args.def_path, args.memory))
        return 1
    cases = prepare(args, placements, die, size)

    runnable = [case for case in cases if not case.get("missing")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_deck, case["dir"], case["name"], case["gds"]): case for case in runnable}
        for future in concurrent.futures.as_completed(futures):
            case = futures[future]
            case["report"], case["status"], case["seconds"] = future.result()

    failures = []
    lines = []
    for case in cases:
        lines.append("%s: %s" % (case["name"], case["what"]))
        if case.get("missing"):
            lines.append("  %s" % case["source"])
            if case["judged"]:
                failures.append("%s: %s is missing" % (case["name"], case["source"]))
            continue
        lines.append("  source %s, %.0f s" % (case["source"], case["seconds"]))
        if case["status"] != 0 or not os.path.exists(case["report"]):
            lines.append("  the deck failed (exit %d), see %s.log" % (case["status"], case["name"]))
            failures.append("%s: the deck failed" % case["name"])
            continue
        inside, elsewhere = count_markers(case["report"], case["memories"])
        if not inside and not elsewhere:
            lines.append("  no markers")
        for (rule, bank), count in sorted(inside.items()):
            lines.append("  %-6s %5d in %s" % (rule, count, bank))
        for rule, count in sorted(elsewhere.items()):
            lines.append("  %-6s %5d outside the memories" % (rule, count))
        total = sum(inside.values()) + sum(elsewhere.values())
        if case["judged"] and total:
            failures.append("%s: %d markers" % (case["name"], total))

    lines.append("")
    lines.extend("FAIL " + failure for failure in failures)
    lines.append("FAIL" if failures else "PASS")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
