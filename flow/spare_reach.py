#!/usr/bin/env python3
# Spare cell reach at the slow corner

import argparse
import collections
import fnmatch
import functools
import gzip
import math
import os
import re
import sys
import zlib

PLATFORM = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
LIBRARIES = [
    'asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib',
    'asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz',
    'asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz',
    'asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz',
    'asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz',
]
SUFFIX = '_ASAP7_75t_R'
SPARES = ['INVx2', 'BUFx2', 'NAND2x1', 'NOR2x1', 'AND2x2', 'OR2x2', 'AOI21x1', 'OAI21x1',
          'AO22x1', 'OAI22x1', 'XOR2x1', 'XNOR2x1', 'SDFHx1']
FLOP_DATA_PIN = 'D'
DRIVE_ARCS = ('combinational', 'combinational_rise', 'combinational_fall', 'rising_edge', 'falling_edge')

# Netlist cells
KIT_CELL = re.compile(r'^(\w+)_ASAP7_75t_(R|L|SL)$')
SIZED_CELL = re.compile(r'^(\w+?)x(\d*(?:p\d+)?)([A-Za-z]*)$')
NOT_DRIVERS = re.compile(r'^(TAPCELL|FILLER|DECAP|TIEHI|TIELO|ICG)')
VERILOG_WORDS = {'module', 'macromodule', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'tri',
                 'supply0', 'supply1', 'assign'}

# Original state of the path
INPUT_SLEW = 20.0
CLOCK_SLEW = 20.0
ORIGINAL_PIN_CELL = 'INVx1'
ORIGINAL_PINS = 2
ORIGINAL_WIRE = 4.0

DISTANCES = range(5, 45, 5)
BUDGETS = [60.0, 80.0, 100.0]
SEARCH_LIMIT = 200.0
EDGES = ('rise', 'fall')
OTHER_EDGE = {'rise': 'fall', 'fall': 'rise'}


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def fail(message):
    print(f'spare reach: {message}', file=sys.stderr)
    sys.exit(1)


