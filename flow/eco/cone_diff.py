#!/usr/bin/env python3
"""Compare the fan-in cones of two synthesized netlists and write the ECO patch."""

import argparse
import gzip
import hashlib
import subprocess
import random
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DLL|DHL|DLH|SDL)')
TIE = re.compile(r'^TIE(HI|LO)')


def register_key(name):
    """Name of a register without the synthesis suffix."""
    return name.split('$_', 1)[0]


def read_dump(path):
    ports = {}
    cells = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip('\n')
            if not line:
                continue
            fields = tcl_list(line)
            if fields[0] == 'B':
                ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == 'I':
                current = {'master': fields[2], 'type': fields[3], 'pins': {}}
                cells[fields[1]] = current
            elif fields[0] == 'P' and current is not None:
                current['pins'][fields[1]] = (fields[2], fields[3])
            else:
                sys.exit(f'{path}:{number}: unparsed line: {line}')
    return ports, cells


def tcl_list(line):
    """Split a Tcl list of words and braced words."""
    words = []
    index = 0
    while index < len(line):
        if line[index] == ' ':
            index += 1
        elif line[index] == '{':
            end = line.index('}', index)
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = line.find(' ', index)
            end = len(line) if end < 0 else end
            words.append(line[index:end].replace('\\', ''))
            index = end
    return words


