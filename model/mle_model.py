"""Bit-exact functional model of the Trachyte-MLE spot fitter.

FP32 values are held as 32-bit integers (their bit patterns) at every
interface. Fixed-point values are Python integers. The model follows the
arithmetic of the specification and does not model cycles.
"""

import math
import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import erf_table

PARAMETERS = ("x", "y", "N", "b", "s")
X, Y, N, B, S = range(5)
WORK_ORDER = (N, B, S, X, Y)
PAIRS = tuple((p, q) for p in range(5) for q in range(p, 5))
SUM_NAMES = tuple(f"AG_{PARAMETERS[p]}" for p in range(5)) + tuple(
    f"AF_{PARAMETERS[p]}{PARAMETERS[q]}" for p, q in PAIRS
)

SETTING_NAMES = (
    "sigma0",
    "limit_x", "limit_y", "limit_lnN", "limit_b", "limit_s",
    "lo_x", "lo_y", "lo_N", "lo_b", "lo_s",
    "hi_x", "hi_y", "hi_N", "hi_b", "hi_s",
)

FLAG_SINGULAR = 1
FLAG_SATURATED = 2
FLAG_NON_FINITE = 4
FLAG_CLAMPED = 8

PASSES = 11


# rounding and saturation

def rhe(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def divide_rhe(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def shift(value, amount):
    return value << amount if amount >= 0 else rhe(value, -amount)


class Saturation:
    def __init__(self):
        self.hit = False

    def clamp(self, value, low, high):
        if value < low:
            self.hit = True
            return low
        if value > high:
            self.hit = True
            return high
        return value

    def signed(self, value, bits):
        return self.clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def from_unsigned(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# fp32

NAN = 0x7FC00000
INF = 0x7F800000
MAX_FLOAT = 0x7F7FFFFF
SIGN = 0x80000000
ZERO, FINITE, INFINITE, NOT_A_NUMBER = range(4)


def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return ZERO, sign, 0, 0
    if exponent == 0xFF:
        return (NOT_A_NUMBER if fraction else INFINITE), sign, 0, 0
    return FINITE, sign, fraction | (1 << 23), exponent - 150


def flush(bits):
    if (bits >> 23) & 0xFF == 0:
        return bits & SIGN
    if is_nan(bits):
        return NAN
    return bits


def round_to_fp(sign, numerator, denominator=1, exponent=0):
    """Nearest FP32 to sign * numerator / denominator * 2^exponent.

    The significand is rounded to 24 bits with an unbounded exponent, then
    a magnitude below 2^-126 becomes zero and one of 2^128 or more infinity.
    """
    if numerator == 0:
        return sign << 31
    log2 = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -log2)) < (denominator << max(0, log2)):
        log2 -= 1
    scale = 23 - log2
    if scale >= 0:
        significand = divide_rhe(numerator << scale, denominator)
    else:
        significand = divide_rhe(numerator, denominator << -scale)
    biased = log2 + exponent + 127
    if significand == 1 << 24:
        significand >>= 1
        biased += 1
    if biased >= 0xFF:
        return (sign << 31) | INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (significand - (1 << 23))


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and bits & 0x7FFFFF != 0


def is_finite(bits):
    return (bits & 0x7F800000) != 0x7F800000


def fadd(a, b):
    kind_a, sign_a, mant_a, exp_a = decode(a)
    kind_b, sign_b, mant_b, exp_b = decode(b)
    if kind_a == NOT_A_NUMBER or kind_b == NOT_A_NUMBER:
        return NAN
    if kind_a == INFINITE:
        if kind_b == INFINITE and sign_a != sign_b:
            return NAN
        return (sign_a << 31) | INF
    if kind_b == INFINITE:
        return (sign_b << 31) | INF
    if kind_a == ZERO and kind_b == ZERO:
        return (sign_a & sign_b) << 31
    if kind_a == ZERO:
        return b
    if kind_b == ZERO:
        return a
    base = min(exp_a, exp_b)
    total = (-mant_a if sign_a else mant_a) << (exp_a - base)
    total += (-mant_b if sign_b else mant_b) << (exp_b - base)
    if total == 0:
        return 0
    return round_to_fp(int(total < 0), abs(total), 1, base)


def fsub(a, b):
    return fadd(a, b ^ SIGN)


def fneg(a):
    return a ^ SIGN


def fmul(a, b):
    kind_a, sign_a, mant_a, exp_a = decode(a)
    kind_b, sign_b, mant_b, exp_b = decode(b)
    sign = sign_a ^ sign_b
    if kind_a == NOT_A_NUMBER or kind_b == NOT_A_NUMBER:
        return NAN
    if kind_a == INFINITE or kind_b == INFINITE:
        if kind_a == ZERO or kind_b == ZERO:
            return NAN
        return (sign << 31) | INF
    if kind_a == ZERO or kind_b == ZERO:
        return sign << 31
    return round_to_fp(sign, mant_a * mant_b, 1, exp_a + exp_b)


def frecip(a):
    kind, sign, mant, exp = decode(a)
    if kind == NOT_A_NUMBER:
        return NAN
    if kind == INFINITE:
        return sign << 31
    if kind == ZERO:
        return (sign << 31) | INF
    return round_to_fp(sign, 1, mant, -exp)


def cvt(value, exponent):
    if value == 0:
        return 0
    return round_to_fp(int(value < 0), abs(value), 1, exponent)


def fix(bits, k):
    kind, sign, mant, exp = decode(bits)
    if kind == ZERO or kind == NOT_A_NUMBER:
        return 0
    if kind == INFINITE:
        return -(1 << 160) if sign else 1 << 160
    return rhe(-mant if sign else mant, -(exp + k))


def value(bits):
    """Python float of an FP32 pattern, denormals read as zero."""
    return struct.unpack("<f", struct.pack("<I", flush(bits)))[0]


def from_float(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def fgt(a, b):
    return value(a) > value(b)


def fmax(a, b):
    return b if value(b) > value(a) else a


def fmin(a, b):
    return b if value(b) < value(a) else a


# edge-function table

TABLE = erf_table.coefficients()


def table_index(u):
    offset = u + (1 << 19)
    return offset >> 13, offset & ((1 << 13) - 1)


def phi_value(u):
    j, t = table_index(u)
    c0, c1, c2 = TABLE[j]
    return rhe((c0 << 26) + c1 * t * (1 << 13) + c2 * t * t, 30)


def phi_slope(u):
    j, t = table_index(u)
    _, c1, c2 = TABLE[j]
    return rhe((c1 << 13) + 2 * c2 * t, 14)


# edge values

def clip(v, low, high):
    return min(max(v, low), high)


def edge_axis(position, w_f, saturation):
    u = [clip(rhe(((k << 16) - position) * w_f, 16), -(1 << 19), (1 << 19) - 1) for k in range(8)]
    f = [phi_value(v) for v in u]
    g = [phi_slope(v) for v in u]
    h = [saturation.signed(rhe(g[k] * u[k], 16), 18) for k in range(8)]
    e = [saturation.signed(f[c + 1] - f[c], 18) for c in range(7)]
    de = [saturation.signed(rhe((g[c] - g[c + 1]) * w_f, 16), 18) for c in range(7)]
    se = [saturation.signed(rhe((h[c] - h[c + 1]) * w_f, 16), 18) for c in range(7)]
    return {"u": u, "f": f, "g": g, "h": h, "e": e, "de": de, "se": se}


def edge_table(x_f, y_f, w_f):
    saturation = Saturation()
    x_axis = edge_axis(x_f, w_f, saturation)
    y_axis = edge_axis(y_f, w_f, saturation)
    return {"x": x_axis, "y": y_axis, "saturated": saturation.hit}


def table_values(table):
    """The 42 values of a slot: Ex dEx sEx Ey dEy sEy, seven each."""
    out = []
    for axis in ("x", "y"):
        for name in ("e", "de", "se"):
            out.extend(table[axis][name])
    return out


# pixel engine

def pixel_engine(d, g, ex, dex, sex, ey, dey, sey, nq, bq, kn):
    saturation = Saturation()
    e_val = saturation.signed(rhe(ex * ey, 16), 18)
    tx = saturation.signed(rhe(dex * ey, 16), 18)
    ty = saturation.signed(rhe(ex * dey, 16), 18)
    ts = saturation.signed(rhe(sex * ey, 16) + rhe(ex * sey, 16), 18)
    partial = [0] * 5
    partial[N] = saturation.signed(rhe(nq * e_val, 16), 18)
    partial[X] = saturation.signed(rhe(nq * tx, 16), 18)
    partial[Y] = saturation.signed(rhe(nq * ty, 16), 18)
    partial[S] = saturation.signed(rhe(nq * ts, 16), 18)
    mu = (partial[N] << kn) + bq
    den = max(1, mu + g)
    e = den.bit_length() - 1
    wm = divide_rhe(1 << (e + 16), den)
    r = saturation.signed(rhe((d + g) * wm, e + 4) - (1 << 12), 18)
    q = [0] * 5
    for p in (X, Y, N, S):
        q[p] = saturation.signed(rhe(partial[p] * wm, 17), 18)

    addends = [0] * 20
    for p in (X, Y, N, S):
        addends[p] = r * partial[p]
    addends[B] = r
    for index, (p, k) in enumerate(PAIRS):
        if p == B and k == B:
            term = shift(wm, 12 - e)
        elif p == B:
            term = shift(q[k], 17 - e)
        elif k == B:
            term = shift(q[p], 17 - e)
        else:
            term = shift(q[p] * partial[k], 5 - e)
        addends[5 + index] = term

    return {
        "E": e_val, "Tx": tx, "Ty": ty, "Ts": ts,
        "P": partial, "mu": mu, "den": den, "e": e, "Wm": wm, "R": r, "Q": q,
        "addends": addends, "saturated": saturation.hit,
    }


def engine_pass(pixels, table, nq, bq, kn):
    sums = [0] * 20
    saturated = table["saturated"]
    for index, (d, g) in enumerate(pixels):
        row, column = divmod(index, 7)
        x_axis = table["x"]
        y_axis = table["y"]
        out = pixel_engine(
            d, g,
            x_axis["e"][column], x_axis["de"][column], x_axis["se"][column],
            y_axis["e"][row], y_axis["de"][row], y_axis["se"][row],
            nq, bq, kn,
        )
        saturated |= out["saturated"]
        for k in range(20):
            sums[k] += out["addends"][k]
    return sums, saturated


# start estimate

def start_estimate(pixels):
    signal = [d for d, _ in pixels]
    border = [signal[7 * r + c] for r in range(7) for c in range(7) if r in (0, 6) or c in (0, 6)]
    b0q = min(border)
    s0 = sum(signal) - 49 * b0q
    sx = sum((2 * (i % 7) + 1) * d for i, d in enumerate(signal)) - 343 * b0q
    sy = sum((2 * (i // 7) + 1) * d for i, d in enumerate(signal)) - 343 * b0q
    kn = max(0, s0.bit_length() - 15) if s0 > 0 else 0
    return {"S0": s0, "Sx": sx, "Sy": sy, "b0q": b0q, "kN": kn}


# settings

DEFAULT_SETTINGS = tuple(from_float(v) for v in (
    1.3,
    1.0, 1.0, 0.5, 64.0, 0.5,
    -0.5, -0.5, 1.0, 0.0, 0.5,
    7.5, 7.5, 1048576.0, 4096.0, 3.0,
))


class Settings:
    def __init__(self, words=DEFAULT_SETTINGS):
        words = tuple(flush(w) for w in words)
        assert len(words) == 16
        self.words = words
        self.sigma0 = words[0]
        self.limit = words[1:6]
        self.low = words[6:11]
        self.high = words[11:16]


def settings_accepted(words):
    values = [value(flush(w)) for w in words]
    if not all(math.isfinite(v) for v in values):
        return False
    sigma0 = values[0]
    limit = values[1:6]
    low = values[6:11]
    high = values[11:16]
    if any(low[p] > high[p] for p in range(5)):
        return False
    if any(v < 0 for v in limit):
        return False
    if low[S] < 0.3:
        return False
    if not low[S] <= sigma0 <= high[S]:
        return False
    for p in (X, Y):
        for bound in (low[p], high[p]):
            if not -8.0 <= bound < 8.0:
                return False
    return True


# solver

def clamp_parameter(bits, p, settings):
    return fmin(fmax(bits, settings.low[p]), settings.high[p])


def make_operands(params, kn):
    saturation = Saturation()
    operands = {
        "Nq": saturation.clamp(fix(params[N], 4 - kn), 0, (1 << 17) - 1),
        "bq": saturation.clamp(fix(params[B], 4), 0, (1 << 20) - 1),
        "x_f": saturation.signed(fix(params[X], 16), 20),
        "y_f": saturation.signed(fix(params[Y], 16), 20),
        "w_f": saturation.clamp(fix(frecip(params[S]), 16), 0, (1 << 18) - 1),
        "kN": kn,
    }
    return operands, saturation.hit


def start_program(start, settings):
    s0 = start["S0"]
    params = [0] * 5
    if s0 > 0:
        h = frecip(cvt(s0, 0))
        params[X] = fmul(fmul(cvt(start["Sx"], 0), h), from_float(0.5))
        params[Y] = fmul(fmul(cvt(start["Sy"], 0), h), from_float(0.5))
        params[N] = cvt(s0, -4)
    else:
        params[X] = from_float(3.5)
        params[Y] = from_float(3.5)
        params[N] = 0
    params[B] = cvt(start["b0q"], -4)
    params[S] = settings.sigma0
    params = [clamp_parameter(params[p], p, settings) for p in range(5)]
    operands, saturated = make_operands(params, start["kN"])
    return {"params": params, "operands": operands, "flags": FLAG_SATURATED if saturated else 0}


def convert_sums(sums, kn):
    gradient = [0] * 5
    for p in (X, Y, N, S):
        gradient[p] = cvt(sums[p], kn - 16)
    gradient[B] = cvt(sums[B], -12)
    fisher = [[0] * 5 for _ in range(5)]
    for index, (p, q) in enumerate(PAIRS):
        total = sums[5 + index]
        if p == B and q == B:
            converted = cvt(total, -24)
        elif p == B or q == B:
            converted = cvt(total, kn - 16)
        else:
            converted = cvt(total, 2 * kn - 8)
        fisher[p][q] = converted
        fisher[q][p] = converted
    return gradient, fisher


def factorize(fisher_work):
    e_mat = [[0] * 5 for _ in range(5)]
    l_mat = [[0] * 5 for _ in range(5)]
    pivot = [0] * 5
    singular = [False] * 5
    reciprocal = [0] * 5
    threshold = from_float(2.0 ** -20)
    for j in range(5):
        for i in range(j, 5):
            acc = fisher_work[i][j]
            for m in range(j):
                acc = fsub(acc, fmul(e_mat[i][m], l_mat[j][m]))
            e_mat[i][j] = acc
        pivot[j] = e_mat[j][j]
        singular[j] = not fgt(pivot[j], fmul(fisher_work[j][j], threshold))
        reciprocal[j] = 0 if singular[j] else frecip(pivot[j])
        for i in range(j + 1, 5):
            l_mat[i][j] = 0 if singular[j] else fmul(e_mat[i][j], reciprocal[j])
            if singular[j]:
                e_mat[i][j] = 0
    return l_mat, pivot, singular, reciprocal


def substitute(l_mat, singular, reciprocal, gradient_work):
    forward = [0] * 5
    scaled = [0] * 5
    for i in range(5):
        z = gradient_work[i]
        for m in range(i):
            z = fsub(z, fmul(l_mat[i][m], forward[m]))
        forward[i] = z
        scaled[i] = 0 if singular[i] else fmul(z, reciprocal[i])
    step = [0] * 5
    for i in range(4, -1, -1):
        v = scaled[i]
        for k in range(4, i, -1):
            v = fsub(v, fmul(l_mat[k][i], step[k]))
        step[i] = v
    return step


def variances(l_mat, singular, reciprocal):
    out = [0] * 5
    for c in range(5):
        if singular[c]:
            out[c] = MAX_FLOAT
            continue
        column = [0] * 5
        for i in range(c + 1, 5):
            acc = l_mat[i][c]
            for m in range(c + 1, i):
                acc = fadd(acc, fmul(l_mat[i][m], column[m]))
            column[i] = fneg(acc)
        var = reciprocal[c]
        for k in range(c + 1, 5):
            var = fadd(var, 0 if singular[k] else fmul(fmul(column[k], column[k]), reciprocal[k]))
        out[c] = var
    return out


def solver_pass(sums, params, kn, pass_number, settings):
    gradient, fisher = convert_sums(sums, kn)
    fisher_work = [[fisher[WORK_ORDER[i]][WORK_ORDER[j]] for j in range(5)] for i in range(5)]
    gradient_work = [gradient[WORK_ORDER[i]] for i in range(5)]
    l_mat, pivot, singular, reciprocal = factorize(fisher_work)
    step_work = substitute(l_mat, singular, reciprocal, gradient_work)

    flags = FLAG_SINGULAR if any(singular) else 0
    raw_step = [0] * 5
    new_params = list(params)
    for w, p in enumerate(WORK_ORDER):
        raw_step[p] = step_work[w]
    for p in range(5):
        step = raw_step[p]
        if not is_finite(step):
            step = 0
            flags |= FLAG_NON_FINITE
        step = fmin(fmax(step, fneg(settings.limit[p])), settings.limit[p])
        if p == N:
            step = fmul(params[N], step)
        new = fadd(params[p], step)
        if not is_finite(new):
            new = params[p]
            flags |= FLAG_NON_FINITE
        clamped = clamp_parameter(new, p, settings)
        if pass_number == PASSES - 1 and clamped != new:
            flags |= FLAG_CLAMPED
        new_params[p] = clamped

    bounds = None
    if pass_number == PASSES - 1:
        work_var = variances(l_mat, singular, reciprocal)
        bounds = [0] * 5
        for w, p in enumerate(WORK_ORDER):
            bounds[p] = work_var[w]
        if not singular[WORK_ORDER.index(N)]:
            bounds[N] = fmul(fmul(bounds[N], params[N]), params[N])

    operands, saturated = make_operands(new_params, kn)
    if pass_number < PASSES - 1 and saturated:
        flags |= FLAG_SATURATED

    return {
        "gradient": gradient, "fisher": fisher, "pivot": pivot, "singular": singular,
        "step": raw_step, "params": new_params, "operands": operands,
        "bounds": bounds, "flags": flags,
    }


# whole fit

def fit_trace(pixels, header, settings=None):
    if settings is None:
        settings = Settings()
    elif not isinstance(settings, Settings):
        settings = Settings(settings)

    start = start_estimate(pixels)
    kn = start["kN"]
    program = start_program(start, settings)
    flags = program["flags"]
    params = program["params"]
    operands = program["operands"]
    passes = []
    for pass_number in range(1, PASSES):
        table = edge_table(operands["x_f"], operands["y_f"], operands["w_f"])
        sums, saturated = engine_pass(pixels, table, operands["Nq"], operands["bq"], kn)
        if saturated:
            flags |= FLAG_SATURATED
        solved = solver_pass(sums, params, kn, pass_number, settings)
        flags |= solved["flags"]
        passes.append({
            "pass": pass_number, "params_in": params, "operands": operands,
            "table": table, "sums": sums, "engine_saturated": saturated, "solver": solved,
        })
        params = solved["params"]
        operands = solved["operands"]

    bounds = passes[-1]["solver"]["bounds"]
    words = [(header & ~0xF) | flags]
    for p in range(5):
        words.append((params[p] << 32) | bounds[p])
    return {
        "start": start, "start_program": program, "passes": passes,
        "params": params, "bounds": bounds, "flags": flags, "words": words,
    }


def fit(window_pixels, header, settings=None):
    """Six 64-bit result words of one window.

    window_pixels holds 49 (d, g) pairs in raster order, both unsigned 12.4
    integers. settings is a Settings object or 16 FP32 words in register
    order, the defaults when omitted.
    """
    return fit_trace(window_pixels, header, settings)["words"]