# Index a library's cells and templates
class Library:
    CELL = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    TEMPLATE = re.compile(r'\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}')

    def __init__(self, path):
        try:
            with open(path, 'rb') as stream:
                data = stream.read()
            if data[:2] == b'\x1f\x8b':
                data = gzip.decompress(data)
            text = data.decode('latin-1')
        except (OSError, EOFError, gzip.BadGzipFile, zlib.error) as error:
            fail(f'{path}: {error}')
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        self.path = path
        self.text = text.replace('\\\n', ' ')
        self.cells = {match.group(1): match.end() for match in self.CELL.finditer(self.text)}
        if not self.cells:
            fail(f'{path}: no cell found')
        self.templates = {}
        for match in self.TEMPLATE.finditer(self.text):
            body = match.group(2)
            self.templates[match.group(1)] = {
                key: value for key, value in re.findall(r'(\w+)\s*[:(]\s*"?([^";)]*)"?\s*\)?\s*;', body)}

    def parse_cell(self, name):
        statement = re.compile(r'"[^"]*"|[{};\n]|[^"{};\n]+')
        root = Group('cell', name)
        stack = [root]
        pending = ''
        for match in statement.finditer(self.text, self.cells[name]):
            token = match.group()
            if token == '{':
                head = re.fullmatch(r'\s*(\w+)\s*\((.*)\)\s*', pending, re.S)
                if not head:
                    fail(f'{self.path}: cell {name}: unparsed group head: {pending.strip()[:60]}')
                group = Group(head.group(1), head.group(2).strip().strip('"'))
                stack[-1].children.append(group)
                stack.append(group)
                pending = ''
            elif token == '\n':
                # End a simple attribute at the line end, since the kit leaves out some semicolons
                if re.fullmatch(r'\s*\w+\s*:\s*[^\s:]+\s*', pending):
                    self.attribute(stack[-1], pending, name)
                    pending = ''
                else:
                    pending += ' '
            elif token in ';}':
                if pending.strip():
                    self.attribute(stack[-1], pending, name)
                pending = ''
                if token == '}':
                    stack.pop()
                    if not stack:
                        return root
            else:
                pending += token
        fail(f'{self.path}: cell {name} is not closed')

    def attribute(self, group, statement, cell):
        simple = re.fullmatch(r'\s*(\w+)\s*:\s*(.*?)\s*', statement, re.S)
        complex_ = re.fullmatch(r'\s*(\w+)\s*\((.*)\)\s*', statement, re.S)
        if simple:
            group.attributes[simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            group.attributes[complex_.group(1)] = complex_.group(2)
        else:
            fail(f'{self.path}: cell {cell}: unparsed statement: {statement.strip()[:60]}')


def numbers(text, where):
    try:
        return [float(value) for value in re.findall(r'[^\s",]+', text)]
    except ValueError:
        fail(f'{where}: numbers do not parse: {text[:60]}')


# Interpolate linearly, and extrapolate beyond the ends as static timing does
def interpolate(axis, values, x):
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    return values[i] + (x - axis[i]) * (values[i + 1] - values[i]) / (axis[i + 1] - axis[i])


class Table:
    def __init__(self, group, library, where):
        template = library.templates.get(group.name, {})
        self.variables = [template.get('variable_1'), template.get('variable_2')]
        self.axes = []
        for index in ('index_1', 'index_2'):
            text = group.attributes.get(index, template.get(index))
            if text is not None:
                self.axes.append(numbers(text, where))
        self.values = numbers(group.attributes.get('values', ''), where)
        size = math.prod(len(axis) for axis in self.axes)
        if len(self.axes) != 2 or None in self.variables or len(self.values) != size or min(map(len, self.axes)) < 2:
            fail(f'{where}: table {group.kind} ({group.name}) does not parse')
        self.where = where

    # Cut the table at one value of a variable
    def curve(self, fixed, value):
        if fixed not in self.variables:
            fail(f'{self.where}: table has no variable {fixed}')
        width = len(self.axes[1])
        rows = [self.values[i * width:(i + 1) * width] for i in range(len(self.axes[0]))]
        if self.variables[0] == fixed:
            columns = list(zip(*rows))
            return tuple(self.axes[1]), tuple(interpolate(self.axes[0], column, value) for column in columns)
        return tuple(self.axes[0]), tuple(interpolate(self.axes[1], row, value) for row in rows)


# Keep only the curves that can give the maximum
# A curve no steeper than another in every segment of the same axis never gives the largest rise from a
# lower to a higher point, and a curve that is nowhere above another never gives the largest value.
def prune(curves, rise):
    curves = sorted(curves)

    def measure(axis, values):
        slopes = [(values[i + 1] - values[i]) / (axis[i + 1] - axis[i]) for i in range(len(axis) - 1)]
        if rise:
            return slopes
        return list(values) + [-slopes[0], slopes[-1]]

    measures = [measure(*curve) for curve in curves]

    def covers(i, j):
        return curves[i][0] == curves[j][0] and all(a >= b for a, b in zip(measures[i], measures[j]))

    kept = []
    for j in range(len(curves)):
        if not any(i != j and covers(i, j) and (i < j or not covers(j, i)) for i in range(len(curves))):
            kept.append(curves[j])
    return kept


# Collect a cell's pins and arcs
class Cell:
    def __init__(self, name, group, library):
        self.name = name
        self.short = name[:-len(SUFFIX)]
        self.library = library
        self.pins = {pin.name: pin for pin in group.groups('pin')}
        self.outputs = [pin.name for pin in self.pins.values() if pin.attributes.get('direction') == 'output']
        if not self.outputs:
            fail(f'{self.where()} has no output pin')
        self.clocks = {pin.name for pin in self.pins.values() if pin.attributes.get('clock') == 'true'}

        # Take a register or latch at its data pin only, since a fix leaves scan, clock and reset pins alone
        if group.groups('ff') or group.groups('latch'):
            self.inputs = [FLOP_DATA_PIN]
        else:
            self.inputs = [pin.name for pin in self.pins.values() if pin.attributes.get('direction') == 'input']
        for pin in self.inputs:
            if pin not in self.pins:
                fail(f'{self.where()} has no pin {pin}')

        self.arcs = {}
        for output in self.outputs:
            self.arcs[output] = [timing for timing in self.pins[output].groups('timing')
                                 if timing.attributes.get('timing_type', 'combinational') in DRIVE_ARCS]
            if not self.arcs[output]:
                fail(f'{self.where()}: no arc drives {output}')
        self.curves = {}

    def where(self):
        return f'{self.library.path}: cell {self.name}'

    def table(self, timing, kind):
        found = timing.groups(kind)
        return Table(found[0], self.library, self.where()) if found else None

    def capacitance(self, pin):
        attributes = self.pins[pin].attributes
        values = [float(attributes[key]) for key in ('capacitance', 'rise_capacitance', 'fall_capacitance')
                  if key in attributes]
        if not values:
            fail(f'{self.where()}: pin {pin} has no capacitance')
        return max(values)

    # Tabulate delay and slew against load, once for each distinct arc
    def drive(self, pin, edge):
        key = ('drive', pin, edge)
        if key not in self.curves:
            delays, slews = set(), set()
            for timing in self.arcs[pin]:
                delay = self.table(timing, f'cell_{edge}')
                transition = self.table(timing, f'{edge}_transition')
                if delay is None and transition is None:
                    continue
                related = timing.attributes.get('related_pin', '')
                if delay is None or transition is None:
                    fail(f'{self.where()}: arc from {related} to {pin} lacks a {edge} table')
                slew = CLOCK_SLEW if related in self.clocks else INPUT_SLEW
                delays.add(delay.curve('input_net_transition', slew))
                slews.add(transition.curve('input_net_transition', slew))
            if not delays:
                fail(f'{self.where()}: no arc drives a {edge} edge at {pin}')
            self.curves[key] = (prune(delays, True), prune(slews, False))
        return self.curves[key]

    def load_delay(self, pin, edge, before, after):
        return max(interpolate(loads, delays, after) - interpolate(loads, delays, before)
                   for loads, delays in self.drive(pin, edge)[0])

    def output_slew(self, pin, edge, load):
        return max(interpolate(loads, slews, load) for loads, slews in self.drive(pin, edge)[1])

    # Tabulate delay against input slew
    # The path ends at a register or latch data pin, so its setup time stands in for a delay there.
    def receive(self, pin, edge, load):
        key = ('receive', pin, edge, load)
        if key not in self.curves:
            curves = set()
            for timing in self.pins[pin].groups('timing'):
                if timing.attributes.get('timing_type', '').startswith('setup_'):
                    table = self.table(timing, f'{edge}_constraint')
                    if table is not None:
                        curves.add(table.curve('related_pin_transition', CLOCK_SLEW))
            for output in self.outputs:
                for timing in self.arcs[output]:
                    if pin not in timing.attributes.get('related_pin', '').split():
                        continue
                    sense = timing.attributes.get('timing_sense', 'non_unate')
                    edges = {'positive_unate': [edge], 'negative_unate': [OTHER_EDGE[edge]]}.get(sense, EDGES)
                    for output_edge in edges:
                        table = self.table(timing, f'cell_{output_edge}')
                        if table is not None:
                            curves.add(table.curve('total_output_net_capacitance', load))
            if not curves:
                fail(f'{self.where()}: no arc or setup check from pin {pin}')
            self.curves[key] = (sorted(curves), prune(curves, True))
        return self.curves[key]

    def slew_delay(self, pin, edge, before, after, load):
        every, steepest = self.receive(pin, edge, load)
        return max(interpolate(slews, delays, after) - interpolate(slews, delays, before)
                   for slews, delays in (steepest if after >= before else every))


class Driver:
    def __init__(self, cell, pin):
        self.cell = cell
        self.pin = pin
        self.name = f'{cell.short}.{pin}'

    def load_delay(self, edge, before, after):
        return self.cell.load_delay(self.pin, edge, before, after)

    def output_slew(self, edge, load):
        return self.cell.output_slew(self.pin, edge, load)


# Read the don't-use list and the signal wire
def dont_use_patterns():
    text = os.environ.get('DONT_USE_CELLS')
    if text is None:
        makefile = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'Makefile')
        try:
            with open(makefile) as stream:
                match = re.search(r'^DONT_USE_CELLS\s*[:?]?=\s*(.*)$', stream.read(), re.M)
        except OSError as error:
            fail(f'{makefile}: {error}')
        if not match:
            fail(f'{makefile}: DONT_USE_CELLS is not set')
        text = match.group(1)
    return text.split()


