#!/usr/bin/env python3
"""Registers behind clock gates and on the ungated clock, by unit, with their flip-flop power."""

import argparse
import collections
import gzip
import os
import re
import sys
import tempfile

FLOP = re.compile(r'(SDF|DFF|ASYNC|DHL|DLL)')
GATE = re.compile(r'ICG')
TIE = re.compile(r'TIE(HI|LO)')
PASS = re.compile(r'(BUF|INV|CKINV|HB)')
OUTPUT_PINS = ('Y', 'GCLK', 'Q', 'QN', 'L', 'H', 'CON', 'SN')
CLOCK_PORTS = ('clk', 'cfg_clk')
GROUP_BITS = 8
QUIET = 0.1
RARE = 0.01

TOKEN = re.compile(r"""
    (?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<string>"[^"]*")
  | (?P<other>\S)
""", re.X | re.S)


class ReportError(Exception):
    pass


# Netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Tokens:
    """Tokens of a netlist read one at a time, since a full list of them would not fit in memory."""

    def __init__(self, text, path):
        self.path = path
        self.source = TOKEN.finditer(text)
        self.ahead = collections.deque()
        self.count = 0

    def fill(self, size):
        while len(self.ahead) < size:
            match = next(self.source, None)
            if match is None:
                self.ahead.append((None, None))
                continue
            kind = match.lastgroup
            if kind == 'skip':
                continue
            value = match.group()
            if kind == 'escaped':
                value = value[1:]
                kind = 'name'
            self.ahead.append((kind, value))

    def peek(self, offset=0):
        self.fill(offset + 1)
        return self.ahead[offset]

    def take(self, expected=None):
        kind, value = self.peek()
        if value is None:
            raise ReportError(f'{self.path}: unexpected end of file')
        if expected is not None and value != expected:
            raise ReportError(f'{self.path}: expected "{expected}" and found "{value}" (token {self.count})')
        self.ahead.popleft()
        self.count += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != 'name':
            raise ReportError(f'{self.path}: expected a name and found "{value}" (token {self.count})')
        return value


def parse_range(tokens):
    tokens.take('[')
    msb = int(tokens.take()[1])
    tokens.take(':')
    lsb = int(tokens.take()[1])
    tokens.take(']')
    return msb, lsb


def bits_of_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_width(text):
    size = text.split("'")[0]
    return int(size) if size else 32


def parse_expression(tokens, module):
    """Bits of a connection, most significant first: net names, or None for a constant bit."""
    kind, value = tokens.peek()
    if value == '{':
        tokens.take('{')
        bits = []
        while True:
            if tokens.peek()[0] == 'number' and tokens.peek(1)[1] == '{':
                count = int(tokens.take()[1])
                inner = parse_expression(tokens, module)
                tokens.take('}')
                bits.extend(inner * count)
            else:
                bits.extend(parse_expression(tokens, module))
            if tokens.peek()[1] == ',':
                tokens.take(',')
                continue
            tokens.take('}')
            return bits
    if kind == 'number':
        tokens.take()
        return [None] * (constant_width(value) if "'" in value else 32)
    if kind != 'name':
        raise ReportError(f'{tokens.path}: cannot read connection at "{value}" in module {module.name}')
    name = tokens.name()
    if tokens.peek()[1] == '[':
        tokens.take('[')
        high = int(tokens.take()[1])
        if tokens.peek()[1] == ':':
            tokens.take(':')
            low = int(tokens.take()[1])
            tokens.take(']')
            return [f'{name}[{bit}]' for bit in bits_of_range(high, low)]
        tokens.take(']')
        return [f'{name}[{high}]']
    if name in module.ranges:
        return [f'{name}[{bit}]' for bit in bits_of_range(*module.ranges[name])]
    return [name]


def parse_instance(tokens, module, cell):
    if tokens.peek()[1] == '#':
        tokens.take('#')
        tokens.take('(')
        depth = 1
        while depth:
            value = tokens.take()[1]
            depth += {'(': 1, ')': -1}.get(value, 0)
    while True:
        name = tokens.name()
        tokens.take('(')
        pins = {}
        while tokens.peek()[1] != ')':
            if tokens.peek()[1] != '.':
                raise ReportError(f'{tokens.path}: {name} connects its pins by position, which is not read')
            tokens.take('.')
            pin = tokens.name()
            tokens.take('(')
            pins[pin] = [] if tokens.peek()[1] == ')' else parse_expression(tokens, module)
            tokens.take(')')
            if tokens.peek()[1] != ')':
                tokens.take(',')
        tokens.take(')')
        module.instances.append((cell, name, pins))
        if tokens.peek()[1] != ',':
            break
        tokens.take(',')
    tokens.take(';')


