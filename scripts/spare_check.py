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
GATES = {
    'nand2': (('A', 'B'), 'Y', 'NAND2 of {A} and {B}'),
    'nor2': (('A', 'B'), 'Y', 'NOR2 of {A} and {B}'),
    'and2': (('A', 'B'), 'Y', 'AND2 of {A} and {B}'),
    'or2': (('A', 'B'), 'Y', 'OR2 of {A} and {B}'),
    'ao22': (('A1', 'A2', 'B1', 'B2'), 'Y', 'AO22, ({A1} and {A2}) or ({B1} and {B2})'),
    'oa21': (('A1', 'A2', 'B'), 'Y', 'OA21, ({A1} or {A2}) and {B}'),
    'xor2': (('A', 'B'), 'Y', 'XOR2 of {A} and {B}'),
    'inv1': (('A',), 'Y', 'INV of {A}'),
    'inv2': (('A',), 'Y', 'INV of {A}'),
    'buf2': (('A',), 'Y', 'BUF of {A}'),
    'flop': (('CLK', 'D', 'SE', 'SI'), 'QN', 'scan flop on clock {CLK}, QN the inverse of {D}, or of {SI} while {SE}'),
    'tielo': ((), 'L', 'constant low'),
}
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


def components_of(text, section='COMPONENTS'):
    """Announced count, start and end of a section's body, and its entries."""
    match = re.search(rf'^{section} (\d+) ;\n(.*?)^END {section}\b', text, re.M | re.S)
    if not match:
        raise ValueError(f'no {section} section')
    return int(match.group(1)), match.start(2), match.end(2), match.group(2).split(';')[:-1]


def net_header(entry):
    """Name and connections of one NETS entry, up to its first attribute."""
    head = re.split(r'\s\+\s', entry.strip() + ' ', maxsplit=1)[0]
    match = re.fullmatch(r'- (\S+)((?:\s+\( \S+ \S+ \))*)\s*', head)
    if not match:
        raise ValueError(f'unparsed net: {head[:100]}')
    return match.group(1), re.findall(r'\( (\S+) (\S+) \)', match.group(2))


def read_spare_nets(text):
    """Net on each spare pin, and the connections of every net that reaches a spare."""
    announced, _, _, entries = components_of(text, 'NETS')
    if len(entries) != announced:
        raise ValueError(f'NETS announces {announced} entries and holds {len(entries)}')
    pins, nets = {}, {}
    for entry in entries:
        name, connections = net_header(entry)
        if not any(instance.startswith('spare_') for instance, _ in connections):
            continue
        nets[name] = connections
        for instance, pin in connections:
            if instance.startswith('spare_'):
                if (instance, pin) in pins:
                    raise ValueError(f'{instance}/{pin} is on both {pins[instance, pin]} and {name}')
                pins[instance, pin] = name
    return pins, nets


def read_def(path, sizes, halo, nets=False):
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
    if nets:
        layout['pins'], layout['nets'] = read_spare_nets(text)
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


def plain(name):
    return name.replace('\\', '')


def tie_of(spare):
    return spare['name'][:-len(spare['kind'])] + 'tie'


def mark_used(layout):
    """Mark each spare used or unused from its pins, and give a used one the function that it now has."""
    pins, nets = layout['pins'], layout['nets']
    kinds = {spare['name']: spare.get('kind') for spare in layout['spares']}
    for (instance, pin), net in pins.items():
        kind = kinds.get(instance)
        if kind and pin not in GATES[kind][0] + (GATES[kind][1],):
            raise ValueError(f'{instance} has a pin {pin} on {net}, which a {kind} does not have')

    for spare in layout['spares']:
        spare['used'] = False
        if 'kind' not in spare:
            continue
        name, kind = spare['name'], spare['kind']
        inputs, output, function = GATES[kind]
        tie = tie_of(spare)
        if tie not in nets:
            raise ValueError(f'group {spare["group"]} has no tie net {tie}')
        driven = pins.get((name, output))

        # A tie cell counts as used once its low output reaches anything but its own group's spare inputs
        if kind == 'tielo':
            strays = [(instance, pin) for instance, pin in nets[tie] if (instance, pin) != (name, output) and not (
                kinds.get(instance) and instance.startswith(tie[:-len('tie')]) and pin in GATES[kinds[instance]][0])]
            spare['used'] = driven != tie or bool(strays)
        else:
            spare['used'] = driven is not None or any(pins.get((name, pin)) != tie for pin in inputs)
        if not spare['used']:
            continue

        def source(pin):
            net = pins.get((name, pin))
            return 'unconnected' if net is None else f'{net} (low)' if net == tie else plain(net)
        text = function.format(**{pin: source(pin) for pin in inputs})
        if driven is None:
            text += ', output unconnected'
        else:
            loads = [f'port {plain(pin)}' if instance == 'PIN' else f'{plain(instance)}/{pin}'
                     for instance, pin in nets[driven] if (instance, pin) != (name, output)]
            text += f', drives {plain(driven)} ({", ".join(loads) or "no load"})'
        spare['function'] = text


