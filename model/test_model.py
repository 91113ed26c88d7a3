import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lbm_model as lbm
import gen_vectors
import widths

# total weight of the momentum products in each scaled deviation
PRODUCT_WEIGHTS = (57, 33, 0, 0, 0, 4, 4, 2, 2, 1, 1, 1, 0, 0, 0)


def error_bound(rates):
    # rounding of products, relaxation and changes, each at most half an LSB of its own
    bound = []
    for i in range(lbm.Q):
        total = 0.0
        for slot, k in enumerate(lbm.SLOT_MOMENTS):
            per_unit = abs(lbm.M[k][i]) / lbm.SLOT_NORMS[slot]
            total += abs(lbm.M[k][i]) * 0.5 / (1 << lbm.SLOT_SHIFTS[slot])
            total += per_unit * float(rates[slot]) * 0.5 * PRODUCT_WEIGHTS[slot]
        bound.append(total)
    rounded = [b + 0.5 for b in bound]
    derived = {
        1: (2, 7, 8, 9, 10, 11, 12, 13, 14),
        3: (4, 7, 8, 9, 10, 15, 16, 17, 18),
        5: (6, 11, 12, 13, 14, 15, 16, 17, 18),
    }
    for i, terms in derived.items():
        rounded[i] = sum(rounded[j] for j in terms)
    rounded[0] = sum(rounded[1:])
    return [b + 1e-6 for b in rounded]


def momenta(f):
    return [sum(row[i] * f[i] for i in range(lbm.Q)) for row in (lbm.M[0], lbm.M[3], lbm.M[5], lbm.M[7])]


def lattice_totals(buffer):
    totals = [0, 0, 0, 0]
    for d, c in enumerate(lbm.DIRECTIONS):
        mass = sum(sum(word) for word in buffer[d])
        totals[0] += mass
        for axis in range(3):
            totals[axis + 1] += c[axis] * mass
    return totals


class Transform(unittest.TestCase):

    def test_rows_orthogonal(self):
        for a in range(lbm.Q):
            for b in range(lbm.Q):
                dot = sum(x * y for x, y in zip(lbm.M[a], lbm.M[b]))
                self.assertEqual(dot, lbm.NORMS[a] if a == b else 0)

    def test_norms_and_shifts(self):
        self.assertEqual(lbm.SLOT_NORMS, (2394, 504, 120, 120, 120, 36, 144, 12, 48, 4, 4, 4, 8, 8, 8))
        self.assertEqual(lbm.SLOT_SHIFTS, (11, 8, 6, 6, 6, 5, 7, 3, 5, 2, 2, 2, 3, 3, 3))

    def test_rounding(self):
        cases = {(5, 1): 2, (7, 1): 4, (-5, 1): -2, (-7, 1): -4, (6, 2): 2, (10, 2): 2,
                 (11, 2): 3, (-6, 2): -2, (-10, 2): -2, (-11, 2): -3, (9, 0): 9}
        for (x, n), expected in cases.items():
            self.assertEqual(lbm.rne(x, n), expected, (x, n))


class Collision(unittest.TestCase):

    def test_tracks_floating_point(self):
        rng = random.Random(1)
        for trial in range(40):
            coef = [rng.randint(0, 0xFFFF) for _ in range(lbm.SLOTS)]
            rates = [lbm.decode_rate(c, k) for k, c in enumerate(coef)]
            bound = error_bound(rates)
            for _ in range(50):
                f = [rng.randint(-6000, 6000) for _ in range(lbm.Q)]
                fixed = lbm.collide(f, coef)
                exact = lbm.collide_float(f, rates)
                for i in range(lbm.Q):
                    if -32768 < exact[i] < 32767:
                        self.assertLessEqual(abs(fixed[i] - exact[i]), bound[i], (f, coef, i))

    def test_conservation(self):
        rng = random.Random(2)
        for _ in range(2000):
            coef = [rng.randint(0, 0xFFFF) for _ in range(lbm.SLOTS)]
            f = [rng.randint(-8000, 8000) for _ in range(lbm.Q)]
            trace = lbm.collide_trace(f, coef)
            if any(v in (-32768, 32767) for v in trace["out"]):
                continue
            self.assertEqual(momenta(trace["out"]), momenta(f))

    def test_zero_is_fixed_point(self):
        zero = [0] * lbm.Q
        for coef in ([0] * lbm.SLOTS, [0xFFFF] * lbm.SLOTS, lbm.encode_rates(gen_vectors.FLOW_RATES)):
            self.assertEqual(lbm.collide(zero, coef), zero)

    def test_uniform_flow_relaxes_energy(self):
        # the relaxation stops once the energy share of every moving direction rounds to zero
        for rates in ([1.19] + [1.0] * (lbm.SLOTS - 1), gen_vectors.FLOW_RATES):
            coef = lbm.encode_rates(rates)
            floor = lbm.SLOT_NORMS[0] / (11 * rates[0])
            f = gen_vectors.uniform_flow_site()
            history = []
            for _ in range(8):
                trace = lbm.collide_trace(f, coef)
                history.append(trace["dev"][0])
                f = trace["out"]
            self.assertEqual(history[0], -779)
            self.assertEqual(momenta(f), momenta(gen_vectors.uniform_flow_site()))
            for value in history[3:]:
                self.assertLessEqual(abs(value), floor)


