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
itself. The path test sends each slot's edge values and operands at the
cycles at which the solver sends them, which make_path_vectors.py takes from
the solver's program ROMs.

Three extra runs pass only when the test fails: the two-engine path test
with an expected sum off by one, and with each table written into the table
that the pass before it still reads, and the one-engine path test on the
pixel path with shared_tables.patch applied to a copy under build/, which
gives one engine the two tables of the two-engine store. Such a run counts
only when it was built and its log shows the failure of a check.

The last line is "N passed, M failed".
"""

import argparse
import os
import re
import shutil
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
    plusargs["path2_early"] = [re.sub(r"^\+edge_delay=\d+$", "+edge_delay=201", a) for a in plusargs["path2"]]
    if plusargs["path2_early"] == plusargs["path2"]:
        raise SystemExit("make_path_vectors.py gave no +edge_delay")
    plusargs["path1_shared"] = plusargs["path1"]
    return plusargs


def shared_tables():
    """A copy of the pixel path with the two-table store at every engine count."""
    folder = os.path.join(BUILD, "shared_tables")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    shutil.copy(os.path.join(ROOT, "rtl", "mle_pixel_path.sv"), os.path.join(folder, "rtl"))
    with open(os.path.join(HERE, "shared_tables.patch")) as handle:
        result = subprocess.run(["patch", "-d", folder, "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch"],
                                stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        return None
    return os.path.relpath(os.path.join(folder, "rtl", "mle_pixel_path.sv"), ROOT)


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


def file_list(name, engines, variant="", replace=None):
    design = [replace.get(f, f) for f in DESIGN] if replace else DESIGN
    files = [package(engines)] + design + [f"tests/unit/pixel/{TESTBENCHES[name]}.sv"]
    path = os.path.join(BUILD, f"{name}_engines{engines}{variant}.f")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return path, files


def run_verilator(name, engines, plusargs, label, variant="", replace=None):
    """Exit status of the run, or None when the bench was not built; the log of the run."""
    path, files = file_list(name, engines, variant, replace)
    folder = os.path.join(BUILD, "verilator", f"{name}_engines{engines}{variant}")
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(BUILD, f"{label}.verilator.log")
    build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", TESTBENCHES[name], "-Mdir", folder, "-j", str(THREADS)] + files
    if run(build, log) != 0:
        return None, log
    return run([os.path.join(folder, f"V{TESTBENCHES[name]}")] + plusargs, log + ".run"), log + ".run"


def run_wrapper(wrapper, name, engines, plusargs, label, variant="", replace=None):
    path, _ = file_list(name, engines, variant, replace)
    log = os.path.join(BUILD, f"{label}.simulator.log")
    return run([wrapper, path, TESTBENCHES[name]] + plusargs, log), log


# what a check prints when it fails: the bench's own messages and a failed assertion
CHECK_FAILED = re.compile(r"pixel path test failed|cycle \d+: |[Aa]ssertion")


def check_failed(log):
    with open(log, errors="replace") as handle:
        return CHECK_FAILED.search(handle.read()) is not None


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0],
                                     epilog=__doc__.split("\n\n", 1)[1],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--wrapper", default=os.path.join(ROOT, "tools", "simulate"),
                        help="the project simulator's wrapper (default %(default)s)")
    parser.add_argument("--only", choices=("verilator", "wrapper"), help="run in one simulator only")
    parser.add_argument("--engines", type=int, choices=(1, 2), help="run only the path tests with this engine count")
    args = parser.parse_args(argv)

    os.makedirs(BUILD, exist_ok=True)
    plusargs = make_vectors()
    shared = shared_tables()
    runs = [
        ("engine", "engine", 2, True, None),
        ("edge", "edge", 2, True, None),
        ("start", "start", 2, True, None),
        ("path2", "path", 2, True, None),
        ("path1", "path", 1, True, None),
        ("path2_alone", "path", 2, True, None),
        ("path2_wrong", "path", 2, False, None),
        ("path2_early", "path", 2, False, None),
        ("path1_shared", "path", 1, False, "shared_tables"),
    ]
    if args.engines is not None:
        runs = [r for r in runs if r[1] == "path" and r[2] == args.engines]
    simulators = ["verilator", "wrapper"] if args.only is None else [args.only]

    passed = 0
    failed = 0
    for simulator in simulators:
        for label, name, engines, should_pass, variant in runs:
            replace = None
            if variant == "shared_tables":
                if shared is None:
                    print(f"FAIL {label} {simulator}: shared_tables.patch does not apply to rtl/mle_pixel_path.sv")
                    failed += 1
                    continue
                replace = {"rtl/mle_pixel_path.sv": shared}
            suffix = f"_{variant}" if variant else ""
            if simulator == "verilator":
                status, log = run_verilator(name, engines, plusargs[label], label, suffix, replace)
            elif not os.access(args.wrapper, os.X_OK):
                print(f"FAIL {label} {simulator}: no executable wrapper {args.wrapper}")
                failed += 1
                continue
            else:
                status, log = run_wrapper(args.wrapper, name, engines, plusargs[label], label, suffix, replace)
            if status is None:
                good = False
                outcome = "not built"
            elif should_pass:
                good = status == 0
                outcome = "passed" if good else "failed"
            elif status == 0:
                good = False
                outcome = "passed, where it must fail"
            else:
                good = check_failed(log)
                outcome = "failed, as it must" if good else "failed without a failed check"
            if not good:
                outcome += f" ({os.path.relpath(log, ROOT)})"
            print(f"{'PASS' if good else 'FAIL'} {label} {simulator}: run {outcome}")
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
