#!/usr/bin/env python3
# Lane tile vectors

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import valu_model  # noqa: E402

OUTPUT = Path(__file__).resolve().parent / "lane_vectors.hex"
OPCODES = (valu_model.DP4, valu_model.DP3, valu_model.DPH)
ONE = 0x3F800000
SPECIALS = (
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x3F800000,
    0xBF800000, 0x7F7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0xFFFFFFFF,
)


def pattern(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_normal(rng, low=1, high=254):
    return pattern(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def factor_pair(rng, exponent_sum):
    exponent_a = rng.randint(max(1, exponent_sum - 254), min(254, exponent_sum - 1))
    return (pattern(rng.getrandbits(1), exponent_a, rng.getrandbits(23)),
            pattern(rng.getrandbits(1), exponent_sum - exponent_a, rng.getrandbits(23)))


def plain(opcode, source_a, source_b):
    return {"opcode": opcode, "a": list(source_a), "b": list(source_b), "a_swizzle": 0xE4,
            "b_swizzle": 0xE4, "modifiers": 0}


def from_pairs(rng, opcode, pairs):
    source_a = [rng.getrandbits(32) for _ in range(4)]
    source_b = [rng.getrandbits(32) for _ in range(4)]
    for k, (x, y) in enumerate(pairs):
        source_a[k] = x
        source_b[k] = y
    return plain(opcode, source_a, source_b)


# Corner cases

def corner_cases(rng):
    cases = []

    # special pairs in the first term
    for opcode in OPCODES:
        for x in SPECIALS:
            for y in SPECIALS:
                cases.append(plain(opcode, [x, 0x40000000, ONE, 0], [y, ONE, 0xC0400000, ONE]))

    # infinity times zero and opposite infinities in other terms
    for first in SPECIALS:
        cases.append(plain(valu_model.DP4, [first, ONE, 0, 0x7F800000], [0x7F800000, 0xFF800000, ONE, 0x3F000000]))
        cases.append(plain(valu_model.DPH, [ONE, 0, first, 0x7FC00000], [0x7F800000, ONE, 0x80000000, first]))

    # unused components hold NaN or infinity
    for unused in (0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x7F800000, 0xFF800000):
        for _ in range(4):
            a = [random_normal(rng, 100, 150) for _ in range(3)]
            b = [random_normal(rng, 100, 150) for _ in range(3)]
            cases.append(plain(valu_model.DP3, a + [unused], b + [unused]))
            cases.append(plain(valu_model.DPH, a + [unused], b + [random_normal(rng, 100, 150)]))

    # modifiers on special patterns
    for value in SPECIALS:
        for modifiers in range(16):
            case = plain(rng.choice(OPCODES), [value, ONE, 0, 0], [ONE, value, 0, 0x40400000])
            case["modifiers"] = modifiers
            cases.append(case)

    # swizzles that pull an unused component into a used term
    for swizzle in (0x00, 0x55, 0xAA, 0xFF, 0x1B, 0xE4, 0x3F, 0xC0):
        for opcode in OPCODES:
            case = plain(opcode, [ONE, 0x40000000, 0x40400000, 0x7FC00000],
                         [0x40800000, 0x40A00000, 0x40C00000, 0xFF800000])
            case["a_swizzle"] = swizzle
            case["b_swizzle"] = swizzle ^ 0xFF
            cases.append(case)

    # rounding into the smallest normal and into overflow
    for low in (0x99800000, 0x99800001, 0x19800000, 0x997FFFFF):
        cases.append(plain(valu_model.DP4, [0x00800000, low, 0, 0], [ONE, 0x1A000000, 0, 0]))
        cases.append(plain(valu_model.DP4, [0x80800000, low ^ 0x80000000, 0, 0], [ONE, 0x1A000000, 0, 0]))
    for high in (0x7F7FFFFF, 0x7F7FFFFE, 0xFF7FFFFF):
        for half in (0x73000000, 0x73000001, 0xF3000000, 0x72FFFFFF):
            cases.append(plain(valu_model.DP4, [high, half, 0, 0], [ONE, ONE, 0, 0]))

    # exact cancellation to zero
    for value in (ONE, 0x00800000, 0x7F7FFFFF, 0x4B7FFFFF):
        cases.append(plain(valu_model.DP4, [value, value, 0, 0], [ONE, 0xBF800000, 0, 0]))
        cases.append(plain(valu_model.DP3, [value, 0, value, 0x7FC00000], [0xBF800000, 0, ONE, 0]))

    # special and zero factors in every term position, on either side, against small terms
    for opcode in OPCODES:
        for position in range(4):
            for special in (0x7F800000, 0xFF800000, 0x7FC00000, 0x00000000, 0x80000000, 0x00400000):
                for partner in (ONE, 0x7F000000, 0x00000000, 0x00800000):
                    small = [0x00800000, 0x00800000, 0x00800000, 0x00800000]
                    first = list(small)
                    second = [ONE, ONE, ONE, ONE]
                    first[position] = special
                    second[position] = partner
                    cases.append(plain(opcode, first, second))
                    cases.append(plain(opcode, second, first))

    # the worked example and plain small sums
    cases.append(plain(valu_model.DP4, [ONE, 0, 0, 0], [ONE, 0, 0, 0]))
    cases.append(plain(valu_model.DP4, [ONE, 0x40000000, 0x40400000, 0x40800000],
                       [0x40A00000, 0x40C00000, 0x40E00000, 0x41000000]))
    cases.append(plain(valu_model.DPH, [ONE, 0x40000000, 0x40400000, 0x7FC00000],
                       [0x40A00000, 0x40C00000, 0x40E00000, 0x41000000]))
    return cases


# Random cases

def random_case(rng, kind):
    opcode = rng.choice(OPCODES)
    if kind == "bits":
        case = plain(opcode, [rng.getrandbits(32) for _ in range(4)], [rng.getrandbits(32) for _ in range(4)])
    elif kind == "normals":
        case = plain(opcode, [random_normal(rng, 64, 190) for _ in range(4)],
                     [random_normal(rng, 64, 190) for _ in range(4)])
    elif kind == "near":
        center = rng.randint(80, 430)
        case = from_pairs(rng, opcode, [factor_pair(rng, min(508, max(2, center + rng.randint(-3, 3))))
                                        for _ in range(4)])
    elif kind == "cancel":
        exponent_sum = rng.randint(120, 390)
        x, y = factor_pair(rng, exponent_sum)
        bits = rng.randint(1, 23)
        pairs = [(x, y), (x ^ rng.getrandbits(bits), y ^ 0x80000000),
                 factor_pair(rng, exponent_sum - rng.randint(20, 90)), (0, rng.getrandbits(32))]
        rng.shuffle(pairs)
        case = from_pairs(rng, valu_model.DP4, pairs)
    elif kind == "spread":
        top = rng.randint(100, 500)
        shifts = [0] + [rng.randint(40, 82) for _ in range(3)]
        case = from_pairs(rng, opcode, [factor_pair(rng, max(2, top - shift)) for shift in shifts])
    elif kind == "tie":
        base = rng.randint(160, 340)
        x = pattern(rng.getrandbits(1), rng.randint(max(1, base - 254), min(254, base - 127)), rng.getrandbits(23))
        sign = rng.getrandbits(1)
        y = pattern(sign ^ (x >> 31), base - ((x >> 23) & 0xFF), 0)
        half = pattern(rng.getrandbits(1), base - 151, 0)
        nudge = factor_pair(rng, base - rng.choice((40, 60, 75, 76, 80)))
        case = from_pairs(rng, valu_model.DP4, [(x, y), (half, ONE), nudge if rng.random() < 0.5 else (0, 0), (0, 0)])
    elif kind == "overflow":
        case = from_pairs(rng, opcode, [factor_pair(rng, rng.randint(378, 383)) for _ in range(4)])
    else:
        case = from_pairs(rng, opcode, [factor_pair(rng, rng.randint(124, 132)) for _ in range(4)])
    if kind in ("bits", "normals", "near", "underflow"):
        case["a_swizzle"] = rng.getrandbits(8)
        case["b_swizzle"] = rng.getrandbits(8)
        case["modifiers"] = rng.getrandbits(4) & rng.getrandbits(4)
    return case


# Line format
#
# Each line of lane_vectors.hex is one case, a single 320-bit word for
# $readmemh with its fields split by underscores, most significant first:
#
#   O_A_B_SA_SB_M_<source A, 32 digits>_<source B, 32 digits>_<result, 8 digits>
#
#   O   opcode (0 DP4, 1 DP3, 2 DPH)                  bits 319:316
#   A   a_sel (0 bank 0, 1 bank 1, 2 hold register)   bits 315:312
#   B   b_sel (0 bank 0, 1 bank 1, 2 uniform operand) bits 311:308
#   SA  a_swizzle                                     bits 307:300
#   SB  b_swizzle                                     bits 299:292
#   M   a_negate, a_absolute, b_negate, b_absolute    bits 291:288 (a_negate is bit 291)
#   source A vec4, w down to x                        bits 287:160 (x at 191:160)
#   source B vec4, w down to x                        bits 159:32  (x at 63:32)
#   expected res_data                                 bits 31:0
#
# When a_sel and b_sel name the same bank, both sources are one register, so
# source B equals source A. The first line is a comment naming this script.


def route(rng, case):
    case["a_sel"] = rng.randrange(3)
    case["b_sel"] = rng.randrange(3)
    if case["a_sel"] == case["b_sel"] and case["a_sel"] < 2:
        case["b"] = list(case["a"])


def expected(case, align_width):
    modifiers = case["modifiers"]
    return valu_model.lane_result(
        case["opcode"], case["a"], case["b"], case["a_swizzle"], case["b_swizzle"],
        bool(modifiers & 8), bool(modifiers & 4), bool(modifiers & 2), bool(modifiers & 1),
        align_width)


def vec4_text(vector):
    return "".join(f"{vector[component]:08x}" for component in (3, 2, 1, 0))


def line(case, align_width):
    return (f"{case['opcode']:x}_{case['a_sel']:x}_{case['b_sel']:x}_{case['a_swizzle']:02x}_"
            f"{case['b_swizzle']:02x}_{case['modifiers']:x}_{vec4_text(case['a'])}_"
            f"{vec4_text(case['b'])}_{expected(case, align_width):08x}")


def generate(seed, random_count, align_width):
    rng = random.Random(seed)
    cases = corner_cases(rng)
    kinds = ("bits", "normals", "near", "cancel", "spread", "tie", "overflow", "underflow")
    cases += [random_case(rng, kinds[index % len(kinds)]) for index in range(random_count)]
    for case in cases:
        route(rng, case)
    header = (f"// Generated by tests/cases/gen_lane_vectors.py --seed {seed} --random {random_count} "
              f"--align-width {align_width}. Do not edit.")
    return [header] + [line(case, align_width) for case in cases]


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the lane tile vectors")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random", type=int, default=2400, help="random cases after the corner cases")
    parser.add_argument("--align-width", type=int, default=valu_model.DEFAULT_ALIGN_WIDTH)
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--check", action="store_true", help="compare with the file instead of writing it")
    arguments = parser.parse_args(argv)

    lines = generate(arguments.seed, arguments.random, arguments.align_width)
    text = "\n".join(lines) + "\n"
    if arguments.check:
        if not arguments.output.exists():
            print(f"{arguments.output} is missing")
            return 1
        if arguments.output.read_text() != text:
            print(f"{arguments.output} is out of date, run tests/cases/gen_lane_vectors.py")
            return 1
        print(f"{arguments.output}: {len(lines) - 1} cases match the model")
        return 0
    arguments.output.write_text(text)
    print(f"wrote {len(lines) - 1} cases to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