class Widths(unittest.TestCase):

    def test_derived_changes_match_accumulators(self):
        rng = random.Random(5)
        for _ in range(500):
            coef = [rng.randint(0, 0xFFFF) for _ in range(lbm.SLOTS)]
            a = lbm.collide_trace([rng.randint(-32768, 32767) for _ in range(lbm.Q)], coef)["a"]
            self.assertEqual(a[1], a[2] - (a[7] - a[8] + a[9] - a[10] + a[11] - a[12] + a[13] - a[14]))
            self.assertEqual(a[3], a[4] - (a[7] - a[8] - a[9] + a[10] + a[15] - a[16] + a[17] - a[18]))
            self.assertEqual(a[5], a[6] - (a[11] - a[12] - a[13] + a[14] + a[15] - a[16] - a[17] + a[18]))
            self.assertEqual(sum(a), 0)

    def test_vectors_stay_inside_bounds(self):
        bounds = dict((name, widths.merged(v)) for name, v in widths.analyse())
        names = lbm.MOMENT_NAMES
        for coef, sites in gen_vectors.tile_groups():
            for f in sites:
                trace = lbm.collide_trace(f, coef)
                values = []
                values += [("m%d %s" % (k, names[k]), v) for k, v in enumerate(trace["m"])]
                values += [("P_aa", trace["p"][key]) for key in ("xx", "yy", "zz")]
                values += [("P_ab", trace["p"][key]) for key in ("xy", "yz", "xz")]
                for slot, k in enumerate(lbm.SLOT_MOMENTS):
                    values.append(("d_%d %s" % (slot, names[k]), trace["dev"][slot]))
                    values.append(("c_%d d_%d %s" % (slot, slot, names[k]), trace["prod"][slot]))
                    values.append(("r_%d %s" % (slot, names[k]), trace["r"][slot]))
                for i in range(lbm.Q):
                    label = "derived" if i in lbm.DERIVED else "rounded"
                    values.append(("A_%d" % i, trace["a"][i]))
                    values.append(("D_%d %s" % (i, label), trace["d"][i]))
                    values.append(("f_%d - D_%d" % (i, i), f[i] - trace["d"][i]))
                for name, v in values:
                    self.assertTrue(bounds[name].low <= v <= bounds[name].high, (name, v, f, coef))


class Encoder(unittest.TestCase):

    def test_range_and_resolution(self):
        rng = random.Random(3)
        rates = [rng.uniform(0.0, 2.0) for _ in range(3000)] + [0.0, 2 ** -20, 1.0, 1.999999, 2.0]
        for s in rates:
            for k in range(lbm.SLOTS):
                c = lbm.encode_rate(s, k)
                self.assertTrue(0 <= c <= 0xFFFF)
                if c < 0xFFFF:
                    self.assertLessEqual(abs(lbm.decode_rate(c, k) - s), 2 ** -15)

    def test_step(self):
        for k in range(lbm.SLOTS):
            self.assertLessEqual(lbm.decode_rate(1, k), 2 ** -14)


class Timestep(unittest.TestCase):

    def test_tile_count_does_not_matter(self):
        rng = random.Random(4)
        buffer = gen_vectors.fill_buffer(lambda x, y, z: gen_vectors.flow_site(rng, 0.1, 64))
        coef = lbm.encode_rates(gen_vectors.FLOW_RATES)
        self.assertEqual(lbm.timestep(buffer, coef, 8), lbm.timestep(buffer, coef, 4))

    def test_timestep_conserves_totals(self):
        rng = random.Random(6)
        buffer = gen_vectors.fill_buffer(lambda x, y, z: gen_vectors.flow_site(rng, 0.1, 256))
        coef = [rng.randint(0, 0xFFFF) for _ in range(lbm.SLOTS)]
        before = lattice_totals(buffer)
        after = lbm.run(buffer, coef, 2)
        self.assertEqual(lattice_totals(after), before)
        self.assertIs(lbm.run(buffer, coef, 0), buffer)

    def test_streaming_moves_each_direction(self):
        buffer = lbm.new_buffer()
        x, y, z = 2, 5, 9
        for d in range(lbm.Q):
            buffer[d][16 * z + y][x] = 100 + d
        coef = [0] * lbm.SLOTS
        result = lbm.timestep(buffer, coef)
        for d, (cx, cy, cz) in enumerate(lbm.DIRECTIONS):
            address = 16 * ((z + cz) % 16) + (y + cy) % 16
            self.assertEqual(result[d][address][(x + cx) % 8], 100 + d)

    def test_periodic_wrap(self):
        buffer = lbm.new_buffer()
        buffer[2][0][0] = 7
        buffer[12][0][0] = 9
        result = lbm.timestep(buffer, [0] * lbm.SLOTS)
        self.assertEqual(result[2][0][7], 7)
        self.assertEqual(result[12][16 * 15][7], 9)

    def test_beat_order(self):
        buffer = lbm.new_buffer()
        buffer[3][1][0] = -2
        buffer[4][1][7] = 5
        beats = lbm.buffer_to_beats(buffer)
        word = 19 * 1 + 3
        self.assertEqual(beats[word // 2] & 0xFFFF, 0xFFFE)
        self.assertEqual(beats[(word + 1) // 2] >> (128 + 112), 5)
        self.assertEqual(lbm.beats_to_buffer(beats), buffer)
        self.assertEqual(len(beats), 2432)


if __name__ == "__main__":
    unittest.main()
