#!/usr/bin/env python3
# Reference model tests

import filecmp
import io
import math
import os
import random
import subprocess
import sys
import tempfile
import unittest
from contextlib import redirect_stdout
from fractions import Fraction

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(MODEL_DIR)
BUILD_DIR = os.path.join(REPO_DIR, "build", "model_py")
CASES_DIR = os.path.join(REPO_DIR, "tests", "cases")
sys.path.insert(0, MODEL_DIR)

import hre_model as model

LANES = model.package_lanes()
ONE = 0x3FF0000000000000
NEGATIVE_ZERO = model.FP64_SIGN


# Exact rounding oracle
def round_to_fp64(value):
    if value == 0:
        return 0
    sign = model.FP64_SIGN if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    quantum = max(exponent, -1022) - 52
    scaled = magnitude / Fraction(2) ** quantum
    integer, remainder = divmod(scaled.numerator, scaled.denominator)

    # round half to even
    if 2 * remainder > scaled.denominator or (2 * remainder == scaled.denominator and integer & 1):
        integer += 1
    if integer == 1 << 53:
        integer >>= 1
        quantum += 1
    if integer < 1 << 52:
        return sign | integer
    field = quantum + 52 + 1023
    if field >= 0x7FF:
        return sign | model.FP64_INF
    return sign | (field << 52) | (integer - (1 << 52))


def oracle_add(a, b):
    if model.fp64_is_nan(a) or model.fp64_is_nan(b):
        return model.CANONICAL_NAN
    value_a, value_b = model.fp64_to_float(a), model.fp64_to_float(b)
    if math.isinf(value_a) or math.isinf(value_b):
        if math.isinf(value_a) and math.isinf(value_b) and (a ^ b) >> 63:
            return model.CANONICAL_NAN
        return a if math.isinf(value_a) else b
    exact = Fraction(value_a) + Fraction(value_b)
    if exact == 0:
        return NEGATIVE_ZERO if a == NEGATIVE_ZERO and b == NEGATIVE_ZERO else 0
    return round_to_fp64(exact)


def oracle_mul(a, b):
    value_a, value_b = model.fp32_to_float(a), model.fp32_to_float(b)
    if math.isnan(value_a) or math.isnan(value_b):
        return model.CANONICAL_NAN
    sign = ((a ^ b) >> 31) << 63
    if math.isinf(value_a) or math.isinf(value_b):
        if value_a == 0 or value_b == 0:
            return model.CANONICAL_NAN
        return sign | model.FP64_INF
    if value_a == 0 or value_b == 0:
        return sign
    return round_to_fp64(Fraction(value_a) * Fraction(value_b))


# Operand generators
def random_fp32_operand(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return rng.getrandbits(32)
    if choice == 1:
        return (rng.getrandbits(1) << 31) | rng.randint(0, 0x7FFFFF)
    if choice == 2:
        return (rng.getrandbits(1) << 31) | (rng.choice([1, 2, 253, 254]) << 23) | rng.getrandbits(23)
    if choice == 3:
        return rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
                           0xFFFFFFFF, 1, 0x807FFFFF, 0x7F7FFFFF, 0x00800000])
    return (rng.getrandbits(1) << 31) | (rng.randint(100, 154) << 23) | rng.getrandbits(23)


