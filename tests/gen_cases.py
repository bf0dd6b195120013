#!/usr/bin/env python3
"""Testbench cases for sfu_top"""

import argparse
import importlib.util
import os
import random
import struct
import sys
import tempfile

# function codes
DIV = 0
SQRT = 1
RECIP = 2
RSQRT = 3
EXP2 = 4
LOG2 = 5
RESERVED6 = 6
RESERVED7 = 7
TWO_PASS = (RECIP, RSQRT, EXP2, LOG2)
FOUR_PASS = (DIV, SQRT)

CORES = 8
TABLE_WORDS = 256

# control bits of an operation line
WAIT_OWN = 1
WAIT_POOL = 2

END_SECTION = 0xF

SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
    0x7F800001, 0x7FBFFFFF, 0xFF800001, 0x00000001, 0x007FFFFF, 0x80400000,
    0x00800000, 0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000,
    0xBF800000, 0x40000000, 0x3F000000, 0x3F7FFFFF, 0x3F800001, 0x43000000,
    0x42FE0000, 0xC2FC0000, 0xC3150000, 0xC3160000, 0x42FFFFFF, 0xC2FE0000,
    0x7E800000, 0x7EFFFFFF, 0x00C00000, 0x01000000, 0x7F000000, 0x3F400000,
    0x3FC00000, 0x3FBFFFFF, 0x3F3FFFFF, 0x40800000, 0x3E800000, 0xC0000000,
]


