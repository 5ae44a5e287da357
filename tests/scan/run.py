#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched netlist of mle_tile or mle_top in Verilator."""

import argparse
import os
import re
import subprocess
import sys

FIGURE = "scan_broken_chains"
CHAINS = [str(chain) for chain in range(16)] + ["ring"]
TILE_PIN = re.compile(r"^u_tile_\d+/scan_")
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


class Unchecked(Exception):
    pass


def chain_lengths(path):
    """Flops of each chain in a chain list, leaving out the tile pins that a top's chain crosses."""
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3 or not words[1].isdigit():
                raise Unchecked("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            if not TILE_PIN.match(words[2]):
                lengths[words[0]] = lengths.get(words[0], 0) + 1
    missing = [chain for chain in CHAINS if chain not in lengths]
    if missing:
        raise Unchecked("%s has no chain %s" % (path, ", ".join(missing)))
    return lengths


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def cell_models(liberty, build):
    """Verilog of the kit's cells from their Liberty functions. The clock gate has none there."""
    models = os.path.join(build, "cells.v")
    if os.path.exists(models) and os.path.getmtime(models) > os.path.getmtime(liberty):
        return models
    script = "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, models + ".part")
    if run(["yosys", "-q", "-p", script], os.path.join(build, "cells.log")) != 0:
        raise Unchecked("the cell models could not be written (%s)" % os.path.join(build, "cells.log"))
    os.replace(models + ".part", models)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    build = os.path.join(os.path.abspath(args.build), args.level)
    os.makedirs(build, exist_ok=True)

    # lengths: a top's chain crosses the four tiles' chains of the same index
    lengths = chain_lengths(args.tile_chains)
    files = [args.tile_netlist]
    if args.level == "top":
        if not args.top_netlist or not args.top_chains:
            raise Unchecked("the top needs --top-netlist and --top-chains")
        top = chain_lengths(args.top_chains)
        lengths = {chain: top[chain] + 4 * lengths[chain] for chain in CHAINS}
        files += [args.top_netlist,
                  os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
                  os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for path in files:
        if not os.path.isfile(path):
            raise Unchecked("%s does not exist" % path)
    with open(os.path.join(build, "chains.svh"), "w") as handle:
        handle.write("localparam int CHAIN_LENGTH [17] = '{%s};\n" % ", ".join(str(lengths[c]) for c in CHAINS))
        handle.write("localparam int LONGEST = %d;\n" % max(lengths.values()))

    # build
    sources = [cell_models(liberty, build), os.path.join(ROOT, "tb", "sg13g2_slgcp_1.sv")] + \
        [os.path.abspath(path) for path in files] + [os.path.join(HERE, "scan_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", args.threads, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--top-module", "scan_tb",
               "-I" + build, "--Mdir", os.path.join(build, "obj"), "-o", "scan_tb"] + sources
    if args.level == "top":
        command.insert(1, "-DSCAN_TOP")
    build_log = os.path.join(build, "build.log")
    if run(command, build_log) != 0:
        raise Unchecked("the testbench did not build (%s)" % build_log)

    # shift
    log = os.path.join(build, "scan.log")
    status = run([os.path.join(build, "obj", "scan_tb"), "+verilator+rand+reset+2"], log)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("SCAN chain") and ("wrong" not in line or not line.endswith(" 0 wrong")):
            print(line)
    match = re.search(r"^%s (\d+)$" % FIGURE, text, re.M)
    if status != 0 or not match:
        raise Unchecked("the shift did not finish (%s)" % log)
    print("%s: %d chains of %d to %d flops" % (args.level, len(CHAINS), min(lengths.values()), max(lengths.values())))
    print("%s %s" % (FIGURE, match.group(1)))
    return 0 if match.group(1) == "0" and "SCAN PASS" in text else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unchecked, OSError) as error:
        print("%s: could not check: %s" % (FIGURE, error))
        sys.exit(2)
