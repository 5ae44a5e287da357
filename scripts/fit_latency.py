#!/usr/bin/env python3
"""Fit latency of the testbench's sustained workload: one value for every window, within the limit."""

import argparse
import re
import sys

FIGURE = "fit_latency_cycles"
# limit by pixel engines per tile
LIMITS = {2: 3300, 1: 6300}


def unchecked(reason):
    print("%s: could not check: %s" % (FIGURE, reason))
    return 2


def engines(package):
    with open(package) as handle:
        match = re.search(r"\bENGINES\s*=\s*(\d+)", handle.read())
    if not match:
        raise ValueError("%s does not set ENGINES" % package)
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the workload run")
    parser.add_argument("--package", default="rtl/mle_pkg.sv", help="the package that sets ENGINES")
    args = parser.parse_args()

    try:
        count = engines(args.package)
        with open(args.log, errors="replace") as handle:
            text = handle.read()
    except (OSError, ValueError) as error:
        return unchecked(error)
    if count not in LIMITS:
        return unchecked("no latency limit for %d engines" % count)

    verdicts = re.findall(r"^BENCH (\w+)", text, re.M)
    if not verdicts or verdicts[-1] != "PASS":
        return unchecked("%s ends without BENCH PASS" % args.log)
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M))
    if "fit_latency_cycles" not in figures or "fit_latency_spread_cycles" not in figures:
        return unchecked("%s gives no fit latency figures" % args.log)
    latency = int(figures["fit_latency_cycles"])
    spread = int(figures["fit_latency_spread_cycles"])

    failures = []
    if spread != 0:
        failures.append("the latency varies by %d cycles between windows" % spread)
    if latency > LIMITS[count]:
        failures.append("the latency is %d cycles, over %d with %d engines" % (latency, LIMITS[count], count))
    print("fit latency %d cycles, spread %d, limit %d with %d engines" % (latency, spread, LIMITS[count], count))
    for failure in failures:
        print("FAIL %s" % failure)
    print("%s %d" % (FIGURE, latency))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
