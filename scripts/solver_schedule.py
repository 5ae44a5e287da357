#!/usr/bin/env python3
"""Static schedule of the solver's two stages.

The script lists the operations of the specification (conversion, LDL
factorization and forward substitution in stage A; back substitution, the
clamped step, the operands and the bounds in stage B, and the start program
of pass 0 on both), places them on the stages' FP units with the units'
pipeline latencies, runs the placed programs cycle by cycle with the model's
arithmetic against the model's solver, and writes the two program ROMs.

    scripts/solver_schedule.py            write rtl/mle_solver_program_a.sv and _b.sv
    scripts/solver_schedule.py --check    first run the programs on model fits and random passes
    scripts/solver_schedule.py --report   print the placed programs
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases
import mle_model as model
import unit_vectors

# unit latencies of the RTL, in cycles from issue to the output register
LATENCY = {"cvt": 2, "mul": 3, "add": 3, "rcp": 9, "cmp": 1, "clamp": 1, "fix": 2}

# the reciprocal iterates, so a new one may start only when the last is out
RCP_BUSY = 9

# work index w stands for parameter WORK[w]
WORK = model.WORK_ORDER
WORK_OF = {p: w for w, p in enumerate(WORK)}
X, Y, N, B, S = model.X, model.Y, model.N, model.B, model.S

# stage B must hand over s, x, y and the operands, and the bounds, by these
# cycles after sums_valid
EDGE_DEADLINE = 130
OPERAND_DEADLINE = 130
RESULT_DEADLINE = 150


def e_index(i, j):
    return i * (i + 1) // 2 + j


def l_index(i, j):
    return i * (i - 1) // 2 + j


# conversion scale codes, as decoded in the RTL
SCALE_KN_16, SCALE_12, SCALE_2KN_8, SCALE_24, SCALE_0, SCALE_4 = range(6)


def scale_value(code, kn):
    return {SCALE_KN_16: kn - 16, SCALE_12: -12, SCALE_2KN_8: 2 * kn - 8,
            SCALE_24: -24, SCALE_0: 0, SCALE_4: -4}[code]


# smallest spacing of two passes at the solver, P with two engines; stage B
# reads stage A's words until stage A's next pass writes them again
PASS_SPACING = 100

# sources of each read port; a source is a bank of a file (read with an
# index) or a forwarding path from a unit's output register. In stage B the
# banks L, R and ZA are stage A's words.
PORTS_A = {
    "cvt": ["E", "Z", "LIVE"],
    "mul_a": ["E", "L"],
    "mul_b": ["L", "R", "Z", "HALF", "FWD_MUL", "FWD_RCP"],
    "add_a": ["E", "Z", "FWD_ADD", "LAST_ADD"],
    "add_b": ["FWD_MUL"],
    "rcp": ["FWD_ADD", "FWD_CVT"],
    "cmp": ["E"],
    "cmp_t": ["T"],
}

PORTS_B = {
    "mul_a": ["ZA", "Z", "L", "TH", "VAR", "V", "FWD_MUL"],
    "mul_b": ["R", "Z", "V", "L", "TH", "THN", "FWD_ADD", "FWD_MUL", "FWD_CLAMP", "LAST_ADD", "LAST_MUL"],
    "add_a": ["Z", "TH", "L", "V", "R", "VAR", "FWD_ADD", "LAST_ADD"],
    "add_b": ["FWD_MUL", "FWD_CLAMP"],
    "clamp": ["FWD_ADD", "Z", "ZA", "L", "SIGMA0", "LAST_ADD"],
    "rcp": ["FWD_CLAMP", "TH"],
    "fix": ["TH", "FWD_RCP", "FWD_CLAMP"],
}

FORWARD_OF = {"mul": "FWD_MUL", "add": "FWD_ADD", "rcp": "FWD_RCP", "cvt": "FWD_CVT", "clamp": "FWD_CLAMP"}

# a unit's output one cycle later, between its forwarding cycle and the
# first cycle in which an operand register can have it from the file
LAST_OF = {"mul": "LAST_MUL", "add": "LAST_ADD"}


class Value:
    """A value of a program: where it is stored and when it is produced."""

    def __init__(self, name, bank=None, index=0, ready=None):
        self.name = name
        self.bank = bank
        self.index = index
        self.ready = ready
        self.unit = None


class Op:
    """One operation on one unit. Operands are (port, value or source[, "negate"])."""

    def __init__(self, unit, operands, result=None, **fields):
        self.unit = unit
        self.operands = operands
        self.result = result
        self.fields = fields
        self.time = None
        self.reads = {}


class Group:
    """Operations that issue at fixed offsets, each reading the output
    register of the one before in the cycle that it appears."""

    def __init__(self, ops, offsets):
        self.ops = ops
        self.offsets = offsets
        self.priority = 0
        self.time = None


class Program:
    def __init__(self, name, ports, start=0):
        self.name = name
        self.ports = ports
        self.start = start
        self.groups = []
        self.values = {}
        self.length = 0
        self.deadline = {}

    def value(self, name, bank=None, index=0, ready=None):
        value = Value(name, bank, index, ready)
        self.values[name] = value
        return value

    def add(self, *ops):
        offsets = []
        time = 0
        for op in ops:
            offsets.append(time)
            time += LATENCY[op.unit]
        self.groups.append(Group(list(ops), offsets))


# stage A, passes 1 to 10

def fisher_word(s):
    p, q = model.PAIRS[s - 5]
    i, j = max(WORK_OF[p], WORK_OF[q]), min(WORK_OF[p], WORK_OF[q])
    return i, j


def sum_word(s):
    """Bank and index of the word that takes sum s at sums_valid."""
    if s < 5:
        return "Z", WORK_OF[s]
    return "E", e_index(*fisher_word(s))


def stage_a_fit():
    program = Program("a_fit", PORTS_A)
    fisher = {}
    for s, name in enumerate(model.SUM_NAMES):
        bank, index = sum_word(s)
        if s < 5:
            code, pair = (SCALE_12 if s == B else SCALE_KN_16), None
        else:
            p, q = model.PAIRS[s - 5]
            pair = fisher_word(s)
            code = (SCALE_2KN_8, SCALE_KN_16, SCALE_24)[(p == B) + (q == B)]
        captured = program.value(f"I{s}", bank, index, ready=0)
        out = program.value(f"F{s}", bank, index)
        fisher[s] = out
        source = ("LIVE", None) if name == "AF_NN" else captured
        threshold = None
        if pair and pair[0] == pair[1]:
            threshold = program.value(f"T{pair[0]}", "T", pair[0])
        program.add(Op("cvt", [("cvt", source)], out, scale=code, threshold=threshold))

    e = {fisher_word(s): fisher[s] for s in range(5, 20)}
    z = {WORK_OF[s]: fisher[s] for s in range(5)}
    l = {}
    r = {}
    sing = {}
    for j in range(5):
        for i in range(j, 5):
            for m in range(j):
                product = program.value(f"pE{i}{j}_{m}")
                acc = program.value(f"E{i}{j}_{m}", "E", e_index(i, j))
                program.add(Op("mul", [("mul_a", e[(i, m)]), ("mul_b", l[(j, m)])], product, mask_a=m),
                            Op("add", [("add_a", e[(i, j)]), ("add_b", product)], acc))
                e[(i, j)] = acc
        sing[j] = program.value(f"sing{j}")
        program.add(Op("cmp", [("cmp", e[(j, j)]), ("cmp_t", program.values[f"T{j}"])], sing[j], column=j))
        r[j] = program.value(f"R{j}", "R", j)
        program.add(Op("rcp", [("rcp", e[(j, j)])], r[j], mask=j, after=sing[j]))
        for i in range(j + 1, 5):
            l[(i, j)] = program.value(f"L{i}{j}", "L", l_index(i, j))
            program.add(Op("mul", [("mul_a", e[(i, j)]), ("mul_b", r[j])], l[(i, j)], mask=j, mask_a=j, after=sing[j]))
        # forward substitution, row j
        for m in range(j):
            product = program.value(f"pZ{j}_{m}")
            acc = program.value(f"Z{j}_{m}", "Z", j)
            program.add(Op("mul", [("mul_a", l[(j, m)]), ("mul_b", z[m])], product),
                        Op("add", [("add_a", z[j]), ("add_b", product)], acc))
            z[j] = acc
    program.outputs = {"L": l, "R": r, "Z": z, "sing": sing}
    return program


# stage A, pass 0: S0 is taken into E[0][0] and Z[0], Sx into E[1][1], Sy
# into E[2][2] and b0q into Z[1]

START_WORDS = {"S0E": ("E", 0), "Sx": ("E", 2), "Sy": ("E", 5), "S0Z": ("Z", 0), "b0q": ("Z", 1)}


def stage_a_start():
    program = Program("a_start", PORTS_A)
    captured = {name: program.value(f"I{name}", bank, index, ready=0) for name, (bank, index) in START_WORDS.items()}
    s0 = program.value("S0c", "E", e_index(0, 0))
    sx = program.value("Sxc", "E", e_index(1, 1))
    sy = program.value("Syc", "E", e_index(2, 2))
    n0 = program.value("N0", "Z", 0)
    b0 = program.value("b0", "Z", 1)
    program.add(Op("cvt", [("cvt", ("LIVE", None))], s0, scale=SCALE_0, threshold=None))
    program.add(Op("cvt", [("cvt", captured["Sx"])], sx, scale=SCALE_0, threshold=None))
    program.add(Op("cvt", [("cvt", captured["Sy"])], sy, scale=SCALE_0, threshold=None))
    program.add(Op("cvt", [("cvt", captured["S0Z"])], n0, scale=SCALE_4, threshold=None))
    program.add(Op("cvt", [("cvt", captured["b0q"])], b0, scale=SCALE_4, threshold=None))
    h = program.value("h", "R", 0)
    program.add(Op("rcp", [("rcp", s0)], h, mask=None))
    tx = program.value("tx", "L", l_index(1, 0))
    ty = program.value("ty", "L", l_index(3, 0))
    x = program.value("x0", "L", l_index(2, 0))
    y = program.value("y0", "L", l_index(4, 0))
    program.add(Op("mul", [("mul_a", sx), ("mul_b", h)], tx))
    program.add(Op("mul", [("mul_a", sy), ("mul_b", h)], ty))
    program.add(Op("mul", [("mul_a", tx), ("mul_b", ("HALF", None))], x))
    program.add(Op("mul", [("mul_a", ty), ("mul_b", ("HALF", None))], y))
    program.outputs = {"x": x, "y": y, "N": n0, "b": b0}
    return program


# stage B, passes 1 to 10

def v_index(c, i):
    return [(0, 2), (0, 3), (0, 4), (1, 3), (1, 4), (2, 4)].index((c, i))


def stage_b_fit():
    program = Program("b_fit", PORTS_B, start=1)
    l = {(i, j): program.value(f"L{i}{j}", "L", l_index(i, j), ready=0) for i in range(5) for j in range(i)}
    r = {j: program.value(f"R{j}", "R", j, ready=0) for j in range(5)}
    zz = {i: program.value(f"ZA{i}", "ZA", i, ready=0) for i in range(5)}
    theta = {w: program.value(f"TH{w}", "TH", w, ready=0) for w in range(5)}
    theta_n = program.value("THN", "THN", 0, ready=0)

    # scaled forward result
    step = {}
    for i in range(5):
        step[i] = program.value(f"yy{i}", "Z", i)
        program.add(Op("mul", [("mul_a", zz[i]), ("mul_b", r[i])], step[i], mask=i))

    # back substitution
    for i in range(3, -1, -1):
        for k in range(4, i, -1):
            product = program.value(f"pS{i}_{k}")
            acc = program.value(f"S{i}_{k}", "Z", i)
            program.add(Op("mul", [("mul_a", l[(k, i)]), ("mul_b", step[k])], product),
                        Op("add", [("add_a", step[i]), ("add_b", product, "negate")], acc))
            step[i] = acc

    # clamped update; the new parameter takes the old one's word
    new_param = {}
    for w in range(5):
        limited = program.value(f"C{w}")
        total = program.value(f"new{w}")
        new_param[w] = program.value(f"P{w}", "TH", w)
        limit = Op("clamp", [("clamp", step[w])], limited, mode="LIMIT", work=w)
        bound = Op("clamp", [("clamp", total)], new_param[w], mode="BOUND", work=w)
        if WORK[w] == N:
            scaled = program.value("stepN")
            program.add(limit,
                        Op("mul", [("mul_a", theta[w]), ("mul_b", limited)], scaled),
                        Op("add", [("add_a", theta[w]), ("add_b", scaled)], total),
                        bound)
        else:
            program.add(limit,
                        Op("add", [("add_a", theta[w]), ("add_b", limited)], total),
                        bound)

    operand_ops(program, new_param)

    # Bounds from L and r, every pass; only pass 10 reports them. They take
    # the cycles that the step leaves free, so the step's timing is the same
    # with and without them.
    program.main_groups = len(program.groups)
    variance = {}
    for c in range(4):
        column = {c + 1: l[(c + 1, c)]}
        for i in range(c + 2, 5):
            acc = l[(i, c)]
            for m in range(c + 1, i):
                product = program.value(f"pV{c}{i}_{m}")
                new_acc = program.value(f"V{c}{i}_{m}", "V", v_index(c, i))
                program.add(Op("mul", [("mul_a", l[(i, m)]), ("mul_b", column[m], "negate")], product),
                            Op("add", [("add_a", acc), ("add_b", product)], new_acc))
                acc = new_acc
            column[i] = acc
        var = r[c]
        for k in range(c + 1, 5):
            square = program.value(f"q{c}_{k}")
            term = program.value(f"t{c}_{k}")
            new_var = program.value(f"VAR{c}_{k}", "VAR", c)
            # V[k] is minus the sum, and the square does not see the sign
            program.add(Op("mul", [("mul_a", column[k]), ("mul_b", column[k])], square),
                        Op("mul", [("mul_a", square), ("mul_b", r[k])], term, mask=k),
                        Op("add", [("add_a", var), ("add_b", term)], new_var))
            var = new_var
        variance[c] = var
    half = program.value("bN1")
    bound_n = program.value("bN", "VAR", 0)
    program.add(Op("mul", [("mul_a", variance[0]), ("mul_b", theta_n)], half),
                Op("mul", [("mul_a", half), ("mul_b", theta_n)], bound_n))
    variance[0] = bound_n
    program.outputs = {"variance": variance, "params": new_param}
    return program


def operand_ops(program, params):
    reciprocal = program.value("w")
    program.add(Op("rcp", [("rcp", params[WORK_OF[S]])], reciprocal))
    for kind, source in (("X", params[WORK_OF[X]]), ("Y", params[WORK_OF[Y]]), ("N", params[WORK_OF[N]]),
                         ("B", params[WORK_OF[B]]), ("W", reciprocal)):
        out = program.value(f"out_{kind}")
        program.add(Op("fix", [("fix", source)], out, kind=kind))


# stage B, pass 0

def stage_b_start():
    program = Program("b_start", PORTS_B, start=1)
    sources = {
        X: program.value("x0", "L", l_index(2, 0), ready=0),
        Y: program.value("y0", "L", l_index(4, 0), ready=0),
        N: program.value("N0", "ZA", 0, ready=0),
        B: program.value("b0", "ZA", 1, ready=0),
        S: ("SIGMA0", None),
    }
    params = {}
    for w, p in enumerate(WORK):
        params[w] = program.value(f"P{w}", "TH", w)
        program.add(Op("clamp", [("clamp", sources[p])], params[w], mode="START", work=w))
    operand_ops(program, params)
    return program


# scheduling

# ports that read the file in the cycle of issue, without an operand register
DIRECT = ("cmp", "cmp_t")


def readable(program, port, value, time):
    """The source by which port reads value in cycle time, or None."""
    if isinstance(value, tuple):
        if value[0] == "LIVE":
            return value if time == 0 else None
        return value if time - 1 >= program.start else None
    if value.ready is None:
        return None
    if value.unit is not None and time == value.ready and FORWARD_OF.get(value.unit) in program.ports[port]:
        return (FORWARD_OF[value.unit], None)
    if value.unit is not None and time == value.ready + 1 and LAST_OF.get(value.unit) in program.ports[port]:
        return (LAST_OF[value.unit], None)
    if time - 1 > program.deadline.get((value.bank, value.index), time):
        return None
    if value.bank is None or value.bank not in program.ports[port]:
        return None
    if port in DIRECT and time >= value.ready + 1:
        return (value.bank, value.index)
    if time >= value.ready + 2 and time - 1 >= program.start:
        return (value.bank, value.index)
    return None


def critical_paths(program):
    """Latest start of each group that keeps the program at its shortest
    length, without regard to the units; groups that must start earliest go
    first."""
    producer = {}
    for group in program.groups:
        for op, offset in zip(group.ops, group.offsets):
            if op.result is not None:
                producer[id(op.result)] = (group, offset + LATENCY[op.unit])
            if op.fields.get("threshold") is not None:
                producer[id(op.fields["threshold"])] = (group, offset + LATENCY[op.unit])

    def inputs(group):
        for op, offset in zip(group.ops, group.offsets):
            values = [operand[1] for operand in op.operands]
            if op.fields.get("after") is not None:
                values.append(op.fields["after"])
            for value in values:
                if isinstance(value, Value) and id(value) in producer:
                    source, ready = producer[id(value)]
                    if source is not group:
                        yield source, ready, offset

    earliest_start = {}

    def asap(group):
        key = id(group)
        if key not in earliest_start:
            earliest_start[key] = max([program.start] + [asap(source) + ready - offset
                                                         for source, ready, offset in inputs(group)])
        return earliest_start[key]

    end = max(asap(group) + group.offsets[-1] + LATENCY[group.ops[-1].unit] for group in program.groups)
    latest = {id(group): end - group.offsets[-1] - LATENCY[group.ops[-1].unit] for group in program.groups}
    order = sorted(program.groups, key=lambda group: -asap(group))
    for group in order:
        for source, ready, offset in inputs(group):
            latest[id(source)] = min(latest[id(source)], latest[id(group)] + offset - ready)
    for group in program.groups:
        group.priority = (-latest[id(group)], -asap(group))


def schedule(program, horizon=200):
    critical_paths(program)
    busy = {}
    rcp_starts = []
    main = getattr(program, "main_groups", len(program.groups))
    place_all(program, program.groups[:main], busy, rcp_starts, horizon)
    place_all(program, program.groups[main:], busy, rcp_starts, horizon)
    for group in program.groups:
        for op in group.ops:
            after = op.fields.get("after")
            if after is not None and after.ready > op.time + LATENCY[op.unit] - 1:
                raise RuntimeError(f"{program.name}: {op.result.name} is masked before {after.name} is known")
    program.length = max(op.time + LATENCY[op.unit] for group in program.groups for op in group.ops)


def place_all(program, groups, busy, rcp_starts, horizon):
    pending = list(groups)
    produced = {id(op.result) for group in program.groups for op in group.ops if op.result is not None}
    produced |= {id(op.fields["threshold"]) for group in program.groups for op in group.ops
                 if op.fields.get("threshold") is not None}
    time = program.start
    while pending:
        if time > horizon:
            names = [group.ops[0].result.name for group in pending[:5]]
            raise RuntimeError(f"{program.name}: cannot place {names}")
        pending.sort(key=lambda group: group.priority, reverse=True)
        placed = []
        for group in pending:
            if try_place(program, group, time, busy, rcp_starts, produced):
                placed.append(group)
        for group in placed:
            pending.remove(group)
        time += 1


def try_place(program, group, time, busy, rcp_starts, produced):
    reads = []
    internal = {id(op.result) for op in group.ops if op.result is not None}
    for op, offset in zip(group.ops, group.offsets):
        issue = time + offset
        if (op.unit, issue) in busy:
            return False
        if op.unit == "rcp" and any(abs(issue - start) < RCP_BUSY for start in rcp_starts):
            return False
        after = op.fields.get("after")
        masks = [op.fields.get("mask")] if op.fields.get("mask") is not None else []
        if after is not None and after.ready is not None and after.ready > issue + LATENCY[op.unit] - 1:
            return False
        op_reads = {}
        for position, operand in enumerate(op.operands):
            port, value = operand[0], operand[1]
            if isinstance(value, Value) and id(value) in internal:
                producer = next(o for o, off in zip(group.ops, group.offsets) if o.result is value)
                producer_time = time + group.offsets[group.ops.index(producer)]
                if producer_time + LATENCY[producer.unit] != issue:
                    return False
                source = (FORWARD_OF[producer.unit], None)
                if source[0] not in program.ports[port]:
                    return False
            else:
                if isinstance(value, Value) and id(value) in produced and value.ready is None:
                    return False
                source = readable(program, port, value, issue)
                if source is None:
                    return False
            op_reads[position] = source
        mask_a = op.fields.get("mask_a")
        if mask_a is not None and op_reads[0][0] == "E":
            sing = program.values[f"sing{mask_a}"]
            if sing.ready is None or sing.ready > issue - 1:
                return False
        reads.append(op_reads)
    # writes of one bank word never collide, since every result has its own
    # word or follows its predecessor on the same word
    for op, offset, op_reads in zip(group.ops, group.offsets, reads):
        issue = time + offset
        op.time = issue
        op.reads = op_reads
        busy[(op.unit, issue)] = op
        if op.unit == "rcp":
            rcp_starts.append(issue)
        if op.result is not None:
            op.result.ready = issue + LATENCY[op.unit]
            op.result.unit = op.unit
        threshold = op.fields.get("threshold")
        if threshold is not None:
            threshold.ready = issue + LATENCY[op.unit]
            threshold.unit = "cvt_threshold"
    group.time = time
    return True


def ops_by_time(program):
    return sorted((op for group in program.groups for op in group.ops), key=lambda op: op.time)


def check_writes(program):
    """No two results land in one word in one cycle."""
    seen = {}
    for op in ops_by_time(program):
        targets = []
        if op.result is not None and op.result.bank is not None:
            targets.append((op.result.bank, op.result.index))
        if op.fields.get("threshold") is not None:
            targets.append(("T", op.fields["threshold"].index))
        for target in targets:
            key = (target, op.time + LATENCY[op.unit])
            if key in seen:
                raise RuntimeError(f"{program.name}: {op.result.name} and {seen[key]} land together")
            seen[key] = op.result.name


# program words

# A file read is made in the cycle before issue, into the port's operand
# register: its bank and index go into that cycle's word. In the cycle of
# issue the word names the forwarding path, or 0 for the operand register.

PREFETCH_A = {
    "cvt": {"E": 0, "Z": 1},
    "mul_a": {"E": 0, "L": 1},
    "mul_b": {"L": 0, "R": 1, "Z": 2, "HALF": 3},
    "add_a": {"E": 0, "Z": 1},
}
FORWARD_A = {
    "mul_b": {"FWD_MUL": 1, "FWD_RCP": 2},
    "add_a": {"FWD_ADD": 1, "LAST_ADD": 2},
    "rcp": {"FWD_ADD": 0, "FWD_CVT": 1},
}

PREFETCH_B = {
    "mul_a": {"ZA": 0, "Z": 1, "L": 2, "TH": 3, "VAR": 4, "V": 5},
    "mul_b": {"R": 0, "Z": 1, "V": 2, "L": 3, "TH": 4, "THN": 5},
    "add_a": {"Z": 0, "TH": 1, "L": 2, "V": 3, "R": 4, "VAR": 5},
    "clamp": {"Z": 0, "ZA": 1, "L": 2, "SIGMA0": 3},
    "rcp": {"TH": 0},
    "fix": {"TH": 0},
}
FORWARD_B = {
    "mul_a": {"FWD_MUL": 1},
    "mul_b": {"FWD_ADD": 1, "FWD_MUL": 2, "FWD_CLAMP": 3, "LAST_ADD": 4, "LAST_MUL": 5},
    "add_a": {"FWD_ADD": 1, "LAST_ADD": 2},
    "add_b": {"FWD_MUL": 0, "FWD_CLAMP": 1},
    "clamp": {"FWD_ADD": 1, "LAST_ADD": 2},
    "rcp": {"FWD_CLAMP": 1},
    "fix": {"FWD_RCP": 1, "FWD_CLAMP": 2},
}

BANKS_B = {"mul": {"Z": 0, "VAR": 1}, "add": {"Z": 0, "V": 1, "VAR": 2}}
CLAMP_MODES = {"LIMIT": 0, "BOUND": 1, "START": 2}
FIX_KINDS = {"X": 0, "Y": 1, "N": 2, "B": 3, "W": 4}

# name and width of each field of a program word
FIELDS_A = [
    ("cvt_bank", 1), ("cvt_index", 4), ("cvt_scale", 3),
    ("cvt_write", 1), ("cvt_write_bank", 1), ("cvt_write_index", 4), ("cvt_threshold", 1), ("cvt_column", 3),
    ("mul_a_bank", 1), ("mul_a_index", 4),
    ("mul_b_bank", 2), ("mul_b_index", 4), ("mul_b_forward", 2),
    ("mul_write", 1), ("mul_write_index", 4), ("mul_mask", 1), ("mul_column", 3),
    ("add_a_bank", 1), ("add_a_index", 4), ("add_a_forward", 2),
    ("add_write", 1), ("add_write_bank", 1), ("add_write_index", 4),
    ("rcp_start", 1), ("rcp_source", 1),
    ("rcp_write", 1), ("rcp_index", 3), ("rcp_mask", 1), ("rcp_column", 3),
    ("cmp_issue", 1), ("cmp_index", 3),
    ("handover", 1),
]

FIELDS_B = [
    ("mul_a_bank", 3), ("mul_a_index", 4), ("mul_a_forward", 1),
    ("mul_b_bank", 3), ("mul_b_index", 4), ("mul_b_forward", 3), ("mul_b_negate", 1),
    ("mul_write", 1), ("mul_write_bank", 1), ("mul_write_index", 4), ("mul_mask", 1), ("mul_column", 3),
    ("add_a_bank", 3), ("add_a_index", 4), ("add_a_forward", 2),
    ("add_b_source", 1), ("add_b_negate", 1),
    ("add_write", 1), ("add_write_bank", 2), ("add_write_index", 4),
    ("clamp_mode", 2), ("clamp_work", 3), ("clamp_bank", 2), ("clamp_index", 4), ("clamp_forward", 2),
    ("clamp_done", 1), ("clamp_write", 1), ("clamp_write_index", 3),
    ("rcp_index", 3), ("rcp_start", 1), ("rcp_forward", 1),
    ("fix_index", 3), ("fix_kind", 3), ("fix_forward", 2),
    ("fix_write", 1), ("fix_kind_out", 3),
    ("edge_valid", 1), ("operand_valid", 1), ("finish", 1),
]


def set_field(word, name, value):
    if name in word and word[name] != value:
        raise RuntimeError(f"field {name} set twice in one cycle: {word[name]} and {value}")
    word[name] = value


def read_fields(words, op, position, port, prefetch, forward):
    """The fields of one operand read: a prefetch in the cycle before issue,
    or a forwarding path in the cycle of issue."""
    bank, index = op.reads[position]
    if bank in prefetch.get(port, {}):
        early = words.setdefault(op.time - 1, {})
        set_field(early, f"{port}_bank", prefetch[port][bank])
        set_field(early, f"{port}_index", index or 0)
        if port in forward and f"{port}_forward" in dict(FIELDS_A + FIELDS_B):
            set_field(words.setdefault(op.time, {}), f"{port}_forward", 0)
    elif bank != "LIVE":
        set_field(words.setdefault(op.time, {}), f"{port}_forward", forward[port][bank])


def words_a(program, handover):
    words = {}
    for op in ops_by_time(program):
        issue = words.setdefault(op.time, {})
        out = words.setdefault(op.time + LATENCY[op.unit], {})
        if op.unit == "cvt":
            read_fields(words, op, 0, "cvt", PREFETCH_A, {})
            set_field(issue, "cvt_scale", op.fields["scale"])
            set_field(out, "cvt_write", 1)
            set_field(out, "cvt_write_bank", {"E": 0, "Z": 1}[op.result.bank])
            set_field(out, "cvt_write_index", op.result.index)
            if op.fields["threshold"] is not None:
                set_field(out, "cvt_threshold", 1)
                set_field(out, "cvt_column", op.fields["threshold"].index)
        elif op.unit == "mul":
            read_fields(words, op, 0, "mul_a", PREFETCH_A, FORWARD_A)
            read_fields(words, op, 1, "mul_b", PREFETCH_A, FORWARD_A)
            if op.result.bank == "L":
                set_field(out, "mul_write", 1)
                set_field(out, "mul_write_index", op.result.index)
            if op.fields.get("mask") is not None:
                set_field(words.setdefault(op.time + LATENCY[op.unit] - 1, {}), "mul_mask", 1)
                set_field(words.setdefault(op.time + LATENCY[op.unit] - 1, {}), "mul_column", op.fields["mask"])
        elif op.unit == "add":
            read_fields(words, op, 0, "add_a", PREFETCH_A, FORWARD_A)
            set_field(out, "add_write", 1)
            set_field(out, "add_write_bank", {"E": 0, "Z": 1}[op.result.bank])
            set_field(out, "add_write_index", op.result.index)
        elif op.unit == "rcp":
            set_field(issue, "rcp_start", 1)
            set_field(issue, "rcp_source", FORWARD_A["rcp"][op.reads[0][0]])
            set_field(out, "rcp_write", 1)
            set_field(out, "rcp_index", op.result.index)
            if op.fields.get("mask") is not None:
                set_field(words.setdefault(op.time + LATENCY[op.unit] - 1, {}), "rcp_mask", 1)
                set_field(words.setdefault(op.time + LATENCY[op.unit] - 1, {}), "rcp_column", op.fields["mask"])
        elif op.unit == "cmp":
            set_field(issue, "cmp_issue", 1)
            set_field(issue, "cmp_index", op.fields["column"])
    set_field(words.setdefault(handover, {}), "handover", 1)
    return words


def words_b(program, strobes):
    words = {}
    for op in ops_by_time(program):
        issue = words.setdefault(op.time, {})
        out = words.setdefault(op.time + LATENCY[op.unit], {})
        negate = [len(operand) > 2 and operand[2] == "negate" for operand in op.operands]
        if op.unit == "mul":
            read_fields(words, op, 0, "mul_a", PREFETCH_B, FORWARD_B)
            read_fields(words, op, 1, "mul_b", PREFETCH_B, FORWARD_B)
            set_field(issue, "mul_b_negate", int(negate[1]))
            if op.result.bank is not None:
                set_field(out, "mul_write", 1)
                set_field(out, "mul_write_bank", BANKS_B["mul"][op.result.bank])
                set_field(out, "mul_write_index", op.result.index)
            if op.fields.get("mask") is not None:
                set_field(words.setdefault(op.time + LATENCY[op.unit] - 1, {}), "mul_mask", 1)
                set_field(words.setdefault(op.time + LATENCY[op.unit] - 1, {}), "mul_column", op.fields["mask"])
        elif op.unit == "add":
            read_fields(words, op, 0, "add_a", PREFETCH_B, FORWARD_B)
            set_field(issue, "add_b_source", FORWARD_B["add_b"][op.reads[1][0]])
            set_field(issue, "add_b_negate", int(negate[1]))
            if op.result.bank is not None:
                set_field(out, "add_write", 1)
                set_field(out, "add_write_bank", BANKS_B["add"][op.result.bank])
                set_field(out, "add_write_index", op.result.index)
        elif op.unit == "clamp":
            # mode and work choose the bounds and the fallback a cycle ahead
            early = words.setdefault(op.time - 1, {})
            set_field(early, "clamp_mode", CLAMP_MODES[op.fields["mode"]])
            set_field(early, "clamp_work", op.fields["work"])
            read_fields(words, op, 0, "clamp", PREFETCH_B, FORWARD_B)
            set_field(out, "clamp_done", 1)
            if op.result.bank is not None:
                set_field(out, "clamp_write", 1)
                set_field(out, "clamp_write_index", op.result.index)
        elif op.unit == "rcp":
            read_fields(words, op, 0, "rcp", PREFETCH_B, FORWARD_B)
            set_field(issue, "rcp_start", 1)
        elif op.unit == "fix":
            read_fields(words, op, 0, "fix", PREFETCH_B, FORWARD_B)
            set_field(issue, "fix_kind", FIX_KINDS[op.fields["kind"]])
            set_field(out, "fix_write", 1)
            set_field(out, "fix_kind_out", FIX_KINDS[op.fields["kind"]])
    for name, time in strobes.items():
        set_field(words.setdefault(time, {}), name, 1)
    return words


def check_reads(program):
    """Every read from a file finds the version it wants: no later result has
    taken the word by then."""
    versions = {}
    for value in program.values.values():
        if value.bank is not None and value.ready is not None:
            versions.setdefault((value.bank, value.index), []).append(value)
    for op in ops_by_time(program):
        for position, source in op.reads.items():
            value = op.operands[position][1]
            if not isinstance(value, Value) or source[0] != value.bank:
                continue
            read = op.time if op.operands[position][0] in DIRECT else op.time - 1
            for other in versions[(value.bank, value.index)]:
                if value.ready < other.ready <= read - 1:
                    raise RuntimeError(f"{program.name}: {op.result.name} reads {value.name} after {other.name}")


def first_writes(programs):
    """The cycle at whose end stage A first writes each word in a pass."""
    first = {}
    for program in programs:
        for op in ops_by_time(program):
            if op.result is not None and op.result.bank in ("L", "R"):
                key = (op.result.bank, op.result.index)
                first[key] = min(first.get(key, op.time + LATENCY[op.unit]), op.time + LATENCY[op.unit])
    # sums_valid fills every word of E and Z
    for index in range(5):
        first[("ZA", index)] = 0
    return first


# the programs, placed

def build():
    a_fit = stage_a_fit()
    schedule(a_fit)
    handover = a_fit.outputs["R"][4].ready
    handed = list(a_fit.outputs["L"].values()) + list(a_fit.outputs["Z"].values())
    handed += list(a_fit.outputs["R"].values())
    for value in handed:
        if value.ready > handover:
            raise RuntimeError(f"{value.name} is not in the file at the handover")
    for value in a_fit.outputs["sing"].values():
        if value.ready > handover:
            raise RuntimeError(f"{value.name} is not known at the handover")
    a_start = stage_a_start()
    schedule(a_start)
    if a_start.length > handover:
        raise RuntimeError("the start program of stage A runs past the handover")
    for program in (a_fit, a_start):
        check_writes(program)
        check_reads(program)

    # stage B reads stage A's words until the next pass writes them again
    deadline = {key: PASS_SPACING + time - handover for key, time in first_writes([a_fit, a_start]).items()}
    b_fit = stage_b_fit()
    b_fit.deadline = deadline
    schedule(b_fit)
    b_start = stage_b_start()
    b_start.deadline = deadline
    schedule(b_start)
    for program in (b_fit, b_start):
        check_writes(program)
        check_reads(program)
    strobes = {}
    fix_out = {}
    for program in (b_fit, b_start):
        for op in ops_by_time(program):
            if op.unit == "fix":
                kind = op.fields["kind"]
                fix_out[kind] = max(fix_out.get(kind, 0), op.time + LATENCY["fix"])
    # Each strobe is in the program word of the last write it waits for, and
    # the solver registers it, so the port rises in the next cycle.
    strobes["edge_valid"] = max(fix_out[k] for k in ("X", "Y", "W"))
    strobes["operand_valid"] = max(fix_out[k] for k in ("N", "B"))
    strobes["finish"] = max(b_fit.length, b_start.length) + 1
    timing = {
        "handover": handover,
        "edge": handover + strobes["edge_valid"] + 1,
        "operand": handover + strobes["operand_valid"] + 1,
        "finish": handover + strobes["finish"],
        "result": handover + strobes["finish"] + 1,
        "a_length": handover + 1,
        "b_length": strobes["finish"],
    }
    # the bound of y is r[4], read from stage A when the result leaves
    if strobes["finish"] + 1 > deadline[("R", 4)]:
        raise RuntimeError("r[4] is written again before the result leaves")
    if timing["edge"] > EDGE_DEADLINE or timing["operand"] > OPERAND_DEADLINE or timing["result"] > RESULT_DEADLINE:
        raise RuntimeError(f"the schedule misses its deadlines: {timing}")
    if timing["a_length"] > PASS_SPACING - 10 or timing["b_length"] > PASS_SPACING - 10:
        raise RuntimeError(f"a stage is busy for more than 90 cycles: {timing}")
    return {
        "a_fit": a_fit, "a_start": a_start, "b_fit": b_fit, "b_start": b_start,
        "words_a": {0: words_a(a_fit, handover), 1: words_a(a_start, handover)},
        "words_b": {0: words_b(b_fit, strobes), 1: words_b(b_start, strobes)},
        "timing": timing,
    }


def describe(op):
    reads = ",".join(f"{bank}{'' if index is None else index}" for bank, index in op.reads.values())
    target = op.result.name if op.result is not None else ""
    return f"{op.unit:5s} {target:10s} <- {reads}"


def report(result):
    for name in ("a_fit", "a_start", "b_fit", "b_start"):
        program = result[name]
        print(f"{name}: {program.length} cycles")
        for op in ops_by_time(program):
            print(f"  {op.time:4d} -> {op.time + LATENCY[op.unit]:4d}  {describe(op)}")
    print(result["timing"])


# cycle-level run of the program words with the model's arithmetic; the RTL
# follows the same rules

SIGN = model.SIGN
THRESHOLD = model.from_float(2.0 ** -20)
HALF = model.from_float(0.5)
START_DEFAULT = {X: model.from_float(3.5), Y: model.from_float(3.5), N: 0}
FIX_RANGES = {"X": (16, -(1 << 19), (1 << 19) - 1), "Y": (16, -(1 << 19), (1 << 19) - 1),
              "B": (4, 0, (1 << 20) - 1), "W": (16, 0, (1 << 18) - 1)}
E_COLUMN = {e_index(i, j): (i, j) for i in range(5) for j in range(i + 1)}


def word(words, time):
    return words.get(time, {})


def run_a(words, handover, captured, live, kn):
    """Stage A from sums_valid to the handover; captured holds the words of E
    and Z as sums_valid leaves them."""
    e = [0] * 15
    z = [0] * 5
    l = [0] * 10
    r = [0] * 5
    t = [0] * 5
    sing = [False] * 5
    held = {"cvt": 0, "mul_a": 0, "mul_b": 0, "add_a": 0}
    cvt_out = {}
    mul_raw = {}
    add_out = {}
    rcp_raw = None
    rcp_due = None
    rcp_pending = None
    mask = {"mul": False, "rcp": False}
    for time in range(handover + 1):
        w = word(words, time)
        if rcp_due == time:
            rcp_raw = rcp_pending
        mul_out = mul_raw.get(time)
        if mul_out is not None and mask["mul"]:
            mul_out = 0
        rcp_out = 0 if mask["rcp"] else rcp_raw
        mask = {"mul": bool(w.get("mul_mask")) and sing[w.get("mul_column", 0)],
                "rcp": bool(w.get("rcp_mask")) and sing[w.get("rcp_column", 0)]}
        # issue
        if "cvt_scale" in w:
            value = live if time == 0 else held["cvt"]
            cvt_out[time + 2] = model.cvt(value, scale_value(w["cvt_scale"], kn))
        if "mul_a_bank" in words.get(time - 1, {}) or w.get("mul_b_forward") or "mul_b_bank" in words.get(time - 1, {}):
            b = [held["mul_b"], mul_out, rcp_out][w.get("mul_b_forward", 0)]
            mul_raw[time + 3] = model.fmul(held["mul_a"], b)
        if "add_a_bank" in words.get(time - 1, {}) or w.get("add_a_forward"):
            a = [held["add_a"], add_out.get(time), add_out.get(time - 1)][w.get("add_a_forward", 0)]
            add_out[time + 3] = model.fsub(a, mul_out)
        if w.get("rcp_start"):
            rcp_pending = model.frecip(add_out[time] if w["rcp_source"] == 0 else cvt_out[time])
            rcp_due = time + 9
        new_sing = None
        if w.get("cmp_issue"):
            j = w["cmp_index"]
            new_sing = (j, not model.fgt(e[e_index(j, j)], t[j]))
        # operand registers, from the file as it stands in this cycle
        if "cvt_bank" in w:
            held["cvt"] = (e if w["cvt_bank"] == 0 else z)[w["cvt_index"]]
        if "mul_a_bank" in w:
            index = w["mul_a_index"]
            if w["mul_a_bank"] == 0:
                i, j = E_COLUMN[index]
                held["mul_a"] = 0 if i > j and sing[j] else e[index]
            else:
                held["mul_a"] = l[index]
        if "mul_b_bank" in w:
            held["mul_b"] = [l, r, z, [HALF] * 16][w["mul_b_bank"]][w["mul_b_index"]]
        if "add_a_bank" in w:
            held["add_a"] = (e if w["add_a_bank"] == 0 else z)[w["add_a_index"]]
        # writes
        if time == 0:
            e = list(captured["E"])
            z = list(captured["Z"])
        if w.get("cvt_write"):
            (e if w["cvt_write_bank"] == 0 else z)[w["cvt_write_index"]] = cvt_out[time]
            if w.get("cvt_threshold"):
                t[w["cvt_column"]] = model.fmul(cvt_out[time], THRESHOLD)
        if w.get("mul_write"):
            l[w["mul_write_index"]] = mul_out
        if w.get("add_write"):
            (e if w["add_write_bank"] == 0 else z)[w["add_write_index"]] = add_out[time]
        if w.get("rcp_write"):
            r[w["rcp_index"]] = rcp_out
        if new_sing is not None:
            sing[new_sing[0]] = new_sing[1]
        if w.get("handover"):
            handed = {"L": l, "R": r, "ZA": z, "sing": list(sing)}
    return handed


def clamp_unit(mode, w, value, theta, settings, start_positive):
    p = WORK[w]
    if mode == 0:
        nonfinite = not model.is_finite(value)
        if nonfinite:
            value = 0
        limit = settings.limit[p]
        return model.fmin(model.fmax(value, limit ^ SIGN), limit), nonfinite, False
    if mode == 1:
        nonfinite = not model.is_finite(value)
        if nonfinite:
            value = theta[w]
        out = model.fmin(model.fmax(value, settings.low[p]), settings.high[p])
        return out, nonfinite, out != value
    if not start_positive and p in START_DEFAULT:
        value = START_DEFAULT[p]
    return model.fmin(model.fmax(value, settings.low[p]), settings.high[p]), False, False


def run_b(words, length, handed, theta_in, settings, kn, start_positive):
    """Stage B from the handover on; stage A's words stay as it left them,
    which the schedule's read windows guarantee."""
    l = handed["L"]
    r = handed["R"]
    za = handed["ZA"]
    sing = handed["sing"]
    theta = list(theta_in)
    theta_n = theta_in[0]
    z = [0] * 5
    v = [0] * 6
    var = [0] * 4
    held = {"mul_a": 0, "mul_b": 0, "add_a": 0, "clamp": 0, "rcp": 0, "fix": 0}
    clamp_setup = (0, 0)
    mul_raw = {}
    add_out = {}
    clamp_out = {}
    fix_out = {}
    rcp_raw = None
    rcp_due = None
    rcp_pending = None
    outputs = {}
    flags = {"non_finite": False, "clamped": False, "saturated": False}
    mul_out = None
    for time in range(1, length + 1):
        w = word(words, time)
        before = word(words, time - 1)
        if rcp_due == time:
            rcp_raw = rcp_pending
        mul_last = mul_out
        mul_out = mul_raw.get(time)
        if mul_out is not None and before.get("mul_mask") and sing[before["mul_column"]]:
            mul_out = 0
        # issue: an operand register, or a forwarding path
        if "mul_b_negate" in w:
            a = [held["mul_a"], mul_out][w.get("mul_a_forward", 0)]
            b = [held["mul_b"], add_out.get(time), mul_out, clamp_out.get(time, (0,))[0],
                 add_out.get(time - 1), mul_last][w.get("mul_b_forward", 0)]
            if w["mul_b_negate"]:
                b ^= SIGN
            mul_raw[time + 3] = model.fmul(a, b)
        if "add_b_negate" in w:
            a = [held["add_a"], add_out.get(time), add_out.get(time - 1)][w.get("add_a_forward", 0)]
            b = [mul_out, clamp_out.get(time, (0,))[0]][w["add_b_source"]]
            if w["add_b_negate"]:
                b ^= SIGN
            add_out[time + 3] = model.fadd(a, b)
        if "clamp_mode" in before:
            value = [held["clamp"], add_out.get(time), add_out.get(time - 1)][w.get("clamp_forward", 0)]
            mode, work = clamp_setup
            clamp_out[time + 1] = clamp_unit(mode, work, value, theta, settings, start_positive)
        if w.get("rcp_start"):
            source = [held["rcp"], clamp_out.get(time, (0,))[0]][w.get("rcp_forward", 0)]
            rcp_pending = model.frecip(source)
            rcp_due = time + 9
        if "fix_kind" in w:
            kind = "XYNBW"[w["fix_kind"]]
            source = [held["fix"], rcp_raw, clamp_out.get(time, (0,))[0]][w.get("fix_forward", 0)]
            k, low, high = FIX_RANGES.get(kind, (4 - kn, 0, (1 << 17) - 1))
            saturation = model.Saturation()
            fix_out[time + 2] = (saturation.clamp(model.fix(source, k), low, high), saturation.hit)
        # operand registers, from the files as they stand in this cycle
        banks = {"ZA": za, "Z": z, "L": l, "TH": theta, "VAR": var, "V": v, "R": r}
        names = {port: {code: bank for bank, code in table.items()} for port, table in PREFETCH_B.items()}
        for port in ("mul_a", "mul_b", "add_a", "rcp", "fix"):
            if f"{port}_bank" in w or f"{port}_index" in w:
                bank = names[port][w.get(f"{port}_bank", 0)]
                held[port] = theta_n if bank == "THN" else banks[bank][w[f"{port}_index"] if f"{port}_index" in w else 0]
        if "clamp_mode" in w:
            clamp_setup = (w["clamp_mode"], w["clamp_work"])
            bank = names["clamp"][w.get("clamp_bank", 0)]
            held["clamp"] = settings.sigma0 if bank == "SIGMA0" else banks[bank][w.get("clamp_index", 0)]
        # writes
        if w.get("mul_write"):
            (z if w["mul_write_bank"] == 0 else var)[w["mul_write_index"]] = mul_out
        if w.get("add_write"):
            (z, v, var)[w["add_write_bank"]][w["add_write_index"]] = add_out[time]
        if w.get("clamp_done"):
            value, nonfinite, changed = clamp_out[time]
            flags["non_finite"] |= nonfinite
            flags["clamped"] |= changed
            if w.get("clamp_write"):
                theta[w["clamp_write_index"]] = value
        if w.get("fix_write"):
            outputs["XYNBW"[w["fix_kind_out"]]], hit = fix_out[time]
            flags["saturated"] |= hit
    bounds = [model.MAX_FLOAT if sing[w] else (r[4] if w == 4 else var[w]) for w in range(5)]
    return {"params": theta, "outputs": outputs, "flags": flags, "bounds": bounds}


