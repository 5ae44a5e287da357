#!/usr/bin/env python3
"""Build and run the unit testbenches of the pixel path.

Each testbench runs in Verilator and, through a wrapper script, in the
project's simulator. The wrapper is called as

    WRAPPER FILELIST TOP [+PLUSARG ...]

from the repository root and must exit 0 only when the run passes. tools/
keeps the project's wrapper; --wrapper names another one.

Vectors come from the reference model: model/unit_vectors.py writes the
edge, engine and start vectors, make_path_vectors.py the pass schedules for
one and two engines, and one for two engines whose last fit has the tile to
itself. Two extra runs of the two-engine path test pass only when the test
fails: one with an expected sum off by one, and one in which each table is
written into the table that the pass before it still reads.

The last line is "N passed, M failed".
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
BUILD = os.path.join(ROOT, "build", "pixel")
VECTORS = os.path.join(BUILD, "vectors")
THREADS = 4

DESIGN = [
    "tb/sg13g2_slgcp_1.sv",
    "tests/models/sg13g2_dlhrq_1.sv",
    "rtl/mle_clock_gate.sv",
    "rtl/mle_latch.sv",
    "rtl/mle_mul18.sv",
    "rtl/mle_round_shift.sv",
    "rtl/mle_den_recip.sv",
    "rtl/mle_pixel_engine.sv",
    "rtl/mle_erf_table.sv",
    "rtl/mle_edge_unit.sv",
    "rtl/mle_start_estimate.sv",
    "rtl/mle_pixel_path.sv",
]

TESTBENCHES = {
    "engine": "tb_pixel_engine",
    "edge": "tb_edge_unit",
    "start": "tb_start_estimate",
    "path": "tb_pixel_path",
}


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def vector_count(path):
    with open(path) as handle:
        first = handle.readline()
    match = re.search(r"(\d+) vectors", first)
    if not match:
        raise SystemExit(f"{path}: no vector count in the first line")
    return int(match.group(1))


def make_vectors():
    os.makedirs(VECTORS, exist_ok=True)
    subprocess.run([sys.executable, "model/unit_vectors.py", VECTORS, "--only", "edge", "engine", "start"],
                   cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    plusargs = {}
    for name in ("edge", "engine", "start"):
        path = os.path.join(VECTORS, f"{name}.hex")
        plusargs[name] = [f"+vectors={path}", f"+count={vector_count(path)}"]
    # with five noisy windows the last fit runs alone in slot 0
    for label, engines, windows in (("path2", 2, 4), ("path1", 1, 4), ("path2_alone", 2, 5)):
        path = os.path.join(VECTORS, f"{label}.hex")
        output = subprocess.run([sys.executable, os.path.join(HERE, "make_path_vectors.py"), path,
                                 "--engines", str(engines), "--windows", str(windows)],
                                cwd=ROOT, check=True, capture_output=True, text=True).stdout.split()
        plusargs[label] = [f"+vectors={path}"] + output

    # the same schedule with one expected sum off by one
    with open(os.path.join(VECTORS, "path2.hex")) as handle:
        lines = handle.read().split("\n")
    line = 1 + 40 * 89 + 63 + 7
    lines[line] = f"{(int(lines[line], 16) + 1) % (1 << 48):012x}"
    path = os.path.join(VECTORS, "path2_wrong.hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    plusargs["path2_wrong"] = [f"+vectors={path}"] + plusargs["path2"][1:]

    # each slot's next table sent 99 cycles before its pass, so that it lands
    # in the table that the pass before still reads
    plusargs["path2_early"] = plusargs["path2"] + ["+update_delay=201"]
    return plusargs


def package(engines):
    """The package as is, or a copy with another engine count."""
    if engines == 2:
        return "rtl/mle_pkg.sv"
    with open(os.path.join(ROOT, "rtl", "mle_pkg.sv")) as handle:
        text = handle.read()
    text, count = re.subn(r"localparam int ENGINES = \d+;", f"localparam int ENGINES = {engines};", text)
    if count != 1:
        raise SystemExit("rtl/mle_pkg.sv: no ENGINES parameter to change")
    path = os.path.join(BUILD, f"mle_pkg_engines{engines}.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return os.path.relpath(path, ROOT)


def file_list(name, engines):
    files = [package(engines)] + DESIGN + [f"tests/unit/pixel/{TESTBENCHES[name]}.sv"]
    path = os.path.join(BUILD, f"{name}_engines{engines}.f")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return path, files


def run_verilator(name, engines, plusargs, label):
    path, files = file_list(name, engines)
    folder = os.path.join(BUILD, "verilator", f"{name}_engines{engines}")
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(BUILD, f"{label}.verilator.log")
    build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", TESTBENCHES[name], "-Mdir", folder, "-j", str(THREADS)] + files
    if run(build, log) != 0:
        return False
    return run([os.path.join(folder, f"V{TESTBENCHES[name]}")] + plusargs, log + ".run") == 0


def run_wrapper(wrapper, name, engines, plusargs, label):
    path, _ = file_list(name, engines)
    log = os.path.join(BUILD, f"{label}.simulator.log")
    return run([wrapper, path, TESTBENCHES[name]] + plusargs, log) == 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0],
                                     epilog=__doc__.split("\n\n", 1)[1],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--wrapper", default=os.path.join(ROOT, "tools", "simulate"),
                        help="the project simulator's wrapper (default %(default)s)")
    parser.add_argument("--only", choices=("verilator", "wrapper"), help="run in one simulator only")
    args = parser.parse_args(argv)

    os.makedirs(BUILD, exist_ok=True)
    plusargs = make_vectors()
    runs = [
        ("engine", "engine", 2, True),
        ("edge", "edge", 2, True),
        ("start", "start", 2, True),
        ("path2", "path", 2, True),
        ("path1", "path", 1, True),
        ("path2_alone", "path", 2, True),
        ("path2_wrong", "path", 2, False),
        ("path2_early", "path", 2, False),
    ]
    simulators = ["verilator", "wrapper"] if args.only is None else [args.only]

    passed = 0
    failed = 0
    for simulator in simulators:
        for label, name, engines, should_pass in runs:
            if simulator == "verilator":
                ok = run_verilator(name, engines, plusargs[label], label)
            elif not os.access(args.wrapper, os.X_OK):
                print(f"FAIL {label} {simulator}: no executable wrapper {args.wrapper}")
                failed += 1
                continue
            else:
                ok = run_wrapper(args.wrapper, name, engines, plusargs[label], label)
            good = ok == should_pass
            outcome = "passed" if ok else "failed"
            expected = "" if should_pass else ", as it must"
            print(f"{'PASS' if good else 'FAIL'} {label} {simulator}: run {outcome}{expected}")
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