def wire_rc(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f'{path}: {error}')
    line = re.search(r'^\s*set_wire_rc\s+-signal\b(.*)$', text, re.M)
    if not line:
        fail(f'{path}: no set_wire_rc -signal')
    values = dict(re.findall(r'-(resistance|capacitance)\s+(\S+)', line.group(1)))
    if set(values) != {'resistance', 'capacitance'}:
        fail(f'{path}: set_wire_rc -signal lacks resistance or capacitance')
    return float(values['resistance']), float(values['capacitance'])


# Count the cells that a netlist instantiates
def read_netlist(path):
    try:
        with open(path, errors='replace') as stream:
            text = stream.read()
    except OSError as error:
        fail(f'{path}: {error}')
    text = re.sub(r'(\\\S+)|//[^\n]*|/\*.*?\*/', lambda match: match.group(1) or ' ', text, flags=re.S)
    modules = set(re.findall(r'^\s*(?:macro)?module\s+([A-Za-z_][\w$]*)', text, re.M))
    if not modules:
        fail(f'{path}: no module')
    instance = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
    cells = collections.Counter(match.group(1) for match in instance.finditer(text)
                                if match.group(1) not in VERILOG_WORDS | modules)
    if not cells:
        fail(f'{path}: no cell instance')
    return cells