def measure_unused(layout):
    """Cover and share with the used spares counted as ordinary gates."""
    used = [s for s in layout['spares'] if s['used']]
    centres = [(s['name'], (s['box'][0] + s['box'][2]) / 2, (s['box'][1] + s['box'][3]) / 2) for s in used]
    return measure(dict(layout, spares=[s for s in layout['spares'] if not s['used']],
                        cells=layout['cells'] + centres))


def judge(result, layout, report, unused=None):
    """Print the figures when asked, and return the reasons for failing."""
    spares = layout['spares']
    reasons = [text for _, text in result['faults']]
    cover = unused or result
    of_unused = ' of unused spares' if unused else ''
    if cover['farthest'] > REACH:
        reasons.append(f'{cover["far_name"]} is {cover["farthest"]:.2f} um from the nearest group centre{of_unused}')
    share = cover['share']
    if not SHARE[0] <= share <= SHARE[1]:
        reasons.append(f'{"unused " if unused else ""}spare share {100 * share:.2f}% is outside '
                       f'{100 * SHARE[0]:.1f}% to {100 * SHARE[1]:.1f}%')
    if not report:
        return reasons

    print(f'all cells: every component but fill cells and taps, {result["counted"]:,} '
          f'({len(layout["macros"])} macros included, {layout["physical"]:,} fill cells and taps left out)')
    print(f'spare groups {len(result["groups"])}, spare cells {len(spares)} '
          f'({100 * result["share"]:.2f}% of all cells)')
    print(f'{"kind":6} {"master":22} {"cells":>6} {"share of all cells":>19}')
    for kind, master in KINDS.items():
        count = sum(1 for s in spares if s.get('kind') == kind)
        print(f'{kind:6} {master:22} {count:6} {100 * count / result["counted"]:18.3f}%')
    print(f'farthest register or gate from a group centre: {result["far_name"]}, {result["farthest"]:.2f} um')

    # Used spares, and the figures without them
    if unused:
        used = [s for s in sorted(spares, key=lambda s: s['name']) if s['used']]
        print(f'used spares {len(used)}' + (': ' + ', '.join(s['name'] for s in used) if used else ''))
        for spare in used:
            print(f'  {spare["name"]:16} {spare["function"]}')
        print(f'{"":32} {"all spares":>12} {"unused spares":>14}')
        print(f'{"spare cells":32} {len(spares):12} {len(spares) - len(used):14}')
        print(f'{"share of all cells":32} {100 * result["share"]:11.2f}% {100 * unused["share"]:13.2f}%')
        print(f'{"groups":32} {len(result["groups"]):12} {len(unused["groups"]):14}')
        print(f'{"farthest register or gate, um":32} {result["farthest"]:12.2f} {unused["farthest"]:14.2f}')
        print(f'farthest register or gate from a group centre of unused spares: {unused["far_name"]}, '
              f'{unused["farthest"]:.2f} um')

    checks = (
        ('every group holds each of the 12 kinds once', not any(c == 'kinds' for c, _ in result['faults'])),
        ('no spare in a macro halo or the monitor keep-out', not any(c == 'zones' for c, _ in result['faults'])),
        (f'farthest register or gate within {REACH:g} um of a group{of_unused}', cover['farthest'] <= REACH),
        (f'{"unused " if unused else ""}spare share within {100 * SHARE[0]:.1f}% to {100 * SHARE[1]:.1f}%',
         SHARE[0] <= share <= SHARE[1]),
    )
    for text, passed in checks:
        print(f'{"ok  " if passed else "FAIL"}  {text}')
    for _, fault in result['faults'][:20]:
        print(f'      {fault}')
    if len(result['faults']) > 20:
        print(f'      and {len(result["faults"]) - 20} more')
    return reasons


def check(path, sizes, halo, report=True, used=False):
    layout = read_def(path, sizes, halo, nets=used)
    result = measure(layout)
    unused = None
    if used:
        mark_used(layout)
        unused = measure_unused(layout)
    return judge(result, layout, report, unused), layout, result


