#!/usr/bin/env python3
"""Clock period and the bounds derived from it in a release's hand-off SDCs."""

import argparse
import os
import re
import shutil
import sys
import tempfile

MODES = ('func', 'mbist', 'shift')
SHIFT_PERIOD = 10000

# Options of the commands read here, with and without an argument
ARGUMENTS = {'create_clock': {'-name', '-period', '-waveform'},
             'set_max_delay': {'-from', '-to', '-comment'},
             'set_false_path': {'-from', '-to', '-comment'}}
FLAGS = {'create_clock': {'-add'}, 'set_max_delay': {'-ignore_clock_latency'},
         'set_false_path': {'-setup', '-hold'}}

# Bounds that follow the clk period, by their -from and -to
BOUNDS = {
    ('[get_ports rst_n]', None): 'rst_n bound',
    ('[get_clocks cfg_clk]', '[get_clocks clk]'): 'cfg_clk to clk bound',
    ('[get_clocks clk]', '[get_clocks cfg_clk]'): 'clk to cfg_clk bound',
}


def words(line):
    """Tcl words of one command, with brackets, braces and quotes kept whole."""
    result = []
    current = ''
    depth = 0
    quoted = False
    for character in line:
        if character == '"' and not depth:
            quoted = not quoted
        elif not quoted and character in '[{':
            depth += 1
        elif not quoted and character in ']}':
            depth -= 1
        if character.isspace() and not depth and not quoted:
            if current:
                result.append(current)
            current = ''
        else:
            current += character
    if depth or quoted:
        raise ValueError('unbalanced brackets, braces or quotes')
    if current:
        result.append(current)
    return result


def options(command, arguments):
    """Options and positional words of one of the commands in ARGUMENTS."""
    found = {}
    positional = []
    pending = list(arguments)
    while pending:
        word = pending.pop(0)
        if word in ARGUMENTS[command]:
            if not pending or word in found:
                raise ValueError(f'{word} given without a value or twice')
            found[word] = pending.pop(0)
        elif word in FLAGS[command]:
            found[word] = True
        elif word.startswith('-') and not re.fullmatch(r'-[\d.]+', word):
            raise ValueError(f'option {word} is not read by this check')
        else:
            positional.append(word)
    return found, positional


def value_of(word, variables):
    """A time in ps, from a number or a variable set to one."""
    if re.fullmatch(r'-?\d+(\.\d+)?', word):
        return float(word)
    match = re.fullmatch(r'\$(\w+)|\$\{(\w+)\}', word)
    if match:
        name = match.group(1) or match.group(2)
        if variables.get(name) is None:
            raise ValueError(f'${name} is not set to a number')
        return variables[name]
    raise ValueError(f'{word} is not a number or a variable')