def kind_and_size(short):
    match = SIZED_CELL.fullmatch(short)
    if not match or not match.group(2):
        return None, None
    return match.group(1), float(match.group(2).replace('p', '.'))


def weakest(kind, names, patterns, used):
    sizes = []
    for name in names:
        short = name[:-len(SUFFIX)]
        if not name.endswith(SUFFIX) or kind_and_size(short)[0] != kind:
            continue
        if short in used or not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            sizes.append((kind_and_size(short)[1], short))
    return min(sizes)[1] if sizes else None


# Cost one leg
class Wire:
    def __init__(self, resistance, capacitance):
        self.resistance = resistance
        self.capacitance = capacitance

    def elmore(self, length, pin):
        return self.resistance * length * (self.capacitance * length / 2 + pin)

    def far_slew(self, slew, length, pin):
        return math.hypot(slew, math.log(9) * self.elmore(length, pin))


# Count only what distance adds, since the driver's delay at the original load and the spare's own delay are there at any distance.
@functools.lru_cache(maxsize=None)
def leg(driver, receiver, distance, original, wire):
    worst = None
    for pin in receiver.inputs:
        pin_load = receiver.capacitance(pin)
        after = original + wire.capacitance * distance + pin_load
        for edge in EDGES:
            load = driver.load_delay(edge, original, after)
            slew_before = wire.far_slew(driver.output_slew(edge, original), ORIGINAL_WIRE, pin_load)
            slew_after = wire.far_slew(driver.output_slew(edge, after), distance, pin_load)
            slew = receiver.slew_delay(pin, edge, slew_before, slew_after, original)
            if worst is None or load + slew > worst[0]:
                worst = (load + slew, load, slew, pin, edge, slew_after - slew_before)
    return worst


# Each leg takes its worse edge on its own, so the sum is an upper bound.
def worst_pair(drivers, spares, loads, distance, original, wire):
    worst = None
    for spare in spares:
        first = max(((leg(driver, spare, distance, original, wire), driver) for driver in drivers),
                    key=lambda item: item[0][0])
        second = max(((leg(spare.driver, load, distance, original, wire), load) for load in loads),
                     key=lambda item: item[0][0])
        total = first[0][0] + second[0][0]
        if worst is None or total > worst[0]:
            worst = (total, first, spare, second)
    return worst


# Search the largest distance within a budget
# A budget that the spare pins alone exceed gives no distance, and one met at the search limit gives infinity.
def reach(drivers, spares, loads, budget, original, wire):
    low, high = 0.0, SEARCH_LIMIT
    if worst_pair(drivers, spares, loads, low, original, wire)[0] > budget:
        return None
    if worst_pair(drivers, spares, loads, high, original, wire)[0] <= budget:
        return math.inf
    while high - low > 0.05:
        middle = (low + high) / 2
        if worst_pair(drivers, spares, loads, middle, original, wire)[0] <= budget:
            low = middle
        else:
            high = middle
    return math.floor(low * 10) / 10


def describe(found):
    if found is None:
        return 'none'
    if found == math.inf:
        return f'>{SEARCH_LIMIT:.0f}'
    return f'{found:.1f}'