class Netlist:
    def __init__(self, path):
        self.ports, self.cells = read_dump(path)
        self.driver = {}
        self.loads = {}
        for name, (direction, net) in self.ports.items():
            if direction == 'INPUT' and net:
                self.driver[net] = ('port', name)
            elif net:
                self.loads.setdefault(net, []).append(('port', name))
        for name, cell in self.cells.items():
            for pin, (direction, net) in cell['pins'].items():
                if direction == 'OUTPUT':
                    if net in self.driver:
                        sys.exit(f'{path}: net {net} has two drivers')
                    self.driver[net] = ('cell', name, pin)
                else:
                    self.loads.setdefault(net, []).append(('cell', name, pin))
        self.keys = {}
        for name, cell in self.cells.items():
            if self.is_leaf(name):
                key = register_key(name)
                if key in self.keys:
                    sys.exit(f'{path}: two registers or macros named {key}')
                self.keys[key] = name
        self.memo = {}
        self.hashes = {}

    def is_leaf(self, name):
        cell = self.cells[name]
        return bool(SEQUENTIAL.match(cell['master'])) or cell['type'].startswith('BLOCK')

    def source(self, net):
        """Describe what drives a net, as a leaf or as a gate."""
        driver = self.driver.get(net)
        if driver is None:
            return ('open', net)
        if driver[0] == 'port':
            return ('port', driver[1])
        name, pin = driver[1], driver[2]
        master = self.cells[name]['master']
        if TIE.match(master):
            return ('const', master[3:5])
        if self.is_leaf(name):
            return ('leaf', register_key(name), pin)
        return ('gate', name, pin)

    def value(self, net, functions, leaves, mask):
        """Value of a net for every pattern at once, from random leaf values."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            source = self.source(current)
            if source[0] == 'const':
                self.memo[current] = mask if source[1] == 'HI' else 0
                continue
            if source[0] != 'gate':
                self.memo[current] = leaves(source)
                continue
            cell = self.cells[source[1]]
            inputs = {pin: net_in for pin, (direction, net_in) in cell['pins'].items() if direction != 'OUTPUT'}
            if not expanded:
                stack.append((current, True))
                stack.extend((net_in, False) for net_in in inputs.values() if net_in not in self.memo)
                continue
            function = functions.get((cell['master'], source[2]))
            if function is None:
                sys.exit(f'no function for {cell["master"]}/{source[2]}')
            values = {pin: self.memo[net_in] for pin, net_in in inputs.items()}
            self.memo[current] = eval(function, {}, values) & mask
        return self.memo[net]

    def signature(self, net):
        """Hash of the whole cone behind a net, down to registers, macros, ports and constants."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.hashes:
                continue
            source = self.source(current)
            if source[0] != 'gate':
                self.hashes[current] = hashlib.sha1(repr(source).encode()).hexdigest()
                continue
            cell = self.cells[source[1]]
            inputs = sorted((pin, net_in) for pin, (direction, net_in) in cell['pins'].items() if direction != 'OUTPUT')
            if not expanded:
                stack.append((current, True))
                stack.extend((net_in, False) for _, net_in in inputs if net_in not in self.hashes)
                continue
            text = repr((cell['master'], source[2], [(pin, self.hashes[net_in]) for pin, net_in in inputs]))
            self.hashes[current] = hashlib.sha1(text.encode()).hexdigest()
        return self.hashes[net]

    def smt(self, net, prefix, functions, lines, defined):
        """Define a net and its cone as SMT-LIB Booleans, with leaves shared by name."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            name = f'{prefix}{current}'
            if name in defined:
                continue
            source = self.source(current)
            if source[0] != 'gate':
                defined[name] = leaf_term(source, lines, defined)
                continue
            cell = self.cells[source[1]]
            inputs = {pin: net_in for pin, (direction, net_in) in cell['pins'].items() if direction != 'OUTPUT'}
            if not expanded:
                stack.append((current, True))
                stack.extend((net_in, False) for net_in in inputs.values() if f'{prefix}{net_in}' not in defined)
                continue
            text = functions.get((cell['master'], source[2]))
            if text is None:
                sys.exit(f'no function for {cell["master"]}/{source[2]}')
            term = smt_expression(text, {pin: defined[f'{prefix}{net_in}'] for pin, net_in in inputs.items()})
            symbol = f'n{len(defined)}'
            lines.append(f'(define-fun {symbol} () Bool {term})')
            defined[name] = symbol
        return defined[f'{prefix}{net}']

    def sinks(self):
        """Every input pin of a register or macro, and every output port, with the net it reads."""
        result = {}
        for key, name in self.keys.items():
            for pin, (direction, net) in self.cells[name]['pins'].items():
                if direction != 'OUTPUT':
                    result[(key, pin)] = net
        for name, (direction, net) in self.ports.items():
            if direction == 'OUTPUT' and net:
                result[('port', name)] = net
        return result


def leaf_term(source, lines, defined):
    """One shared SMT-LIB constant for each register output, macro pin, port or constant."""
    if source[0] == 'const':
        return 'true' if source[1] == 'HI' else 'false'
    key = ('leaf',) + tuple(source)
    if key not in defined:
        symbol = f'l{len(defined)}'
        lines.append(f'(declare-const {symbol} Bool)')
        defined[key] = symbol
    return defined[key]


def smt_expression(text, values):
    """Turn a Liberty function into an SMT-LIB term."""
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!*+^()&|~]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token in ('!', '~'):
            return f'(not {primary()})'
        if token == '(':
            term = disjunction()
            if take() != ')':
                sys.exit(f'unbalanced function {text}')
            return term
        if token == '0':
            return 'false'
        if token == '1':
            return 'true'
        if token not in values:
            sys.exit(f'function {text} names an unknown pin {token}')
        return values[token]

    def conjunction():
        terms = [primary()]
        while peek() in ('*', '&', '^'):
            operator = take()
            term = primary()
            terms = [f'(xor {terms[-1] if len(terms) == 1 else "(and " + " ".join(terms) + ")"} {term})'] if operator == '^' else terms + [term]
        return terms[0] if len(terms) == 1 else f'(and {" ".join(terms)})'

    def disjunction():
        terms = [conjunction()]
        while peek() in ('+', '|'):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f'(or {" ".join(terms)})'

    term = disjunction()
    if position != len(tokens):
        sys.exit(f'unparsed function {text}')
    return term


def tcl(value):
    """Write a value as a Tcl word: dicts and lists as braced lists, strings braced."""
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl(key)} {tcl(item)}' for key, item in sorted(value.items())) + '}'
    if isinstance(value, (list, tuple)):
        return '{' + ' '.join(tcl(item) for item in value) + '}'
    text = str(value)
    if '{' in text or '}' in text or text.endswith('\\'):
        sys.exit(f'name {text} cannot be written as a Tcl word')
    return '{' + text + '}'


def read_functions(paths):
    """Output functions of every cell, as Python expressions on integers."""
    functions = {}
    texts = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    if not re.fullmatch(r'[\w\s~&|()^]*', text):
                        sys.exit(f'{path}: cell {cell} pin {pin}: unparsed function {match.group(1)}')
                    functions[(cell, pin)] = compile(text, f'{cell}/{pin}', 'eval')
                    texts[(cell, pin)] = match.group(1)
    return functions, texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('released')
    parser.add_argument('patched')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--patterns', type=int, default=1 << 20)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--miter', required=True)
    parser.add_argument('--solver', default='z3')
    parser.add_argument('--timeout', type=int, default=1800)
    options = parser.parse_args()

    released = Netlist(options.released)
    patched = Netlist(options.patched)
    print(f'ECO cones: released {len(released.cells)} cells, patched {len(patched.cells)} cells', flush=True)

    # Compare the cones sink by sink, on random values of the registers, macros and ports
    # A sink that differs on any pattern has changed. One that never differs is
    # taken as unchanged here; the equivalence check of the final netlist against
    # the patched synthesis proves it.
    functions, texts = read_functions(options.liberty)
    mask = (1 << options.patterns) - 1
    generator = random.Random(options.seed)
    leaf_values = {}

    def leaves(source):
        if source not in leaf_values:
            leaf_values[source] = generator.getrandbits(options.patterns)
        return leaf_values[source]

    old_sinks = released.sinks()
    new_sinks = patched.sinks()
    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink not in old_sinks:
            changed.append(sink)
            continue
        if patched.value(net, functions, leaves, mask) != released.value(old_sinks[sink], functions, leaves, mask):
            changed.append(sink)
    print(f'ECO cones: {len(new_sinks)} sinks compared on {options.patterns} random patterns, {len(changed)} differ', flush=True)

    # Prove the sinks that no pattern told apart
    # A cone with the same structure is the same function. Every other one is
    # handed to an SMT solver as a miter, and a sink is taken as unchanged only
    # on an unsat answer.
    candidates = [sink for sink, net in sorted(new_sinks.items())
                  if sink not in changed and released.signature(old_sinks[sink]) != patched.signature(net)]
    lines = ['(set-option :produce-models false)']
    defined = {}
    checks = []
    for sink in candidates:
        old_term = released.smt(old_sinks[sink], 'r:', texts, lines, defined)
        new_term = patched.smt(new_sinks[sink], 'p:', texts, lines, defined)
        checks.append(f'(push 1)\n(assert (xor {old_term} {new_term}))\n(check-sat)\n(pop 1)')
    with open(options.miter, 'w') as stream:
        stream.write('\n'.join(lines + checks) + '\n')
    result = subprocess.run([options.solver, '-smt2', f'-T:{options.timeout}', options.miter], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(candidates) or any(answer not in ('sat', 'unsat') for answer in answers):
        sys.exit(f'the solver left {len(candidates)} proofs undecided (exit {result.returncode}): {result.stdout[-300:]} {result.stderr[-300:]}')
    proved_changed = [sink for sink, answer in zip(candidates, answers) if answer == 'sat']
    changed = sorted(changed + proved_changed)
    print(f'ECO cones: {len(candidates)} restructured sinks proved, {len(proved_changed)} of them changed', flush=True)
    removed = sorted(key for key in released.keys if key not in patched.keys)
    added = sorted(key for key in patched.keys if key not in released.keys)
    for key in added:
        master = patched.cells[patched.keys[key]]['master']
        if not master.startswith('DFFHQN'):
            sys.exit(f'new register {key} is a {master}, which the ECO cannot add')
    if removed:
        sys.exit(f'registers removed by the patch: {removed}')

    # Collect the patched netlist's gates behind every changed sink
    gates = {}
    nets = {}
    stack = [patched_net for sink, patched_net in ((s, new_sinks[s]) for s in changed)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = patched.source(net)
        if source[0] == 'open':
            sys.exit(f'net {net} of a changed cone has no driver')
        if source[0] != 'gate':
            nets[net] = list(source)
            continue
        name = source[1]
        nets[net] = ['gate', name, source[2]]
        if name in gates:
            continue
        cell = patched.cells[name]
        gates[name] = {'master': cell['master'], 'pins': {pin: net_in for pin, (direction, net_in) in cell['pins'].items()}}
        stack.extend(net_in for pin, (direction, net_in) in cell['pins'].items() if direction != 'OUTPUT')

    # Name the clock port of every flop that synthesis clocked from a port
    clock_of = {}
    for key, name in patched.keys.items():
        cell = patched.cells[name]
        if 'CLK' in cell['pins'] and not cell['type'].startswith('BLOCK'):
            source = patched.source(cell['pins']['CLK'][1])
            if source[0] == 'port':
                clock_of[key] = source[1]

    # Describe the new registers with their pins
    registers = {}
    for key in added:
        name = patched.keys[key]
        cell = patched.cells[name]
        if key not in clock_of:
            sys.exit(f'new register {key} is not clocked from a port')
        registers[name] = {'key': key, 'master': cell['master'], 'clock_port': clock_of[key],
                           'pins': {pin: net for pin, (direction, net) in cell['pins'].items()}}

    patch = {
        'changed': [[sink[0], sink[1], new_sinks[sink]] for sink in changed],
        'added_registers': registers,
        'gates': gates,
        'nets': nets,
        'clock_of': clock_of,
    }
    with open(options.patch, 'w') as stream:
        stream.write('# ECO patch, written by flow/eco/cone_diff.py\n')
        for key, value in sorted(patch.items()):
            stream.write(f'dict set patch {key} {tcl(value)}\n')

    # Report
    with open(options.report, 'w') as stream:
        stream.write(f'released_cells {len(released.cells)}\npatched_cells {len(patched.cells)}\n')
        stream.write(f'changed_sinks {len(changed)}\nadded_registers {len(added)}\npatch_gates {len(gates)}\n')
        for sink in changed:
            kind = 'new' if sink[0] in added else 'changed'
            stream.write(f'sink {kind} {sink[0]}/{sink[1]}\n')
    print(f'ECO cones: {len(changed)} sinks changed, {len(added)} registers added, {len(gates)} gates in their cones', flush=True)


if __name__ == '__main__':
    main()