def random_fp64_pair(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return rng.getrandbits(64), rng.getrandbits(64)
    if choice == 1:
        a = rng.getrandbits(64)
        field = (a >> 52) & 0x7FF
        other_field = min(max(field + rng.randint(-60, 60), 0), 0x7FE)
        b = (rng.getrandbits(1) << 63) | (other_field << 52) | rng.getrandbits(52)
        return a, b
    if choice == 2:
        a = (rng.getrandbits(1) << 63) | rng.getrandbits(54)
        b = (rng.getrandbits(1) << 63) | rng.getrandbits(54)
        return a, b
    if choice == 3:
        a = (rng.randint(0x7F0, 0x7FE) << 52) | rng.getrandbits(52)
        return a, (rng.getrandbits(1) << 63) | (rng.randint(0x7F0, 0x7FE) << 52) | rng.getrandbits(52)
    if choice == 4:
        a = (rng.randint(1000, 1050) << 52) | rng.getrandbits(52)
        b = (a ^ model.FP64_SIGN) ^ rng.getrandbits(rng.randint(1, 20))
        return a, b
    specials = [0, NEGATIVE_ZERO, model.FP64_INF, model.FP64_INF | model.FP64_SIGN,
                model.CANONICAL_NAN, 0xFFF0000000000001, 1, ONE, 0x7FEFFFFFFFFFFFFF]
    return rng.choice(specials), rng.choice(specials + [rng.getrandbits(64)])


def single_site(words_a, words_b=None, rid=0, coord=0):
    return model.Site(model.pack_vector(words_a), model.pack_vector(words_b or [0] * 6), coord, rid)


class ArithmeticTest(unittest.TestCase):

    def test_multiplier_against_exact_product(self):
        rng = random.Random(1)
        for _ in range(20000):
            a, b = random_fp32_operand(rng), random_fp32_operand(rng)
            self.assertEqual(model.mul_fp32(a, b), oracle_mul(a, b), f"{a:08x} x {b:08x}")

    def test_multiplier_special_rules(self):
        cases = [
            (0x7F800000, 0x00000000, model.CANONICAL_NAN),
            (0x80000000, 0xFF800000, model.CANONICAL_NAN),
            (0xFFC00001, 0x3F800000, model.CANONICAL_NAN),
            (0x7F800001, 0x7F800000, model.CANONICAL_NAN),
            (0xFF800000, 0x00000001, model.FP64_SIGN | model.FP64_INF),
            (0xFF800000, 0xFF800000, model.FP64_INF),
            (0x80000000, 0x00000001, NEGATIVE_ZERO),
            (0x80000000, 0x80000000, 0),
            (0x00000001, 0x00000001, 0x2D50000000000000),
            (0x007FFFFF, 0x3F800000, 0x380FFFFFC0000000),
        ]
        for a, b, expected in cases:
            self.assertEqual(model.mul_fp32(a, b), expected, f"{a:08x} x {b:08x}")

    def test_adder_against_exact_rounding(self):
        rng = random.Random(2)
        for _ in range(20000):
            a, b = random_fp64_pair(rng)
            self.assertEqual(model.add_fp64(a, b), oracle_add(a, b), f"{a:016x} + {b:016x}")

    def test_adder_zero_signs(self):
        self.assertEqual(model.add_fp64(0, NEGATIVE_ZERO), 0)
        self.assertEqual(model.add_fp64(NEGATIVE_ZERO, 0), 0)
        self.assertEqual(model.add_fp64(NEGATIVE_ZERO, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(model.add_fp64(0xC000000000000000, 0x4000000000000000), 0)
        self.assertEqual(model.add_fp64(0x8000000000000003, 3), 0)

    def test_tie_detection(self):
        self.assertTrue(model.is_tie(ONE, 0x3CA0000000000000))
        self.assertFalse(model.is_tie(ONE, 0x3CB0000000000000))
        self.assertFalse(model.is_tie(ONE, 0x3C90000000000000))


class EngineTest(unittest.TestCase):

    def test_slot_schedule(self):
        for lanes in (2, 3):
            cycles = 6 // lanes
            schedule = model.slot_schedule(lanes, 12)
            for (lane, slot), positions in schedule.items():
                for site_index, word in positions:
                    cycle = word // lanes
                    self.assertEqual(word % lanes, lane)
                    self.assertEqual((cycles * site_index + cycle) % 6, slot)
            self.assertEqual(sum(len(p) for p in schedule.values()), 12 * 6)

    def test_partial_positions_two_lanes(self):
        # product p of site n is (n + 1) * 2**p
        config = model.Config(lanes=2, extent=(3, 1, 1, 1))
        sites = []
        for site_index in range(3):
            words = [model.float_to_fp32((site_index + 1) * 2.0 ** p) for p in range(6)]
            sites.append(single_site(words, [0x3F800000] * 6, coord=site_index))
        reduction = model.run(config, sites)[0]
        values = [model.fp64_to_float(p) for p in reduction.partials]
        self.assertEqual(values, [4, 16, 64, 2, 8, 32, 8, 32, 128, 4, 16, 64])
        self.assertEqual(model.fp64_to_float(reduction.result), 378)

    def test_fresh_slots_read_positive_zero(self):
        config = model.Config(lanes=3, extent=(1, 1, 1, 1))
        words = [0x80000000, 0x80000000, 0x80000000, 0x3F800000, 0x3F800000, 0x3F800000]
        reduction = model.run(config, [single_site(words, [0x3F800000] * 6)])[0]

        # slot 0 of every lane takes a -0 product and must still hold +0
        for lane in range(3):
            self.assertEqual(reduction.partials[6 * lane], 0)
            self.assertEqual(reduction.partials[6 * lane + 1], ONE)
            for slot in range(2, 6):
                self.assertEqual(reduction.partials[6 * lane + slot], 0)
        self.assertEqual(model.fp64_to_float(reduction.result), 3.0)

    def test_norm_kind_ignores_b(self):
        config = model.Config(lanes=3, extent=(1, 1, 1, 1))
        config.kind[4] = model.KIND_NORM
        words = [model.float_to_fp32(-v) for v in (1.0, 2.0, 3.0, 4.0, 5.0, 6.0)]
        site = single_site(words, [0x7FC00000] * 6, rid=4)
        self.assertEqual(model.fp64_to_float(model.run(config, [site])[0].result), 91.0)

    def test_parity_targets_and_flags(self):
        config = model.Config(lanes=3, extent=(3, 1, 1, 1))
        config.parity[1] = model.PARITY_EVEN
        config.parity[2] = model.PARITY_ODD
        self.assertEqual([config.target(r) for r in (0, 1, 2)], [3, 2, 1])
        words = [0x3F800000] * 6
        sites = [single_site(words, words, rid=1, coord=0), single_site(words, words, rid=1, coord=1),
                 single_site(words, words, rid=2, coord=2)]
        reductions = model.run(config, sites)
        self.assertEqual([(r.rid, r.parity_errors) for r in reductions], [(1, 1), (2, 1)])
        self.assertEqual(model.fp64_to_float(reductions[0].result), 12.0)

    def test_interleaved_rids_and_reuse(self):
        config = model.Config(lanes=3, extent=(2, 1, 1, 1))
        ones = [0x3F800000] * 6
        twos = [0x40000000] * 6
        sites = [single_site(ones, ones, rid=3), single_site(twos, ones, rid=5),
                 single_site(ones, ones, rid=3), single_site(ones, twos, rid=5),
                 single_site(twos, twos, rid=3), single_site(twos, twos, rid=3)]
        reductions = model.run(config, sites)
        self.assertEqual([r.rid for r in reductions], [3, 5, 3])
        self.assertEqual([model.fp64_to_float(r.result) for r in reductions], [12.0, 24.0, 48.0])

        # a reused rid starts again at slots 0 and 1
        used = [i for i, p in enumerate(reductions[2].partials) if p]
        self.assertEqual(used, [0, 1, 2, 3, 6, 7, 8, 9, 12, 13, 14, 15])

    def test_pairwise_fold_shape(self):
        big = model.float_to_fp64(2.0 ** 60)
        partials = [ONE, big, big | model.FP64_SIGN, ONE, 0]
        self.assertEqual(model.fold(partials), 0)
        self.assertEqual(model.sequential_sum(partials), ONE)

        # nine values fold as ((Q0+Q1)+(Q2+Q3))+Q4
        calls = []

        def recording_add(a, b):
            calls.append((a, b))
            return a + b

        model.fold(list(range(1, 10)), recording_add)
        self.assertEqual(calls, [(1, 2), (3, 4), (5, 6), (7, 8), (3, 7), (11, 15), (10, 26), (36, 9)])

    def test_children_in_link_order(self):
        big = model.float_to_fp64(2.0 ** 60)
        config = model.Config(children=0b1001_0001)
        partials = [ONE] + [0] * 17
        children = {0: big, 4: big | model.FP64_SIGN, 7: 0x4000000000000000}
        lane_sum, total, result = model.combine(partials, config, children)
        self.assertEqual((lane_sum, total, result), (ONE, 0x4000000000000000, 0x4000000000000000))
        with self.assertRaises(ValueError):
            model.combine(partials, config, {0: big})

    def test_non_root_returns_broadcast(self):
        config = model.Config(root=False, parent=2, children=0b10)
        partials = [ONE] * 18
        lane_sum, total, result = model.combine(partials, config, {1: ONE}, broadcast=NEGATIVE_ZERO)
        self.assertEqual(model.fp64_to_float(lane_sum), 18.0)
        self.assertEqual(model.fp64_to_float(total), 19.0)
        self.assertEqual(result, NEGATIVE_ZERO)


class SpecialCaseTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.out_dir = os.path.join(BUILD_DIR, "special")
        with redirect_stdout(io.StringIO()):
            cls.reductions = model.generate_special(cls.out_dir, LANES)
        cls.sites = model.read_sites(os.path.join(cls.out_dir, model.SPECIAL_SITES_FILE))

    def test_committed_files_match_generator(self):
        for name in (model.SPECIAL_SITES_FILE, model.SPECIAL_RESULTS_FILE):
            committed = os.path.join(CASES_DIR, name)
            self.assertTrue(os.path.exists(committed), f"{committed} is missing")
            self.assertTrue(filecmp.cmp(committed, os.path.join(self.out_dir, name), shallow=False),
                            f"{name} differs from the generator output")

    def test_file_format(self):
        with open(os.path.join(self.out_dir, model.SPECIAL_SITES_FILE)) as handle:
            lines = handle.read().split("\n")
        self.assertEqual(lines[-1], "")
        self.assertEqual(len(lines) - 1, 128)
        for line in lines[:-1]:
            self.assertRegex(line, r"^[0-9a-f]{112}$")
        with open(os.path.join(self.out_dir, model.SPECIAL_RESULTS_FILE)) as handle:
            results = handle.read().split("\n")
        self.assertEqual(len(results) - 1, 8)
        for line in results[:-1]:
            self.assertRegex(line, r"^[0-9a-f]{16}$")

    def test_readme_lists_results(self):
        with open(os.path.join(CASES_DIR, "README.rst")) as handle:
            listed = [line.split("``")[-2] for line in handle
                      if line[:1].isdigit() and line.rstrip().endswith("``")]
        self.assertEqual(listed, [f"{r.result:016x}" for r in self.reductions])

    def test_site_order_and_coordinates(self):
        for index, site in enumerate(self.sites):
            self.assertEqual(site.rid, index // 16)
            n = index % 16
            self.assertEqual(model.unpack_coord(site.coord), (n & 1, n >> 1 & 1, n >> 2 & 1, n >> 3 & 1))

    def test_result_classes(self):
        results = [r.result for r in self.reductions]
        finite = [rid for rid, bits in enumerate(results) if (bits >> 52) & 0x7FF != 0x7FF]
        self.assertEqual(finite, [0, 1, 2, 3, 4])
        self.assertEqual(results[2], 0)
        self.assertEqual(results[5], model.FP64_INF)
        self.assertEqual(results[6], model.CANONICAL_NAN)
        self.assertEqual(results[7], model.CANONICAL_NAN)

    def test_inputs_cover_hard_values(self):
        words = set()
        for site in self.sites[:16 * 8]:
            words.update(model.site_word(site.a, w) for w in range(6))
            words.update(model.site_word(site.b, w) for w in range(6))
        for needed in (0x00000001, 0x007FFFFF, 0x80000000, 0x00000000, 0x7F800000, 0xFF800000,
                       0x7FC00000, 0x7F800001, 0x7F7FFFFF, 0x00800000):
            self.assertIn(needed, words, f"{needed:08x} not used")

    def test_ties_in_tie_reduction(self):
        counter = model.TieCounter()
        model.run(model.special_config(LANES), [s for s in self.sites if s.rid == 4], add=counter)
        self.assertGreaterEqual(counter.ties, 60)

    def test_fold_order_is_visible(self):
        differs = [r.rid for r in self.reductions if model.sequential_sum(r.partials) != r.lane_sum]
        self.assertIn(4, differs)

        # slot-major ordering of the partials must show as well
        slot_major = [r.rid for r in self.reductions
                      if model.fold([r.partials[6 * lane + slot] for slot in range(6)
                                     for lane in range(LANES)]) != r.lane_sum]
        self.assertTrue(slot_major)

    def test_cancellation_pairs_in_fold(self):
        partials = self.reductions[2].partials
        self.assertEqual(len(partials), 6 * LANES)
        for k in range(0, len(partials), 2):
            self.assertEqual(partials[k + 1], partials[k] ^ model.FP64_SIGN, f"P{k + 1} is not -P{k}")
            self.assertFalse(partials[k] >> 63, f"P{k} is negative")

    def test_case_sees_likely_faults(self):
        config = model.special_config(LANES)

        def sites_of(rid):
            return [s for s in self.sites if s.rid == rid]

        # zero sign taken from the second operand
        def bad_zero_add(a, b):
            total = model.add_fp64(a, b)
            return b & model.FP64_SIGN if total == 0 and a not in (0, NEGATIVE_ZERO) else total

        self.assertNotEqual(model.run(config, sites_of(2), add=bad_zero_add)[0].result,
                            self.reductions[2].result)

        # inf x 0 treated as inf
        def bad_multiply(a, b):
            if {a & 0x7FFFFFFF, b & 0x7FFFFFFF} == {0x7F800000, 0}:
                return model.FP64_INF
            return model.mul_fp32(a, b)

        engine = model.LaneEngine(config, multiply=bad_multiply)
        drained = [engine.take(s) for s in sites_of(6)][-1]
        self.assertNotEqual(model.fold(drained[0]), self.reductions[6].result)

        # b used for the norm kind
        wrong_kind = model.special_config(LANES)
        wrong_kind.kind = [0] * model.IDS
        self.assertNotEqual(model.run(wrong_kind, sites_of(5))[0].result, self.reductions[5].result)


class LaneCountTest(unittest.TestCase):

    def write_package(self, text):
        handle = tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False)
        handle.write(text)
        handle.close()
        self.addCleanup(os.unlink, handle.name)
        return handle.name

    def test_reads_package_line(self):
        path = self.write_package("package p;\n  // LANES = 3 once\n  localparam int LANES = 2;\nendpackage\n")
        self.assertEqual(model.package_lanes(path), 2)

    def test_missing_or_bad_line_fails(self):
        for text in ("package p;\n  localparam int SLOTS = 6;\nendpackage\n",
                     "localparam int LANES = 2;\nlocalparam int LANES = 3;\n",
                     "localparam int LANES = 4;\n"):
            with self.assertRaises(RuntimeError):
                model.package_lanes(self.write_package(text))
        with self.assertRaises(RuntimeError):
            model.package_lanes(os.path.join(BUILD_DIR, "no_such_package.sv"))

    def test_other_lane_count_changes_case(self):
        other = 5 - LANES
        with redirect_stdout(io.StringIO()):
            here = model.generate_special(os.path.join(BUILD_DIR, "lanes_here"), LANES)
            there = model.generate_special(os.path.join(BUILD_DIR, "lanes_other"), other)
        differs = [r.rid for r, s in zip(here, there) if r.result != s.result]
        self.assertEqual(differs, [0, 3, 4])
        self.assertEqual([r.result for r in there if r.rid == 2], [0])


class CommandTest(unittest.TestCase):

    def test_selftest_command(self):
        script = os.path.join(MODEL_DIR, "hre_model.py")
        completed = subprocess.run([sys.executable, script, "selftest"], capture_output=True, text=True)
        self.assertEqual(completed.returncode, 0, completed.stdout)
        self.assertEqual(completed.stdout.strip().splitlines()[-1], "PASS")

    def test_evaluate_uses_package_lanes(self):
        script = os.path.join(MODEL_DIR, "hre_model.py")
        sites = os.path.join(CASES_DIR, model.SPECIAL_SITES_FILE)
        completed = subprocess.run([sys.executable, script, "evaluate", sites],
                                   capture_output=True, text=True)
        self.assertEqual(completed.returncode, 0, completed.stderr)
        lines = completed.stdout.strip().splitlines()
        self.assertEqual(lines[0], f"LANES = {LANES}")
        with open(os.path.join(CASES_DIR, model.SPECIAL_RESULTS_FILE)) as handle:
            expected = handle.read().split()
        self.assertEqual([line.split()[3] for line in lines[1:]], expected)

    def test_generate_command_is_deterministic(self):
        script = os.path.join(MODEL_DIR, "hre_model.py")
        first = os.path.join(BUILD_DIR, "generate_first")
        second = os.path.join(BUILD_DIR, "generate_second")
        for out_dir in (first, second):
            completed = subprocess.run([sys.executable, script, "generate-special", "--out", out_dir],
                                       capture_output=True, text=True)
            self.assertEqual(completed.returncode, 0, completed.stderr)
        for name in (model.SPECIAL_SITES_FILE, model.SPECIAL_RESULTS_FILE):
            self.assertTrue(filecmp.cmp(os.path.join(first, name), os.path.join(second, name),
                                        shallow=False))


if __name__ == "__main__":
    unittest.main(verbosity=2)
