#!/usr/bin/env python3
# Queenfish-HRE reference model

import argparse
import math
import os
import random
import re
import struct
import sys
from dataclasses import dataclass, field
from fractions import Fraction

SLOTS = 6
IDS = 16
LINKS = 8

PACKAGE_FILE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                            "rtl", "hre_pkg.sv")

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF
CANONICAL_NAN = 0x7FF8000000000000
FP64_INF = 0x7FF0000000000000
FP64_SIGN = 1 << 63

KIND_INNER = 0
KIND_NORM = 1

PARITY_WHOLE = 0
PARITY_EVEN = 1
PARITY_ODD = 2


# Lane count from the RTL package
def package_lanes(path=PACKAGE_FILE):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RuntimeError(f"cannot read LANES from {path}: {error}") from error
    found = re.findall(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError(f"cannot read LANES from {path}: "
                           f"{len(found)} lines match 'localparam int LANES = N;'")
    lanes = int(found[0])
    if lanes not in (2, 3):
        raise RuntimeError(f"LANES = {lanes} in {path} is not 2 or 3")
    return lanes


# FP32 and FP64 bit helpers
def fp32_to_float(bits):
    return struct.unpack(">f", struct.pack(">I", bits & MASK32))[0]


def float_to_fp32(value):
    bits = struct.unpack(">I", struct.pack(">f", value))[0]
    if fp32_to_float(bits) != value:
        raise ValueError(f"{value!r} is not exact in FP32")
    return bits


def fp64_to_float(bits):
    return struct.unpack(">d", struct.pack(">Q", bits & MASK64))[0]


def float_to_fp64(value):
    return struct.unpack(">Q", struct.pack(">d", value))[0]


def fp64_is_nan(bits):
    return (bits >> 52) & 0x7FF == 0x7FF and bits & ((1 << 52) - 1) != 0


def fp32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


# Multiplier lane
def mul_fp32(a, b):
    sign_a, exponent_a, fraction_a = fp32_fields(a)
    sign_b, exponent_b, fraction_b = fp32_fields(b)
    sign = sign_a ^ sign_b

    # sort out special operands
    nan_a = exponent_a == 0xFF and fraction_a != 0
    nan_b = exponent_b == 0xFF and fraction_b != 0
    inf_a = exponent_a == 0xFF and fraction_a == 0
    inf_b = exponent_b == 0xFF and fraction_b == 0
    zero_a = exponent_a == 0 and fraction_a == 0
    zero_b = exponent_b == 0 and fraction_b == 0
    if nan_a or nan_b:
        return CANONICAL_NAN
    if inf_a or inf_b:
        if zero_a or zero_b:
            return CANONICAL_NAN
        return (sign << 63) | FP64_INF
    if zero_a or zero_b:
        return sign << 63

    # multiply significands exactly
    significand_a, scale_a = fp32_significand(exponent_a, fraction_a)
    significand_b, scale_b = fp32_significand(exponent_b, fraction_b)
    significand = significand_a * significand_b
    scale = scale_a + scale_b

    # normalise into 53 bits
    shift = 53 - significand.bit_length()
    significand <<= shift
    scale -= shift
    exponent = scale + 52 + 1023
    return (sign << 63) | (exponent << 52) | (significand & ((1 << 52) - 1))


def fp32_significand(exponent, fraction):
    if exponent == 0:
        return fraction, -149
    return fraction | (1 << 23), exponent - 150


# FP64 adder
# Host binary64 addition already rounds to nearest even, keeps subnormals and gives the IEEE
# zero signs, so only NaN results need replacing with the canonical value.
def add_fp64(a, b):
    if fp64_is_nan(a) or fp64_is_nan(b):
        return CANONICAL_NAN
    total = fp64_to_float(a) + fp64_to_float(b)
    if math.isnan(total):
        return CANONICAL_NAN
    return float_to_fp64(total)


# Site words
def site_word(vector, index):
    return (vector >> (32 * index)) & MASK32


def pack_vector(words):
    vector = 0
    for index, word in enumerate(words):
        vector |= (word & MASK32) << (32 * index)
    return vector


def pack_coord(x, y, z, t):
    return x | (y << 8) | (z << 16) | (t << 24)


def unpack_coord(coord):
    return coord & 0xFF, (coord >> 8) & 0xFF, (coord >> 16) & 0xFF, (coord >> 24) & 0xFF


@dataclass
class Site:
    a: int
    b: int
    coord: int
    rid: int


@dataclass
class Config:
    lanes: int = 3
    extent: tuple = (8, 8, 8, 8)
    root: bool = True
    parent: int = 0
    children: int = 0
    kind: list = field(default_factory=lambda: [KIND_INNER] * IDS)
    parity: list = field(default_factory=lambda: [PARITY_WHOLE] * IDS)

    def volume(self):
        return math.prod(self.extent)

    def target(self, rid):
        volume = self.volume()
        if self.parity[rid] == PARITY_EVEN:
            return (volume + 1) >> 1
        if self.parity[rid] == PARITY_ODD:
            return volume >> 1
        return volume


@dataclass
class Reduction:
    rid: int
    partials: list
    lane_sum: int
    sum: int
    result: int
    parity_errors: int


def slot_of(lanes, site_index, cycle):
    cycles = SLOTS // lanes
    return (cycles * site_index + cycle) % SLOTS


def slot_schedule(lanes, site_count):
    cycles = SLOTS // lanes
    schedule = {(lane, slot): [] for lane in range(lanes) for slot in range(SLOTS)}
    for site_index in range(site_count):
        for cycle in range(cycles):
            slot = slot_of(lanes, site_index, cycle)
            for lane in range(lanes):
                schedule[(lane, slot)].append((site_index, cycle * lanes + lane))
    return schedule


# Lane engine
class LaneEngine:

    def __init__(self, config, add=add_fp64, multiply=mul_fp32):
        if config.lanes not in (2, 3):
            raise ValueError("LANES must be 2 or 3")
        self.config = config
        self.add = add
        self.multiply = multiply
        self.count = [0] * IDS
        self.parity_errors = [0] * IDS
        self.slots = [[[None] * SLOTS for _ in range(config.lanes)] for _ in range(IDS)]

    def take(self, site):
        config = self.config
        rid = site.rid
        cycles = SLOTS // config.lanes

        # flag a parity mismatch, but count the site
        x, y, z, t = unpack_coord(site.coord)
        parity = (x + y + z + t) & 1
        wanted = config.parity[rid]
        if (wanted == PARITY_EVEN and parity != 0) or (wanted == PARITY_ODD and parity != 1):
            self.parity_errors[rid] += 1

        # issue the products of this site
        for cycle in range(cycles):
            slot = slot_of(config.lanes, self.count[rid], cycle)
            for lane in range(config.lanes):
                word = cycle * config.lanes + lane
                a = site_word(site.a, word)
                b = a if config.kind[rid] == KIND_NORM else site_word(site.b, word)
                product = self.multiply(a, b)
                held = self.slots[rid][lane][slot]
                self.slots[rid][lane][slot] = self.add(0 if held is None else held, product)

        self.count[rid] += 1
        if self.count[rid] < config.target(rid):
            return None
        return self.drain(rid)

    def drain(self, rid):
        partials = []
        for lane in range(self.config.lanes):
            for slot in range(SLOTS):
                held = self.slots[rid][lane][slot]
                partials.append(0 if held is None else held)
                self.slots[rid][lane][slot] = None
        parity_errors = self.parity_errors[rid]
        self.count[rid] = 0
        self.parity_errors[rid] = 0
        return partials, parity_errors


# Tree combine
def fold(partials, add=add_fp64):
    values = list(partials)
    while len(values) > 1:
        folded = [add(values[2 * k], values[2 * k + 1]) for k in range(len(values) // 2)]
        if len(values) % 2:
            folded.append(values[-1])
        values = folded
    return values[0]


def combine(partials, config, child_partials=None, broadcast=None, add=add_fp64):
    lane_sum = fold(partials, add)
    total = lane_sum
    for link in range(LINKS):
        if config.children >> link & 1:
            if child_partials is None or link not in child_partials:
                raise ValueError(f"child partial on link {link} missing")
            total = add(total, child_partials[link])
    if config.root:
        return lane_sum, total, total
    return lane_sum, total, broadcast


def run(config, sites, child_partials=None, broadcasts=None, add=add_fp64):
    engine = LaneEngine(config, add=add)
    reductions = []
    for site in sites:
        drained = engine.take(site)
        if drained is None:
            continue
        partials, parity_errors = drained
        children = (child_partials or {}).get(site.rid)
        broadcast = (broadcasts or {}).get(site.rid)
        lane_sum, total, result = combine(partials, config, children, broadcast, add)
        reductions.append(Reduction(site.rid, partials, lane_sum, total, result, parity_errors))
    return reductions


# Case file format
def format_site(site):
    word = (site.a << 256) | (site.b << 64) | (site.coord << 32) | (site.rid & 0xF)
    return f"{word:0112x}"


def parse_site(line):
    text = line.strip()
    if len(text) != 112:
        raise ValueError(f"site line has {len(text)} digits, not 112")
    word = int(text, 16)
    if (word >> 4) & 0x0FFFFFFF:
        raise ValueError("site line has nonzero pad bits")
    return Site(a=word >> 256, b=(word >> 64) & ((1 << 192) - 1),
                coord=(word >> 32) & MASK32, rid=word & 0xF)


def read_sites(path):
    with open(path) as handle:
        return [parse_site(line) for line in handle if line.strip()]


# Special-values case
SPECIAL_SEED = 0x51F6
SPECIAL_SITES_PER_ID = 16
SPECIAL_IDS = 8
SPECIAL_SITES_FILE = "special_sites.hex"
SPECIAL_RESULTS_FILE = "special_results.hex"

POSITIVE_ZERO32 = 0x00000000
NEGATIVE_ZERO32 = 0x80000000
ONE32 = 0x3F800000
MAX32 = 0x7F7FFFFF
MIN_NORMAL32 = 0x00800000
MAX_SUBNORMAL32 = 0x007FFFFF
MIN_SUBNORMAL32 = 0x00000001
INF32 = 0x7F800000
QUIET_NAN32 = 0x7FC00000


def special_config(lanes):
    return Config(lanes=lanes, extent=(2, 2, 2, 2), root=True, children=0,
                  kind=[rid & 1 for rid in range(IDS)], parity=[PARITY_WHOLE] * IDS)


def negate32(bits):
    return bits ^ 0x80000000


def power32(exponent):
    return float_to_fp32(2.0 ** exponent)


def random_fp32(rng, low, high, sign=None):
    exponent = rng.randint(low, high)
    if sign is None:
        sign = rng.getrandbits(1)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def random_subnormal32(rng):
    return (rng.getrandbits(1) << 31) | rng.randint(1, MAX_SUBNORMAL32)


def is_tie(a, b):
    if fp64_is_nan(a) or fp64_is_nan(b):
        return False
    value_a, value_b = fp64_to_float(a), fp64_to_float(b)
    if math.isinf(value_a) or math.isinf(value_b):
        return False
    exact = Fraction(value_a) + Fraction(value_b)
    rounded = value_a + value_b
    if math.isinf(rounded) or exact == Fraction(rounded):
        return False
    neighbour = math.nextafter(rounded, math.inf if exact > rounded else -math.inf)
    return 2 * (exact - Fraction(rounded)) == Fraction(neighbour) - Fraction(rounded)


class CaseBuilder:

    def __init__(self, rid, kind, lanes, rng):
        self.rid = rid
        self.kind = kind
        self.lanes = lanes
        self.rng = rng
        self.schedule = slot_schedule(lanes, SPECIAL_SITES_PER_ID)
        self.a = [[0] * SLOTS for _ in range(SPECIAL_SITES_PER_ID)]
        self.b = [[0] * SLOTS for _ in range(SPECIAL_SITES_PER_ID)]

    def fill(self, a_words, b_words):
        for site_index in range(SPECIAL_SITES_PER_ID):
            for word in range(SLOTS):
                self.a[site_index][word] = a_words()
                self.b[site_index][word] = b_words()

    def set_slot(self, lane, slot, pairs):
        positions = self.schedule[(lane, slot)]
        if len(pairs) > len(positions):
            raise ValueError(f"lane {lane} slot {slot} holds {len(positions)} products")
        for (site_index, word), (a, b) in zip(positions, pairs):
            self.a[site_index][word] = a
            self.b[site_index][word] = b

    def place_shuffled(self, pairs):
        cells = [(n, w) for n in range(SPECIAL_SITES_PER_ID) for w in range(SLOTS)]
        self.rng.shuffle(cells)
        for (site_index, word), (a, b) in zip(cells, pairs):
            self.a[site_index][word] = a
            self.b[site_index][word] = b

    def slot_pairs(self, lane, slot):
        return [(self.a[n][w], self.b[n][w]) for n, w in self.schedule[(lane, slot)]]

    def slot_value(self, lane, slot):
        total = 0
        for a, b in self.slot_pairs(lane, slot):
            total = add_fp64(total, mul_fp32(a, a if self.kind == KIND_NORM else b))
        return total

    def sites(self):
        result = []
        for site_index in range(SPECIAL_SITES_PER_ID):
            coord = pack_coord(site_index & 1, (site_index >> 1) & 1,
                               (site_index >> 2) & 1, (site_index >> 3) & 1)
            result.append(Site(pack_vector(self.a[site_index]), pack_vector(self.b[site_index]),
                               coord, self.rid))
        return result


def build_subnormals(case):
    rng = case.rng
    required = [
        (MIN_SUBNORMAL32, MAX32), (negate32(MIN_SUBNORMAL32), MAX32),
        (MAX_SUBNORMAL32, MAX32), (negate32(MAX_SUBNORMAL32), 0x7F000000),
        (MIN_NORMAL32, MAX32), (MIN_NORMAL32, negate32(0x7F000000)),
        (0x00800001, 0x7F7FFFFE), (0x00FFFFFF, 0x7EFFFFFF),
        (MAX_SUBNORMAL32, MAX_SUBNORMAL32), (MIN_SUBNORMAL32, MIN_SUBNORMAL32),
        (negate32(MIN_SUBNORMAL32), MIN_SUBNORMAL32), (MIN_SUBNORMAL32, ONE32),
        (MIN_SUBNORMAL32, NEGATIVE_ZERO32), (NEGATIVE_ZERO32, MAX32),
        (POSITIVE_ZERO32, negate32(MAX32)), (NEGATIVE_ZERO32, NEGATIVE_ZERO32),
        (POSITIVE_ZERO32, POSITIVE_ZERO32), (0x00400000, 0x7F400000),
    ]
    pairs = list(required)
    while len(pairs) < SPECIAL_SITES_PER_ID * SLOTS:
        choice = rng.randrange(4)
        if choice == 0:
            pairs.append((random_subnormal32(rng), random_fp32(rng, 230, 254)))
        elif choice == 1:
            pairs.append((random_fp32(rng, 1, 4), random_fp32(rng, 200, 254)))
        elif choice == 2:
            pairs.append((random_subnormal32(rng), random_subnormal32(rng)))
        else:
            pairs.append((rng.choice([POSITIVE_ZERO32, NEGATIVE_ZERO32]), random_fp32(rng, 1, 254)))
    case.place_shuffled(pairs)


def build_extremes(case):
    rng = case.rng
    case.fill(lambda: random_fp32(rng, 245, 254), lambda: random_fp32(rng, 100, 150))
    required = [MAX32, negate32(MAX32), 0x7F7FFFFE, 0x7F000000, 0xFF000001,
                MIN_NORMAL32, negate32(MIN_NORMAL32), 0x00800001, 0x00FFFFFF,
                MAX_SUBNORMAL32, negate32(MIN_SUBNORMAL32), NEGATIVE_ZERO32]
    case.place_shuffled([(a, random_fp32(rng, 100, 150)) for a in required])


def build_cancellation(case):
    rng = case.rng
    big = power32(30)
    patterns = {
        0: [(big, big), (ONE32, ONE32), (negate32(big), big)],
        2: [(NEGATIVE_ZERO32, ONE32), (power32(20), power32(20)), (power32(-30), ONE32),
            (negate32(power32(20)), power32(20))],
        4: [(random_fp32(rng, 110, 140), NEGATIVE_ZERO32), (big, power32(25)),
            (negate32(big), power32(25))],
    }

    # mirror every even slot into the odd slot beside it
    # The odd slot takes the even slot's products with the sign of a flipped. Its partial is
    # then exactly the negative, because rounding to nearest even is sign-symmetric, and every
    # first-level add of the fold is x + (-x) with the negative value second.
    for lane in range(case.lanes):
        for even in (0, 2, 4):
            count = len(case.schedule[(lane, even)])
            pairs = list(patterns[even])
            while len(pairs) < count:
                pairs.append((random_fp32(rng, 110, 140), random_fp32(rng, 110, 140)))
            if lane == case.lanes - 1:
                rng.shuffle(pairs)
            case.set_slot(lane, even, pairs)
            if fp64_to_float(case.slot_value(lane, even)) < 0:
                pairs = [(negate32(a), b) for a, b in pairs]
                case.set_slot(lane, even, pairs)
            case.set_slot(lane, even + 1, [(negate32(a), b) for a, b in pairs])


def build_random(case):
    rng = case.rng
    case.fill(lambda: random_fp32(rng, 100, 154), lambda: random_fp32(rng, 100, 154))


def tie_product(rng, accumulator):
    # pick an odd multiple of half an ulp of the accumulator, as a product of two FP32 values
    value = fp64_to_float(accumulator)
    ulp_exponent = math.frexp(value)[1] - 53
    for _ in range(1000):
        odd_a = rng.randrange(1, 1 << 10, 2)
        odd_b = rng.randrange(1, 1 << 10, 2)
        scale_a = (ulp_exponent - 1) // 2
        scale_b = ulp_exponent - 1 - scale_a
        try:
            a = float_to_fp32(math.ldexp(odd_a, scale_a))
            b = float_to_fp32(math.ldexp(odd_b, scale_b))
        except (ValueError, OverflowError):
            continue
        if rng.getrandbits(1):
            a = negate32(a)
        if is_tie(accumulator, mul_fp32(a, b)):
            return a, b
    raise RuntimeError("no tie product found")


def build_ties(case):
    rng = case.rng
    case.fill(lambda: random_fp32(rng, 1, 254), lambda: rng.choice([POSITIVE_ZERO32, NEGATIVE_ZERO32]))

    # build slot chains in which every add after the first is a tie
    for lane in range(case.lanes):
        for slot in range(SLOTS):
            count = len(case.schedule[(lane, slot)])
            if lane == 1 and slot % 2:
                continue
            start = (random_fp32(rng, 120, 134), random_fp32(rng, 120, 134))
            pairs = [start]
            accumulator = mul_fp32(*start)
            for _ in range(count - 1):
                pair = tie_product(rng, accumulator)
                pairs.append(pair)
                accumulator = add_fp64(accumulator, mul_fp32(*pair))
            case.set_slot(lane, slot, pairs)

    # make the first-level fold adds of lane 1 ties as well
    for even in (0, 2, 4):
        partial = case.slot_value(1, even)
        case.set_slot(1, even + 1, [tie_product(rng, partial)])


def build_infinity(case):
    rng = case.rng
    nans = [QUIET_NAN32, 0xFFFFFFFF, 0x7F800001, 0xFFC00000]
    case.fill(lambda: random_fp32(rng, 100, 154), lambda: rng.choice(nans))
    case.place_shuffled([(INF32, rng.choice(nans)), (negate32(INF32), rng.choice(nans)),
                         (INF32, ONE32)])


def build_inf_times_zero(case):
    rng = case.rng
    case.fill(lambda: random_fp32(rng, 100, 154), lambda: random_fp32(rng, 100, 154))
    case.set_slot(case.lanes - 1, 3, [(INF32, NEGATIVE_ZERO32)])


def build_nan(case):
    rng = case.rng
    case.fill(lambda: random_fp32(rng, 100, 154), lambda: random_fp32(rng, 100, 154))
    case.place_shuffled([(QUIET_NAN32, ONE32), (0xFFFFFFFF, ONE32), (0x7F800001, ONE32),
                         (0xFFA5A5A5, ONE32)])


SPECIAL_BUILDERS = [
    build_subnormals,
    build_extremes,
    build_cancellation,
    build_random,
    build_ties,
    build_infinity,
    build_inf_times_zero,
    build_nan,
]


def special_sites(lanes):
    config = special_config(lanes)
    sites = []
    for rid, builder in enumerate(SPECIAL_BUILDERS):
        case = CaseBuilder(rid, config.kind[rid], lanes, random.Random(SPECIAL_SEED + rid))
        builder(case)
        sites.extend(case.sites())
    return sites


def sequential_sum(partials, add=add_fp64):
    total = partials[0]
    for value in partials[1:]:
        total = add(total, value)
    return total


class TieCounter:

    def __init__(self):
        self.ties = 0

    def __call__(self, a, b):
        if is_tie(a, b):
            self.ties += 1
        return add_fp64(a, b)


def describe_value(bits):
    if fp64_is_nan(bits):
        return "NaN" if bits == CANONICAL_NAN else "NaN (not canonical)"
    return repr(fp64_to_float(bits))


def generate_special(out_dir, lanes):
    config = special_config(lanes)
    sites = special_sites(lanes)
    counter = TieCounter()
    reductions = run(config, sites, add=counter)
    if [r.rid for r in reductions] != list(range(SPECIAL_IDS)):
        raise RuntimeError("special case did not give one result per rid")

    # write the case files
    os.makedirs(out_dir, exist_ok=True)
    sites_path = os.path.join(out_dir, SPECIAL_SITES_FILE)
    results_path = os.path.join(out_dir, SPECIAL_RESULTS_FILE)
    with open(sites_path, "w") as handle:
        for site in sites:
            handle.write(format_site(site) + "\n")
    with open(results_path, "w") as handle:
        for reduction in reductions:
            handle.write(f"{reduction.result:016x}\n")
    print(f"LANES = {lanes}")
    print(f"wrote {len(sites)} sites to {sites_path}")
    print(f"wrote {len(reductions)} results to {results_path}")

    # read the sites back and compare
    again = run(config, read_sites(sites_path))
    if [r.result for r in again] != [r.result for r in reductions]:
        raise RuntimeError("results differ after reading the sites file back")

    # report each reduction
    order_sensitive = []
    for reduction in reductions:
        tally = TieCounter()
        fold(reduction.partials, tally)
        sequential = sequential_sum(reduction.partials)
        differs = sequential != reduction.lane_sum
        if differs:
            order_sensitive.append(reduction.rid)
        print(f"rid {reduction.rid} kind {config.kind[reduction.rid]} "
              f"result {reduction.result:016x} ({describe_value(reduction.result)}) "
              f"fold ties {tally.ties} left-to-right {sequential:016x}"
              f"{' differs' if differs else ''}")
    print(f"ties in all adds: {counter.ties}")
    if not order_sensitive:
        raise RuntimeError("no reduction tells the pairwise fold from a left-to-right sum")
    print(f"fold order visible in rids {order_sensitive}")
    return reductions


# Quick self-checks
def selftest():
    checks = [
        ("1 x 1", mul_fp32(ONE32, ONE32), 0x3FF0000000000000),
        ("min subnormal squared", mul_fp32(MIN_SUBNORMAL32, MIN_SUBNORMAL32), 0x2D50000000000000),
        ("max squared", mul_fp32(MAX32, MAX32), 0x4FEFFFFFC0000020),
        ("-0 x 3", mul_fp32(NEGATIVE_ZERO32, 0x40400000), FP64_SIGN),
        ("inf x 0", mul_fp32(INF32, POSITIVE_ZERO32), CANONICAL_NAN),
        ("-inf x 2", mul_fp32(negate32(INF32), 0x40000000), FP64_SIGN | FP64_INF),
        ("NaN payload", mul_fp32(0xFFFFFFFF, ONE32), CANONICAL_NAN),
        ("x + -x", add_fp64(0x3FF0000000000000, 0xBFF0000000000000), 0),
        ("-0 + -0", add_fp64(FP64_SIGN, FP64_SIGN), FP64_SIGN),
        ("+0 + -0", add_fp64(0, FP64_SIGN), 0),
        ("inf - inf", add_fp64(FP64_INF, FP64_SIGN | FP64_INF), CANONICAL_NAN),
        ("tie to even", add_fp64(0x3FF0000000000000, 0x3CA0000000000000), 0x3FF0000000000000),
        ("tie up to even", add_fp64(0x3FF0000000000001, 0x3CA0000000000000), 0x3FF0000000000002),
        ("subnormal sum", add_fp64(1, 1), 2),
        ("overflow", add_fp64(0x7FEFFFFFFFFFFFFF, 0x7FEFFFFFFFFFFFFF), FP64_INF),
    ]

    # fold of five partials: ((P0+P1)+(P2+P3))+P4
    one, big = 0x3FF0000000000000, float_to_fp64(2.0 ** 60)
    checks.append(("pairwise fold", fold([one, big, big | FP64_SIGN, one, 0]), 0))
    checks.append(("left-to-right", sequential_sum([one, big, big | FP64_SIGN, one, 0]), one))

    # reduce one site with -0 products in slot 0 of every lane
    config = Config(lanes=3, extent=(1, 1, 1, 1))
    site = Site(pack_vector([NEGATIVE_ZERO32] * 3 + [ONE32] * 3), pack_vector([ONE32] * 6), 0, 0)
    reduction = run(config, [site])[0]
    checks.append(("fresh slot", reduction.partials[0], 0))
    checks.append(("one-site sum", reduction.result, 0x4008000000000000))

    failed = 0
    for name, got, expected in checks:
        status = "ok" if got == expected else "FAIL"
        if got != expected:
            failed += 1
        print(f"{status:4} {name}: {got:016x} expected {expected:016x}")
    if failed:
        print(f"FAIL ({failed} of {len(checks)})")
        return 1
    print("PASS")
    return 0


def evaluate(path, lanes):
    config = special_config(lanes)
    print(f"LANES = {lanes}")
    for reduction in run(config, read_sites(path)):
        print(f"rid {reduction.rid} result {reduction.result:016x} "
              f"({describe_value(reduction.result)})")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="hre_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate-special", help="write the special-values case files")
    generate.add_argument("--out", default="tests/cases")
    generate.add_argument("--lanes", type=int, choices=(2, 3))
    commands.add_parser("selftest", help="run quick self-checks")
    evaluate_parser = commands.add_parser("evaluate",
                                          help="reduce a sites file with the special-case setup")
    evaluate_parser.add_argument("sites")
    evaluate_parser.add_argument("--lanes", type=int, choices=(2, 3))
    arguments = parser.parse_args(argv)

    if arguments.command == "selftest":
        return selftest()

    # take the lane count from the package unless given
    lanes = arguments.lanes
    if lanes is None:
        try:
            lanes = package_lanes()
        except RuntimeError as error:
            parser.error(str(error))
    if arguments.command == "generate-special":
        generate_special(arguments.out, lanes)
        return 0
    evaluate(arguments.sites, lanes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
