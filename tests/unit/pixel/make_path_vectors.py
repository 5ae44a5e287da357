#!/usr/bin/env python3
"""Write the pass schedule of the pixel-path testbench.

The passes of three slots follow each other every P cycles, as in a tile,
and each slot runs whole fits of eleven passes. The reference model gives the
operands and tables of every pass and its expected sums. The compute reset is
asserted once in mid-traffic, and the next segment starts its first pass in
the first cycle after the reset ends.

A slot's next edge values and operands are sent when the solver would send
them. The sums leave the pixel path at t0 + P + 34, and the solver's delay
from sums_valid to each strobe is read from its program ROMs in rtl/, so the
same step counts give t0 + 251 with two engines and t0 + 347 with one.

Each pass is one record of RECORD_LINES lines of 12 hex digits:

    t0, slot, pass number, check flag, update flags,
    52 pixels {g, d} (49 to 51 zero),
    Nq, bq, kN, x_f, y_f, w_f for the slot's next pass,
    20 sums, saturated, S0, Sx, Sy, b0q, kN (pass 0 only)

The check flag is clear for a pass whose sums fall after the reset. Bit 0
of the update flags sends the edge values and bit 1 the operands, each only
when it falls before the reset.
"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases
import mle_model as model

RECORD_LINES = 89
SLOTS = 3
PASSES = 11
SUMS_DELAY = 34
FIRST_PASS = 20
START_PROGRAM = 128


def strobe_step(path, strobe):
    """The ROM step at which a strobe is set, the same in the fit and start programs."""
    with open(os.path.join(ROOT, "rtl", path)) as handle:
        text = handle.read()
    steps = set()
    for label, body in re.findall(r"8'd(\d+): begin(.*?)\n        end", text, re.S):
        if re.search(rf"\b{strobe}\s*<= 1'd1;", body):
            steps.add(int(label) % START_PROGRAM)
    if len(steps) != 1:
        raise SystemExit(f"rtl/{path}: {strobe} at steps {sorted(steps)}, expected one step for both programs")
    return steps.pop()


def solver_delays():
    """Cycles from sums_valid to the solver's edge_valid and operand_valid."""
    with open(os.path.join(ROOT, "rtl", "mle_solver.sv")) as handle:
        solver = handle.read()
    for line in ("edge_valid <= edge_ready;", "operand_valid <= operand_ready;"):
        if line not in solver:
            raise SystemExit(f"rtl/mle_solver.sv: no port register '{line}'")

    # Each stage reads its ROM with the next step, so step k stands k cycles
    # after the strobe that starts the stage. The ports add one register.
    handover = strobe_step("mle_solver_program_a.sv", "handover")
    edge = handover + strobe_step("mle_solver_program_b.sv", "edge_valid") + 1
    operand = handover + strobe_step("mle_solver_program_b.sv", "operand_valid") + 1
    return edge, operand


def fits(seed, count):
    windows = [pixels for _, pixels, _ in make_cases.degenerate_windows(seed)]
    windows += [pixels for _, pixels, _ in make_cases.sustained_windows(seed + 1, count, 0)]
    return [(pixels, model.fit_trace(pixels, 0)) for pixels in windows]


def segment(traces, start, period):
    """Records of the passes of the given fits, three slots in rotation."""
    records = []
    rotations = PASSES * ((len(traces) + SLOTS - 1) // SLOTS)
    for rotation in range(rotations):
        for slot in range(SLOTS):
            fit_index = slot + SLOTS * (rotation // PASSES)
            if fit_index >= len(traces):
                continue
            pixels, trace = traces[fit_index]
            number = rotation % PASSES
            record = {
                "t0": start + (rotation * SLOTS + slot) * period,
                "slot": slot,
                "number": number,
                "pixels": [(g << 16) | d for d, g in pixels] + [0, 0, 0],
                "update": None,
                "flags": 0,
                "sums": [0] * 20,
                "saturated": 0,
                "start": [0] * 5,
            }
            if number < PASSES - 1:
                operands = trace["passes"][number]["operands"]
                record["update"] = [operands[name] for name in ("Nq", "bq", "kN", "x_f", "y_f", "w_f")]
                record["flags"] = 3
            if number == 0:
                start_values = trace["start"]
                record["start"] = [start_values[name] for name in ("S0", "Sx", "Sy", "b0q", "kN")]
            else:
                entry = trace["passes"][number - 1]
                record["sums"] = entry["sums"]
                record["saturated"] = int(entry["engine_saturated"])
            records.append(record)
    return records


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("output", help="file to write")
    parser.add_argument("--engines", type=int, default=2, choices=(1, 2))
    parser.add_argument("--seed", type=int, default=41)
    parser.add_argument("--windows", type=int, default=4, help="noisy windows after the eight degenerate ones")
    args = parser.parse_args(argv)

    period = 4 * ((49 + args.engines - 1) // args.engines)
    traces = fits(args.seed, args.windows)
    solver_edge, solver_operand = solver_delays()
    edge_delay = period + SUMS_DELAY + solver_edge
    operand_delay = period + SUMS_DELAY + solver_operand

    # the first segment is cut by the reset in the middle of a pass
    first = segment(traces[:6], FIRST_PASS, period)
    reset_at = first[-8]["t0"] + period // 2
    reset_cycles = 3
    second_start = reset_at + reset_cycles
    second = segment(traces[6:], second_start, period)
    for record in first:
        if record["t0"] + period + SUMS_DELAY >= reset_at:
            record["sums"] = None
        if record["t0"] + edge_delay >= reset_at:
            record["flags"] &= ~1
        if record["t0"] + operand_delay >= reset_at:
            record["flags"] &= ~2
        if record["t0"] >= reset_at:
            record["t0"] = None
    records = [r for r in first if r["t0"] is not None] + second

    lines = []
    for record in records:
        update = record["update"]
        values = [record["t0"], record["slot"], record["number"],
                  int(record["sums"] is not None), record["flags"]]
        values += record["pixels"]
        values += update if update is not None else [0] * 6
        values += record["sums"] if record["sums"] is not None else [0] * 20
        values += [record["saturated"]] + record["start"]
        assert len(values) == RECORD_LINES
        lines.extend(f"{v & ((1 << 48) - 1):012x}" for v in values)

    end = records[-1]["t0"] + period + SUMS_DELAY + 10
    checked = sum(1 for r in records if r["sums"] is not None)
    with open(args.output, "w") as handle:
        handle.write(f"// make_path_vectors.py --engines {args.engines} --seed {args.seed}: "
                     f"{len(records)} passes, {checked} checked, reset at {reset_at}, "
                     f"edge values at t0 + {edge_delay}, operands at t0 + {operand_delay}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"+count={len(records)} +reset_at={reset_at} +reset_cycles={reset_cycles} +end={end} +checked={checked} "
          f"+edge_delay={edge_delay} +operand_delay={operand_delay}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
