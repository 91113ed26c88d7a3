#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lbm_model as lbm

F_MIN, F_MAX = -32768, 32767
COEF_MIN, COEF_MAX = 0, 0xFFFF


class Interval:

    def __init__(self, low, high):
        self.low = low
        self.high = high

    def __add__(self, other):
        return Interval(self.low + other.low, self.high + other.high)

    def __sub__(self, other):
        return Interval(self.low - other.high, self.high - other.low)

    def __neg__(self):
        return Interval(-self.high, -self.low)

    def __mul__(self, other):
        corners = [a * b for a in (self.low, self.high) for b in (other.low, other.high)]
        return Interval(min(corners), max(corners))

    def scale(self, k):
        return Interval(min(k * self.low, k * self.high), max(k * self.low, k * self.high))

    def square(self):
        top = max(abs(self.low), abs(self.high))
        bottom = 0 if self.low <= 0 <= self.high else min(abs(self.low), abs(self.high))
        return Interval(bottom * bottom, top * top)

    def rne(self, n):
        return Interval(lbm.rne(self.low, n), lbm.rne(self.high, n))

    def widen(self, e):
        return Interval(self.low - e, self.high + e)

    def bits(self):
        width = 1
        while not (-(1 << (width - 1)) <= self.low and self.high < (1 << (width - 1))):
            width += 1
        return width


def linear(weights):
    # exact range, since every distribution varies on its own
    low = sum(w * (F_MIN if w > 0 else F_MAX) for w in weights)
    high = sum(w * (F_MAX if w > 0 else F_MIN) for w in weights)
    return Interval(low, high)


def combine(*terms):
    weights = [0] * lbm.Q
    for k, row in terms:
        for i in range(lbm.Q):
            weights[i] += k * row[i]
    return weights


def analyse():
    rows = []
    M = lbm.M
    unit = [[1 if i == j else 0 for i in range(lbm.Q)] for j in range(lbm.Q)]

    sums = [linear(combine((1, unit[2 * m - 1]), (1, unit[2 * m]))) for m in range(1, 10)]
    differences = [linear(combine((1, unit[2 * m - 1]), (-1, unit[2 * m]))) for m in range(1, 10)]
    rows.append(("pair sums", sums))
    rows.append(("pair differences", differences))

    moments = [linear(row) for row in M]
    for k, name in enumerate(lbm.MOMENT_NAMES):
        rows.append(("m%d %s" % (k, name), [moments[k]]))

    jx, jy, jz = moments[3], moments[5], moments[7]
    raw = {"xx": jx.square(), "yy": jy.square(), "zz": jz.square(),
           "xy": jx * jy, "yz": jy * jz, "xz": jx * jz}
    p = {key: value.rne(14) for key, value in raw.items()}
    rows.append(("j_a j_a", [raw["xx"], raw["yy"], raw["zz"]]))
    rows.append(("j_a j_b", [raw["xy"], raw["yz"], raw["xz"]]))
    rows.append(("P_aa", [p["xx"], p["yy"], p["zz"]]))
    rows.append(("P_ab", [p["xy"], p["yz"], p["xz"]]))
    s = p["xx"] + p["yy"] + p["zz"]
    rows.append(("S", [s]))

    pxx3_eq = p["xx"].scale(2) - p["yy"] - p["zz"]
    pww_eq = p["yy"] - p["zz"]
    deviations = [
        linear(combine((1, M[1]), (11, M[0]))) - s.scale(19),
        linear(combine((2, M[2]), (-6, M[0]))) + s.scale(11),
        linear(combine((3, M[4]), (2, M[3]))),
        linear(combine((3, M[6]), (2, M[5]))),
        linear(combine((3, M[8]), (2, M[7]))),
        moments[9] - pxx3_eq,
        linear(combine((2, M[10]))) + pxx3_eq,
        moments[11] - pww_eq,
        linear(combine((2, M[12]))) + pww_eq,
        moments[13] - p["xy"],
        moments[14] - p["yz"],
        moments[15] - p["xz"],
        moments[16],
        moments[17],
        moments[18],
    ]
    coef = Interval(COEF_MIN, COEF_MAX)
    products = [coef * d for d in deviations]
    relaxed = [v.rne(15) for v in products]
    for slot, k in enumerate(lbm.SLOT_MOMENTS):
        name = lbm.MOMENT_NAMES[k]
        rows.append(("d_%d %s" % (slot, name), [deviations[slot]]))
    for slot, k in enumerate(lbm.SLOT_MOMENTS):
        name = lbm.MOMENT_NAMES[k]
        rows.append(("c_%d d_%d %s" % (slot, slot, name), [products[slot]]))
    for slot, k in enumerate(lbm.SLOT_MOMENTS):
        name = lbm.MOMENT_NAMES[k]
        rows.append(("r_%d %s" % (slot, name), [relaxed[slot]]))

    accumulated = []
    for i in range(lbm.Q):
        total = Interval(0, 0)
        for slot, k in enumerate(lbm.SLOT_MOMENTS):
            total = total + relaxed[slot].scale(M[k][i] << (lbm.ACCUMULATOR_BITS - lbm.SLOT_SHIFTS[slot]))
        accumulated.append(total)
    for i in range(lbm.Q):
        rows.append(("A_%d" % i, [accumulated[i]]))

    # a derived change equals its own A_i / 2^11 plus the rounding errors of the changes it sums
    rounding = [0.0 if i in lbm.DERIVED else 0.5 for i in range(lbm.Q)]
    error = list(rounding)
    error[1] = sum(rounding[j] for j in (2, 7, 8, 9, 10, 11, 12, 13, 14))
    error[3] = sum(rounding[j] for j in (4, 7, 8, 9, 10, 15, 16, 17, 18))
    error[5] = sum(rounding[j] for j in (6, 11, 12, 13, 14, 15, 16, 17, 18))
    weights = [0] * lbm.Q
    for j in range(1, lbm.Q):
        weights[j] -= 1
    for i, terms in ((1, (2, -7, 8, -9, 10, -11, 12, -13, 14)),
                     (3, (4, -7, 8, 9, -10, -15, 16, -17, 18)),
                     (5, (6, -11, 12, 13, -14, -15, 16, 17, -18))):
        for t in terms:
            weights[abs(t)] += weights[i] * (1 if t > 0 else -1)
        weights[i] = 0
    error[0] = sum(abs(w) * rounding[j] for j, w in enumerate(weights))

    changes = []
    for i in range(lbm.Q):
        a = accumulated[i]
        if i in lbm.DERIVED:
            low = (a.low >> lbm.ACCUMULATOR_BITS) - math.ceil(error[i])
            high = -((-a.high) >> lbm.ACCUMULATOR_BITS) + math.ceil(error[i])
            changes.append(Interval(low, high))
        else:
            changes.append(a.rne(lbm.ACCUMULATOR_BITS))
    for i in range(lbm.Q):
        label = "derived" if i in lbm.DERIVED else "rounded"
        rows.append(("D_%d %s" % (i, label), [changes[i]]))

    f = Interval(F_MIN, F_MAX)
    for i in range(lbm.Q):
        rows.append(("f_%d - D_%d" % (i, i), [f - changes[i]]))
    return rows


