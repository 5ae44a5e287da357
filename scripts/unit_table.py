#!/usr/bin/env python3
"""Cells, area, registers and power of the tile by unit, from a flat netlist."""

import argparse
import collections
import re
import sys

# register name prefix to unit, first match wins
UNITS = [
    ("u_pixel_path.pixel_store", "pixel store"),
    ("u_pixel_path.g_pixel_word", "pixel store"),
    ("u_pixel_path.pixel_write", "pixel store"),
    ("u_pixel_path.table_", "edge tables"),
    ("u_pixel_path.g_table_kind", "edge tables"),
    ("u_pixel_path.write_value", "edge tables"),
    ("u_pixel_path.write_entry", "edge tables"),
    ("u_pixel_path.write_table", "edge tables"),
    ("u_pixel_path.slot_table", "edge tables"),
    ("u_pixel_path.pass_table", "edge tables"),
    ("u_pixel_path.u_edge.", "edge unit"),
    ("u_pixel_path.u_start.", "start estimate"),
    ("u_pixel_path.g_engine[0].", "pixel engine 0"),
    ("u_pixel_path.g_engine[1].", "pixel engine 1"),
    ("u_pixel_path.g_sum", "sums"),
    ("u_pixel_path.", "pixel path control"),
    ("u_solver.u_stage_a.u_program.", "solver A program"),
    ("u_solver.u_stage_a.u_", "solver A FP units"),
    ("u_solver.u_stage_a.", "solver A register files"),
    ("u_solver.u_stage_b.u_program.", "solver B program"),
    ("u_solver.u_stage_b.u_", "solver B FP units"),
    ("u_solver.u_stage_b.theta", "solver B parameters"),
    ("u_solver.u_stage_b.g_slot", "solver B parameters"),
    ("u_solver.u_stage_b.clamp_write_data", "solver B parameters"),
    ("u_solver.u_stage_b.", "solver B register files"),
    ("u_solver.", "solver control"),
    ("u_settings.shadow", "settings ring registers"),
    ("u_settings.g_shadow_word", "settings ring registers"),
    ("u_settings.setting_write", "settings ring registers"),
    ("u_settings.hold_settings", "settings held copy"),
    ("u_settings.g_hold_word", "settings held copy"),
    ("u_settings.settings", "settings applied copy"),
    ("u_settings.g_applied_word", "settings applied copy"),
    ("u_settings.", "settings handshake"),
    ("u_formatter.", "formatter"),
    ("u_pass.g_header", "pass headers"),
    ("u_pass.header", "pass headers"),
    ("u_pass.", "pass control"),
    ("u_ring_node.", "bus registers and ring node"),
    ("wb_", "bus registers and ring node"),
    ("rb_", "bus registers and ring node"),
]

PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def is_register(cell):
    return cell.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dl")) and not cell.startswith("sg13g2_dlygate")


def is_latch(cell):
    return cell.startswith("sg13g2_dl") and not cell.startswith("sg13g2_dlygate")


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        name = name.strip().replace("\\", "")
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = re.sub(r"\s+", "", net).replace("\\", "")
        instances[name] = (cell, pins)
    if not instances:
        raise SystemExit(f"{path}: no cell instances read")
    return instances


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise SystemExit(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[-1])
    return power


def read_slack(path):
    """Worst setup slack at each register, from the timing check's table."""
    slack = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
                continue
            name = fields[5].rsplit("/", 1)[0]
            value = float(fields[4])
            slack[name] = min(value, slack.get(name, value))
    if not slack:
        raise SystemExit(f"{path}: no setup slack read")
    return slack


def classify(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    units = {}
    queue = collections.deque()
    clock_queue = collections.deque()
    for name, (cell, pins) in instances.items():
        if cell.startswith(PHYSICAL):
            units[name] = None
        elif is_register(cell) or cell.startswith("RM_"):
            unit = unit_of(name) or "other registers"
            units[name] = unit
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                target = clock_queue if pin in CLOCK_PINS else queue
                target.append((net, unit if pin not in CLOCK_PINS else "clock tree"))

    # clock cones first, so that a buffer on a clock net never joins a data unit
    for pending in (clock_queue, queue):
        while pending:
            net, unit = pending.popleft()
            driver = drivers.get(net)
            if driver is None or driver in units:
                continue
            units[driver] = unit
            cell, pins = instances[driver]
            if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                pending.append((pins.get("CLK"), unit))
                queue.append((pins.get("GATE"), "clock gating"))
                queue.append((pins.get("SCE"), "clock gating"))
                continue
            for pin, input_net in pins.items():
                if pin not in OUTPUT_PINS:
                    pending.append((input_net, unit))
    for name in instances:
        units.setdefault(name, "unreached")
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--power", help="instances.tsv of the power check")
    parser.add_argument("--slack", help="sta.tsv of the timing check at the slow corner")
    parser.add_argument("--csv", help="write the table here too")
    options = parser.parse_args()

    areas = read_areas(options.liberty)
    instances = read_netlist(options.netlist)
    power = read_power(options.power) if options.power else {}
    slack = read_slack(options.slack) if options.slack else {}
    units = classify(instances)

    rows = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    slacks = collections.defaultdict(list)
    missing_power = 0
    for name, (cell, pins) in instances.items():
        unit = units[name]
        if unit is None:
            continue
        if cell not in areas:
            raise SystemExit(f"{cell}: no area in {options.liberty}")
        row = rows[unit]
        row[0] += 1
        row[1] += areas[cell]
        row[2] += is_register(cell)
        if name in slack:
            slacks[unit].append(slack[name])
        if power:
            if name not in power:
                missing_power += 1
            row[3] += power.get(name, 0.0)
    if power and missing_power:
        raise SystemExit(f"{missing_power} cells have no power figure")

    total = [sum(row[i] for row in rows.values()) for i in range(4)]
    header = "unit,cells,area_um2,registers" + (",power_mw" if power else "")
    if slack:
        header += ",worst_setup_ns,median_setup_ns"
    lines = [header]

    def slack_columns(values):
        if not slack:
            return ""
        if not values:
            return ",,"
        values = sorted(values)
        return f",{values[0]:.3f},{values[len(values) // 2]:.3f}"

    for unit, row in sorted(rows.items(), key=lambda item: -item[1][1]):
        figure = f",{row[3] * 1000:.2f}" if power else ""
        lines.append(f"{unit},{row[0]},{row[1]:.0f},{row[2]}{figure}" + slack_columns(slacks[unit]))
    every = [value for values in slacks.values() for value in values]
    figure = f",{total[3] * 1000:.2f}" if power else ""
    lines.append(f"total,{total[0]},{total[1]:.0f},{total[2]}{figure}" + slack_columns(every))
    print("\n".join(lines))
    if options.csv:
        with open(options.csv, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