def read_sdc(path):
    """Periods of clk and the bounds of BOUNDS, each a list of every value written, in ps."""
    found = {'clk period': [], 'overrides': []}
    found.update({name: [] for name in BOUNDS.values()})
    variables = {}
    depth = 0
    lines = open(path).read().replace('\\\n', ' ').split('\n')
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        try:
            if not stripped or stripped.startswith('#'):
                continue
            command = stripped.split()[0]

            # Statements in a block or behind a semicolon can't be followed line by line.
            relevant = re.search(r'(?:^|[;{\[]\s*)(create_clock|set_max_delay|set_false_path|set_clock_groups|source|'
                                 r'read_sdc|set_units)\b', stripped)
            if relevant and (depth or command != relevant.group(1)):
                raise ValueError(f'{relevant.group(1)} where this check can\'t follow it')
            if command in ('source', 'read_sdc', 'set_units'):
                raise ValueError(f'{command} is not allowed in a stand-alone hand-off SDC')

            if command == 'set':
                parts = words(stripped)
                if len(parts) != 3:
                    raise ValueError('set with other than a name and a value')
                try:
                    variables[parts[1]] = None if depth else value_of(parts[2], variables)
                except ValueError:
                    variables[parts[1]] = None
            elif command == 'create_clock':
                found_options, positional = options(command, words(stripped)[1:])
                name = found_options.get('-name')
                if name is None and positional == ['[get_ports clk]']:
                    name = 'clk'
                if name == 'clk':
                    if '-period' not in found_options or positional != ['[get_ports clk]']:
                        raise ValueError('clk created without a period or on another source')
                    found['clk period'].append(value_of(found_options['-period'], variables))
            elif command == 'set_max_delay':
                found_options, positional = options(command, words(stripped)[1:])
                if len(positional) != 1:
                    raise ValueError('set_max_delay with other than one value')
                key = (found_options.get('-from'), found_options.get('-to'))
                if key in BOUNDS:
                    found[BOUNDS[key]].append(value_of(positional[0], variables))

            # A false path or a clock group outranks a max delay, so one over a bound would void it.
            elif command == 'set_false_path':
                found_options, positional = options(command, words(stripped)[1:])
                key = (found_options.get('-from'), found_options.get('-to'))
                if positional:
                    raise ValueError('set_false_path with a positional word')
                if key in BOUNDS and '-hold' not in found_options:
                    found['overrides'].append(f'false path for setup over the {BOUNDS[key]}')
            elif command == 'set_clock_groups':
                found['overrides'].append('clock groups, which void the crossing bounds')
        except ValueError as fault:
            raise ValueError(f'line {number}: {fault}: {stripped[:90]}') from None
        depth += line.count('{') - line.count('}')
    if depth:
        raise ValueError('braces unbalanced at the end of the file')
    return found


def judge(path, wanted):
    """Faults and a short summary of one file against the values it must hold."""
    try:
        found = read_sdc(path)
    except (OSError, ValueError) as fault:
        return [str(fault)], ''
    faults = list(found['overrides'])
    summary = []
    for name, value in wanted.items():
        values = found[name]
        if not values:
            faults.append(f'{name} missing')
            continue
        text = '/'.join(f'{v:g}' for v in values)
        summary.append(f'{name} {text} ps')
        if any(abs(v - value) > 1e-6 for v in values):
            faults.append(f'{name} {text} ps, {value:g} wanted')
    return faults, ', '.join(summary)


def check(folder, period, corners, report=True):
    """Faults of each failed file of one hand-off folder, every file printed on its line when asked."""
    sdc_dir = os.path.join(folder, 'sdc')
    expected = [f'{mode}_{corner}.sdc' for mode in MODES for corner in corners]
    present = sorted(os.listdir(sdc_dir)) if os.path.isdir(sdc_dir) else []
    failed = {}

    def line(name, faults, summary):
        if faults:
            failed[name] = faults
        if report:
            print(f'{"FAIL" if faults else "ok  "}  {name}: ' + ('; '.join(faults) if faults else summary))

    for name in expected:
        mode = name.split('_')[0]
        if mode == 'shift':
            wanted = {'clk period': SHIFT_PERIOD}
        else:
            wanted = {'clk period': period}
            wanted.update({bound: period for bound in BOUNDS.values()})
        path = os.path.join(sdc_dir, name)
        if name not in present:
            line(name, [f'missing in {sdc_dir}'], '')
        else:
            line(name, *judge(path, wanted))
    for name in present:
        if name not in expected:
            line(name, ['a hand-off SDC of no known mode and corner'], '')
    return failed


def verdict(failed, period):
    if failed:
        print(f'sdc period check: FAIL, {len(failed)} files out of step with clk at {period:g} ps')
        return 1
    print(f'sdc period check: PASS, clk at {period:g} ps and the shift clock at {SHIFT_PERIOD} ps')
    return 0