def run_pass(result, sums, params, kn, pass_number, settings, start=None):
    timing = result["timing"]
    handover = timing["handover"]
    theta = [params[WORK[w]] for w in range(5)]
    if start is not None:
        captured = {"E": [0] * 15, "Z": [0] * 5}
        for name, (bank, index) in START_WORDS.items():
            captured[bank][index] = {"S0E": start["S0"], "S0Z": start["S0"], "Sx": start["Sx"],
                                     "Sy": start["Sy"], "b0q": start["b0q"]}[name]
        handed = run_a(result["words_a"][1], handover, captured, start["S0"], start["kN"])
        kn = start["kN"]
        out = run_b(result["words_b"][1], timing["b_length"], handed, theta, settings, kn, start["S0"] > 0)
    else:
        captured = {"E": [0] * 15, "Z": [0] * 5}
        for s in range(20):
            bank, index = sum_word(s)
            captured[bank][index] = sums[s]
        handed = run_a(result["words_a"][0], handover, captured, sums[14], kn)
        out = run_b(result["words_b"][0], timing["b_length"], handed, theta, settings, kn, True)
    flags = 0
    if start is None and any(handed["sing"]):
        flags |= model.FLAG_SINGULAR
    if start is None and out["flags"]["non_finite"]:
        flags |= model.FLAG_NON_FINITE
    if start is None and pass_number == model.PASSES - 1 and out["flags"]["clamped"]:
        flags |= model.FLAG_CLAMPED
    if (start is not None or pass_number < model.PASSES - 1) and out["flags"]["saturated"]:
        flags |= model.FLAG_SATURATED
    params_out = [out["params"][WORK_OF[q]] for q in range(5)]
    bounds = [out["bounds"][WORK_OF[q]] for q in range(5)]
    operands = {"x_f": out["outputs"]["X"], "y_f": out["outputs"]["Y"], "Nq": out["outputs"]["N"],
                "bq": out["outputs"]["B"], "w_f": out["outputs"]["W"], "kN": kn}
    return {"params": params_out, "bounds": bounds, "operands": operands, "flags": flags}


