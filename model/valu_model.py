#!/usr/bin/env python3
# Jadraque-VALU reference model

import argparse
import sys
from dataclasses import dataclass

DP4 = 0
DP3 = 1
DPH = 2
EXPORT = 3
OPCODE_NAMES = {DP4: "DP4", DP3: "DP3", DPH: "DPH", EXPORT: "EXPORT"}

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
POSITIVE_ZERO = 0x00000000
ONE = 0x3F800000

IDENTITY_SWIZZLE = 0xE4
DEFAULT_ALIGN_WIDTH = 90
LANES = 8
REGISTERS = 128
UNIFORM_ENTRIES = 256

ZERO = "zero"
INFINITY = "infinity"
NAN = "nan"
NORMAL = "normal"


class UnknownStateError(Exception):
    pass


# Source modifiers

def swizzle_source(vector, swizzle):
    return [vector[(swizzle >> (2 * k)) & 3] for k in range(4)]


def modify_source(vector, swizzle=IDENTITY_SWIZZLE, negate=False, absolute=False):
    result = []
    for value in swizzle_source(vector, swizzle):
        if absolute:
            value &= 0x7FFFFFFF
        if negate:
            value ^= 0x80000000
        result.append(value)
    return result


def used_components(opcode):
    """Positions of the swizzled sources that the opcode's terms read, as (a, b)."""
    if opcode == DP4:
        return (0, 1, 2, 3), (0, 1, 2, 3)
    if opcode == DP3:
        return (0, 1, 2), (0, 1, 2)
    if opcode == DPH:
        return (0, 1, 2), (0, 1, 2, 3)
    raise ValueError(f"opcode {opcode} has no terms")


def term_factors(opcode, a, b):
    pairs = [(a[k], b[k]) for k in range(3)]
    if opcode == DP4:
        pairs.append((a[3], b[3]))
    elif opcode == DPH:
        pairs.append((ONE, b[3]))
    elif opcode != DP3:
        raise ValueError(f"opcode {opcode} has no terms")
    return pairs


# Unpacking

