#!/usr/bin/env python3
"""Measure the spare cell groups of a placed DEF and write their list for the hand-off."""

import argparse
import glob
import json
import math
import os
import re
import sys
import tempfile

KINDS = {
    'nand2': 'NAND2x1_ASAP7_75t_R',
    'nor2': 'NOR2x1_ASAP7_75t_R',
    'and2': 'AND2x2_ASAP7_75t_R',
    'or2': 'OR2x2_ASAP7_75t_R',
    'ao22': 'AO22x1_ASAP7_75t_R',
    'oa21': 'OA21x2_ASAP7_75t_R',
    'xor2': 'XOR2x1_ASAP7_75t_R',
    'inv1': 'INVx1_ASAP7_75t_R',
    'inv2': 'INVx2_ASAP7_75t_R',
    'buf2': 'BUFx2_ASAP7_75t_R',
    'flop': 'SDFHx1_ASAP7_75t_R',
    'tielo': 'TIELOx1_ASAP7_75t_R',
}
SPARE = re.compile(r'spare_g(\d{2,3})_(\w+)')
PHYSICAL = ('FILLER', 'DECAP', 'TAPCELL')
ROTATED = {'E', 'W', 'FE', 'FW'}
REACH = 20.0
SHARE = (0.010, 0.020)


def read_lef_sizes(folder):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(folder, '*.lef'))):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ValueError(f'no LEF sizes in {folder}')
    return sizes


def settings_lines(path):
    """Lines of a settings file with the files that it sources in their place."""
    for line in open(path):
        source = re.match(r'\s*source\s+(.*?)\s*$', line)
        if not source:
            yield line
        elif re.fullmatch(r'[\w./-]+', source.group(1)):
            yield from settings_lines(source.group(1))
        else:
            raise ValueError(f'{path} sources {source.group(1)}, which this check cannot follow')


def read_setting(path, name):
    """The value that a settings file gives a name last, as the layout tool reads it."""
    value = None
    for line in settings_lines(path):
        match = re.match(r'\s*set\s+' + name + r'\s+(\S+)\s*$', line)
        if match:
            value = float(match.group(1))
    if value is None:
        raise ValueError(f'{path} does not set {name}')
    return value


def components_of(text):
    """Announced count, start and end of the COMPONENTS body, and its entries."""
    match = re.search(r'^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\b', text, re.M | re.S)
    if not match:
        raise ValueError('no COMPONENTS section')
    return int(match.group(1)), match.start(2), match.end(2), match.group(2).split(';')[:-1]