def write_list(path, layout, result, source, used=False):
    groups = []
    for number, members in sorted(result['groups'].items()):
        tie = [s['name'] for s in members if s['kind'] == 'tielo']
        x, y = result['centres'][number]
        groups.append({'group': number, 'tie': tie[0], 'centre_x': round(x, 3), 'centre_y': round(y, 3)})
    spares = [{'name': s['name'], 'master': s['master'], 'kind': s['kind'], 'group': s['group'],
               'x': round(s['x'], 3), 'y': round(s['y'], 3), 'orientation': s['orientation']}
              for s in sorted(layout['spares'], key=lambda s: (s['group'], list(KINDS).index(s['kind'])))]
    if used:
        state = {s['name']: s for s in layout['spares']}
        for entry in spares:
            entry['used'] = state[entry['name']]['used']
            if entry['used']:
                entry['function'] = state[entry['name']]['function']

    # One entry a line, so that a change of one spare reads as a change of one line
    with open(path, 'w') as out:
        out.write(f'{{"def": {json.dumps(os.path.basename(source))},\n')
        out.write(' "units": "um, lower-left corner as placed in the DEF",\n')
        for key, items in (('groups', groups), ('spares', spares)):
            out.write(f' "{key}": [\n' + ',\n'.join('  ' + json.dumps(item) for item in items) + '\n ]')
            out.write(',\n' if key == 'groups' else '\n}\n')


def rewrite_components(text, change, section='COMPONENTS', added=()):
    """Copy of a DEF with each entry of a section passed through change, which may drop it, and entries added."""
    _, start, end, entries = components_of(text, section)
    kept = [changed for changed in (change(entry) for entry in entries) if changed is not None] + list(added)
    body = ';'.join(kept) + ';' + text[start:end].rsplit(';', 1)[1]
    head = re.sub(rf'^{section} \d+ ;', f'{section} {len(kept)} ;', text[:start], flags=re.M)
    return head + body + text[end:]


def edit_nets(text, drop=(), remove=(), add=(), new=()):
    """Copy of a DEF with nets dropped, spare pins taken off or put on nets, and new nets of one pin each."""
    taken, given = {}, {}
    for net, instance, pin in remove:
        taken.setdefault(net, []).append((instance, pin))
    for net, instance, pin in add:
        given.setdefault(net, []).append((instance, pin))

    def change(entry):
        name = re.match(r'\s*- (\S+)', entry).group(1)
        if name in drop:
            return None
        for instance, pin in taken.get(name, []):
            entry, count = re.subn(rf'\s\( {re.escape(instance)} {re.escape(pin)} \)', '', entry, count=1)
            if not count:
                raise ValueError(f'{instance}/{pin} is not on {name}')
        for instance, pin in given.get(name, []):
            entry = entry.replace(f'- {name} ', f'- {name} ( {instance} {pin} ) ', 1)
        return entry
    added = [f'\n    - {net} ( {instance} {pin} ) + USE SIGNAL ' for net, instance, pin in new]
    return rewrite_components(text, change, 'NETS', added)


def driven_copy(text, spares):
    """Copy of a DEF with the output of each spare given on a net of its own, as an ECO would use it."""
    remove, new = [], []
    for spare in spares:
        output = GATES[spare['kind']][1]
        if spare['kind'] == 'tielo':
            remove.append((tie_of(spare), spare['name'], output))
        new.append((f'selftest_{spare["name"]}_out', spare['name'], output))
    return edit_nets(text, remove=remove, new=new)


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


def used_copies(text, layout, result):
    """Copies of a DEF with spares put to use or taken out of use, each with the used spares or the reason expected."""
    spares = sorted(layout['spares'], key=lambda s: (s['group'], s['name']))
    used = {s['name'] for s in spares if s['used']}
    pins = layout['pins']

    # Output of an unused buffer put on a net
    buffer = next(s for s in spares if s['kind'] == 'buf2' and not s['used'])
    driven = driven_copy(text, [buffer])
    yield f'output of {buffer["name"]} on a net', driven, used | {buffer['name']}

    # Input of an unused gate taken off its tie net
    gate = next(s for s in spares if s['kind'] == 'nand2' and not s['used'])
    rewired = edit_nets(text, remove=[(tie_of(gate), gate['name'], 'A')],
                        new=[(f'selftest_{gate["name"]}_in', gate['name'], 'A')])
    yield f'input of {gate["name"]} off its tie net', rewired, used | {gate['name']}

    # A used gate taken back to its tie net, its output net removed
    if used:
        source, source_used, source_pins = text, used, pins
    else:
        source, source_used = driven, {buffer['name']}
        source_pins = {(buffer['name'], 'Y'): f'selftest_{buffer["name"]}_out'}
        source_pins[buffer['name'], 'A'] = tie_of(buffer)
    target = min((s for s in spares if s['name'] in source_used and s['kind'] != 'tielo'), key=lambda s: s['name'])
    inputs, output, _ = GATES[target['kind']]
    tie = tie_of(target)
    moved = [(pin, source_pins.get((target['name'], pin))) for pin in inputs]
    moved = [(pin, net) for pin, net in moved if net != tie]
    reverted = edit_nets(source, drop={source_pins.get((target['name'], output))},
                         remove=[(net, target['name'], pin) for pin, net in moved if net],
                         add=[(tie, target['name'], pin) for pin, _ in moved])
    yield f'{target["name"]} back on its tie net without its output net', reverted, source_used - {target['name']}

    # Every spare of the middle groups used, so that their cells lose cover
    centres = result['centres']
    middle_x = sum(x for x, _ in centres.values()) / len(centres)
    middle_y = sum(y for _, y in centres.values()) / len(centres)
    middle = min(centres, key=lambda g: (math.dist(centres[g], (middle_x, middle_y)), g))
    near = {g for g in centres if math.dist(centres[g], centres[middle]) <= 30.0}
    spent = [s for s in spares if s['group'] in near and not s['used']]
    yield (f'every spare of groups {", ".join(str(g) for g in sorted(near))} used', driven_copy(text, spent),
           'from the nearest group centre of unused spares')

    # Gates of eight kinds used everywhere, so that the unused share falls
    logic = ('nand2', 'nor2', 'and2', 'or2', 'ao22', 'oa21', 'xor2', 'inv1')
    spent = [s for s in spares if s['kind'] in logic and not s['used']]
    yield f'every {", ".join(logic)} used', driven_copy(text, spent), 'unused spare share'

    # One spare pin on a tie net made unreadable
    first = spares[0]
    tie = tie_of(first)
    pin = GATES[first['kind']][0][0]

    def garble(entry):
        if re.match(rf'\s*- {tie} ', entry):
            return entry.replace(f'( {first["name"]} {pin} )', f'( {first["name"]} {pin}', 1)
        return entry
    yield f'{first["name"]}/{pin} unreadable on {tie}', rewrite_components(text, garble, 'NETS'), 'unparsed'


