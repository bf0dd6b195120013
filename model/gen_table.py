#!/usr/bin/env python3
"""Generate the Huaraz-SFU coefficient table"""

import os

# Pin the linear algebra to one thread, so the fits and the table repeat exactly.
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import math
import multiprocessing
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sfu_model as model

SEGMENT_POINTS = 1 << 17
FIT_STEP = 16
LAWSON_ITERATIONS = 300
D_ALL = np.arange(SEGMENT_POINTS, dtype=np.int64)
T_ALL = D_ALL / float(SEGMENT_POINTS)


def target(table_number, segment):
    """Function value y(t) on one segment, and the operand bits that reach it."""
    d = D_ALL
    if table_number == model.TABLE_RECIP:
        m = 1.0 + segment / 64.0 + d * 2.0**-23
        return 2.0 / m
    if table_number == model.TABLE_RSQRT:
        m = 1.0 + (segment & 31) / 32.0 + (2 * d + 0.5) * 2.0**-23
        if segment < 32:
            m = 2.0 * m
        return 2.0 / np.sqrt(m)
    if table_number == model.TABLE_EXP2:
        return np.exp2(segment / 64.0 + d * 2.0**-23)
    m = 1.0 + segment / 64.0 + d * 2.0**-23
    if segment >= 32:
        m = m / 2.0
    with np.errstate(invalid="ignore", divide="ignore"):
        g = np.log2(m) / (m - 1.0)
    return np.where(m == 1.0, 1.0 / math.log(2.0), g)


def log2_inputs(segment):
    """Arguments of the segment whose result has n = 0, where log2 is tightest."""
    exponent = 127 if segment < 32 else 126
    fraction = (segment << 17) + D_ALL
    return ((exponent << 23) | fraction).astype(np.uint64)


def log2_weight(segment):
    """Result error in ulp per unit error of g, for n = 0."""
    bits = log2_inputs(segment).astype(np.uint32).view(np.float32).astype(np.float64)
    true = np.abs(np.log2(bits))
    safe = np.where(true > 0, true, 1.0)
    ulp = np.exp2(np.floor(np.log2(safe)) - 23)
    distance = np.abs(bits * (0.5 if segment >= 32 else 1.0) - 1.0)
    return np.where(true > 0, distance / ulp, 0.0)


def lawson(basis, values, weights):
    """Weighted minimax fit by Lawson's iteration."""
    lawson_weights = np.full(len(values), 1.0 / len(values))
    coefficients = np.zeros(basis.shape[1])
    for _ in range(LAWSON_ITERATIONS):
        scale = np.sqrt(lawson_weights) * weights
        coefficients, *_ = np.linalg.lstsq(basis * scale[:, None], values * scale, rcond=None)
        residual = np.abs(basis @ coefficients - values) * weights
        lawson_weights = lawson_weights * residual
        total = lawson_weights.sum()
        if total == 0:
            break
        lawson_weights = lawson_weights / total
    return coefficients


def word_of(c0, c1, c2):
    return (c0 << (model.C1_BITS + model.C2_BITS)) | (c1 << model.C2_BITS) | c2


def seed_values(table_number, word):
    words = np.full(SEGMENT_POINTS, word, dtype=np.uint64)
    return model.seed(table_number, D_ALL.astype(np.uint64), words).astype(np.float64) * 2.0**-31


def quantize(table_number, segment, values, weights):
    """Round c2, refit and round c1, refit c0; return the integer fields and the c0 estimate."""
    q1 = model.Q1[table_number]
    q2 = model.Q2[table_number]
    sign1 = -1 if model.C1_NEGATIVE[table_number] else 1
    sample = slice(0, SEGMENT_POINTS, FIT_STEP)
    t = T_ALL[sample]
    ones = np.ones_like(t)
    fixed_c0 = table_number == model.TABLE_EXP2 and segment == 0

    # The rsqrt table is linear: its seed is squared a stage before the square term would be added.
    if table_number == model.TABLE_RSQRT:
        c0, c1 = lawson(np.vstack([ones, t]).T, values[sample], weights[sample])
        field1 = int(round(sign1 * c1 * 2.0**q1))
        residual = values - sign1 * field1 * 2.0**-q1 * T_ALL
        c0 = 0.5 * (residual[sample].max() + residual[sample].min())
        return int(round((c0 - 1.0) * 2.0**model.C0_BITS)), field1, 0

    # Fix c0 at exactly 1 for exp2 at f = 0, so integer arguments give exactly 2^n.
    if fixed_c0:
        basis = np.vstack([t, t * t]).T
        c1, c2 = lawson(basis, values[sample] - 1.0, weights[sample])
    else:
        basis = np.vstack([ones, t, t * t]).T
        _, c1, c2 = lawson(basis, values[sample], weights[sample])
    field2 = int(round(c2 * 2.0**q2))

    residual = values - field2 * 2.0**-q2 * T_ALL * T_ALL
    if fixed_c0:
        c1 = lawson(np.vstack([t]).T, residual[sample] - 1.0, weights[sample])[0]
    else:
        _, c1 = lawson(np.vstack([ones, t]).T, residual[sample], weights[sample])
    field1 = int(round(sign1 * c1 * 2.0**q1))

    residual = residual - sign1 * field1 * 2.0**-q1 * T_ALL
    if fixed_c0:
        return 0, field1, field2
    weighted = residual[sample]
    c0 = 0.5 * (weighted.max() + weighted.min())
    field0 = int(round((c0 - 1.0) * 2.0**model.C0_BITS))
    return field0, field1, field2