def show_pairs(drivers, spares, loads, budgets, original, wire):
    print(f'{"d um":>5} {"leg 1 ps":>9} {"leg 2 ps":>9} {"sum ps":>7}  driver -> spare -> load')
    for distance in DISTANCES:
        total, first, spare, second = worst_pair(drivers, spares, loads, distance, original, wire)
        print(f'{distance:>5} {first[0][0]:>9.1f} {second[0][0]:>9.1f} {total:>7.1f}  '
              f'{first[1].name} -> {spare.short}.{first[0][3]} -> {second[1].short}.{second[0][3]}')
    print(f'leg detail at {distance} um (load delay + slew effect, far-end slew added):')
    for label, (_, load, slew, pin, edge, slew_added), source, target in (
            ('leg 1', first[0], first[1].name, spare), ('leg 2', second[0], spare.short, second[1])):
        print(f'  {label}: {source} -> {target.short}.{pin} ({edge}) {load:.1f} + {slew:.1f} ps, '
              f'+{slew_added:.1f} ps of slew')

    # Compare with the wire's own delay
    pin_load = spare.capacitance(first[0][3])
    print(f'wire Elmore delay at {distance} um into {spare.short}.{first[0][3]}: '
          f'{wire.elmore(distance, pin_load):.1f} ps per leg, not counted')

    print()
    for budget in budgets:
        found = reach(drivers, spares, loads, budget, original, wire)
        if found is None:
            cost = worst_pair(drivers, spares, loads, 0.0, original, wire)[0]
            print(f'budget {budget:.0f} ps: below the {cost:.1f} ps of the spare pins alone', flush=True)
        elif found == math.inf:
            print(f'budget {budget:.0f} ps: d beyond {SEARCH_LIMIT:.0f} um', flush=True)
        else:
            print(f'budget {budget:.0f} ps: d at most {found:.1f} um', flush=True)