def parse_module(tokens):
    module = Module(tokens.name())
    if tokens.peek()[1] == '#':
        raise ReportError(f'{tokens.path}: module {module.name} has parameters, which a gate-level netlist should not')
    if tokens.peek()[1] == '(':
        tokens.take('(')
        while tokens.peek()[1] != ')':
            kind, value = tokens.take()
            if kind == 'name' and value not in ('input', 'output', 'inout', 'wire'):
                module.ports.append(value)
        tokens.take(')')
    tokens.take(';')

    while True:
        kind, value = tokens.peek()
        if value is None:
            raise ReportError(f'{tokens.path}: module {module.name} has no endmodule')
        if value == 'endmodule':
            tokens.take()
            return module
        if value in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
            tokens.take()
            span = parse_range(tokens) if tokens.peek()[1] == '[' else None
            while True:
                name = tokens.name()
                if span:
                    module.ranges[name] = span
                if tokens.peek()[1] != ',':
                    break
                tokens.take(',')
            tokens.take(';')
        elif value == 'assign':
            tokens.take()
            left = parse_expression(tokens, module)
            tokens.take('=')
            right = parse_expression(tokens, module)
            tokens.take(';')
            if len(left) != len(right):
                raise ReportError(f'{tokens.path}: assign of unequal widths in module {module.name}')
            module.aliases.extend(zip(left, right))
        elif kind == 'name':
            tokens.take()
            parse_instance(tokens, module, value)
        else:
            raise ReportError(f'{tokens.path}: cannot read "{value}" in module {module.name}')


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f'cannot read the netlist: {error}')
    tokens = Tokens(text, path)
    modules = {}
    while tokens.peek()[1] is not None:
        tokens.take('module')
        module = parse_module(tokens)
        modules[module.name] = module
    if not modules:
        raise ReportError(f'{path}: no module')
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ReportError(f'{path}: {len(tops)} top modules ({", ".join(tops[:4])})')
    return modules, tops[0]


class Design:
    """The netlist flattened to leaf cells, with the driver of every net."""

    def __init__(self, modules, top):
        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.flatten(modules, modules[top], '', {})
        for name, (cell, pins) in self.cells.items():
            for pin in OUTPUT_PINS:
                if pin in pins and pins[pin] is not None:
                    self.driver[pins[pin]] = name

    def flatten(self, modules, module, prefix, port_nets):
        def net(bit):
            if bit is None:
                return None
            if bit in port_nets:
                return port_nets[bit]
            return prefix + bit

        for left, right in module.aliases:
            if left is not None:
                self.alias[net(left)] = net(right)
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                child_nets = {}
                for pin, bits in pins.items():
                    if pin in child.ranges:
                        child_bits = [f'{pin}[{bit}]' for bit in bits_of_range(*child.ranges[pin])]
                    else:
                        child_bits = [pin]
                    if bits and len(bits) != len(child_bits):
                        raise ReportError(f'{prefix}{name}: pin {pin} of {cell} takes {len(child_bits)} bits '
                                          f'and is given {len(bits)}')
                    for child_bit, bit in zip(child_bits, bits):
                        child_nets[child_bit] = net(bit)
                self.flatten(modules, child, prefix + name + '.', child_nets)
            else:
                leaf = {pin: net(bits[0]) for pin, bits in pins.items() if len(bits) == 1}
                self.cells[prefix + name] = (cell, leaf)


# Clock tracing

class Clock:
    """Where a register's clock comes from: a gate, a clock port, a clock mux or a tie cell."""

    def __init__(self, kind, name, ports=(), root=None):
        self.kind = kind
        self.name = name
        self.ports = tuple(ports)
        self.root = root or self