def float_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def make_bits(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def load_model(path):
    spec = importlib.util.spec_from_file_location("sfu_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//") or text.startswith("#"):
                continue
            words.append(int(text.split()[0], 16))
    if len(words) != TABLE_WORDS:
        sys.exit(f"{path}: {len(words)} words, expected {TABLE_WORDS}")
    return words


class Operands:

    def __init__(self, rng):
        self.rng = rng

    def normal(self, low, high, sign=None):
        rng = self.rng
        if sign is None:
            sign = rng.getrandbits(1)
        return make_bits(sign, rng.randint(low, high), rng.getrandbits(23))

    def typical(self, func):
        rng = self.rng
        if func == DIV:
            return self.normal(87, 167), self.normal(87, 167)
        if func in (SQRT, RSQRT):
            return self.normal(20, 234, 0), self.normal(87, 167)
        if func == RECIP:
            return self.normal(67, 187), self.normal(87, 167)
        # b is read only by divide, so it carries noise elsewhere
        noise = rng.getrandbits(32)
        if func == EXP2:
            if rng.random() < 0.5:
                return float_bits(rng.uniform(-24.0, 24.0)), noise
            return float_bits(rng.uniform(-150.0, 130.0)), noise
        if func == LOG2:
            if rng.random() < 0.2:
                return make_bits(0, 126 + rng.getrandbits(1), rng.getrandbits(23)), noise
            return self.normal(1, 254, 0), noise
        return rng.getrandbits(32), noise

    def special(self, func):
        rng = self.rng
        a = rng.choice(SPECIALS)
        b = rng.choice(SPECIALS) if rng.random() < 0.6 else self.normal(87, 167)
        if func == DIV and rng.random() < 0.4:
            a, b = self.typical(DIV)[0], rng.choice(SPECIALS)
        if func == DIV and rng.random() < 0.2:
            # quotients that overflow or fall below the normal range
            big, small = self.normal(230, 254), self.normal(1, 24)
            a, b = (big, small) if rng.getrandbits(1) else (small, big)
        return a, b

    def exact(self, func):
        rng = self.rng
        sign = rng.getrandbits(1)
        if func == DIV:
            fixed = [(6.0, 3.0), (9.0, 3.0), (10.0, 5.0), (1.0, 1.0), (8.0, 2.0), (7.0, 7.0)]
            if rng.random() < 0.3:
                a, b = rng.choice(fixed)
            else:
                divisor = rng.randint(1, 4095)
                a, b = float(rng.randint(1, 4095) * divisor), float(divisor)
            scale = 2.0 ** rng.randint(-30, 30)
            return float_bits((-a if sign else a) * scale), float_bits(b * scale / 2.0 ** rng.randint(-20, 20))
        if func == SQRT:
            if rng.random() < 0.3:
                root = rng.choice([2, 3, 1, 5, 12])
            else:
                root = rng.randint(1, 4095)
            return float_bits(float(root * root) * 4.0 ** rng.randint(-30, 30)), 0
        if func == RECIP:
            return make_bits(sign, rng.randint(2, 252), 0), 0
        if func == RSQRT:
            return make_bits(0, 127 + 2 * rng.randint(-50, 50), 0), 0
        if func == EXP2:
            return float_bits(float(rng.randint(-126, 127))), 0
        if func == LOG2:
            return make_bits(0, rng.randint(1, 254), 0), 0
        return self.typical(func)

    def any(self, func):
        rng = self.rng
        choice = rng.random()
        if choice < 0.40:
            return self.typical(func)
        if choice < 0.65:
            return self.special(func)
        if choice < 0.80:
            return self.exact(func)
        return rng.getrandbits(32), rng.getrandbits(32)


MIX_WEIGHTS = [(DIV, 20), (SQRT, 15), (RECIP, 12), (RSQRT, 12), (EXP2, 13), (LOG2, 13), (RESERVED6, 3), (RESERVED7, 3)]


def pick_function(rng, weights=MIX_WEIGHTS):
    total = sum(weight for _, weight in weights)
    point = rng.uniform(0, total)
    for func, weight in weights:
        point -= weight
        if point <= 0:
            return func
    return weights[-1][0]


class CaseFile:

    def __init__(self, name):
        self.name = name
        self.operations = []

    def add(self, section, core, func, a, b, control=0):
        self.operations.append((section, core, func, control, a & 0xFFFFFFFF, b & 0xFFFFFFFF))

    # One line of 40 hex digits per operation: {section[3:0], core[3:0], function[3:0], control[3:0], a[31:0],
    # b[31:0], result[31:0] and flags[7:0] with the old table, result[31:0] and flags[7:0] with the new one},
    # then a line whose section is 15. The tables give, per section, the table before and after its change.
    def write(self, directory, header, model, tables):
        old = evaluate_all(model, self.operations, [tables[operation[0]][0] for operation in self.operations])
        new = evaluate_all(model, self.operations, [tables[operation[0]][1] for operation in self.operations])
        changed = 0
        lines = [f"// {header}"]
        for (section, core, func, control, a, b), (old_result, old_flags), (new_result, new_flags) in zip(self.operations, old, new):
            changed += (old_result, old_flags) != (new_result, new_flags)
            word = (section << 156) | (core << 152) | (func << 148) | (control << 144)
            word |= (a << 112) | (b << 80) | (old_result << 48) | (old_flags << 40)
            word |= (new_result << 8) | new_flags
            lines.append(f"{word:040x}")
        lines.append(f"{END_SECTION << 156:040x}")
        path = os.path.join(directory, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"  {path}: {len(self.operations)} operations, {changed} that differ between the old and new table")
        return changed


def evaluate_all(model, operations, tables):
    # Evaluate in groups of one function and one table through the model's array form, which gives the
    # same bits as its evaluate() one operation at a time.
    results = [None] * len(operations)
    groups = {}
    for index, (operation, table) in enumerate(zip(operations, tables)):
        groups.setdefault((operation[2], id(table)), (table, []))[1].append(index)
    for (func, _), (table, indices) in groups.items():
        a = [operations[index][4] for index in indices]
        b = [operations[index][5] for index in indices]
        result, flags = model.evaluate_array(func, a, b, table)
        for index, value, flag in zip(indices, result, flags):
            results[index] = (int(value) & 0xFFFFFFFF, int(flag) & 0x1F)
    return results


def write_table(path, header, words):
    with open(path, "w") as handle:
        if header:
            handle.write(f"// {header}\n")
        for word in words:
            handle.write(f"{word:016x}\n")


def load_words(model, words, scratch, name):
    path = os.path.join(scratch, name)
    write_table(path, None, words)
    return model.load_table(path)


# runs

def workload_cases(rng, operands):
    cases = CaseFile("workload")
    for core in range(CORES):
        for _ in range(600):
            func = rng.choice(TWO_PASS)
            cases.add(0, core, func, *operands.typical(func))
    return cases


def idle_cases(rng, operands):
    cases = CaseFile("idle")
    for core in range(CORES):
        for func in (rng.choice(TWO_PASS), rng.choice(FOUR_PASS)):
            cases.add(0, core, func, *operands.typical(func))
    cases.add(1, 0, DIV, *operands.typical(DIV))
    for core in range(CORES):
        func = rng.choice(TWO_PASS + FOUR_PASS)
        cases.add(2, core, func, *operands.typical(func))
    return cases


def latency_cases(rng, operands):
    cases = CaseFile("latency")
    index = 0
    for func in range(8):
        for kind in ("typical", "typical", "special"):
            a, b = getattr(operands, kind)(func)
            cases.add(0, index % CORES, func, a, b, WAIT_POOL)
            index += 1
    return cases


def mix_cases(name, rng, operands, count):
    cases = CaseFile(name)
    for core in range(CORES):
        for _ in range(count):
            func = pick_function(rng)
            cases.add(0, core, func, *operands.any(func))
    return cases


def result_hold_cases(rng, operands):
    cases = CaseFile("result_hold")
    for core in range(CORES):
        for _ in range(230):
            func = rng.choice(TWO_PASS)
            cases.add(0, core, func, *operands.typical(func))
    return cases


def divide_load_cases(rng, operands):
    cases = CaseFile("divide_load")
    for core, func, count in ((0, DIV, 90), (1, DIV, 90), (2, SQRT, 30)):
        for _ in range(count):
            cases.add(0, core, func, *operands.typical(func))
    for core in range(CORES):
        func, count = (DIV, 100) if core < 6 else (SQRT, 40)
        for _ in range(count):
            cases.add(1, core, func, *operands.typical(func))
    return cases


def operands_on_words(rng, operands, model, func, words):
    while True:
        a, b = operands.typical(func)
        if model.table_address(func, a, b) in words:
            return a, b


def changed_words(base, words):
    # Take the neighbouring segment's word in the exp2 and log2 tables, which changes most results. The
    # reciprocal and rsqrt tables seed Newton steps whose datapath is sized for the generated seed error,
    # so their words only move c0 (bits 63:35) by three units.
    table = list(base)
    for word in words:
        if word >> 6 >= 2 and base[word ^ 1] != base[word]:
            table[word] = base[word ^ 1]
        else:
            table[word] = (base[word] + (3 << 35)) & (2 ** 64 - 1)
    return table


def axi_window_cases(rng, operands, model):
    # two segments of every table change during traffic, two more while the pool is idle
    during = set()
    idle = set()
    for table in range(4):
        segments = rng.sample(range(64), 4)
        during.update(table * 64 + segment for segment in segments[:2])
        idle.update(table * 64 + segment for segment in segments[2:])
    cases = CaseFile("axi_window")
    for core in range(CORES):
        for _ in range(80):
            func = pick_function(rng, [(DIV, 30), (SQRT, 20), (RECIP, 12), (RSQRT, 12), (EXP2, 13), (LOG2, 13)])
            cases.add(0, core, func, *operands.typical(func))
    for core in range(CORES):
        for _ in range(70):
            func = pick_function(rng, [(DIV, 10), (SQRT, 10), (RECIP, 10), (RSQRT, 10), (EXP2, 30), (LOG2, 30)])
            if rng.random() < 0.8:
                cases.add(1, core, func, *operands_on_words(rng, operands, model, func, during))
            else:
                cases.add(1, core, func, *operands.typical(func))
    for core in range(CORES):
        for _ in range(30):
            func = pick_function(rng, [(DIV, 10), (SQRT, 10), (RECIP, 20), (RSQRT, 20), (EXP2, 20), (LOG2, 20)])
            cases.add(2, core, func, *operands_on_words(rng, operands, model, func, idle))
    return cases, sorted(during), sorted(idle)


def resets_cases(rng, operands):
    cases = CaseFile("resets")
    for section, count in ((0, 90), (1, 30)):
        for core in range(CORES):
            for _ in range(count):
                func = pick_function(rng)
                cases.add(section, core, func, *operands.any(func))
    return cases


def stall_cases(rng, operands):
    # Bursts of six four-pass then six two-pass operations bring two results a cycle to one core. Two
    # cores burst at a time, each pair in a section of its own, so that each gets a grant every cycle.
    cases = CaseFile("stall")
    for section in range(4):
        for core in (2 * section, 2 * section + 1):
            for _ in range(8):
                for position in range(12):
                    func = rng.choice(FOUR_PASS) if position < 6 else rng.choice(TWO_PASS)
                    cases.add(section, core, func, *operands.typical(func), WAIT_OWN if position == 0 else 0)
    for core in range(CORES):
        for _ in range(40):
            func = pick_function(rng)
            cases.add(4, core, func, *operands.any(func))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default="model/sfu_model.py")
    parser.add_argument("--table", default="tables/sfu_coeff.hex")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=20240)
    parser.add_argument("--check", action="store_true", help="compare with the cases in --out instead of writing")
    options = parser.parse_args()
    if options.check:
        with tempfile.TemporaryDirectory() as fresh:
            generate(options, fresh)
            stale = [name for name in sorted(os.listdir(fresh))
                     if not os.path.exists(os.path.join(options.out, name))
                     or open(os.path.join(fresh, name)).read() != open(os.path.join(options.out, name)).read()]
        if stale:
            sys.exit(f"stale cases in {options.out}: {' '.join(stale)}; run make bench-cases")
        print(f"cases in {options.out} match the model and the table")
        return
    generate(options, options.out)


