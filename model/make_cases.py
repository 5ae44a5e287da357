#!/usr/bin/env python3
"""Write the top-level test vectors into tests/cases/."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mle_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
SCALE = 16
FULL_SCALE = 0xFFFF


# spot synthesis

def phi(z):
    return 0.5 * math.erfc(-z / math.sqrt(2.0))


def expected_counts(x, y, photons, background, sigma):
    """Expected photons of the 49 pixels, raster order."""
    ex = [phi((c + 1 - x) / sigma) - phi((c - x) / sigma) for c in range(7)]
    ey = [phi((r + 1 - y) / sigma) - phi((r - y) / sigma) for r in range(7)]
    return [photons * ex[c] * ey[r] + background for r in range(7) for c in range(7)]


def poisson(rng, mean):
    """Poisson deviate: multiplication below 10, PTRS transformed rejection above."""
    if mean <= 0:
        return 0
    if mean < 10:
        limit = math.exp(-mean)
        count = 0
        product = rng.random()
        while product > limit:
            count += 1
            product *= rng.random()
        return count
    root = math.sqrt(mean)
    log_mean = math.log(mean)
    b = 0.931 + 2.53 * root
    a = -0.059 + 0.02483 * b
    inverse_alpha = 1.1239 + 1.1328 / (b - 3.4)
    vr = 0.9277 - 3.6224 / (b - 2)
    while True:
        u = rng.random() - 0.5
        v = rng.random()
        us = 0.5 - abs(u)
        k = math.floor((2 * a / us + b) * u + mean + 0.43)
        if us >= 0.07 and v <= vr:
            return k
        if k < 0 or (us < 0.013 and v > us):
            continue
        if math.log(v) + math.log(inverse_alpha) - math.log(a / (us * us) + b) <= -mean + k * log_mean - math.lgamma(k + 1):
            return k


def quantize(photons):
    return min(FULL_SCALE, max(0, round(photons * SCALE)))


def noisy_window(rng, truth, variance=None):
    """Shot noise plus read noise of variance g photons squared per pixel."""
    if variance is None:
        variance = [rng.uniform(1.0, 4.0) for _ in range(49)]
    counts = expected_counts(*truth)
    pixels = []
    for mean, g in zip(counts, variance):
        signal = poisson(rng, mean) + rng.gauss(0.0, math.sqrt(g))
        pixels.append((quantize(signal), quantize(g)))
    return pixels


def clean_window(truth, variance=2.0):
    return [(quantize(mean), quantize(variance)) for mean in expected_counts(*truth)]


def random_truth(rng):
    x = 3.5 + rng.uniform(-1.5, 1.5)
    y = 3.5 + rng.uniform(-1.5, 1.5)
    photons = math.exp(rng.uniform(math.log(200.0), math.log(20000.0)))
    background = math.exp(rng.uniform(math.log(2.0), math.log(100.0)))
    sigma = rng.uniform(0.9, 1.8)
    return (x, y, photons, background, sigma)


def header_word(frame, ident, oy, ox):
    return (frame << 40) | (ident << 28) | (oy << 16) | (ox << 4)


# link beats

def link_beats(header, pixels):
    beats = [(1 << 64) | header]
    words = [(g << 16) | d for d, g in pixels] + [0]
    for i in range(25):
        beats.append((words[2 * i + 1] << 32) | words[2 * i])
    return beats


# cases

def sustained_windows(seed, count, first_frame):
    rng = random.Random(seed)
    windows = []
    for n in range(count):
        truth = random_truth(rng)
        header = header_word(first_frame + n // 12, n % 12, rng.randrange(0, 2040), rng.randrange(0, 2040))
        windows.append((header, noisy_window(rng, truth), truth))
    return windows


def degenerate_windows(seed):
    rng = random.Random(seed)
    frame = 0x00A000
    flat = [(quantize(20.0), quantize(2.0))] * 49
    single = [(quantize(5.0), quantize(2.0))] * 49
    single[24] = (quantize(2000.0), quantize(2.0))
    shapes = [
        ("all-zero", [(0, 0)] * 49, None),
        ("saturated", [(FULL_SCALE, FULL_SCALE)] * 49, None),
        ("flat", flat, None),
        ("edge", None, (0.2, 3.4, 3000.0, 10.0, 1.3)),
        ("corner", None, (0.25, 6.75, 3000.0, 10.0, 1.3)),
        ("narrow", None, (3.4, 3.6, 5000.0, 10.0, 0.5)),
        ("wide", None, (3.5, 3.5, 10000.0, 10.0, 2.9)),
        ("single", single, None),
    ]
    windows = []
    for n, (_, pixels, truth) in enumerate(shapes):
        if pixels is None:
            pixels = noisy_window(rng, truth)
        windows.append((header_word(frame, n, 100 + 7 * n, 200 + 7 * n), pixels, truth))
    return windows


# Faint spots on a dark, noise-free window. Their Fisher sums come from a few
# counts, and the rounding can leave a pivot a hair below zero.
FAINT_SPOTS = (
    ((7.24, 1.21, 5.7, 0.0, 1.38), 0.0),
    ((3.98, 3.32, 2.2, 0.0, 1.53), 2.0),
    ((-0.51, 6.83, 4.1, 0.0, 1.78), 0.0),
    ((0.53, -0.06, 5.0, 0.0, 1.83), 0.0),
)


def faint_windows(seed):
    rng = random.Random(seed)
    windows = []
    for n, (truth, variance) in enumerate(FAINT_SPOTS):
        header = header_word(0x00B000, n, rng.randrange(0, 2040), rng.randrange(0, 2040))
        windows.append((header, clean_window(truth, variance), truth))
    return windows


APPLIED_SETTINGS = (
    1.1,
    0.5, 0.5, 0.25, 16.0, 0.25,
    0.0, 0.0, 10.0, 0.0, 0.6,
    7.0, 7.0, 100000.0, 1000.0, 2.5,
)

REFUSED_SETTINGS = APPLIED_SETTINGS[:10] + (0.1,) + APPLIED_SETTINGS[11:]

# Every step is clamped, so the result depends on the start estimate.
CREEP_SETTINGS = (
    1.2,
    0.01, 0.01, 0.01, 0.1, 0.01,
    -0.5, -0.5, 1.0, 0.0, 0.5,
    7.5, 7.5, 1048576.0, 4096.0, 3.0,
)


def settings_words(values):
    return [model.from_float(v) for v in values]


# The photon count held at the largest finite value (lo_N = hi_N), where some
# windows of random pixels give a step or an update of N that is not finite.
def non_finite_settings():
    words = list(model.DEFAULT_SETTINGS)
    names = list(model.SETTING_NAMES)
    words[names.index("lo_N")] = model.MAX_FLOAT
    words[names.index("hi_N")] = model.MAX_FLOAT
    return words


# Four windows whose fits are flagged non_finite and not singular, then four
# with other flags alone (saturated and clamped, from seed 1008); the bench
# deals window i to tile i % 4, so each tile gets one fit of each kind.
def non_finite_windows(seed, settings, tiles=4, limit=2000):
    rng = random.Random(seed)
    counted = []
    other = []
    for _ in range(limit):
        pixels = [(rng.getrandbits(16), rng.getrandbits(16)) for _ in range(49)]
        flags = model.fit(pixels, 0, settings)[0] & 0xF
        if flags & model.FLAG_NON_FINITE and not flags & model.FLAG_SINGULAR:
            if len(counted) < tiles:
                counted.append(pixels)
        elif flags and not flags & (model.FLAG_NON_FINITE | model.FLAG_SINGULAR):
            if len(other) < tiles:
                other.append(pixels)
        if len(counted) == tiles and len(other) == tiles:
            break
    else:
        raise SystemExit(f"non_finite: {limit} windows gave {len(counted)} non_finite and {len(other)} other flagged fits")
    windows = []
    for n, pixels in enumerate(counted + other):
        header = header_word(0x00C000, n, rng.randrange(0, 2040), rng.randrange(0, 2040))
        windows.append((header, pixels, None))
    return windows


def write_case(directory, name, seed, windows, settings, description):
    comment = f"// generated by model/make_cases.py from seed {seed}\n"
    with open(os.path.join(directory, f"{name}.win.hex"), "w") as handle:
        handle.write(comment)
        for header, pixels, _ in windows:
            for beat in link_beats(header, pixels):
                handle.write(f"{beat:017x}\n")
    with open(os.path.join(directory, f"{name}.res.hex"), "w") as handle:
        handle.write(comment)
        for header, pixels, _ in windows:
            for word in model.fit(pixels, header, settings):
                handle.write(f"{word:016x}\n")
    if settings is not None:
        write_settings(directory, name, seed, settings)
    return f"{name} {len(windows)} {description}"


def write_settings(directory, name, seed, settings):
    with open(os.path.join(directory, f"{name}.cfg.hex"), "w") as handle:
        handle.write(f"// generated by model/make_cases.py from seed {seed}\n")
        for word in settings:
            handle.write(f"{word:08x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the top-level test vectors.")
    parser.add_argument("--output", default=CASES_DIR, help="folder of the vectors (default %(default)s)")
    args = parser.parse_args(argv)
    os.makedirs(args.output, exist_ok=True)

    applied = settings_words(APPLIED_SETTINGS)
    refused = settings_words(REFUSED_SETTINGS)
    creep = settings_words(CREEP_SETTINGS)
    assert model.settings_accepted(applied)
    assert model.settings_accepted(creep)
    assert not model.settings_accepted(refused)
    non_finite = non_finite_settings()
    assert model.settings_accepted(non_finite)

    lines = [
        write_case(args.output, "sustained", 1001, sustained_windows(1001, 48, 0x000100), None,
                   "noisy spots, default settings, frames of twelve windows"),
        write_case(args.output, "short", 1002, sustained_windows(1002, 8, 0x000200), None,
                   "noisy spots, default settings"),
        write_case(args.output, "degenerate", 1003, degenerate_windows(1003), None,
                   "all-zero, saturated, flat, edge, corner, narrow, wide and single-pixel windows"),
        write_case(args.output, "applied", 1004, sustained_windows(1004, 8, 0x000300), applied,
                   "noisy spots under a valid non-default settings set"),
        write_case(args.output, "creep", 1006, sustained_windows(1006, 8, 0x000400), creep,
                   "noisy spots under step limits so small that every step is clamped"),
        write_case(args.output, "faint", 1007, faint_windows(1007), None,
                   "faint spots on a dark, noise-free window, default settings"),
    ]
    write_settings(args.output, "refused", 1005, refused)
    lines.append("refused 0 settings set that apply refuses (lo_s 0.1), no windows")
    lines.append(write_case(args.output, "non_finite", 1008, non_finite_windows(1008, non_finite), non_finite,
                            "random-pixel windows under lo_N = hi_N = the largest finite value; "
                            "the first four flagged non_finite, the last four saturated and clamped"))
    with open(os.path.join(args.output, "cases.txt"), "w") as handle:
        handle.write("// generated by model/make_cases.py\n")
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
