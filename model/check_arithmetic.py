#!/usr/bin/env python3
# Lane arithmetic cross-check

import argparse
import math
import random
import struct
import sys
import time
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import valu_model  # noqa: E402

NAN_RESULT = 0x7FC00000
OPCODES = (valu_model.DP4, valu_model.DP3, valu_model.DPH)


# Exact reference

def as_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def as_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def is_zero(value):
    return abs(value) < 2.0 ** -126


def reference(opcode, source_a, source_b, a_swizzle, b_swizzle,
              a_negate, a_absolute, b_negate, b_absolute, align_width):
    a = []
    b = []
    for k in range(4):
        x = as_float(source_a[(a_swizzle >> (2 * k)) & 3])
        y = as_float(source_b[(b_swizzle >> (2 * k)) & 3])
        x = -abs(x) if a_absolute and a_negate else abs(x) if a_absolute else -x if a_negate else x
        y = -abs(y) if b_absolute and b_negate else abs(y) if b_absolute else -y if b_negate else y
        a.append(x)
        b.append(y)
    if opcode == valu_model.DP4:
        pairs = list(zip(a, b))
    elif opcode == valu_model.DP3:
        pairs = list(zip(a[:3], b[:3]))
    else:
        pairs = list(zip(a[:3], b[:3])) + [(1.0, b[3])]

    # special results in order
    if any(math.isnan(x) or math.isnan(y) for x, y in pairs):
        return NAN_RESULT
    if any((math.isinf(x) and is_zero(y)) or (is_zero(x) and math.isinf(y)) for x, y in pairs):
        return NAN_RESULT
    signs = {math.copysign(1.0, x) * math.copysign(1.0, y) for x, y in pairs
             if math.isinf(x) or math.isinf(y)}
    if len(signs) == 2:
        return NAN_RESULT
    if signs:
        return as_bits(signs.pop() * math.inf)

    # exact terms, each below 2^(ua+ub+2) for unbiased factor exponents ua and ub
    terms = [(Fraction(x) * Fraction(y), math.frexp(x)[1] + math.frexp(y)[1] - 2)
             for x, y in pairs if not is_zero(x) and not is_zero(y)]
    if not terms:
        return 0

    # truncate each magnitude to the window's least significant bit
    window_top = max(exponent for _, exponent in terms) + 2
    lsb = Fraction(2) ** (window_top - align_width)
    total = Fraction(0)
    for value, _ in terms:
        kept = (abs(value) // lsb) * lsb
        total += kept if value > 0 else -kept
    if total == 0:
        return 0

    # round the rational sum once to 24 bits, ties to even
    sign = -1 if total < 0 else 1
    magnitude = abs(total)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1
    if exponent > 127:
        return as_bits(sign * math.inf)
    if exponent < -126:
        return as_bits(math.copysign(0.0, sign))
    return as_bits(sign * float(significand * Fraction(2) ** (exponent - 23)))


# Pattern helpers

def pattern(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_normal(rng, low=1, high=254):
    return pattern(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_modifiers(rng):
    return {
        "a_swizzle": rng.getrandbits(8),
        "b_swizzle": rng.getrandbits(8),
        "a_negate": rng.random() < 0.25,
        "a_absolute": rng.random() < 0.25,
        "b_negate": rng.random() < 0.25,
        "b_absolute": rng.random() < 0.25,
    }


def identity_modifiers():
    return {"a_swizzle": 0xE4, "b_swizzle": 0xE4, "a_negate": False,
            "a_absolute": False, "b_negate": False, "b_absolute": False}


def factor_pair(rng, exponent_sum, sign=None):
    """Two normals whose biased exponents add up to exponent_sum."""
    low = max(1, exponent_sum - 254)
    high = min(254, exponent_sum - 1)
    exponent_a = rng.randint(low, high)
    sign_a = rng.getrandbits(1)
    sign_b = rng.getrandbits(1) if sign is None else sign ^ sign_a
    return (pattern(sign_a, exponent_a, rng.getrandbits(23)),
            pattern(sign_b, exponent_sum - exponent_a, rng.getrandbits(23)))


def from_pairs(pairs, rng):
    source_a = [rng.getrandbits(32) for _ in range(4)]
    source_b = [rng.getrandbits(32) for _ in range(4)]
    for k, (x, y) in enumerate(pairs):
        source_a[k] = x
        source_b[k] = y
    return source_a, source_b


# Case groups

def random_bits(rng):
    return (rng.choice(OPCODES), [rng.getrandbits(32) for _ in range(4)],
            [rng.getrandbits(32) for _ in range(4)], random_modifiers(rng))


def random_normals(rng):
    return (rng.choice(OPCODES), [random_normal(rng) for _ in range(4)],
            [random_normal(rng) for _ in range(4)], random_modifiers(rng))


def near_exponents(rng):
    center = rng.randint(2, 508)
    spread = rng.choice((0, 1, 2, 4, 8))
    pairs = [factor_pair(rng, min(508, max(2, center + rng.randint(-spread, spread))))
             for _ in range(4)]
    source_a, source_b = from_pairs(pairs, rng)
    return rng.choice(OPCODES), source_a, source_b, random_modifiers(rng)


def cancellation(rng):
    exponent_sum = rng.randint(120, 390)
    x, y = factor_pair(rng, exponent_sum)
    bits = rng.randint(1, 23)
    x2 = x ^ rng.getrandbits(bits)
    y2 = (y ^ 0x80000000) ^ (rng.getrandbits(bits) if rng.random() < 0.5 else 0)
    tail = exponent_sum - rng.randint(0, 100)
    pairs = [(x, y), (x2, y2), factor_pair(rng, max(2, tail)),
             factor_pair(rng, max(2, tail - rng.randint(0, 60)))]
    if rng.random() < 0.3:
        pairs[2] = (0, rng.getrandbits(32) & 0x807FFFFF)
    rng.shuffle(pairs)
    source_a, source_b = from_pairs(pairs, rng)
    return valu_model.DP4, source_a, source_b, identity_modifiers()


def exponent_spread(rng, align_width):
    top = rng.randint(align_width + 10, 500)
    shifts = [0] + [rng.choice((rng.randint(0, align_width + 4),
                                rng.randint(align_width - 30, align_width + 2)))
                    for _ in range(3)]
    pairs = [factor_pair(rng, max(2, top - shift)) for shift in shifts]
    rng.shuffle(pairs)
    source_a, source_b = from_pairs(pairs, rng)
    return rng.choice((valu_model.DP4, valu_model.DPH)), source_a, source_b, identity_modifiers()


def ties(rng, align_width):
    # a 24-bit significand plus exactly half of its last place, then maybe a small nudge
    sign = rng.getrandbits(1)
    base_sum = rng.randint(160, 340)
    x = pattern(rng.getrandbits(1), rng.randint(max(1, base_sum - 254), min(254, base_sum - 127)),
                rng.getrandbits(23))
    exponent_x = (x >> 23) & 0xFF
    y = pattern(sign ^ (x >> 31), base_sum - exponent_x, 0)
    half = pattern(sign, base_sum - 24 - 127, 0)
    pairs = [(x, y), (half, 0x3F800000)]
    nudge = rng.choice((None, "inside", "below"))
    if nudge:
        depth = rng.randint(30, align_width - 26) if nudge == "inside" else rng.randint(align_width - 1, align_width + 6)
        pairs.append(factor_pair(rng, base_sum - depth))
    else:
        pairs.append((0, rng.getrandbits(32)))
    if rng.random() < 0.5:
        pairs[1] = (pairs[1][0] ^ 0x80000000, pairs[1][1])
    while len(pairs) < 4:
        pairs.append((rng.getrandbits(32) & 0x807FFFFF, random_normal(rng)))
    rng.shuffle(pairs)
    source_a, source_b = from_pairs(pairs, rng)
    return valu_model.DP4, source_a, source_b, identity_modifiers()


def overflow_edge(rng):
    pairs = [factor_pair(rng, rng.randint(378, 383)) for _ in range(4)]
    if rng.random() < 0.5:
        sign = rng.getrandbits(1)
        pairs = [factor_pair(rng, rng.randint(379, 381), sign) for _ in range(4)]
    if rng.random() < 0.3:
        pairs[0] = (0x7F7FFFFF - rng.randint(0, 3), 0x3F800000)
        pairs[1] = (pattern(rng.getrandbits(1), 103 + 127, rng.choice((0, 0, 1))), 0x3F800000)
        pairs[2] = (0, rng.getrandbits(32))
        pairs[3] = (0, rng.getrandbits(32))
    source_a, source_b = from_pairs(pairs, rng)
    return rng.choice(OPCODES), source_a, source_b, identity_modifiers()


def underflow_edge(rng):
    pairs = [factor_pair(rng, rng.randint(124, 132)) for _ in range(4)]
    if rng.random() < 0.3:
        pairs[0] = (0x00800000, 0x3F800000)
        pairs[1] = (pattern(1, 1, rng.getrandbits(23)), 0x3F800000 | rng.getrandbits(3))
    if rng.random() < 0.3:
        pairs[2] = (pattern(rng.getrandbits(1), 1, rng.getrandbits(23)), 0x3F800000)
    source_a, source_b = from_pairs(pairs, rng)
    return rng.choice(OPCODES), source_a, source_b, random_modifiers(rng)


SPECIALS = (
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0xFFFFFFFF,
)


def corner_cases(rng):
    cases = []

    # every special pair in the first two terms of each opcode
    for opcode in OPCODES:
        for x in SPECIALS:
            for y in SPECIALS:
                for other in (0x00000000, 0x3F800000):
                    cases.append((opcode, [x, other, 0x3F800000, other], [y, 0x40000000, other, other],
                                  identity_modifiers()))

    # infinity times zero and opposite infinities between terms
    for first in SPECIALS:
        for second in SPECIALS:
            cases.append((valu_model.DP4, [first, second, 0x3F800000, 0], [0x7F800000, 0xFF800000, 0, 0],
                          identity_modifiers()))
            cases.append((valu_model.DPH, [first, 0x3F800000, 0, 0x7FC00000], [0x3F800000, 0, 0, second],
                          identity_modifiers()))

    # unused components hold NaN or infinity
    for unused in (0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x7F800000, 0xFF800000):
        for _ in range(20):
            a = [random_normal(rng, 100, 150) for _ in range(3)]
            b = [random_normal(rng, 100, 150) for _ in range(3)]
            cases.append((valu_model.DP3, a + [unused], b + [unused], identity_modifiers()))
            cases.append((valu_model.DPH, a + [unused], b + [random_normal(rng, 100, 150)], identity_modifiers()))

    # modifiers on NaN, zero and infinity patterns
    for value in SPECIALS:
        for negate in (False, True):
            for absolute in (False, True):
                modifiers = identity_modifiers()
                modifiers.update(a_negate=negate, a_absolute=absolute, b_negate=not negate, b_absolute=absolute)
                cases.append((valu_model.DP4, [value, 0x3F800000, 0, 0], [0x3F800000, value, 0, 0], modifiers))

    # swizzles that pull an unused component into a used term
    for swizzle in (0x00, 0x55, 0xAA, 0xFF, 0x1B, 0xE4, 0x3F, 0xC0):
        modifiers = identity_modifiers()
        modifiers.update(a_swizzle=swizzle, b_swizzle=swizzle ^ 0xFF)
        cases.append((valu_model.DP3, [0x3F800000, 0x40000000, 0x40400000, 0x7FC00000],
                      [0x40800000, 0x40A00000, 0x40C00000, 0x7F800000], modifiers))
        cases.append((valu_model.DPH, [0x3F800000, 0x40000000, 0x40400000, 0xFF800000],
                      [0x40800000, 0x40A00000, 0x40C00000, 0xBF800000], modifiers))

    # rounding up into the smallest normal, and into overflow
    for low in (0x99800000, 0x99800001, 0x19800000, 0x997FFFFF):
        cases.append((valu_model.DP4, [0x00800000, low, 0, 0], [0x3F800000, 0x1A000000, 0, 0], identity_modifiers()))
        cases.append((valu_model.DP4, [0x80800000, low ^ 0x80000000, 0, 0], [0x3F800000, 0x1A000000, 0, 0],
                      identity_modifiers()))
    for high in (0x7F7FFFFF, 0x7F7FFFFE, 0xFF7FFFFF):
        for half in (0x73000000, 0x73000001, 0xF3000000, 0x72FFFFFF):
            cases.append((valu_model.DP4, [high, half, 0, 0], [0x3F800000, 0x3F800000, 0, 0], identity_modifiers()))

    # exact cancellation to zero, of either sign
    for value in (0x3F800000, 0x00800000, 0x7F7FFFFF, 0x4B7FFFFF):
        cases.append((valu_model.DP4, [value, value, 0, 0], [0x3F800000, 0xBF800000, 0, 0], identity_modifiers()))
        cases.append((valu_model.DP4, [value, value, 0, 0], [0xBF800000, 0x3F800000, 0, 0], identity_modifiers()))
    return cases


# Run

def main(argv=None):
    parser = argparse.ArgumentParser(description="cross-check the lane arithmetic with exact rationals")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=25000, help="random cases per group")
    parser.add_argument("--plant", action="store_true", help="corrupt one model result, to see the check fail")
    arguments = parser.parse_args(argv)

    rng = random.Random(arguments.seed)
    width = valu_model.DEFAULT_ALIGN_WIDTH
    groups = [("corner", [(case, width) for case in corner_cases(rng)])]
    for name, make in (("random bits", random_bits), ("random normals", random_normals),
                       ("near exponents", near_exponents), ("cancellation", cancellation),
                       ("overflow edge", overflow_edge), ("underflow edge", underflow_edge)):
        groups.append((name, [(make(rng), width) for _ in range(arguments.count)]))
    for name, make in (("exponent spread", exponent_spread), ("ties", ties)):
        cases = []
        for index in range(arguments.count):
            spread_width = (90, 60, 76, rng.randint(60, 90))[index % 4]
            cases.append((make(rng, spread_width), spread_width))
        groups.append((name, cases))
    widths = [(random_bits(rng), rng.randint(60, 90)) for _ in range(arguments.count // 2)]
    groups.append(("other widths", widths + [(near_exponents(rng), rng.randint(60, 90))
                                             for _ in range(arguments.count // 2)]))

    plant_at = 1000 if arguments.plant else None
    started = time.monotonic()
    checked = 0
    failures = 0
    for name, cases in groups:
        group_failures = 0
        results = set()
        for (opcode, source_a, source_b, modifiers), width in cases:
            got = valu_model.lane_result(opcode, source_a, source_b, align_width=width, **modifiers)
            if checked == plant_at:
                got ^= 1
                print(f"planted a wrong result in case {checked}")
            want = reference(opcode, source_a, source_b, align_width=width, **modifiers)
            checked += 1
            results.add(want)
            if got != want:
                group_failures += 1
                if group_failures <= 5:
                    print(f"  MISMATCH {valu_model.OPCODE_NAMES[opcode]} W={width} "
                          f"a={','.join(f'{v:08x}' for v in source_a)} "
                          f"b={','.join(f'{v:08x}' for v in source_b)} {modifiers} "
                          f"model {got:08x} exact {want:08x}")
        failures += group_failures
        print(f"{name:<16} {len(cases):6d} cases {len(results):6d} distinct results "
              f"{group_failures:4d} mismatches ({time.monotonic() - started:5.1f} s)")

    if failures or checked == 0:
        print(f"FAIL: {failures} of {checked} cases differ from the exact computation")
        return 1
    print(f"PASS: {checked} cases agree with the exact computation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