def read_def(path, sizes, halo):
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not units:
        raise ValueError('no UNITS DISTANCE')
    units = float(units.group(1))

    # Components
    announced, _, _, entries = components_of(text)
    if len(entries) != announced:
        raise ValueError(f'COMPONENTS announces {announced} entries and holds {len(entries)}')
    layout = {'spares': [], 'cells': [], 'macros': [], 'physical': 0, 'components': announced}
    for entry in entries:
        match = re.fullmatch(r'\s*- (\S+) (\S+)\b.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)\s*',
                             entry, re.S)
        if not match:
            raise ValueError(f'unparsed or unplaced component: {entry.strip()[:100]}')
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise ValueError(f'{name} is a {master}, which no LEF defines')
        if master.startswith(PHYSICAL):
            layout['physical'] += 1
            continue
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        box = (x, y, x + width, y + height)
        name = name.replace('\\', '')
        if master.startswith('fakeram'):
            layout['macros'].append((name, (x - halo, y - halo, x + width + halo, y + height + halo)))
        elif name.startswith('spare_'):
            layout['spares'].append({'name': name, 'master': master, 'x': x, 'y': y, 'orientation': orient,
                                     'box': box})
        else:
            layout['cells'].append((name, x + width / 2, y + height / 2))

    # Monitor keep-out, halo included
    layout['keepouts'] = []
    blockages = re.search(r'^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES', text, re.M | re.S)
    for entry in (blockages.group(1) if blockages else '').split(';'):
        if re.match(r'\s*- PLACEMENT\b', entry):
            corners = re.search(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
            if not corners:
                raise ValueError(f'unparsed placement blockage: {entry.strip()}')
            layout['keepouts'].append(tuple(int(v) / units for v in corners.groups()))
    if not layout['keepouts']:
        raise ValueError('no placement blockage, so the monitor keep-out is unknown')
    if not layout['spares']:
        raise ValueError('no spare cells')
    if not layout['cells']:
        raise ValueError('no registers or gates')
    return layout


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def measure(layout):
    """Groups, share, placement faults and cover of one layout."""
    faults = []
    groups = {}
    for spare in layout['spares']:
        match = SPARE.fullmatch(spare['name'])
        if not match or match.group(2) not in KINDS:
            faults.append(('kinds', f'{spare["name"]} is named like a spare but fits no group and kind'))
            continue
        spare['group'], spare['kind'] = int(match.group(1)), match.group(2)
        groups.setdefault(spare['group'], []).append(spare)

    # Kinds per group
    for number, members in sorted(groups.items()):
        kinds = sorted(spare['kind'] for spare in members)
        missing = sorted(set(KINDS) - set(kinds))
        doubled = sorted({kind for kind in kinds if kinds.count(kind) > 1})
        wrong = [f'{s["kind"]} ({s["master"]})' for s in members if s['master'] != KINDS[s['kind']]]
        for text, items in (('lacks', missing), ('holds more than one', doubled),
                            ('has the wrong master for', wrong)):
            if items:
                faults.append(('kinds', f'group {number} {text} {", ".join(items)}'))

    # Halos and keep-out
    zones = [(f'the halo of {name}', box) for name, box in layout['macros']]
    zones += [('the monitor keep-out', box) for box in layout['keepouts']]
    for spare in layout['spares']:
        for zone, box in zones:
            if overlaps(spare['box'], box):
                place = f'({spare["x"]:.3f}, {spare["y"]:.3f})'
                faults.append(('zones', f'{spare["name"]} at {place} sits in {zone}'))

    # Cover of every other register and gate
    centres = {}
    for number, members in groups.items():
        centres[number] = (sum(s['x'] + (s['box'][2] - s['box'][0]) / 2 for s in members) / len(members),
                           sum(s['y'] + (s['box'][3] - s['box'][1]) / 2 for s in members) / len(members))
    points = list(centres.values())
    farthest, far_name = -1.0, None
    for name, x, y in layout['cells']:
        distance = min(math.dist((x, y), point) for point in points) if points else math.inf
        if distance > farthest:
            farthest, far_name = distance, name

    counted = layout['components'] - layout['physical']
    return {'groups': groups, 'centres': centres, 'faults': faults, 'farthest': farthest, 'far_name': far_name,
            'counted': counted, 'share': len(layout['spares']) / counted}


def judge(result, layout, report):
    """Print the figures when asked, and return the reasons for failing."""
    spares = layout['spares']
    reasons = [text for _, text in result['faults']]
    if result['farthest'] > REACH:
        reasons.append(f'{result["far_name"]} is {result["farthest"]:.2f} um from the nearest group centre')
    share = result['share']
    if not SHARE[0] <= share <= SHARE[1]:
        reasons.append(f'spare share {100 * share:.2f}% is outside {100 * SHARE[0]:.1f}% to {100 * SHARE[1]:.1f}%')
    if not report:
        return reasons

    print(f'all cells: every component but fill cells and taps, {result["counted"]:,} '
          f'({len(layout["macros"])} macros included, {layout["physical"]:,} fill cells and taps left out)')
    print(f'spare groups {len(result["groups"])}, spare cells {len(spares)} ({100 * share:.2f}% of all cells)')
    print(f'{"kind":6} {"master":22} {"cells":>6} {"share of all cells":>19}')
    for kind, master in KINDS.items():
        count = sum(1 for s in spares if s.get('kind') == kind)
        print(f'{kind:6} {master:22} {count:6} {100 * count / result["counted"]:18.3f}%')
    print(f'farthest register or gate from a group centre: {result["far_name"]}, {result["farthest"]:.2f} um')
    checks = (
        ('every group holds each of the 12 kinds once', not any(c == 'kinds' for c, _ in result['faults'])),
        ('no spare in a macro halo or the monitor keep-out', not any(c == 'zones' for c, _ in result['faults'])),
        (f'farthest register or gate within {REACH:g} um of a group', result['farthest'] <= REACH),
        (f'spare share within {100 * SHARE[0]:.1f}% to {100 * SHARE[1]:.1f}%', SHARE[0] <= share <= SHARE[1]),
    )
    for text, passed in checks:
        print(f'{"ok  " if passed else "FAIL"}  {text}')
    for _, fault in result['faults'][:20]:
        print(f'      {fault}')
    if len(result['faults']) > 20:
        print(f'      and {len(result["faults"]) - 20} more')
    return reasons


def check(path, sizes, halo, report=True):
    layout = read_def(path, sizes, halo)
    result = measure(layout)
    return judge(result, layout, report), layout, result


def write_list(path, layout, result, source):
    groups = []
    for number, members in sorted(result['groups'].items()):
        tie = [s['name'] for s in members if s['kind'] == 'tielo']
        x, y = result['centres'][number]
        groups.append({'group': number, 'tie': tie[0], 'centre_x': round(x, 3), 'centre_y': round(y, 3)})
    spares = [{'name': s['name'], 'master': s['master'], 'kind': s['kind'], 'group': s['group'],
               'x': round(s['x'], 3), 'y': round(s['y'], 3), 'orientation': s['orientation']}
              for s in sorted(layout['spares'], key=lambda s: (s['group'], list(KINDS).index(s['kind'])))]

    # One entry a line, so that a change of one spare reads as a change of one line
    with open(path, 'w') as out:
        out.write(f'{{"def": {json.dumps(os.path.basename(source))},\n')
        out.write(' "units": "um, lower-left corner as placed in the DEF",\n')
        for key, items in (('groups', groups), ('spares', spares)):
            out.write(f' "{key}": [\n' + ',\n'.join('  ' + json.dumps(item) for item in items) + '\n ]')
            out.write(',\n' if key == 'groups' else '\n}\n')


def rewrite_components(text, change):
    """Copy of a DEF with each COMPONENTS entry passed through change, which may drop it."""
    _, start, end, entries = components_of(text)
    kept = [changed for changed in (change(entry) for entry in entries) if changed is not None]
    body = ';'.join(kept) + ';' + text[start:end].rsplit(';', 1)[1]
    head = re.sub(r'^COMPONENTS \d+ ;', f'COMPONENTS {len(kept)} ;', text[:start], flags=re.M)
    return head + body + text[end:]


def entry_name(entry):
    words = entry.split()
    return words[1] if len(words) > 1 else ''


def group_of(entry):
    match = SPARE.fullmatch(entry_name(entry))
    return int(match.group(1)) if match else None


def damaged_copies(text, layout, result):
    centres = result['centres']

    # Middle group and its neighbours within 30 um removed
    middle_x = sum(x for x, _ in centres.values()) / len(centres)
    middle_y = sum(y for _, y in centres.values()) / len(centres)
    middle = min(centres, key=lambda g: (math.dist(centres[g], (middle_x, middle_y)), g))
    removed = {g for g in centres if math.dist(centres[g], centres[middle]) <= 30.0}
    holed = rewrite_components(text, lambda entry: None if group_of(entry) in removed else entry)
    yield (f'groups {", ".join(str(g) for g in sorted(removed))} removed', holed, 'from the nearest group centre')

    # One spare moved into the halo of its nearest macro, beside the macro's edge
    spare = min(layout['spares'], key=lambda s: s['name'])
    corner = (spare['x'], spare['y'])
    name, box = min(layout['macros'], key=lambda m: (math.dist(corner, ((m[1][0] + m[1][2]) / 2,
                                                                        (m[1][1] + m[1][3]) / 2)), m[0]))
    units = float(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    place = f'( {round((box[2] - 0.5) * units)} {round((box[1] + box[3]) / 2 * units)} )'

    def move(entry):
        if entry_name(entry) != spare['name']:
            return entry
        return re.sub(r'\( -?\d+ -?\d+ \)', place, entry, count=1)
    yield f'{spare["name"]} moved into the halo of {name}', rewrite_components(text, move), ' sits in the halo of '

    # One spare entry made unreadable
    def garble(entry):
        if entry_name(entry) != spare['name']:
            return entry
        return re.sub(r'\( (-?\d+) -?\d+ \)', r'( \1 )', entry, count=1)
    yield f'{spare["name"]} with one coordinate', rewrite_components(text, garble), 'unparsed'


def selftest(path, sizes, halo):
    """Require the check to fail on damaged copies of a readable DEF, each for its own reason."""
    try:
        before, layout, result = check(path, sizes, halo, report=False)
    except ValueError as fault:
        print(f'FAIL  the DEF itself does not read: {fault}')
        return 1
    print(f'undamaged DEF: {"passes" if not before else "fails: " + "; ".join(before[:3])}')
    text = open(path).read()
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for number, (case, damaged, expected) in enumerate(damaged_copies(text, layout, result)):
            copy = os.path.join(folder, f'damaged_{number}.def')
            with open(copy, 'w') as out:
                out.write(damaged)
            try:
                reasons, _, _ = check(copy, sizes, halo, report=False)
            except ValueError as fault:
                reasons = [f'unparsed DEF: {fault}']
            os.remove(copy)

            # A reason counts only if the undamaged DEF does not give it already
            caught = any(expected in reason for reason in reasons) and not any(expected in r for r in before)
            print(f'{"ok  " if caught else "FAIL"}  {case}: ' +
                  (f'caught, {"; ".join(r for r in reasons if expected in r)}' if caught else
                   f'not caught for the expected reason ({"; ".join(reasons[:3]) or "the check passes"})'))
            failures += not caught
    if failures:
        print(f'{failures} self-test cases failed', file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--list', help='JSON list of the spares, written when the check passes')
    parser.add_argument('--selftest', action='store_true', help='require the check to fail on damaged copies')
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lef'))
    parser.add_argument('--settings', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                           '..', 'flow', 'settings.tcl'))
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef_dir)
        halo = read_setting(args.settings, 'macro_halo')
        if args.selftest:
            return selftest(args.def_file, sizes, halo)
        reasons, layout, result = check(args.def_file, sizes, halo)
    except (OSError, ValueError) as fault:
        print(f'FAIL  {args.def_file}: {fault}', file=sys.stderr)
        return 1

    if reasons:
        print(f'FAIL  {len(reasons)} faults' + (', no list written' if args.list else ''))
        return 1
    if args.list:
        write_list(args.list, layout, result, args.def_file)
        print(f'list of {len(layout["spares"])} spares in {args.list}')
    print('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