def selftest_used(path, text, sizes, halo, folder):
    """Require the check to find spares put to use and taken out of use, and to judge cover on unused spares."""
    try:
        before, layout, result = check(path, sizes, halo, report=False, used=True)
    except ValueError as fault:
        print(f'FAIL  the DEF itself does not read with its nets: {fault}')
        return 1
    used = {s['name'] for s in layout['spares'] if s['used']}
    print(f'undamaged DEF, used spares marked: {"passes" if not before else "fails: " + "; ".join(before[:3])}, '
          f'{len(used)} used')
    failures = 0
    for number, (case, damaged, expected) in enumerate(used_copies(text, layout, result)):
        copy = os.path.join(folder, f'used_{number}.def')
        with open(copy, 'w') as out:
            out.write(damaged)
        try:
            reasons, copied, _ = check(copy, sizes, halo, report=False, used=True)
            found = {s['name']: s.get('function') for s in copied['spares'] if s['used']}
        except ValueError as fault:
            reasons, found = [f'unparsed DEF: {fault}'], None
        os.remove(copy)

        # A set is the used spares expected, a text the reason that the undamaged DEF does not give
        if isinstance(expected, set):
            caught = found is not None and set(found) == expected
            changes = [f'{name} used, {found[name]}' for name in sorted(set(found or {}) - used)]
            changes += [f'{name} unused' for name in sorted(used - set(found or {}))]
            detail = '; '.join(changes) or 'the used spares of the undamaged DEF'
            detail += f' ({len(found)} used)' if found is not None else ''
        else:
            caught = any(expected in r for r in reasons) and not any(expected in r for r in before)
            detail = '; '.join(r for r in reasons if expected in r)
        if caught:
            print(f'ok    {case}: caught, {detail}')
        else:
            print(f'FAIL  {case}: not as expected ({detail or "no such reason"}, '
                  f'and the check gives {"; ".join(reasons[:3]) or "no fault"})')
        failures += not caught
    return failures


def selftest(path, sizes, halo, used=False):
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
        if used:
            failures += selftest_used(path, text, sizes, halo, folder)
    if failures:
        print(f'{failures} self-test cases failed', file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--list', help='JSON list of the spares, written when the check passes')
    parser.add_argument('--selftest', action='store_true', help='require the check to fail on damaged copies')
    parser.add_argument('--mark-used', action='store_true',
                        help='find the spares in use from the nets, and judge cover and share on the unused ones')
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lef'))
    parser.add_argument('--settings', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                           '..', 'flow', 'settings.tcl'))
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef_dir)
        halo = read_setting(args.settings, 'macro_halo')
        if args.selftest:
            return selftest(args.def_file, sizes, halo, args.mark_used)
        reasons, layout, result = check(args.def_file, sizes, halo, used=args.mark_used)
    except (OSError, ValueError) as fault:
        print(f'FAIL  {args.def_file}: {fault}', file=sys.stderr)
        return 1

    if reasons:
        print(f'FAIL  {len(reasons)} faults' + (', no list written' if args.list else ''))
        return 1
    if args.list:
        write_list(args.list, layout, result, args.def_file, args.mark_used)
        print(f'list of {len(layout["spares"])} spares in {args.list}')
    print('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