def clamp_fields(table_number, fields):
    field0, field1, field2 = fields
    field0 = min(max(field0, 0), (1 << model.C0_BITS) - 1)
    if not 0 <= field1 < (1 << model.C1_BITS):
        raise ValueError(f"table {table_number}: c1 field {field1} out of range")
    if not 0 <= field2 < (1 << model.C2_BITS):
        raise ValueError(f"table {table_number}: c2 field {field2} out of range")
    return field0, field1, field2


def log2_error(segment, word, table):
    """Worst result error in ulp over the segment, for n = 0, from the bit-exact model."""
    inputs = log2_inputs(segment)
    table = table.copy()
    table[(model.TABLE_LOG2 << 6) | segment] = word
    bits, _ = model.evaluate_array(model.LOG2, inputs, inputs, table)
    result = bits.astype(np.uint32).view(np.float32).astype(np.float64)
    true = np.log2(inputs.astype(np.uint32).view(np.float32).astype(np.float64))
    magnitude = np.abs(true)
    safe = np.where(magnitude > 0, magnitude, 1.0)
    ulp = np.exp2(np.floor(np.log2(safe)) - 23)
    error = np.where(magnitude > 0, np.abs(result - true) / ulp, 0.0)
    return float(error.max())


def seed_error(table_number, word, values):
    """Worst relative error of the seed, in units of 2^-24."""
    return float(np.max(np.abs(seed_values(table_number, word) - values) / values) * 2.0**24)


def fit_segment(job):
    table_number, segment = job
    values = target(table_number, segment)
    if table_number == model.TABLE_LOG2:
        weights = log2_weight(segment)
    else:
        weights = 1.0 / values
    base = clamp_fields(table_number, quantize(table_number, segment, values, weights))

    # Search the neighbourhood of the rounded fields on the bit-exact result, for log2 and exp2.
    if table_number not in (model.TABLE_LOG2, model.TABLE_EXP2):
        word = word_of(*base)
        return table_number, segment, word, seed_error(table_number, word, values)
    empty = np.zeros(model.TABLE_WORDS, dtype=np.uint64)
    best = None
    fixed_c0 = table_number == model.TABLE_EXP2 and segment == 0
    offsets0 = (0,) if fixed_c0 else (-2, -1, 0, 1, 2)
    for step2 in (-1, 0, 1):
        for step1 in (-1, 0, 1):
            for step0 in offsets0:
                fields = (base[0] + step0, base[1] + step1, base[2] + step2)
                try:
                    fields = clamp_fields(table_number, fields)
                except ValueError:
                    continue
                word = word_of(*fields)
                if table_number == model.TABLE_LOG2:
                    error = log2_error(segment, word, empty)
                else:
                    error = seed_error(table_number, word, values)
                if best is None or error < best[0]:
                    best = (error, word)
    return table_number, segment, best[1], best[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="hex file to write")
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()

    jobs = [(table_number, segment) for table_number in range(4) for segment in range(64)]
    words = [0] * model.TABLE_WORDS
    worst = [0.0] * 4
    names = ("reciprocal", "rsqrt", "exp2", "log2")
    print(f"fitting {len(jobs)} segments with {arguments.processes} processes", flush=True)
    with multiprocessing.Pool(arguments.processes) as pool:
        for table_number, segment, word, error in pool.imap(fit_segment, jobs):
            words[(table_number << 6) | segment] = word
            worst[table_number] = max(worst[table_number], error)
            if segment == 63:
                print(f"table {table_number} ({names[table_number]}) done", flush=True)

    for table_number in range(3):
        print(f"{names[table_number]}: worst seed error {worst[table_number]:.3f} x 2^-24")
    print(f"log2: worst result error at n = 0 {worst[3]:.4f} ulp")

    with open(arguments.output, "w") as handle:
        handle.write("// Generated by model/gen_table.py: quadratic seed coefficients {c0[28:0], c1[21:0], c2[12:0]}\n")
        for word in words:
            handle.write(f"{word:016X}\n")
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