class Tracer:
    def __init__(self, design, clock_ports):
        self.design = design
        self.clock_ports = set(clock_ports)
        self.known = {}

    def trace(self, net, depth=0):
        if net not in self.known:
            try:
                self.known[net] = self.find(net, depth)
            except ReportError as error:
                self.known[net] = error
        if isinstance(self.known[net], ReportError):
            raise self.known[net]
        return self.known[net]

    def find(self, net, depth):
        if depth > 64:
            raise ReportError(f'clock path through {net} is longer than 64 cells')
        if net is None:
            raise ReportError('a clock pin is tied to a constant')
        if net in self.clock_ports:
            return Clock('port', net, [net])
        if net in self.design.alias:
            return self.trace(self.design.alias[net], depth + 1)
        name = self.design.driver.get(net)
        if name is None:
            raise ReportError(f'net {net} has no driver and is no clock port')
        cell, pins = self.design.cells[name]
        if GATE.match(cell):
            source = self.trace(pins.get('CLK'), depth + 1)
            return Clock('gate', name, source.ports, source.root)
        if TIE.match(cell):
            return Clock('tied', name)
        inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
        if PASS.match(cell) and len(inputs) == 1:
            return self.trace(pins[inputs[0]], depth + 1)

        # Any other cell on a clock path is taken as a clock mux. Its inputs that lead to a clock are
        # followed, and its select inputs, which lead nowhere, are dropped.
        sources = []
        for pin in inputs:
            try:
                sources.append(self.trace(pins[pin], depth + 1))
            except ReportError:
                continue
        sources = [source for source in sources if source.kind in ('port', 'gate', 'mux')]
        if not sources:
            raise ReportError(f'{name} ({cell}) drives a clock and none of its inputs leads to a clock port')
        ports = sorted({port for source in sources for port in source.ports})
        if all(source.kind == 'gate' for source in sources):
            return Clock('gate', name, ports, Clock('mux', name, ports))
        return Clock('mux', name, ports)


# Activity and power

def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'\s*set\s+"::\w+::activity\((.*)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}')
    try:
        lines = open_text(path)
    except OSError as error:
        raise ReportError(f'cannot read the activity file: {error}')
    for line in lines:
        match = pattern.match(line)
        if match:
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ReportError(f'{path}: no activity line')
    return activity


def read_power(path):
    power = {}
    try:
        lines = open_text(path)
    except OSError as error:
        raise ReportError(f'cannot read the power file: {error}')
    header = next(lines, '').rstrip('\n').split('\t')
    if 'instance' not in header or 'total_w' not in header:
        raise ReportError(f'{path}: no instance and total_w columns in the first line')
    name_column = header.index('instance')
    total_column = header.index('total_w')
    for line in lines:
        fields = line.rstrip('\n').split('\t')
        if len(fields) > total_column:
            # The power file separates a leaf from its module instance with a slash.
            power[fields[name_column].replace('/', '.')] = float(fields[total_column])
    if not power:
        raise ReportError(f'{path}: no instance')
    return power


def read_reasons(path):
    reasons = []
    if path is None:
        return reasons
    try:
        lines = open(path)
    except OSError as error:
        raise ReportError(f'cannot read the reasons file: {error}')
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith('#'):
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 2 or not fields[0] or not fields[1].strip():
            raise ReportError(f'{path}:{number}: expected a pattern, a tab and a reason')
        # Only * and ? are wildcards, since register names hold square brackets.
        pattern = re.escape(fields[0]).replace(r'\*', '.*').replace(r'\?', '.')
        reasons.append((fields[0], re.compile(pattern + '$'), fields[1].strip()))
    return reasons


# Registers

def group_name(register):
    return re.sub(r'\[\d+\]$', '', re.sub(r'\$_\w*$', '', register))


def unit_name(register):
    if '.' not in register:
        return '(top)'
    return re.sub(r'\[\d+\]', '', register.split('.', 1)[0])


class Register:
    def __init__(self, name, clock):
        self.name = name
        self.clock = clock
        self.gated = clock.kind == 'gate'
        self.changes = None
        self.inputs = None
        self.power = None
        self.earlier_share = None


def collect_registers(design, clock_ports):
    tracer = Tracer(design, clock_ports)
    registers = []
    tied = []
    for name, (cell, pins) in sorted(design.cells.items()):
        if 'CLK' not in pins or GATE.match(cell):
            continue
        if not FLOP.match(cell):
            raise ReportError(f'{name} is a {cell} with a CLK pin, of no known register kind')
        try:
            clock = tracer.trace(pins['CLK'])
        except ReportError as error:
            raise ReportError(f'cannot trace the clock of {name}: {error}')
        if clock.kind == 'tied':
            tied.append(name)
        else:
            registers.append(Register(name, clock))
    if not registers:
        raise ReportError('no clocked flip-flop in the netlist')
    return registers, tied