def check(result, count):
    rng = random.Random(5)
    settings_list = [model.Settings(), model.Settings(make_cases.settings_words(make_cases.APPLIED_SETTINGS))]
    mismatches = 0
    cases = 0
    windows = unit_vectors.sample_fits(21, count)
    for pixels in windows:
        settings = rng.choice(settings_list)
        trace = model.fit_trace(pixels, 0, settings)
        kn = trace["start"]["kN"]
        got = run_pass(result, None, [0] * 5, kn, 0, settings, start=trace["start"])
        want = trace["start_program"]
        cases += 1
        if got["params"] != want["params"] or got["operands"] != want["operands"] or got["flags"] != want["flags"]:
            mismatches += 1
            print("start program differs:", got, want)
        for entry in trace["passes"]:
            mismatches += compare_pass(result, entry["sums"], entry["params_in"], kn, entry["pass"], settings)
            cases += 1
    for _ in range(count * 10):
        sums = [rng.randrange(-(1 << 46), 1 << 46) >> rng.randrange(0, 40) for _ in range(20)]
        for s in range(20):
            if rng.random() < 0.1:
                sums[s] = 0
        kn = rng.randrange(0, 8)
        params = [model.from_float(rng.uniform(-1, 8)), model.from_float(rng.uniform(-1, 8)),
                  model.from_float(rng.uniform(1, 1e5)), model.from_float(rng.uniform(0, 100)),
                  model.from_float(rng.uniform(0.5, 3))]
        mismatches += compare_pass(result, sums, params, kn, rng.choice([1, 5, 10]), model.Settings())
        cases += 1
    print(f"schedule check: {cases} passes, {mismatches} mismatches")
    return mismatches == 0


