#!/usr/bin/env python3
"""Negated clamp of the v output of butterfly 1 in the inverse column pass, with bit 4 of its
low-bit OR lost (uvtx_kernel_bfy): the sums that change, what the change reaches, and a residual
block that drives such a sum through lane 0.

The tables in rtl/uvtx_kernel_pkg.sv give the operation, the clamp is evaluated bit for bit as
the butterfly forms it over every sum of its width, and the column output is carried through
Round2 and the reconstruction clamp for every prediction. Exits non-zero when the change can
reach a reconstructed sample or no block drives the sum.
"""

import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from uvtx import block, kernels_inv, ops, quant  # noqa: E402

PACKAGE = os.path.join(ROOT, "rtl", "uvtx_kernel_pkg.sv")
LOST_BIT = 4
PRED_MAX = 1023
SAMPLE_MAX = 1023
LANES = 4

# schedule codes of the package: kind * 4 + size code
KIND_ADST = 1
SIZE_CODE_16 = 2

FIELDS = {
    "rot": ("valid", "src_x", "src_y", "dst_u", "dst_v", "wr_u", "wr_v", "coef", "neg_u", "neg_v"),
    "c32": ("valid", "src_x", "src_y", "dst", "neg_x", "mode_y", "identity", "neg"),
    "bfy": ("valid", "src_x", "src_y", "dst_u", "dst_v", "wr_u", "wr_v", "coef", "sat_u", "sat_v",
            "shift_u", "shift_v", "neg_u", "neg_v"),
}


def literal(text):
    return int(text.split("'")[1][1:], {"b": 2, "d": 10, "h": 16}[text.split("'")[1][0]])


def read_table(text, name, kind):
    match = re.search(name + r" \[1024\] = '\{(.*?)\};", text, re.S)
    entries = {}
    for key, body in re.findall(r"^\s*(\d+): \{(.*)\},?$", match.group(1), re.M):
        values = [literal(v.strip()) for v in body.split(",")]
        entries[divmod(int(key), 64)] = dict(zip(FIELDS[kind], values))
    return entries


def read_package():
    with open(PACKAGE) as handle:
        text = handle.read()
    tables = {unit: read_table(text, f"INV_{unit.upper()}_OP_TABLE", kind)
              for unit, kind in (("rot", "rot"), ("c32", "c32"), ("bfy0", "bfy"), ("bfy1", "bfy"))}
    width = int(re.search(r"W_WORK_INV_COL = (\d+);", text).group(1))
    unload = re.search(r"INV_UNLOAD_TABLE \[4\] = '\{(.*?)\};", text, re.S).group(1)
    unload_16 = literal(re.search(r"^\s*2: (\S+),$", unload, re.M).group(1))
    return tables, width, unload_16


# clamp of one butterfly output, as uvtx_kernel_bfy forms it from the bits of the sum
def finish(total, width, bits, negate, lost=None):
    sum_bits = width + 2
    word = total & ((1 << sum_bits) - 1)
    sign = word >> (sum_bits - 1)
    upper = (word >> (bits - 1)) & ((1 << (sum_bits - bits)) - 1)
    top = (word >> bits) & ((1 << (sum_bits - bits - 1)) - 1)
    low = word & ((1 << (bits - 1)) - 1)
    if lost is not None:
        low &= ~(1 << lost)
    upper_all = upper == (1 << (sum_bits - bits)) - 1
    middle = (word >> (bits - 1)) & 1
    if negate:
        over = not sign and (top != 0 or (middle and low != 0))
        under = sign and (not upper_all or low == 0)
    else:
        over = not sign and upper != 0
        under = sign and not upper_all
    limit = 1 << (bits - 1)
    if over:
        return limit if negate else limit - 1
    if under:
        return -(limit - 1) if negate else -limit
    return total


class StageProbe(ops.IntOps):
    """Clamp arguments and results of one kernel stage, in call order."""

    def __init__(self, label):
        self.watch = label
        self.label = None
        self.calls = []

    def stage(self, label):
        self.label = label

    def clamp(self, a, bits):
        result = super().clamp(a, bits)
        if self.label == self.watch:
            self.calls.append((a, result))
        return result


def output_call(element):
    """Index of the iadst16.7 clamp whose negated result is output element."""
    rng = random.Random(3)
    while True:
        values = [rng.randint(-20000, 20000) for _ in range(16)]
        probe = StageProbe("iadst16.7")
        out = kernels_inv.iadst16(values, kernels_inv.COL_CLAMP_BITS, probe)
        hits = [k for k, (_, result) in enumerate(probe.calls) if -result == out[element]]
        if len(hits) == 1:
            return hits[0]


