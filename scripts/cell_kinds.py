#!/usr/bin/env python3
"""Count the standard cells of placed DEFs by kind, taps, end caps and fill aside."""

import argparse
import re
import sys

KINDS = ['logic', 'rebuilt logic', 'scan flops', 'other flops', 'clock gates', 'port buffers',
         'repair buffers', 'clock tree', 'hold buffers']


def kind_of(name, master):
    if master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
        return None
    if master.startswith('fakeram'):
        return 'macros'
    if name.startswith('hold'):
        return 'hold buffers'
    if name.startswith(('clkbuf', 'clkload')):
        return 'clock tree'
    if name.startswith(('input', 'output', 'port_buffer')):
        return 'port buffers'
    if name.startswith(('rebuffer', 'split', 'wire', 'max_cap', 'max_length', 'load_slew', 'fanout')):
        return 'repair buffers'
    if name.startswith('remap'):
        return 'rebuilt logic'
    if master.startswith('SDF'):
        return 'scan flops'
    if master.startswith(('DFF', 'DHL', 'DLL', 'ASYNC')):
        return 'other flops'
    if master.startswith('ICG'):
        return 'clock gates'
    return 'logic'


def count(path):
    text = open(path).read()
    start = text.index('\nCOMPONENTS ')
    end = text.index('\nEND COMPONENTS', start)
    counts = dict.fromkeys(KINDS + ['macros'], 0)
    seen = 0
    for match in re.finditer(r'^\s*- (\S+) (\S+)', text[start:end], re.M):
        seen += 1
        kind = kind_of(match.group(1), match.group(2))
        if kind:
            counts[kind] += 1
    if seen == 0:
        raise SystemExit(f'{path}: no components read')
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('defs', nargs='+', help='LABEL=DEF, one column each')
    args = parser.parse_args()
    columns = []
    for item in args.defs:
        label, _, path = item.partition('=')
        columns.append((label, count(path)))
    width = max(len(label) for label, _ in columns) + 2
    rule = '=' * 16 + ' ' + ' '.join('=' * width for _ in columns)
    print(rule)
    print(f'{"kind":16} ' + ' '.join(f'{label:>{width}}' for label, _ in columns))
    print(rule)
    for kind in KINDS:
        print(f'{kind:16} ' + ' '.join(f'{counts[kind]:>{width},}' for _, counts in columns))
    print(f'{"standard cells":16} ' + ' '.join(f'{sum(counts[k] for k in KINDS):>{width},}' for _, counts in columns))
    print(f'{"macros":16} ' + ' '.join(f'{counts["macros"]:>{width}}' for _, counts in columns))
    print(rule)
    return 0


if __name__ == '__main__':
    sys.exit(main())