def unpack(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return ZERO, sign, 0, 0
    if exponent == 255:
        return (INFINITY if fraction == 0 else NAN), sign, exponent, 0
    return NORMAL, sign, exponent, (1 << 23) | fraction


# Lane arithmetic

def dot_product(opcode, a, b, align_width=DEFAULT_ALIGN_WIDTH):
    """Result of the opcode on sources a and b after their modifiers."""
    if not 60 <= align_width <= 90:
        raise ValueError(f"ALIGN_WIDTH {align_width} is outside 60 to 90")
    factors = [(unpack(x), unpack(y)) for x, y in term_factors(opcode, a, b)]

    # NaN factors, then infinity times zero
    if any(fa[0] == NAN or fb[0] == NAN for fa, fb in factors):
        return CANONICAL_NAN
    if any({fa[0], fb[0]} == {INFINITY, ZERO} for fa, fb in factors):
        return CANONICAL_NAN

    # infinite terms
    infinite_signs = {fa[1] ^ fb[1] for fa, fb in factors
                      if INFINITY in (fa[0], fb[0])}
    if len(infinite_signs) == 2:
        return CANONICAL_NAN
    if infinite_signs:
        return NEGATIVE_INFINITY if infinite_signs.pop() else POSITIVE_INFINITY

    # exact products of the nonzero terms
    terms = []
    for (class_a, sign_a, exp_a, mant_a), (class_b, sign_b, exp_b, mant_b) in factors:
        if ZERO in (class_a, class_b):
            continue
        terms.append((sign_a ^ sign_b, mant_a * mant_b, exp_a + exp_b))
    if not terms:
        return POSITIVE_ZERO

    # align into the window and sum
    exponent_max = max(exponent for _, _, exponent in terms)
    total = 0
    for sign, product, exponent in terms:
        shift = exponent_max - exponent
        aligned = 0 if shift >= align_width else (product << (align_width - 48)) >> shift
        total += -aligned if sign else aligned
    if total == 0:
        return POSITIVE_ZERO

    # normalize and round to nearest even
    result_sign = 1 if total < 0 else 0
    magnitude = abs(total)
    width = magnitude.bit_length()
    if width <= 24:
        significand = magnitude << (24 - width)
    else:
        dropped = width - 24
        significand = magnitude >> dropped
        remainder = magnitude & ((1 << dropped) - 1)
        half = 1 << (dropped - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand == 1 << 24:
                significand = 1 << 23
                width += 1

    # overflow and flush
    result_exponent = width + exponent_max - align_width - 126
    if result_exponent >= 255:
        return NEGATIVE_INFINITY if result_sign else POSITIVE_INFINITY
    if result_exponent <= 0:
        return result_sign << 31
    return (result_sign << 31) | (result_exponent << 23) | (significand & 0x7FFFFF)


def lane_result(opcode, source_a, source_b,
                a_swizzle=IDENTITY_SWIZZLE, b_swizzle=IDENTITY_SWIZZLE,
                a_negate=False, a_absolute=False, b_negate=False, b_absolute=False,
                align_width=DEFAULT_ALIGN_WIDTH):
    """One lane's 32-bit result from raw vec4 sources (x first)."""
    a = modify_source(source_a, a_swizzle, a_negate, a_absolute)
    b = modify_source(source_b, b_swizzle, b_negate, b_absolute)
    return dot_product(opcode, a, b, align_width)


# Operation format

@dataclass(frozen=True)
class Operation:
    opcode: int
    dst: int
    dst_comp: int
    a_reg: int
    a_swizzle: int
    a_negate: bool
    a_absolute: bool
    b_uniform: bool
    b_index: int
    b_swizzle: int
    b_negate: bool
    b_absolute: bool
    tag: int

    @property
    def name(self):
        return OPCODE_NAMES[self.opcode]


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def decode_operation(word):
    if not 0 <= word < 1 << 64:
        raise ValueError("an operation is a 64-bit word")
    return Operation(
        opcode=field(word, 63, 62),
        dst=field(word, 61, 55),
        dst_comp=field(word, 54, 53),
        a_reg=field(word, 52, 46),
        a_swizzle=field(word, 45, 38),
        a_negate=bool(field(word, 37, 37)),
        a_absolute=bool(field(word, 36, 36)),
        b_uniform=bool(field(word, 35, 35)),
        b_index=field(word, 34, 27),
        b_swizzle=field(word, 26, 19),
        b_negate=bool(field(word, 18, 18)),
        b_absolute=bool(field(word, 17, 17)),
        tag=field(word, 7, 0),
    )


def encode_operation(opcode, dst=0, dst_comp=0, a_reg=0, a_swizzle=IDENTITY_SWIZZLE,
                     a_negate=False, a_absolute=False, b_uniform=False, b_index=0,
                     b_swizzle=IDENTITY_SWIZZLE, b_negate=False, b_absolute=False, tag=0):
    fields = [
        (opcode, 63, 62), (dst, 61, 55), (dst_comp, 54, 53), (a_reg, 52, 46),
        (a_swizzle, 45, 38), (int(a_negate), 37, 37), (int(a_absolute), 36, 36),
        (int(b_uniform), 35, 35), (b_index, 34, 27), (b_swizzle, 26, 19),
        (int(b_negate), 18, 18), (int(b_absolute), 17, 17), (tag, 7, 0),
    ]
    word = 0
    for value, high, low in fields:
        if not 0 <= value < 1 << (high - low + 1):
            raise ValueError(f"value {value} does not fit bits {high}:{low}")
        word |= value << low
    return word


# Data layout

def bus_component(data, lane, component):
    return (data >> (128 * lane + 32 * component)) & 0xFFFFFFFF


def uniform_component(data, component):
    return (data >> (32 * component)) & 0xFFFFFFFF


# Block model

class ValuModel:
    """Register file and uniform buffer, with requests taken in acceptance order."""

    def __init__(self, align_width=DEFAULT_ALIGN_WIDTH):
        self.align_width = align_width
        self.registers = [[[None] * 4 for _ in range(LANES)] for _ in range(REGISTERS)]
        self.uniforms = [[None] * 4 for _ in range(UNIFORM_ENTRIES)]

    def load_register(self, index, mask, data):
        register = index & 0x7F
        for lane in range(LANES):
            for component in range(4):
                if mask >> component & 1:
                    self.registers[register][lane][component] = bus_component(data, lane, component)

    def load_uniform(self, index, data):
        if not 0 <= index < UNIFORM_ENTRIES:
            raise ValueError(f"uniform entry {index} out of range")
        self.uniforms[index] = [uniform_component(data, component) for component in range(4)]

    def read_register(self, register, lane, components=(0, 1, 2, 3)):
        vector = list(self.registers[register][lane])
        for component in components:
            if vector[component] is None:
                raise UnknownStateError(f"r{register}.{'xyzw'[component]} of lane {lane} was never written")
        return vector

    def read_uniform(self, entry, components=(0, 1, 2, 3)):
        vector = list(self.uniforms[entry])
        for component in components:
            if vector[component] is None:
                raise UnknownStateError(f"u{entry}.{'xyzw'[component]} was never written")
        return vector

    def operate(self, word):
        """Run one operation word; EXPORT returns (tag, data), the others None."""
        operation = decode_operation(word)
        if operation.opcode == EXPORT:
            data = 0
            for lane in range(LANES):
                vector = self.read_register(operation.a_reg, lane)
                for component in range(4):
                    data |= vector[component] << (128 * lane + 32 * component)
            return operation.tag, data

        # read only the components that the swizzles select for used terms
        used_a, used_b = used_components(operation.opcode)
        read_a = {(operation.a_swizzle >> (2 * k)) & 3 for k in used_a}
        read_b = {(operation.b_swizzle >> (2 * k)) & 3 for k in used_b}
        results = []
        for lane in range(LANES):
            source_a = self.read_register(operation.a_reg, lane, read_a)
            if operation.b_uniform:
                source_b = self.read_uniform(operation.b_index, read_b)
            else:
                source_b = self.read_register(operation.b_index & 0x7F, lane, read_b)

            # unread components have no effect on the result
            source_a = [0 if value is None else value for value in source_a]
            source_b = [0 if value is None else value for value in source_b]
            results.append(lane_result(
                operation.opcode, source_a, source_b,
                operation.a_swizzle, operation.b_swizzle,
                operation.a_negate, operation.a_absolute,
                operation.b_negate, operation.b_absolute,
                self.align_width))

        # write after every lane has read, so a source may be the destination
        for lane in range(LANES):
            self.registers[operation.dst][lane][operation.dst_comp] = results[lane]
        return None

    def request(self, kind, *arguments):
        """Run ('op', word), ('load', index, mask, data) or ('uniform', index, data)."""
        if kind == "op":
            return self.operate(*arguments)
        if kind == "load":
            return self.load_register(*arguments)
        if kind == "uniform":
            return self.load_uniform(*arguments)
        raise ValueError(f"unknown request {kind}")

    def run(self, requests):
        """Run requests in order and return the exports as (tag, data) pairs."""
        exports = []
        for request in requests:
            outcome = self.request(*request)
            if outcome is not None:
                exports.append(outcome)
        return exports


# Command line

def parse_vector(text):
    parts = [int(part, 16) for part in text.split(",")]
    if len(parts) != 4 or any(not 0 <= part < 1 << 32 for part in parts):
        raise argparse.ArgumentTypeError("give four 32-bit hex patterns x,y,z,w")
    return parts


def main(argv=None):
    parser = argparse.ArgumentParser(description="Jadraque-VALU reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    lane = commands.add_parser("lane", help="one lane result")
    lane.add_argument("opcode", choices=["DP4", "DP3", "DPH"])
    lane.add_argument("source_a", type=parse_vector, help="x,y,z,w as hex patterns")
    lane.add_argument("source_b", type=parse_vector, help="x,y,z,w as hex patterns")
    lane.add_argument("--a-swizzle", type=lambda text: int(text, 16), default=IDENTITY_SWIZZLE)
    lane.add_argument("--b-swizzle", type=lambda text: int(text, 16), default=IDENTITY_SWIZZLE)
    lane.add_argument("--a-negate", action="store_true")
    lane.add_argument("--a-absolute", action="store_true")
    lane.add_argument("--b-negate", action="store_true")
    lane.add_argument("--b-absolute", action="store_true")
    lane.add_argument("--align-width", type=int, default=DEFAULT_ALIGN_WIDTH)

    decode = commands.add_parser("decode", help="fields of a 64-bit operation word")
    decode.add_argument("word", type=lambda text: int(text, 16))

    arguments = parser.parse_args(argv)
    if arguments.command == "lane":
        opcode = {"DP4": DP4, "DP3": DP3, "DPH": DPH}[arguments.opcode]
        result = lane_result(opcode, arguments.source_a, arguments.source_b,
                             arguments.a_swizzle, arguments.b_swizzle,
                             arguments.a_negate, arguments.a_absolute,
                             arguments.b_negate, arguments.b_absolute,
                             arguments.align_width)
        print(f"{result:08x}")
    else:
        operation = decode_operation(arguments.word)
        print(f"opcode     {operation.name}")
        for name in ("dst", "dst_comp", "a_reg"):
            print(f"{name:<10} {getattr(operation, name)}")
        print(f"a_swizzle  {operation.a_swizzle:02x}")
        print(f"a_negate   {int(operation.a_negate)}")
        print(f"a_absolute {int(operation.a_absolute)}")
        print(f"b_uniform  {int(operation.b_uniform)}")
        print(f"b_index    {operation.b_index}")
        print(f"b_swizzle  {operation.b_swizzle:02x}")
        print(f"b_negate   {int(operation.b_negate)}")
        print(f"b_absolute {int(operation.b_absolute)}")
        print(f"tag        {operation.tag:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