def lane_sums(resid, width, tx_type, qindex, call):
    """Sum of the clamp call in every column that lane 0 holds."""
    q_dc, q_ac = quant.plane_steps(qindex, 0, 0)
    pred = [[0 if value > 0 else PRED_MAX for value in line] for line in resid]
    trace = block.pc_trace(resid, pred, width, 16, tx_type, q_dc, q_ac)
    sums = {}
    for column in range(0, width, LANES):
        probe = StageProbe("iadst16.7")
        kernels_inv.iadst16([trace["inv_row_out"][r][column] for r in range(16)],
                            kernels_inv.COL_CLAMP_BITS, probe)
        sums[column] = probe.calls[call][0]
    return sums, trace


def reach(targets, width, tx_type, qindex, seed, call, tries=20, steps=4000):
    """Full-scale residual changed one sample at a time towards any of the target sums."""
    columns = list(range(0, width, LANES))

    def distance(resid):
        sums, _ = lane_sums(resid, width, tx_type, qindex, call)
        return min(abs(value - target) for value in sums.values() for target in targets)

    for attempt in range(seed, seed + tries):
        rng = random.Random(attempt)
        resid = [[rng.choice((SAMPLE_MAX, -SAMPLE_MAX - 1)) for _ in range(width)] for _ in range(16)]
        best = distance(resid)
        for _ in range(steps):
            if best == 0:
                return attempt, resid
            r = rng.randrange(16)
            c = rng.choice(columns) if rng.random() < 0.8 else rng.randrange(width)
            old = resid[r][c]
            step = rng.choice((rng.randint(-4, 4), rng.randint(-64, 64), rng.randint(-2048, 2047)))
            resid[r][c] = max(-SAMPLE_MAX - 1, min(SAMPLE_MAX, old + step))
            value = distance(resid)
            if value <= best:
                best = value
            else:
                resid[r][c] = old
    return None, None


def main():
    failures = 0
    tables, width, unload = read_package()
    bits = kernels_inv.COL_CLAMP_BITS

    # operations that saturate and negate the v output of butterfly 1
    negated = [(key, op) for key, op in sorted(tables["bfy1"].items()) if op["sat_v"] and op["neg_v"]]
    for (sched, step), op in negated:
        print(f"schedule {sched} step {step}: x word {op['src_x']}, y word {op['src_y']}, "
              f"v to word {op['dst_v']}")
    if [key for key, _ in negated] != [(KIND_ADST * 4 + SIZE_CODE_16, 16)]:
        print("FAIL the negated clamp is not used in step 16 of the 16-point ADST alone")
        return 1
    (sched, step), op = negated[0]
    word = op["dst_v"]

    # the result stays in its word until the output load
    readers = [(unit, t) for unit, table in tables.items() for (s, t), entry in table.items()
               if s == sched and t > step and word in (entry["src_x"], entry["src_y"])]
    writers = [(unit, t) for unit, table in tables.items() for (s, t), entry in table.items()
               if s == sched and t > step
               and word in [entry[f] for f in ("dst", "dst_u", "dst_v") if f in entry]]
    print(f"word {word}: read after step {step} by {readers or 'no operation'}, written by "
          f"{writers or 'no operation'}, output load at step {unload}")
    if readers or writers or unload <= step:
        failures += 1
        print(f"FAIL word {word} is not output element {word} of the column")

    # sums whose clamp changes, over every sum of the butterfly width
    changed = []
    for total in range(-(1 << (width + 1)), 1 << (width + 1)):
        good = finish(total, width, bits, True)
        if good != -max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, -total)):
            failures += 1
            print(f"FAIL clamp of sum {total} differs from the model")
        lost = finish(total, width, bits, True, LOST_BIT)
        if lost != good:
            changed.append((total, good, lost))

    # column output element, Round2 and reconstruction for every prediction
    print("sum      out      lost     residual  lost     recon")
    for total, good, lost in changed:
        shifted = [ops.round2(value, kernels_inv.COL_SHIFT) for value in (good, lost)]
        recon = [[min(max(pred + value, 0), SAMPLE_MAX) for pred in range(PRED_MAX + 1)]
                 for value in shifted]
        same = recon[0] == recon[1]
        print(f"{total:<8} {good:<8} {lost:<8} {shifted[0]:<9} {shifted[1]:<8} "
              f"{'same' if same else 'differs'} ({recon[0][0]} to {recon[0][-1]})")
        if not same:
            failures += 1

    # a block of full-scale residuals that drives one of those sums through lane 0
    call = output_call(word)
    targets = [-total for total, _, _ in changed]
    attempt, resid = reach(targets, 16, 3, 251, 200, call)
    if resid is None:
        failures += 1
        print(f"FAIL no 16x16 ADST_ADST block at qindex 251 gives operands adding to {targets}")
    else:
        sums, trace = lane_sums(resid, 16, 3, 251, call)
        for column, value in sums.items():
            if value in targets:
                print(f"16x16 ADST_ADST at qindex 251, start {attempt}: operands add to {value} in "
                      f"column {column}, residual element 15 {trace['resid_out'][15][column]}, "
                      f"recon {trace['recon'][15][column]}")
        print("rows: " + " ".join(",".join(str(v) for v in line) for line in resid))

    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
