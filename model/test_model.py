import filecmp
import math
import os
import random
import sys
import tempfile

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import erf_table
import make_cases
import mle_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LARGEST = 0x7F7FFFFF


# fp32 against numpy

def as_float32(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def as_bits(number):
    return int(np.array([number], dtype=np.float32).view(np.uint32)[0])


def comparable(bits):
    """Normal results away from the flush boundary, zeros and infinities."""
    biased = (bits >> 23) & 0xFF
    return 2 <= biased <= 254 or bits & 0x7FFFFFFF in (0, model.INF)


def random_operand(rng):
    biased = rng.choice([rng.randrange(1, 255), rng.randrange(100, 156)])
    return (rng.randrange(2) << 31) | (biased << 23) | rng.randrange(1 << 23)


@pytest.mark.parametrize("name", ["fadd", "fsub", "fmul", "frecip"])
def test_fp_matches_numpy(name):
    rng = random.Random(hash(name) & 0xFFFF)
    operation = getattr(model, name)
    reference = {
        "fadd": lambda a, b: a + b,
        "fsub": lambda a, b: a - b,
        "fmul": lambda a, b: a * b,
        "frecip": lambda a, b: np.float32(1.0) / a,
    }[name]
    compared = 0
    with np.errstate(all="ignore"):
        for _ in range(20000):
            a = random_operand(rng)
            b = random_operand(rng)
            if rng.random() < 0.3:
                b = (b & ~(0xFF << 23)) | (((a >> 23) & 0xFF) << 23)
            expected = as_bits(reference(as_float32(a), as_float32(b)))
            if not comparable(expected):
                continue
            got = operation(a) if name == "frecip" else operation(a, b)
            assert got == expected, f"{name}({a:08x}, {b:08x}) = {got:08x}, numpy {expected:08x}"
            compared += 1
    assert compared > 15000


def test_fp_special_values():
    one = model.from_float(1.0)
    assert model.fadd(model.INF, model.INF | model.SIGN) == model.NAN
    assert model.fmul(model.INF, 0) == model.NAN
    assert model.fadd(0x7F800001, one) == model.NAN
    assert model.frecip(0) == model.INF
    assert model.frecip(model.SIGN) == model.INF | model.SIGN
    assert model.fmul(model.MAX_FLOAT, model.from_float(2.0)) == model.INF
    assert model.fadd(0x00400000, one) == one
    assert model.fmul(0x00400000, model.INF) == model.NAN
    assert model.fmul(model.from_float(2.0 ** -100), model.from_float(-(2.0 ** -30))) == model.SIGN
    assert model.fsub(one, one) == 0
    assert model.fadd(model.SIGN, model.SIGN) == model.SIGN
    # (1 - 2^-24) * 2^-126 rounds to itself with an unbounded exponent, so it flushes
    assert model.fmul(0x00FFFFFF, model.from_float(0.5)) == 0
    assert model.fmul(model.from_float(1.5), model.from_float(1.0 + 2.0 ** -23)) == 0x3FC00002
    assert model.cvt((1 << 24) + 1, 0) == model.from_float(2.0 ** 24)
    assert model.cvt((1 << 24) + 3, 0) == model.from_float(2.0 ** 24 + 4)
    assert model.cvt(-5, -4) == model.from_float(-0.3125)
    assert model.fix(model.from_float(2.5), 0) == 2
    assert model.fix(model.from_float(-3.5), 0) == -4
    assert model.fix(model.from_float(1.3), 16) == 85197


def test_rhe():
    assert [model.rhe(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3, 5)] == [-2, -1, 0, 0, 0, 1, 2, 2]
    assert model.rhe(7, 0) == 7
    assert model.rhe(-3, -2) == -12
    assert model.divide_rhe(5, 2) == 2
    assert model.divide_rhe(7, 2) == 4


# table

def test_committed_table_matches():
    assert erf_table.read_committed() == erf_table.coefficients()


def test_table_within_error_bound():
    # interpolation (0.0481 h^3 max|Phi'''| / 6), coefficient rounding and
    # the final rounding, for F and for G
    h = erf_table.WIDTH
    third = (3.0 ** 0.5 / 36.0) * h ** 3 * 0.39894 / 6.0
    bound_f = third + 1.5 * 2.0 ** -20 + 2.0 ** -17
    bound_g = h ** 2 / 12.0 * 0.39894 + 8 * 1.5 * 2.0 ** -20 + 2.0 ** -17
    worst_f = worst_g = 0.0
    for u in range(-(1 << 19), 1 << 19, 37):
        z = u / 65536.0
        worst_f = max(worst_f, abs(model.phi_value(u) / 65536.0 - erf_table.phi(z)))
        density = math.exp(-z * z / 2.0) / math.sqrt(2.0 * math.pi)
        worst_g = max(worst_g, abs(model.phi_slope(u) / 65536.0 - density))
    assert worst_f <= bound_f, (worst_f, bound_f)
    assert worst_g <= bound_g, (worst_g, bound_g)


def test_table_monotone():
    previous = -1
    for u in range(-(1 << 19), 1 << 19, 3):
        value = model.phi_value(u)
        assert value >= previous, u
        assert model.phi_slope(u) >= 0, u
        previous = value
    assert model.phi_value(-(1 << 19)) == 0
    assert model.phi_value((1 << 19) - 1) == 1 << 16


# fits

def cramer_rao(truth, variance):
    step = [1e-6 * max(1.0, abs(v)) for v in truth]
    jacobian = []
    for p in range(5):
        high = list(truth)
        low = list(truth)
        high[p] += step[p]
        low[p] -= step[p]
        jacobian.append((np.array(make_cases.expected_counts(*high)) - np.array(make_cases.expected_counts(*low))) / (2 * step[p]))
    jacobian = np.array(jacobian)
    mean = np.array(make_cases.expected_counts(*truth))
    fisher = (jacobian / (mean + variance)) @ jacobian.T
    return np.diag(np.linalg.inv(fisher))


def clean_fits(count=40, seed=5):
    rng = random.Random(seed)
    for _ in range(count):
        truth = make_cases.random_truth(rng)
        trace = model.fit_trace(make_cases.clean_window(truth, 2.0), 0)
        yield truth, trace


def test_noise_free_spots_converge():
    # the error left by the fixed-point formats, in standard deviations of
    # the Cramer-Rao bound, stays below 0.2
    for truth, trace in clean_fits():
        assert trace["flags"] == 0, truth
        reference = cramer_rao(truth, 2.0)
        for p in range(5):
            error = abs(model.value(trace["params"][p]) - truth[p])
            assert error < 0.2 * math.sqrt(reference[p]), (truth, p, error)


def test_bounds_near_cramer_rao():
    for truth, trace in clean_fits():
        reference = cramer_rao(truth, 2.0)
        for p in range(5):
            ratio = model.value(trace["bounds"][p]) / reference[p]
            assert 0.95 < ratio < 1.05, (truth, p, ratio)


def test_all_dark_window():
    words = model.fit([(0, 0)] * 49, make_cases.header_word(1, 2, 3, 4))
    flags = words[0] & 0xF
    assert words[0] >> 4 == make_cases.header_word(1, 2, 3, 4) >> 4
    assert flags & model.FLAG_SINGULAR
    assert not flags & model.FLAG_NON_FINITE
    for word in words[1:]:
        assert model.is_finite(word >> 32)
        assert model.is_finite(word & 0xFFFFFFFF)
    params = [words[1 + p] >> 32 for p in range(5)]
    assert params[model.N] == model.DEFAULT_SETTINGS[8]
    assert params[model.B] == 0
    assert words[1 + model.N] & 0xFFFFFFFF == LARGEST


def identity_sums(scale=1 << 20):
    sums = [0] * 20
    for index, (p, q) in enumerate(model.PAIRS):
        if p == q:
            sums[5 + index] = scale
    return sums


def default_params():
    return [model.from_float(v) for v in (3.5, 3.5, 1000.0, 10.0, 1.3)]


def test_singular_pivot():
    sums = identity_sums()
    for p in range(5):
        sums[p] = 1 << 12
    sums[5 + model.PAIRS.index((model.X, model.X))] = 0
    params = default_params()
    solved = model.solver_pass(sums, params, 0, 10, model.Settings())
    assert solved["flags"] & model.FLAG_SINGULAR
    assert solved["singular"] == [False, False, False, True, False]
    assert solved["params"][model.X] == params[model.X]
    assert solved["bounds"][model.X] == LARGEST
    assert solved["params"][model.Y] != params[model.Y]
    assert all(model.is_finite(b) and b != LARGEST for i, b in enumerate(solved["bounds"]) if i != model.X)


def test_non_finite_step():
    # b's pivot sits just above its threshold, so L[s][b] * zz[b] overflows,
    # s turns singular with an infinite zz, and x reads 0 * inf in the
    # forward substitution
    kn = 31
    sums = [0] * 20
    sums[model.B] = (1 << 47) - 1
    sums[model.X] = 1 << 20
    sums[5 + model.PAIRS.index((model.N, model.N))] = 1 << 40
    sums[5 + model.PAIRS.index((model.N, model.B))] = (1 << 20) - 1
    sums[5 + model.PAIRS.index((model.B, model.B))] = 1
    sums[5 + model.PAIRS.index((model.B, model.S))] = (1 << 47) - 1
    sums[5 + model.PAIRS.index((model.S, model.S))] = 1 << 20
    sums[5 + model.PAIRS.index((model.X, model.X))] = 1 << 20
    sums[5 + model.PAIRS.index((model.Y, model.Y))] = 1 << 20
    params = default_params()
    solved = model.solver_pass(sums, params, kn, 10, model.Settings())
    assert solved["singular"] == [False, False, True, False, False]
    assert not model.is_finite(solved["step"][model.X])
    assert solved["flags"] & model.FLAG_NON_FINITE
    for p in range(5):
        if not model.is_finite(solved["step"][p]):
            assert solved["params"][p] == params[p]


def test_non_finite_parameter():
    wide = model.Settings(model.DEFAULT_SETTINGS[:11] + (model.MAX_FLOAT,) * 5)
    sums = identity_sums()
    sums[model.N] = 1 << 44
    params = [model.from_float(3.0e38)] * 5
    solved = model.solver_pass(sums, params, 0, 4, wide)
    assert solved["flags"] & model.FLAG_NON_FINITE
    assert solved["params"][model.N] == params[model.N]


def test_faint_spots_reach_negative_pivots():
    # each faint window meets a pivot below zero whose magnitude is under its
    # threshold, which only the sign marks as singular
    threshold = model.from_float(2.0 ** -20)
    for header, pixels, truth in make_cases.faint_windows(1007):
        found = False
        for solved in (p["solver"] for p in model.fit_trace(pixels, header)["passes"]):
            for j, p in enumerate(model.WORK_ORDER):
                pivot = solved["pivot"][j]
                limit = model.fmul(solved["fisher"][p][p], threshold)
                if pivot >> 31 and not limit >> 31 and (limit >> 23) & 0xFF and pivot & 0x7FFFFFFF < limit:
                    assert solved["singular"][j]
                    found = True
        assert found, truth


def test_settings_rules():
    accepted = make_cases.settings_words(make_cases.APPLIED_SETTINGS)
    assert model.settings_accepted(accepted)
    assert not model.settings_accepted(make_cases.settings_words(make_cases.REFUSED_SETTINGS))
    assert model.settings_accepted(model.DEFAULT_SETTINGS)
    changes = [
        (0, 3.5), (1, -0.5), (6, 7.5), (10, 0.2), (10, 0.25), (11, 8.0), (7, -8.5), (13, math.inf), (4, math.nan),
    ]
    for index, number in changes:
        words = list(accepted)
        words[index] = model.from_float(number)
        assert not model.settings_accepted(words), index


def test_cases_reproducible():
    with tempfile.TemporaryDirectory() as scratch:
        make_cases.main(["--output", scratch])
        committed = os.path.join(ROOT, "tests", "cases")
        names = sorted(os.listdir(scratch))
        assert names == sorted(n for n in os.listdir(committed) if not n.startswith("."))
        for name in names:
            assert filecmp.cmp(os.path.join(scratch, name), os.path.join(committed, name), shallow=False), name


def test_case_file_format():
    directory = os.path.join(ROOT, "tests", "cases")
    with open(os.path.join(directory, "cases.txt")) as handle:
        entries = [line.split(None, 2) for line in handle if not line.startswith("//")]
    for name, windows, _ in entries:
        windows = int(windows)
        if windows == 0:
            assert os.path.exists(os.path.join(directory, f"{name}.cfg.hex"))
            continue
        with open(os.path.join(directory, f"{name}.win.hex")) as handle:
            beats = handle.read().splitlines()
        with open(os.path.join(directory, f"{name}.res.hex")) as handle:
            results = handle.read().splitlines()
        assert beats[0].startswith("// generated by model/make_cases.py from seed")
        assert results[0].startswith("// generated by model/make_cases.py from seed")
        assert len(beats) == 1 + 26 * windows
        assert len(results) == 1 + 6 * windows
        for n in range(windows):
            window = beats[1 + 26 * n: 27 + 26 * n]
            assert all(len(line) == 17 for line in window)
            assert [int(line, 16) >> 64 for line in window] == [1] + [0] * 25
            assert all(len(line) == 16 for line in results[1 + 6 * n: 7 + 6 * n])