def compare_pass(result, sums, params, kn, pass_number, settings):
    want = model.solver_pass(sums, params, kn, pass_number, settings)
    got = run_pass(result, sums, params, kn, pass_number, settings)
    wanted = {"params": want["params"], "operands": want["operands"], "flags": want["flags"]}
    if pass_number == model.PASSES - 1:
        wanted["bounds"] = want["bounds"]
    for key, value in wanted.items():
        if got[key] != value:
            print(f"pass {pass_number} {key} differs: got {got[key]}, expected {value}")
            return 1
    return 0


# program ROMs

STEP_BITS = 7


def emit(module, fields, programs, path):
    """A ROM of program words, registered: step is the next cycle's step."""
    width = max(len(name) for name, _ in fields)
    lines = ["// generated by scripts/solver_schedule.py, which is edited in place of this file",
             f"module {module} (",
             "  input  logic       clk,",
             "  input  logic       rst_n,",
             "  input  logic       start_program,",
             f"  input  logic [{STEP_BITS - 1}:0] step,"]
    ports = []
    for name, bits in fields:
        kind = "logic" if bits == 1 else f"logic [{bits - 1}:0]"
        ports.append(f"  output {kind:12s} {name}")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    lines.append("  always_ff @(posedge clk or negedge rst_n) begin")
    lines.append("    if (!rst_n) begin")
    for name, _ in fields:
        lines.append(f"      {name:{width}s} <= '0;")
    lines.append("    end else begin")
    for name, _ in fields:
        lines.append(f"      {name:{width}s} <= '0;")
    lines.append(f"      case ({{start_program, step}})")
    for program_index in sorted(programs):
        words = programs[program_index]
        for time in sorted(words):
            entries = [(name, words[time][name]) for name, _ in fields if words[time].get(name)]
            if not entries:
                continue
            address = (program_index << STEP_BITS) | time
            lines.append(f"        {STEP_BITS + 1}'d{address}: begin")
            for name, value in entries:
                bits = dict(fields)[name]
                lines.append(f"          {name:{width}s} <= {bits}'d{value};")
            lines.append("        end")
    lines.append("        default: begin")
    lines.append("        end")
    lines.append("      endcase")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def first_word(words):
    """Stage A's word of cycle 0, which the RTL gives without the ROM: the
    conversion straight from the port. The rest of the words go to the ROM."""
    rom = {}
    for program_index, program in words.items():
        first = program.get(0, {})
        if set(first) - {"cvt_scale"}:
            raise RuntimeError(f"stage A does more than the conversion from the port in cycle 0: {first}")
        wanted = SCALE_0 if program_index == 1 else SCALE_2KN_8
        if first.get("cvt_scale", 0) != wanted:
            raise RuntimeError("stage A converts from the port at another scale in cycle 0")
        rom[program_index] = {time: word for time, word in program.items() if time != 0}
    return rom


