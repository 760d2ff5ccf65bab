#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed or routed DEF."""

import argparse
import re
import sys

# Taps, fillers and decaps carry no logic, so they count neither way.
PHYSICAL = re.compile(r'(TAPCELL|FILLER|DECAP)')
FLAVOUR = re.compile(r'_ASAP7_75t_(SL|L|R)$')


def count(text):
    """Cells of each flavour, from the COMPONENTS section; an entry that does not parse is an error."""
    match = re.search(r'^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS', text, re.M | re.S)
    if not match:
        raise ValueError('no COMPONENTS section')
    entries = [entry for entry in match.group(2).split(';') if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise ValueError(f'COMPONENTS announces {match.group(1)} entries and holds {len(entries)}')
    flavours = {'SL': 0, 'L': 0, 'R': 0}
    other = 0
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != '-':
            raise ValueError(f'unparsed component: {entry.strip()[:80]}')
        master = words[2]
        if master.startswith('fakeram') or PHYSICAL.match(master):
            other += 1
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            raise ValueError(f'{words[1]} is a {master}, of no known flavour')
        flavours[flavour.group(1)] += 1
    return flavours, other


def judge(text, limit, report):
    flavours, other = count(text)
    cells = sum(flavours.values())
    if cells == 0:
        raise ValueError('no standard cells')
    share = flavours['SL'] / cells
    if report:
        print(f'standard cells {cells}: SLVT {flavours["SL"]}, LVT {flavours["L"]}, RVT {flavours["R"]} '
              f'({other} macros and physical cells left out)')
        print(f'{"ok  " if share <= limit else "FAIL"}  SLVT share {100 * share:.2f}% (at most {100 * limit:.0f}%)')
    return share <= limit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--limit', type=float, default=0.32, help='largest SLVT share of the standard cells')
    parser.add_argument('--selftest', action='store_true',
                        help='require the check to fail on a DEF turned to SLVT and on a cut one')
    args = parser.parse_args()
    text = open(args.def_file).read()

    if not args.selftest:
        try:
            return 0 if judge(text, args.limit, report=True) else 1
        except ValueError as fault:
            print(f'FAIL  {args.def_file}: {fault}', file=sys.stderr)
            return 1

    # Self-test: every LVT and RVT cell made SLVT, and the file cut inside COMPONENTS, must both fail
    failures = 0
    try:
        judge(text, args.limit, report=False)
    except ValueError as fault:
        print(f'FAIL  the DEF itself does not read: {fault}')
        failures += 1
    converted = re.sub(r'(^    - \S+ \S+_ASAP7_75t_)(L|R)\b', r'\1SL', text, flags=re.M)
    cut = text[:text.index('END COMPONENTS') // 2] + '\nEND COMPONENTS\n'
    for name, damaged in (('every cell SLVT', converted), ('COMPONENTS cut short', cut)):
        try:
            caught = not judge(damaged, args.limit, report=False)
            reason = 'share over the limit'
        except ValueError as fault:
            caught, reason = True, str(fault)
        print(('ok    ' if caught else 'FAIL  ') + f'{name} is caught' + (f': {reason}' if caught else ''))
        failures += not caught
    if failures:
        print(f'{failures} self-test cases failed', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