def main():
    parser = argparse.ArgumentParser(description='Distance from a spare cell cluster that a metal-only fix can take.')
    parser.add_argument('budget', nargs='?', type=float, default=100.0, help='added delay of both legs, ps')
    parser.add_argument('--netlist', required=True, help='Verilog netlist of the level, whose cells drive and load')
    parser.add_argument('--liberty', nargs='+',
                        default=[os.path.join(PLATFORM, 'lib', 'NLDM', name) for name in LIBRARIES])
    parser.add_argument('--set-rc', default=os.path.join(PLATFORM, 'setRC.tcl'))
    parser.add_argument('--spares', nargs='+', default=SPARES,
                        help='the spare cells of one level, with or without the library suffix')
    parser.add_argument('--outlier', nargs='+', default=[], metavar='CELL.PIN',
                        help='driver pins left out of the general worst pair and given a reach of their own')
    options = parser.parse_args()
    spare_names = sorted({name[:-len(SUFFIX)] if name.endswith(SUFFIX) else name for name in options.spares})
    budgets = sorted(set(BUDGETS + [options.budget]))

    # Read the wire and the libraries
    wire = Wire(*wire_rc(options.set_rc))
    print(f'signal wire: {wire.resistance * 1000:.1f} ohm/um, {wire.capacitance:.4f} fF/um ({options.set_rc})')
    patterns = dont_use_patterns()
    print(f'don\'t use: {" ".join(patterns)}')
    libraries = []
    for path in options.liberty:
        print(f'reading {path}', flush=True)
        libraries.append(Library(path))
    where = {}
    for library in libraries:
        for name in library.cells:
            where.setdefault(name, library)

    def cell(short):
        name = short + SUFFIX
        if name not in where:
            fail(f'cell {name} is in no library read')
        return Cell(name, where[name].parse_cell(name), where[name])

    # Sort the netlist's cells into logic and the rest
    print(f'reading {options.netlist}', flush=True)
    used = read_netlist(options.netlist)
    kinds = collections.defaultdict(collections.Counter)
    left_out = collections.Counter()
    macros = collections.Counter()
    for name, count in sorted(used.items()):
        match = KIT_CELL.fullmatch(name)
        if not match:
            if '_ASAP7_' in name:
                fail(f'cell {name} has no threshold suffix the kit uses')
            macros[name] += count
            continue
        short = match.group(1)
        if NOT_DRIVERS.match(short):
            left_out[short] += count
            continue
        if short + SUFFIX not in where:
            fail(f'cell {name} cannot be modelled: {short + SUFFIX} is in no library read')
        kind = kind_and_size(short)[0]
        if kind is None:
            fail(f'cell {name} cannot be modelled: its name gives no drive strength')
        kinds[kind][short] += count
    if not kinds:
        fail(f'{options.netlist}: no logic cell')
    print(f'netlist: {sum(used.values())} cells, {sum(sum(names.values()) for names in kinds.values())} '
          f'of them logic in {len(kinds)} kinds')
    for label, cells in (('not data drivers', left_out), ('macros', macros)):
        listed = ' '.join(f'{name} {number}' for name, number in sorted(cells.items()))
        print(f'left out, {label}: {listed or "none"}')

    # Pick the weakest allowed size of each kind
    # A size that the netlist uses counts as allowed, since the level's own list let it in.
    used_shorts = {short for names in kinds.values() for short in names}
    for short in sorted(used_shorts):
        if any(fnmatch.fnmatchcase(short + SUFFIX, pattern) for pattern in patterns):
            print(f'{short} is on the don\'t-use list read, but the netlist uses it, so it is modelled')
    loads = []
    drivers = []
    count = {}
    for kind in sorted(kinds):
        short = weakest(kind, where, patterns, used_shorts)
        load = cell(short)
        loads.append(load)
        count[load.short] = sum(kinds[kind].values())
        drivers += [Driver(load, pin) for pin in load.outputs]
    print(f'drivers and loads: {" ".join(load.short for load in loads)}')

    spares = []
    for short in spare_names:
        if any(fnmatch.fnmatchcase(short + SUFFIX, pattern) for pattern in patterns):
            fail(f'spare {short} is on the don\'t-use list')
        spare = cell(short)
        if len(spare.outputs) != 1:
            fail(f'spare {short} has {len(spare.outputs)} outputs, one expected')
        spare.driver = Driver(spare, spare.outputs[0])
        spares.append(spare)
    print(f'spares: {" ".join(spare.short for spare in spares)}')

    # Split off the outlier drivers
    outliers = []
    for text in options.outlier:
        name, _, pin = text.partition('.')
        match = KIT_CELL.fullmatch(name)
        name = match.group(1) if match else name
        found = [driver for driver in drivers if driver.cell.short == name and pin in ('', driver.pin)]
        if not found:
            fail(f'outlier {text} is no driver pin modelled; the drivers are {" ".join(d.name for d in drivers)}')
        outliers += [driver for driver in found if driver not in outliers]
    general = [driver for driver in drivers if driver not in outliers]
    if not general:
        fail('every driver is an outlier')

    # Size the original load
    pin_cell = cell(ORIGINAL_PIN_CELL)
    original = ORIGINAL_PINS * pin_cell.capacitance(pin_cell.inputs[0]) + ORIGINAL_WIRE * wire.capacitance
    print(f'original state: input and clock slew {INPUT_SLEW:.0f} ps, load {original:.2f} fF '
          f'({ORIGINAL_PINS} {ORIGINAL_PIN_CELL} pins and {ORIGINAL_WIRE:.0f} um of wire)')

    # Tabulate the worst pair and its reach
    print()
    if outliers:
        print(f'general drivers, all but {" ".join(driver.name for driver in outliers)}:')
    show_pairs(general, spares, loads, budgets, original, wire)
    if outliers:
        print()
        print(f'outlier drivers {" ".join(driver.name for driver in outliers)}:')
        show_pairs(outliers, spares, loads, budgets, original, wire)

    # Tabulate the reach of each driver pin
    print()
    print(f'reach for {options.budget:.0f} ps by driver pin, weakest first:')
    print(f'{"driver":<16} {"cells":>6} {"d um":>6}  worst pair at that d')
    rows = []
    for driver in drivers:
        found = reach([driver], spares, loads, options.budget, original, wire)
        rows.append((-1.0 if found is None else found, driver.name, driver, found))
    for _, _, driver, found in sorted(rows):
        distance = min(found or 0.0, SEARCH_LIMIT)
        total, first, spare, second = worst_pair([driver], spares, loads, distance, original, wire)
        mark = '  outlier' if driver in outliers else ''
        print(f'{driver.name:<16} {count[driver.cell.short]:>6} {describe(found):>6}  {total:.1f} ps, '
              f'{spare.short}.{first[0][3]} -> {second[1].short}.{second[0][3]}{mark}', flush=True)


if __name__ == '__main__':
    main()