def cycle_rate(activity, clock):
    """Cycles per second of a register's own clock, from the activity of its port or mux."""
    clock = clock.root
    if clock.kind == 'mux':
        for pin in ('Y', 'Z'):
            if f'{clock.name}.{pin}' in activity:
                return activity[f'{clock.name}.{pin}'][0] / 2
    rates = [activity[port][0] / 2 for port in clock.ports if port in activity]
    if not rates:
        raise ReportError(f'the activity file has no line for clock {", ".join(clock.ports) or clock.name}')
    return max(rates)


def annotate(registers, activity, power):
    with_activity = 0
    for register in registers:
        rate = cycle_rate(activity, register.clock)
        toggles = activity.get(register.name + '.QN', activity.get(register.name + '.Q'))
        if toggles is not None:
            register.changes = toggles[0] / rate
            with_activity += 1
        clock_pin = activity.get(register.name + '.CLK')
        if clock_pin is not None:
            register.earlier_share = clock_pin[0] / (2 * rate)
        data = activity.get(register.name + '.D')
        if data is not None:
            register.inputs = data[0] / rate
        register.power = power.get(register.name)
    if not with_activity:
        raise ReportError('the activity file has no output pin of any flip-flop of the netlist')
    return with_activity


# Projection

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise ReportError('the model cannot be fitted: its terms are not independent on the earlier run')
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [left - factor * right for left, right in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def terms(register, share):
    return (share, register.changes or 0.0, register.inputs or 0.0)


def fit_model(registers):
    """Least squares of flip-flop power on open share, output changes and input toggles, no constant."""
    matrix = [[0.0] * 3 for _ in range(3)]
    vector = [0.0] * 3
    used = [register for register in registers
            if None not in (register.power, register.changes, register.inputs, register.earlier_share)]
    if len(used) < 3:
        raise ReportError('too few registers with power and activity in the earlier run to fit the model')
    for register in used:
        values = terms(register, min(register.earlier_share, 1.0))
        for i in range(3):
            vector[i] += values[i] * register.power
            for j in range(3):
                matrix[i][j] += values[i] * values[j]
    model = solve(matrix, vector)

    check = {}
    for label, members in (('gated', [r for r in used if r.earlier_share < 0.999]),
                           ('ungated', [r for r in used if r.earlier_share >= 0.999])):
        modelled = sum(sum(c * v for c, v in zip(model, terms(r, min(r.earlier_share, 1.0)))) for r in members)
        check[label] = (len(members), modelled, sum(r.power for r in members))
    return model, check


def project(registers, activity):
    model, check = fit_model(registers)

    def modelled(register, share):
        return sum(c * v for c, v in zip(model, terms(register, share)))

    lower = {}
    for register in registers:
        if register.gated and register.changes is not None:
            gate = register.clock.name
            lower[gate] = max(lower.get(gate, 0.0), register.changes)
    enabled = {}
    for gate in {register.clock.name for register in registers if register.gated}:
        enable = activity.get(gate + '.ENA')
        if enable is not None:
            enabled[gate] = max(enable[1], lower.get(gate, 0.0))

    figures = {'lower': 0.0, 'enable': 0.0}
    counts = collections.Counter()
    for register in registers:
        if register.changes is None:
            counts['not in the earlier activity'] += 1
        if not register.gated:
            if register.power is not None and register.earlier_share is not None and register.earlier_share >= 0.999:
                counts['ungated, at the earlier power'] += 1
            else:
                register.power = modelled(register, 1.0)
                counts['ungated, modelled'] += 1
            figures['lower'] += register.power
            figures['enable'] += register.power
            continue
        gate = register.clock.name
        register.power = modelled(register, lower.get(gate, 0.0))
        figures['lower'] += register.power
        if gate in enabled:
            figures['enable'] += modelled(register, enabled[gate])
            counts['gated, enable in the activity'] += 1
        else:
            figures['enable'] += register.power
            counts['gated, enable not in the activity'] += 1
    return model, check, figures, counts, len(enabled)


# Report

def summarize(registers, reasons, quiet):
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    groups = collections.defaultdict(list)
    for register in registers:
        row = units[unit_name(register.name)]
        power = register.power or 0.0
        if register.gated:
            row[0] += 1
            row[2] += power
        else:
            row[1] += 1
            row[3] += power
            groups[group_name(register.name)].append(register)

    listed = []
    used_reasons = set()
    for name, members in groups.items():
        if len(members) < GROUP_BITS:
            continue
        changes = [member.changes for member in members if member.changes is not None]
        busiest = max(changes) if changes else None
        mean = sum(changes) / len(changes) if changes else None
        power = sum(member.power or 0.0 for member in members)
        reason = None
        for pattern, regex, text in reasons:
            if regex.match(name):
                reason = text
                used_reasons.add(pattern)
                break
        flagged = reason is None and (busiest is None or busiest < quiet)
        listed.append((name, len(members), busiest, mean, power, reason, flagged))
    listed.sort(key=lambda item: -item[4])
    unused = [pattern for pattern, _, _ in reasons if pattern not in used_reasons]
    return units, groups, listed, unused


def rate_text(value):
    return '-' if value is None else f'{value:.4f}'


def write_report(args, design_name, registers, tied, gates, with_activity, projection, reasons):
    lines = []
    say = lines.append
    say(f'Clock gating report of {design_name}')
    say(f'netlist   {args.netlist}')
    earlier = ' (earlier run)' if projection else ''
    say(f'activity  {args.activity}{earlier}')
    say(f'power     {args.power}{earlier}')
    if args.reasons:
        say(f'reasons   {args.reasons}')
    say('')
    say(f'registers {len(registers)}, behind {gates[0]} clock gates {sum(r.gated for r in registers)}, '
        f'on the ungated clock {sum(not r.gated for r in registers)}')
    sources = collections.Counter((r.clock.kind, r.clock.name) for r in registers if not r.gated)
    for (kind, name), count in sorted(sources.items()):
        say(f'  on {"port" if kind == "port" else "clock mux"} {name}: {count}')
    if gates[1] > gates[0]:
        say(f'clock gates with no register behind them (macro gates): {gates[1] - gates[0]}')
    say(f'registers with activity {with_activity}, with power {sum(r.power is not None for r in registers)}'
        if not projection else f'registers found in the earlier activity {with_activity}')
    if tied:
        say(f'flip-flops with a tied clock (spares), left out: {len(tied)}')
    say('')

    if projection:
        model, check, figures, counts, enable_gates = projection
        say('Projection from the earlier run, by register name')
        say(f'model: {model[0] * 1e6:.4f} uW x open share + {model[1] * 1e6:.4f} uW x output changes per cycle '
            f'+ {model[2] * 1e6:.4f} uW x input toggles per cycle')
        for label in ('gated', 'ungated'):
            count, modelled, measured = check[label]
            say(f'  on the earlier run, {count} {label} registers: {modelled * 1e3:.3f} mW modelled, '
                f'{measured * 1e3:.3f} mW measured')
        for key in sorted(counts):
            say(f'  {key}: {counts[key]}')
        say('')

    units, groups, listed, unused = summarize(registers, reasons, args.quiet)
    say(f'{"unit":<24} {"gated":>7} {"ungated":>8} {"mW gated":>9} {"mW ungated":>11}')
    totals = [0, 0, 0.0, 0.0]
    for unit in sorted(units):
        row = units[unit]
        totals = [total + value for total, value in zip(totals, row)]
        say(f'{unit:<24} {row[0]:>7} {row[1]:>8} {row[2] * 1e3:>9.3f} {row[3] * 1e3:>11.3f}')
    say(f'{"total":<24} {totals[0]:>7} {totals[1]:>8} {totals[2] * 1e3:>9.3f} {totals[3] * 1e3:>11.3f}')
    say('')

    say(f'{"ungated registers changing in fewer than":<44} {"all":>14} {"in groups under " + str(GROUP_BITS):>18}')
    for limit in (args.quiet, RARE):
        quiet = [r for r in registers if not r.gated and r.changes is not None and r.changes < limit]
        small = [r for r in quiet if len(groups[group_name(r.name)]) < GROUP_BITS]
        cells = [f'{len(part)} ({sum(r.power or 0.0 for r in part) * 1e3:.3f} mW)' for part in (quiet, small)]
        say(f'{f"  {limit:g} of the cycles of their clock":<44} {cells[0]:>14} {cells[1]:>18}')
    say('')

    if projection:
        say(f'projected flip-flop power {figures["lower"] * 1e3:.3f} mW')
        say('  A register on the ungated clock keeps its power of the earlier run if it was ungated there and')
        say('  takes the model at an open share of one otherwise. A register behind a gate takes the model with')
        say('  its gate open in the share of cycles in which the busiest of the gate\'s registers changes. That')
        say('  share is a lower bound of the open share, so this figure is a lower bound too. Input toggles are')
        say('  those of the earlier run, where a register now gated may have had a hold path in front of D.')
        say(f'projected flip-flop power {figures["enable"] * 1e3:.3f} mW with the {enable_gates} gates whose '
            f'enable is in the activity open as often as the enable is high')
        say('  Clock gates, the clock tree and the macros are not included in either figure.')
    else:
        say(f'flip-flop power {(totals[2] + totals[3]) * 1e3:.3f} mW, as measured '
            f'(clock gates and the clock tree not included)')
    say('')

    say(f'Ungated groups of {GROUP_BITS} bits or more (changes per cycle: busiest bit, mean of the bits)')
    say(f'{"group":<52} {"bits":>5} {"busiest":>8} {"mean":>8} {"mW":>7}  reason')
    flagged = 0
    for name, bits, busiest, mean, power, reason, flag in listed:
        if flag:
            flagged += 1
            note = 'FLAG'
        else:
            note = reason or '-'
        say(f'{name:<52} {bits:>5} {rate_text(busiest):>8} {rate_text(mean):>8} {power * 1e3:>7.3f}  {note}')
    say('')
    for pattern in unused:
        say(f'reason matching no ungated group of {GROUP_BITS} bits or more: {pattern}')
    say(f'{flagged} quiet ungated groups without a reason '
        f'(busiest bit changing in fewer than {args.quiet:g} of the cycles)')
    return lines, flagged


def run(args):
    modules, top = read_netlist(args.netlist)
    design = Design(modules, top)
    registers, tied = collect_registers(design, args.clock)
    gates = (len({register.clock.name for register in registers if register.gated}),
             sum(1 for cell, _ in design.cells.values() if GATE.match(cell)))
    activity = read_activity(args.activity)
    power = read_power(args.power)
    reasons = read_reasons(args.reasons)
    with_activity = annotate(registers, activity, power)
    if not args.projected and not any(register.power is not None for register in registers):
        raise ReportError('the power file has no flip-flop of the netlist')
    projection = project(registers, activity) if args.projected else None
    lines, flagged = write_report(args, top, registers, tied, gates, with_activity, projection, reasons)
    text = '\n'.join(lines) + '\n'
    if args.out:
        with open(args.out, 'w') as out:
            out.write(text)
    return text, flagged, registers


# Self-test

SELFTEST_NETLIST = r"""
module top (clk, cfg_clk, test_mode, scan_en, enable, d);
 input clk;
 input cfg_clk;
 input test_mode;
 input scan_en;
 input enable;
 input [7:0] d;
 wire clock_leaf;
 wire gated_clock;
 wire gated_leaf;
 wire port_clock;
 BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock_leaf));
 ICGx2_ASAP7_75t_L \u_unit.u_gate.u_cell  (.CLK(clock_leaf), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
 INVx2_ASAP7_75t_R gate_inverter (.A(gated_clock), .Y(gated_inverted));
 INVx2_ASAP7_75t_R gate_reinverter (.A(gated_inverted), .Y(gated_leaf));
 SDFHx1_ASAP7_75t_R \u_unit.held[0]$_DFFE_PP_  (.CLK(gated_leaf), .D(d[0]), .SE(scan_en), .SI(d[1]), .QN());
 SDFHx1_ASAP7_75t_R \u_unit.held[1]$_DFFE_PP_  (.CLK(gated_leaf), .D(d[1]), .SE(scan_en), .SI(d[2]), .QN());
 AO22x2_ASAP7_75t_SL \u_mux.u_mux  (.A1(cfg_clk), .A2(test_n), .B1(clock_leaf), .B2(test_mode), .Y(port_clock));
 INVx1_ASAP7_75t_R test_inverter (.A(test_mode), .Y(test_n));
 sync_cell \u_port.u_sync  (.clk(port_clock), .d(enable), .q());
 SDFHx1_ASAP7_75t_R \g_lane[0].u_lane.count[0]$_DFF_P_  (.CLK(clock_leaf), .D(d[0]), .SE(scan_en), .SI(d[0]), .QN());
 SDFHx1_ASAP7_75t_R \g_lane[1].u_lane.count[0]$_DFF_P_  (.CLK(clock_leaf), .D(d[1]), .SE(scan_en), .SI(d[1]), .QN());
 TIELOx1_ASAP7_75t_R spare_tie (.L(spare_clock));
 SDFHx1_ASAP7_75t_R spare_flop (.CLK(spare_clock), .D(spare_clock), .SE(spare_clock), .SI(spare_clock));
{quiet}
{busy}
endmodule

module sync_cell (clk, d, q);
 input clk;
 input d;
 output q;
 DFFHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(d), .QN(q));
endmodule
"""


SELFTEST_MODEL = (1.2e-6, 1.7e-6, 0.5e-6)


def selftest_files(folder, reason_lines, untraced=False, no_flops=False):
    quiet = '\n'.join(f' SDFHx1_ASAP7_75t_R \\u_unit.status[{bit}]$_DFF_P_  (.CLK(clock_leaf), .D(d[{bit}]), '
                      f'.SE(scan_en), .SI(d[{bit}]), .QN());' for bit in range(8))
    busy = '\n'.join(f' SDFHx1_ASAP7_75t_R \\u_unit.word[{bit}]$_DFF_P_  (.CLK(clock_leaf), .D(d[{bit}]), '
                     f'.SE(scan_en), .SI(d[{bit}]), .QN());' for bit in range(8))
    netlist = SELFTEST_NETLIST.replace('{quiet}', quiet).replace('{busy}', busy)
    if untraced:
        netlist = netlist.replace('.CLK(clock_leaf), .D(d[3])', '.CLK(d[7]), .D(d[3])', 1)
    if no_flops:
        netlist = re.sub(r'^ (SDF|DFF).*\n', '', netlist, flags=re.M)

    # clock pin, output and input toggles per second, and the clock's cycles per second
    flops = {'u_unit.held[0]$_DFFE_PP_': (2e7, 4e6, 5e7, 1e9),
             'u_unit.held[1]$_DFFE_PP_': (2e7, 2e6, 8e7, 1e9),
             'u_port.u_sync.u_stage1': (2e8, 1e5, 1e5, 1e8),
             'g_lane[0].u_lane.count[0]$_DFF_P_': (2e9, 3e8, 3e8, 1e9),
             'g_lane[1].u_lane.count[0]$_DFF_P_': (2e9, 3e8, 3.5e8, 1e9)}
    for bit in range(8):
        flops[f'u_unit.status[{bit}]$_DFF_P_'] = (2e9, 1e6, 1e6 * (bit + 1), 1e9)
        flops[f'u_unit.word[{bit}]$_DFF_P_'] = (2e9, 4e8, 4e8, 1e9)

    rows = [('clk', 2e9, 0.5), ('cfg_clk', 2e8, 0.5), ('u_mux.u_mux.Y', 2e8, 0.5),
            ('u_unit.u_gate.u_cell.ENA', 1e7, 0.02)]
    power = {}
    for name, (clock, output, data, rate) in flops.items():
        rows.extend([(name + '.CLK', clock, 0.5), (name + '.QN', output, 0.5), (name + '.D', data, 0.5)])
        terms = (clock / (2 * rate), output / rate, data / rate)
        power[name] = sum(part * value for part, value in zip(SELFTEST_MODEL, terms))

    def escape(name):
        return re.sub(r'([\[\]$])', r'\\\1', name)

    paths = {name: os.path.join(folder, name) for name in ('netlist.v', 'activity.tcl', 'power.tsv', 'reasons.tsv')}
    with open(paths['netlist.v'], 'w') as out:
        out.write(netlist)
    with open(paths['activity.tcl'], 'w') as out:
        for name, toggles, probability in rows:
            out.write(f'set "::so::activity({escape(name)})" {{{toggles:g} {probability:g}}}\n')
    with open(paths['power.tsv'], 'w') as out:
        out.write('instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n')
        for name, value in power.items():
            out.write(f'{name.replace("u_port.u_sync.", "u_port.u_sync/")}\tSDFHx1_ASAP7_75t_R\t0\t0\t0\t{value}\n')
    with open(paths['reasons.tsv'], 'w') as out:
        out.write('# selftest\n' + ''.join(line + '\n' for line in reason_lines))
    return paths


def selftest():
    failures = []

    def expect(condition, text):
        print(f'{"ok  " if condition else "FAIL"}  {text}')
        if not condition:
            failures.append(text)

    with tempfile.TemporaryDirectory() as folder:
        paths = selftest_files(folder, ['u_unit.word\tloads in most cycles'])
        args = argparse.Namespace(netlist=paths['netlist.v'], activity=paths['activity.tcl'],
                                  power=paths['power.tsv'], reasons=paths['reasons.tsv'], out=None,
                                  projected=False, quiet=QUIET, clock=list(CLOCK_PORTS))
        text, flagged, registers = run(args)
        gated = sorted(r.name for r in registers if r.gated)
        expect(len(registers) == 21, f'21 registers counted, spare left out ({len(registers)})')
        expect(gated == ['u_unit.held[0]$_DFFE_PP_', 'u_unit.held[1]$_DFFE_PP_'],
               'two registers behind the gate, through two inverters')
        sync = [r for r in registers if r.name == 'u_port.u_sync.u_stage1'][0]
        expect(not sync.gated and sync.clock.kind == 'mux', 'register behind the clock mux on the ungated clock')
        expect(abs(sync.changes - 1e-3) < 1e-9, 'changes per cycle of the mux register taken at its own clock')
        expect('g_lane' in text and re.search(r'^g_lane\s+0\s+2\s', text, re.M) is not None,
               'generate index folded into the unit')
        expect(flagged == 1 and re.search(r'^u_unit\.status .*FLAG$', text, re.M) is not None,
               'quiet 8-bit ungated group without a reason flagged')
        expect(re.search(r'^u_unit\.word .*loads in most cycles$', text, re.M) is not None,
               'busy group listed with its reason')

        paths = selftest_files(folder, ['u_unit.word\tloads in most cycles',
                                        'u_unit.status\tread by the bench in every cycle'])
        args.reasons = paths['reasons.tsv']
        text, flagged, _ = run(args)
        expect(flagged == 0, 'quiet group with a reason not flagged')

        args.projected = True
        text, flagged, registers = run(args)
        model = re.search(r'^model: (\S+) uW x open share \+ (\S+) uW x output changes per cycle \+ (\S+) uW',
                          text, re.M)
        fitted = [float(value) * 1e-6 for value in model.groups()] if model else [0.0] * 3
        expect(all(abs(got - want) < 1e-10 for got, want in zip(fitted, SELFTEST_MODEL)),
               f'model refitted from power made with it ({", ".join(f"{value * 1e6:.4f}" for value in fitted)} uW)')
        held = [r.power for r in registers if r.gated]
        expected = [SELFTEST_MODEL[0] * 0.004 + SELFTEST_MODEL[1] * changes + SELFTEST_MODEL[2] * inputs
                    for changes, inputs in ((0.004, 0.05), (0.002, 0.08))]
        expect(all(abs(got - want) < 1e-12 for got, want in zip(held, expected)),
               'gated registers projected with the gate open as often as its busiest register changes')
        expect(re.search(r'projected flip-flop power \S+ mW with the 1 gates', text) is not None,
               'projection with the enable activity printed')

        args.projected = False
        for label, options in (('untraceable clock', {'untraced': True}), ('no flip-flops', {'no_flops': True})):
            paths = selftest_files(folder, [], **options)
            try:
                run(args)
                expect(False, f'{label} refused')
            except ReportError as error:
                expect(True, f'{label} refused: {error}')

        paths = selftest_files(folder, [])
        with open(paths['activity.tcl'], 'w') as out:
            out.write('set "::so::activity(clk)" {2e+09 0.5}\n')
        try:
            run(args)
            expect(False, 'activity without any flop pin refused')
        except ReportError as error:
            expect(True, f'activity without any flop pin refused: {error}')

        with open(paths['netlist.v'], 'w') as out:
            out.write('module top (clk);\n input clk;\n DFFHQNx1_ASAP7_75t_R f (.CLK(clk) .D(x));\nendmodule\n')
        try:
            run(args)
            expect(False, 'unreadable netlist refused')
        except ReportError as error:
            expect(True, f'unreadable netlist refused: {error}')

    print(f'gating report self-test: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', nargs='?')
    parser.add_argument('--activity', help='activity of a workload run, one Tcl set line a pin')
    parser.add_argument('--power', help='power by instance, tab separated with instance and total_w columns')
    parser.add_argument('--reasons', help='lines of a group pattern, a tab and the reason it stays ungated')
    parser.add_argument('--out', help='also write the report to this file')
    parser.add_argument('--projected', action='store_true',
                        help='netlist not yet simulated: project its power from the earlier run of the files given')
    parser.add_argument('--quiet', type=float, default=QUIET,
                        help='changes per cycle under which an ungated group needs a reason')
    parser.add_argument('--clock', action='append', help='clock port (default clk and cfg_clk)')
    parser.add_argument('--selftest', action='store_true', help='run on a small built-in netlist')
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not (args.netlist and args.activity and args.power):
        parser.error('a netlist, --activity and --power are needed')
    args.clock = args.clock or list(CLOCK_PORTS)

    try:
        text, flagged, _ = run(args)
    except ReportError as error:
        print(f'gating report: FAIL, {error}', file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if flagged:
        print(f'gating report: FAIL, {flagged} quiet ungated groups have no reason')
        return 1
    print('gating report: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