def check_fields(words, fields):
    sizes = dict(fields)
    for program in words.values():
        for time, entries in program.items():
            if time >= 1 << STEP_BITS:
                raise RuntimeError(f"step {time} does not fit {STEP_BITS} bits")
            for name, value in entries.items():
                if name not in sizes or value >= 1 << sizes[name]:
                    raise RuntimeError(f"field {name} = {value} does not fit")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", type=int, nargs="?", const=24, default=0,
                        help="run the programs on this many model fits (default 24) and random passes")
    parser.add_argument("--report", action="store_true", help="print the placed programs")
    parser.add_argument("--out", default=os.path.join(ROOT, "rtl"), help="folder for the ROM modules")
    args = parser.parse_args()
    result = build()
    check_fields(result["words_a"], FIELDS_A)
    check_fields(result["words_b"], FIELDS_B)
    if args.report:
        report(result)
    if args.check and not check(result, args.check):
        return 1
    emit("mle_solver_program_a", FIELDS_A, first_word(result["words_a"]),
         os.path.join(args.out, "mle_solver_program_a.sv"))
    emit("mle_solver_program_b", FIELDS_B, result["words_b"], os.path.join(args.out, "mle_solver_program_b.sv"))
    timing = result["timing"]
    print(f"stage A hands over at cycle {timing['handover']} after sums_valid; stage B takes "
          f"{timing['b_length']} cycles; edge_valid at {timing['edge']}, operand_valid at "
          f"{timing['operand']}, result_valid at {timing['result']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