def damaged_copies(folder, corners):
    """Each a name, a change to a copy of the hand-off SDCs, and the fault that it must give."""
    func = f'func_{corners[0]}.sdc'
    mbist = f'mbist_{corners[-1]}.sdc'
    shift = f'shift_{corners[0]}.sdc'

    def edit(name, pattern, replacement):
        def change(sdc_dir):
            path = os.path.join(sdc_dir, name)
            text = open(path).read()
            changed = re.sub(pattern, replacement, text, count=1, flags=re.M)
            if changed == text:
                raise ValueError(f'the damage to {name} could not be made')
            open(path, 'w').write(changed)
        return change

    def remove(name):
        return lambda sdc_dir: os.remove(os.path.join(sdc_dir, name))

    # clk created again at another period after the bounds were set, as when one release's SDC sources
    # another's and changes only the clock
    def recreated(sdc_dir):
        with open(os.path.join(sdc_dir, func), 'a') as out:
            out.write('\nset clk_period 777\ncreate_clock -name clk -period $clk_period [get_ports clk]\n')

    return [
        (f'{func} without the rst_n bound', edit(func, r'^set_max_delay .*-from \[get_ports rst_n\].*\n', ''),
         'rst_n bound missing'),
        (f'{mbist} with the cfg_clk to clk bound at 5000 ps',
         edit(mbist, r'^set_max_delay \$clk_period (.*-from \[get_clocks cfg_clk\] -to \[get_clocks clk\])',
              r'set_max_delay 5000 \1'), 'cfg_clk to clk bound 5000 ps'),
        (f'{func} with the period from an expression',
         edit(func, r'^set clk_period \S+$', 'set clk_period [expr {2 * 500}]'), 'is not set to a number'),
        (f'{shift} with clk at 5000 ps', edit(shift, r'^set clk_period \S+$', 'set clk_period 5000'),
         'clk period 5000 ps'),
        (f'{func} with clk created twice, once at 777 ps', recreated, '/777 ps'),
        (f'{mbist} with the rst_n hold exception made a false path',
         edit(mbist, r'^set_false_path -hold (-from \[get_ports rst_n\])', r'set_false_path \1'),
         'false path for setup over the rst_n bound'),
        (f'{mbist} taken out', remove(mbist), 'missing'),
    ]


def selftest(folder, period, other, corners):
    """The hand-off passes at its own period, and fails at another one and on every damaged copy."""
    failures = 0
    print(f'-- {folder} at {period:g} ps, its own period, must pass')
    failures += verdict(check(folder, period, corners), period) != 0
    print(f'-- {folder} at {other:g} ps must fail')
    failures += verdict(check(folder, other, corners), other) == 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, change, expected in damaged_copies(folder, corners):
            copy = os.path.join(scratch, 'handoff')
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(os.path.join(folder, 'sdc'), os.path.join(copy, 'sdc'))
            change(os.path.join(copy, 'sdc'))
            failed = check(copy, period, corners, report=False)
            caught = [f'{file} {fault}' for file, faults in failed.items() for fault in faults if expected in fault]
            print(f'{"ok  " if caught else "FAIL"}  {name}: ' +
                  (f'caught, {caught[0]}' if caught else f'not caught as expected ({failed or "passes"})'))
            failures += not caught
    print('sdc period check: self-test ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('handoff_dir', help='hand-off folder, with the SDCs in sdc/')
    parser.add_argument('--period-ps', type=float, required=True, help='clk period of func and mbist')
    parser.add_argument('--corners', default='slow fast')
    parser.add_argument('--selftest', action='store_true',
                        help='require the hand-off to pass at --period-ps, and to fail at --other-period-ps and '
                             'on damaged copies')
    parser.add_argument('--other-period-ps', type=float, default=1000)
    args = parser.parse_args()
    corners = args.corners.split()
    if not os.path.isdir(os.path.join(args.handoff_dir, 'sdc')):
        print(f'sdc period check: FAIL, no sdc folder in {args.handoff_dir}')
        return 1
    if args.selftest:
        if args.other_period_ps == args.period_ps:
            parser.error('--other-period-ps must differ from --period-ps')
        try:
            return selftest(args.handoff_dir, args.period_ps, args.other_period_ps, corners)
        except (OSError, ValueError) as fault:
            print(f'sdc period check: self-test FAIL, {fault}')
            return 1
    return verdict(check(args.handoff_dir, args.period_ps, corners), args.period_ps)


if __name__ == '__main__':
    sys.exit(main())