def merged(intervals):
    return Interval(min(v.low for v in intervals), max(v.high for v in intervals))


def grouped(names, rows):
    # collect indices whose intervals are equal
    groups = []
    for index, name in enumerate(names):
        key = tuple((v.low, v.high) for v in rows[index])
        for group in groups:
            if group[0] == key:
                group[1].append(name)
                break
        else:
            groups.append((key, [name]))
    return [(members, [rows[names.index(members[0])][c] for c in range(len(key))])
            for key, members in groups]


def rst_table(headers, body):
    widths = [max(len(str(r[c])) for r in [headers] + body) for c in range(len(headers))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for r in body:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def name_list(members):
    if len(members) > 2 and all(m.isdigit() for m in members):
        numbers = [int(m) for m in members]
        if numbers == list(range(numbers[0], numbers[-1] + 1)):
            return "%d to %d" % (numbers[0], numbers[-1])
    return ", ".join(members)


def print_rst(rows):
    table = dict((name, merged(v)) for name, v in rows)
    values = ["pair sums", "pair differences"]
    moment_names = ["m%d %s" % (k, n) for k, n in enumerate(lbm.MOMENT_NAMES)]
    body = []
    for name in values:
        v = table[name]
        body.append((name.capitalize(), v.bits(), v.low, v.high))
    for members, (v,) in grouped(lbm.MOMENT_NAMES, [[table[n]] for n in moment_names]):
        body.append(("Moment " + name_list(members), v.bits(), v.low, v.high))
    for name, label in (("j_a j_a", "``j_a j_a``"), ("j_a j_b", "``j_a j_b``"),
                        ("P_aa", "``P_aa``"), ("P_ab", "``P_ab``"), ("S", "``S``")):
        v = table[name]
        body.append((label, v.bits(), v.low, v.high))
    print(rst_table(("Value", "Bits", "Minimum", "Maximum"), body))
    print()

    slot_names = [lbm.MOMENT_NAMES[k] for k in lbm.SLOT_MOMENTS]
    slot_rows = []
    for slot, k in enumerate(lbm.SLOT_MOMENTS):
        name = lbm.MOMENT_NAMES[k]
        slot_rows.append([table["d_%d %s" % (slot, name)], table["c_%d d_%d %s" % (slot, slot, name)],
                          table["r_%d %s" % (slot, name)]])
    body = []
    for members, (d, product, r) in grouped(slot_names, slot_rows):
        body.append((name_list(members), d.bits(), d.low, d.high, product.bits(), r.bits(), r.low, r.high))
    print(rst_table(("Moment", "d_k", "Minimum", "Maximum", "c_k d_k", "r_k", "Minimum", "Maximum"), body))
    print()

    direction_rows = []
    for i in range(lbm.Q):
        label = "derived" if i in lbm.DERIVED else "rounded"
        direction_rows.append([table["A_%d" % i], table["D_%d %s" % (i, label)],
                               table["f_%d - D_%d" % (i, i)]])
    body = []
    for members, (a, d, update) in grouped([str(i) for i in range(lbm.Q)], direction_rows):
        body.append((name_list(members), a.bits(), d.bits(), d.low, d.high, update.bits()))
    print(rst_table(("Directions", "A_i", "D_i", "Minimum", "Maximum", "f_i - D_i"), body))


def main():
    parser = argparse.ArgumentParser(description="Bound every intermediate of the tile collision.")
    parser.add_argument("--rst", action="store_true", help="print the tables of the arithmetic section")
    args = parser.parse_args()
    rows = analyse()
    if args.rst:
        print_rst(rows)
        return 0
    for name, intervals in rows:
        v = merged(intervals)
        print("%-22s %4d  %d .. %d" % (name, v.bits(), v.low, v.high))
    return 0


if __name__ == "__main__":
    sys.exit(main())
