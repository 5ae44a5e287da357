#!/usr/bin/env python3
"""Write whole fits from the model for the solver's fit testbench.

Each fit is FIT_LINES lines of twelve hex digits: S0, Sx, Sy, b0q and kN;
the sixteen settings; the operands after the start program (x_f, y_f, w_f,
Nq, bq); then for each pass 1 to 10 its twenty sums, the engines'
saturation and the operands that follow it; and last the five parameters,
the five bounds and the flags of the fit. Fits come in groups of three
with the same settings, one for each slot.
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases
import mle_model as model

FIT_LINES = 5 + 16 + 5 + 10 * 26 + 11


def operand_lines(operands):
    return [operands["x_f"], operands["y_f"], operands["w_f"], operands["Nq"], operands["bq"]]


def fit_lines(pixels, settings):
    trace = model.fit_trace(pixels, 0, settings)
    start = trace["start"]
    lines = [start["S0"], start["Sx"], start["Sy"], start["b0q"], start["kN"]]
    lines += list(settings.words)
    lines += operand_lines(trace["start_program"]["operands"])
    for entry in trace["passes"]:
        lines += list(entry["sums"]) + [int(entry["engine_saturated"])]
        lines += operand_lines(entry["solver"]["operands"])
    lines += list(trace["params"]) + list(trace["bounds"]) + [trace["flags"]]
    assert len(lines) == FIT_LINES
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="file to write")
    parser.add_argument("--groups", type=int, default=12, help="groups of three fits under default settings")
    args = parser.parse_args()
    rng = random.Random(51)
    default = model.Settings()
    applied = model.Settings(make_cases.settings_words(make_cases.APPLIED_SETTINGS))
    windows = [pixels for _, pixels, _ in make_cases.degenerate_windows(52)]
    windows += [pixels for _, pixels, _ in make_cases.sustained_windows(53, 3 * args.groups, 0)]
    for _ in range(6):
        windows.append(make_cases.clean_window(make_cases.random_truth(rng)))
    windows = windows[: 3 * (len(windows) // 3)]
    groups = [(windows[k:k + 3], default) for k in range(0, len(windows), 3)]
    applied_windows = [pixels for _, pixels, _ in make_cases.sustained_windows(54, 6, 0)]
    groups += [(applied_windows[k:k + 3], applied) for k in range(0, 6, 3)]
    mask = (1 << 48) - 1
    out = []
    count = 0
    for group, settings in groups:
        for pixels in group:
            out += [f"{v & mask:012x}" for v in fit_lines(pixels, settings)]
            count += 1
    with open(args.output, "w") as handle:
        handle.write(f"// solver fits: {count} fits of {FIT_LINES} lines\n")
        handle.write("\n".join(out) + "\n")
    print(f"{args.output}: {count} fits")


if __name__ == "__main__":
    main()
