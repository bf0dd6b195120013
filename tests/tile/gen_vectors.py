#!/usr/bin/env python3
"""Vectors for the sfu_tile testbench, from the reference model"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import sfu_model as model

SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF,
    0xFF800001, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF,
    0x3F800000, 0xBF800000, 0x40000000, 0x3F000000, 0x3F7FFFFF, 0x3F800001, 0x3FC00000, 0x3FBFFFFF,
    0x3F3FFFFF, 0x40800000, 0x3E800000, 0xC0000000, 0x43000000, 0xC3000000, 0x42FE0000, 0xC2FC0000,
    0xC2FE0000, 0x42FFFFFF, 0xC2FFFFFF, 0x7E800000, 0x7EFFFFFF, 0x00C00000, 0x01000000, 0x7F000000,
    0x3F8162A2, 0x34000000, 0xB4000000, 0x2F800000, 0xAF800000, 0x41200000, 0x40400000, 0x40C00000,
]
END_MARK = 0xFF


def float_bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32).astype(np.uint64)


def random_bits(rng, count, low, high, signs=(0, 1)):
    exponent = rng.integers(low, high + 1, count, dtype=np.uint64)
    fraction = rng.integers(0, 1 << 23, count, dtype=np.uint64)
    sign = rng.choice(np.array(signs, dtype=np.uint64), count)
    return (sign << np.uint64(31)) | (exponent << np.uint64(23)) | fraction


def operands(rng, scale):
    """(function, a, b) arrays for every function: specials, exact cases and random operands."""
    cases = []
    specials = np.array(SPECIALS, dtype=np.uint64)

    # every pair of special operands for divide, every special for the unary functions
    pair_a, pair_b = np.meshgrid(specials, specials)
    cases.append((model.DIV, pair_a.ravel(), pair_b.ravel()))
    for func in range(1, 8):
        cases.append((func, specials, specials))

    # exact quotients and roots, including the estimate-low cases 9/3 and sqrt(9)
    small = rng.integers(1, 1 << 11, 40 * scale).astype(np.float64)
    other = rng.integers(1, 1 << 11, 40 * scale).astype(np.float64)
    shift = np.exp2(rng.integers(-30, 30, 40 * scale))
    cases.append((model.DIV, float_bits(small * other * shift), float_bits(other)))
    cases.append((model.DIV, float_bits([9.0, 6.0, 1.125, 10.0, 1.0, 3.0]), float_bits([3.0, 3.0, 1.5, 3.0, 1.0, 1.0])))
    cases.append((model.SQRT, float_bits(small * small * shift * shift), float_bits(small)))
    cases.append((model.SQRT, float_bits([9.0, 4.0, 2.25, 1.0, 0.25]), float_bits([0.0] * 5)))

    # random operands: wide range, and the ranges each function cares about
    count = 250 * scale
    cases.append((model.DIV, random_bits(rng, count, 1, 254), random_bits(rng, count, 1, 254)))
    cases.append((model.DIV, random_bits(rng, count, 110, 144), random_bits(rng, count, 110, 144)))
    cases.append((model.SQRT, random_bits(rng, count, 0, 255), random_bits(rng, count, 1, 254)))
    cases.append((model.SQRT, random_bits(rng, count, 1, 254, (0,)), random_bits(rng, count, 1, 254)))
    cases.append((model.RECIP, random_bits(rng, count, 0, 255), random_bits(rng, count, 1, 254)))
    cases.append((model.RECIP, random_bits(rng, count // 4, 250, 254), random_bits(rng, count // 4, 1, 254)))
    cases.append((model.RSQRT, random_bits(rng, count, 1, 254, (0,)), random_bits(rng, count, 1, 254)))
    cases.append((model.RSQRT, random_bits(rng, count // 4, 0, 255), random_bits(rng, count // 4, 1, 254)))
    exp2_arguments = rng.uniform(-140.0, 140.0, count)
    cases.append((model.EXP2, float_bits(exp2_arguments), random_bits(rng, count, 1, 254)))
    cases.append((model.EXP2, random_bits(rng, count, 60, 135), random_bits(rng, count, 1, 254)))
    cases.append((model.LOG2, random_bits(rng, count, 1, 254, (0,)), random_bits(rng, count, 1, 254)))
    cases.append((model.LOG2, random_bits(rng, count, 125, 128, (0,)), random_bits(rng, count, 1, 254)))
    cases.append((model.LOG2, random_bits(rng, count // 4, 0, 255), random_bits(rng, count // 4, 1, 254)))
    for func in (6, 7):
        cases.append((func, random_bits(rng, count // 10, 0, 255), random_bits(rng, count // 10, 0, 255)))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--table", default=os.path.join(os.path.dirname(__file__), "..", "..", "tables", "sfu_coeff.hex"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=8, help="multiplies the random operand counts")
    parser.add_argument("--corrupt", type=int, default=-1, help="flip the expected result of this vector")
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    table = np.array(model.load_table(arguments.table), dtype=np.uint64)
    rows = []
    for func, a, b in operands(rng, arguments.scale):
        a = np.asarray(a, dtype=np.uint64)
        b = np.asarray(b, dtype=np.uint64)
        result, flags = model.evaluate_array(func, a, b, table)
        addresses = [model.table_address(func, int(x), int(y)) for x, y in zip(a, b)]
        words = table[np.array(addresses, dtype=np.int64)]
        for index in range(len(a)):
            rows.append((func, int(a[index]), int(b[index]), int(words[index]), int(result[index]), int(flags[index])))

    # Interleave the functions, so two- and four-pass work mix in the ring.
    order = rng.permutation(len(rows))
    rows = [rows[index] for index in order]
    if 0 <= arguments.corrupt < len(rows):
        func, a, b, word, result, flags = rows[arguments.corrupt]
        rows[arguments.corrupt] = (func, a, b, word, result ^ 1, flags)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("// Generated by tests/tile/gen_vectors.py: {func[7:0], a, b, coeff[63:0], result, flags[7:0]}\n")
        for func, a, b, word, result, flags in rows:
            handle.write(f"{func:02X}{a:08X}{b:08X}{word:016X}{result:08X}{flags:02X}\n")
        handle.write(f"{END_MARK:02X}" + "0" * 42 + "\n")
    counts = np.bincount([row[0] for row in rows], minlength=8)
    print(f"wrote {len(rows)} vectors to {arguments.output}: " +
          ", ".join(f"{model.FUNCTION_NAMES[func]} {counts[func]}" for func in range(8)))


if __name__ == "__main__":
    main()