def generate(options, out):
    model = load_model(options.model)
    base_words = read_words(options.table)
    os.makedirs(out, exist_ok=True)
    origin = f"from {options.model} and {options.table}"
    header = f"generated by tests/gen_cases.py {origin}"
    print(f"writing cases into {out} {origin}")

    # copy the table that every expected result assumes
    write_table(os.path.join(out, "coeff_table.hex"), f"{header}: the coefficient table", base_words)

    with tempfile.TemporaryDirectory() as scratch:
        base = load_words(model, base_words, scratch, "base.hex")
        rng = random.Random(options.seed)
        operands = Operands(rng)

        same = {section: (base, base) for section in range(END_SECTION)}
        workload_cases(rng, operands).write(out, header, model, same)
        idle_cases(rng, operands).write(out, header, model, same)
        latency_cases(rng, operands).write(out, header, model, same)
        mix_cases("mix_1", rng, operands, 190).write(out, header, model, same)
        mix_cases("mix_2", rng, operands, 190).write(out, header, model, same)
        result_hold_cases(rng, operands).write(out, header, model, same)
        divide_load_cases(rng, operands).write(out, header, model, same)
        resets_cases(rng, operands).write(out, header, model, same)
        stall_cases(rng, operands).write(out, header, model, same)

        # window run, with one table change during traffic and one on an idle pool
        cases, during, idle = axi_window_cases(rng, operands, model)
        first_words = changed_words(base_words, during)
        second_words = changed_words(first_words, idle)
        write_table(os.path.join(out, "axi_window_table1.hex"),
                    f"{header}: the table after the change during traffic", first_words)
        write_table(os.path.join(out, "axi_window_table2.hex"),
                    f"{header}: the table after the change on an idle pool", second_words)
        first = load_words(model, first_words, scratch, "first.hex")
        second = load_words(model, second_words, scratch, "second.hex")
        changed = cases.write(out, header, model, {0: (base, base), 1: (base, first), 2: (second, second)})
        if changed < 100:
            sys.exit("too few operations see the table change during traffic")


if __name__ == "__main__":
    main()
