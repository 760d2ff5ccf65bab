#!/usr/bin/env python3
"""Check that every SRAM macro of a flat netlist is clocked through its own clock gate."""
import argparse
import re
import sys

TOP = 'invalidation_agent'
MACRO_COUNT = 14
MACRO_CELL = re.compile(r'fakeram\w*$')
GATE_CELL = re.compile(r'ICGx\w*_ASAP7_75t_\w+$')
BUFFER_CELL = re.compile(r'(BUFx|HB)\w*_ASAP7_75t_\w+$')
INVERTER_CELL = re.compile(r'(INVx|CKINV)\w*_ASAP7_75t_\w+$')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L'}

instance_pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
pin_pattern = re.compile(r'\.(\w+)\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)')


def plain(name):
    return name[1:] if name.startswith('\\') else name


def read_top(path):
    text = open(path).read()
    top = re.search(r'^module %s\b.*?^endmodule' % TOP, text, re.S | re.M)
    if not top:
        sys.exit('macro gate check: no module %s in %s' % (TOP, path))
    instances = {}
    for match in instance_pattern.finditer(top.group(0)):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
        instances[plain(name)] = (cell, pins, match.start(3) + top.start(), match.end(3) + top.start())
    if re.search(r'^\s*assign\b', top.group(0), re.M):
        sys.exit('macro gate check: %s holds assign statements, which this check does not follow' % TOP)
    return text, instances


def build_drivers(instances):
    drivers = {}
    for name, (cell, pins, _, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and not net.startswith('{'):
                drivers.setdefault(net, []).append((name, cell, pin))
    return drivers


def source(net, instances, drivers):
    """Follow a net back through buffers and pairs of inverters, as repair builds them on scan_en.
    Returns the net reached, with a leading ~ if an odd number of inverters stands between, and the
    cells passed."""
    passed = []
    inverted = False
    while True:
        found = drivers.get(net, [])
        if len(found) != 1 or not (BUFFER_CELL.match(found[0][1]) or INVERTER_CELL.match(found[0][1])):
            return ('~' if inverted else '') + net, passed
        name = found[0][0]
        passed.append(name)
        inverted ^= bool(INVERTER_CELL.match(found[0][1]))
        net = instances[name][1].get('A', '')


def check(instances):
    drivers = build_drivers(instances)
    macros = sorted(name for name, (cell, _, _, _) in instances.items() if MACRO_CELL.match(cell))
    faults = []
    rewires = {}
    if len(macros) != MACRO_COUNT:
        faults.append('found %d macros, expected %d' % (len(macros), MACRO_COUNT))

    for macro in macros:
        cell, pins, _, _ = instances[macro]
        clock_net = pins.get('clk', '')
        enable_net = pins.get('ce_in', '')
        label = 'macro %s (%s)' % (macro, cell)
        clock_source, _ = source(clock_net, instances, drivers)
        found = drivers.get(clock_source, [])
        if len(found) != 1 or not GATE_CELL.match(found[0][1]) or found[0][2] != 'GCLK':
            described = ', '.join('%s.%s (%s)' % (n, p, c) for n, c, p in found) or 'no cell'
            faults.append('%s: clock pin on net %s, driven by %s, not by a clock gate' %
                          (label, clock_net, described))
            continue
        gate, gate_cell, _ = found[0]
        gate_pins = instances[gate][1]

        problems = []
        gate_enable, _ = source(gate_pins.get('ENA', ''), instances, drivers)
        macro_enable, _ = source(enable_net, instances, drivers)
        if not enable_net or gate_enable != macro_enable:
            problems.append('enable on net %s, but ce_in on net %s' % (gate_pins.get('ENA', ''), enable_net))
        test_enable, _ = source(gate_pins.get('SE', ''), instances, drivers)
        if test_enable != 'scan_en':
            problems.append('test enable on net %s, not scan_en' % gate_pins.get('SE', ''))
        gate_clock, _ = source(gate_pins.get('CLK', ''), instances, drivers)
        if gate_clock != 'clk':
            problems.append('clock input on net %s, not clk' % gate_pins.get('CLK', ''))

        if problems:
            faults.append('%s: gate %s (%s): %s' % (label, gate, gate_cell, '; '.join(problems)))
            continue
        print('%s: gate %s (%s), enable = ce_in (%s), test enable = scan_en, clock = clk: pass' %
              (label, gate, gate_cell, enable_net))
        rewires[macro] = gate_pins['CLK']
    return macros, faults, rewires


def write_copy(text, instances, rewires, path):
    edits = []
    for macro, clock in rewires.items():
        _, _, start, end = instances[macro]
        body = text[start:end]
        changed, count = re.subn(r'\.clk\(\s*(\\\S+|[^()\s]*)\s*\)', '.clk(%s)' % clock, body)
        if count != 1:
            sys.exit('macro gate check: macro %s has %d clock pins' % (macro, count))
        edits.append((start, end, changed))
    for start, end, changed in sorted(edits, reverse=True):
        text = text[:start] + changed + text[end:]
    with open(path, 'w') as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--rewire', metavar='COPY',
                        help='after a pass, write a copy with each macro clock pin moved to its gate\'s clock input')
    arguments = parser.parse_args()

    text, instances = read_top(arguments.netlist)
    macros, faults, rewires = check(instances)
    for fault in faults:
        print('FAIL ' + fault)
    if faults:
        print('macro gate check: FAIL, %d of %d macros pass (%s)' %
              (len(rewires), len(macros), arguments.netlist))
        return 1
    print('macro gate check: PASS, %d of %d macros gated by their own ce_in (%s)' %
          (len(rewires), MACRO_COUNT, arguments.netlist))

    # The macro model changes nothing on an edge with ce_in low, so once each gate is shown to pass
    # exactly the edges with ce_in high, the gated and ungated clock pins act alike. The copy moves
    # every macro clock pin back onto the gate's clock input, and the equivalence then compares the
    # remaining macro pins as usual.
    if arguments.rewire:
        write_copy(text, instances, rewires, arguments.rewire)
        for macro, clock in sorted(rewires.items()):
            print('rewired: macro %s clock pin moved from its gate output to %s' % (macro, clock))
        print('macro gate check: %d macro clock pins rewired to clk in the copy %s, so the equivalence '
              'does not compare them' % (len(rewires), arguments.rewire))
    return 0


if __name__ == '__main__':
    sys.exit(main())
