#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r'\s*set\s+(\w+)\s+(\S+)\s*$', line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, '*.lef')):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {'components': [], 'pins': [], 'blockages': [], 'rows': []}
    section = None
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(
        r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    design['die'] = die
    for match in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design['rows'].append((x / units, y / units, (x + count * step) / units))
    body = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) '
                             r'\( (-?\d+) (-?\d+) \) (\S+)', body):
        name, master, status, x, y, orient = match.groups()
        design['components'].append((name.replace('\\', ''), master, status, int(x) / units,
                                     int(y) / units, orient))
    design['unplaced'] = len(re.findall(r'\+ UNPLACED', body))
    body = text[text.index('\nPINS'):text.index('END PINS')]
    for entry in body.split('\n    - ')[1:]:
        name = entry.split()[0]
        if '+ SPECIAL' in entry:
            continue
        layer = re.search(r'\+ LAYER (\S+)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
        design['pins'].append((name.replace('\\', ''), layer.group(1) if layer else None,
                               int(place.group(1)) / units if place else None,
                               int(place.group(2)) / units if place else None))
    if '\nBLOCKAGES' in text:
        body = text[text.index('\nBLOCKAGES'):text.index('END BLOCKAGES')]
        for match in re.finditer(r'- (LAYER (\S+)|PLACEMENT)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', body):
            kind = match.group(2) or 'PLACEMENT'
            box = [int(v) / units for v in match.groups()[2:]]
            design['blockages'].append((kind, box))
    design['strap_layers'] = set(re.findall(r'(?:ROUTED|NEW) (M\d+|Pad) [1-9]\d* \+ SHAPE (?:STRIPE|FOLLOWPIN)', text))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.002):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                         'platforms/asap7/lef'))
    parser.add_argument('--tolerance', type=float, default=0.01,
                        help='allowed distance of utilization and aspect ratio from their targets')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef_dir)
    design = read_def(args.def_file)
    faults = []

    def check(condition, text):
        print(('ok    ' if condition else 'FAIL  ') + text)
        if not condition:
            faults.append(text)

    # Outline
    die = design['die']
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = float(settings['width_over_height'])
    check(abs(width / height - ratio) <= args.tolerance * ratio,
          f'outline {width:.2f} x {height:.2f} um, width over height {width / height:.3f} (target {ratio})')

    # Utilization of the core by cells and macros
    margin = float(settings['core_margin'])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    tap = settings['tap_master']
    macros = [c for c in design['components'] if c[1] in sizes and c[1].startswith('fakeram')]
    cells = [c for c in design['components'] if not c[1].startswith('fakeram') and c[1] != tap]
    missing = sorted({c[1] for c in design['components'] if c[1] not in sizes})
    check(not missing, 'every master has a LEF size' + (f' (missing {missing[:5]})' if missing else ''))
    macro_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in macros)
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells if c[1] in sizes)
    target = float(settings['utilization'])
    utilization = (cell_area + macro_area) / core_area
    check(abs(utilization - target) <= args.tolerance,
          f'utilization {100 * utilization:.1f}% of a {core_area:.0f} um2 core (target {100 * target:.0f}%), '
          f'cells {cell_area:.0f} um2, macros {macro_area:.0f} um2')
    check(design['unplaced'] == 0, f'{design["unplaced"]} components unplaced')

    # Monitor keep-out
    half = float(settings['monitor_size']) / 2 + float(settings['monitor_halo'])
    centre_x = die[0] + float(settings['monitor_x']) * width
    centre_y = die[1] + float(settings['monitor_y']) * height
    monitor = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    placement = [box for kind, box in design['blockages'] if kind == 'PLACEMENT']
    check(any(covers(box, monitor) for box in placement),
          f'placement blockage over the monitor keep-out ({monitor[0]:.1f}, {monitor[1]:.1f}) '
          f'to ({monitor[2]:.1f}, {monitor[3]:.1f})')
    for layer in ('M1', 'M2', 'M3', 'M4'):
        check(any(kind == layer and covers(box, monitor) for kind, box in design['blockages']),
              f'routing blockage on {layer} over the monitor keep-out')
    row_height = 0.27
    rows_inside = [r for r in design['rows'] if overlaps((r[0], r[1], r[2], r[1] + row_height), monitor)]
    check(not rows_inside, f'{len(rows_inside)} rows in the monitor keep-out')
    inside = []
    for name, master, _, x, y, orient in design['components']:
        size = sizes.get(master, (0, 0))
        if orient in ('E', 'W', 'FE', 'FW'):
            size = size[::-1]
        if overlaps((x, y, x + size[0], y + size[1]), monitor):
            inside.append(name)
    check(not inside, f'{len(inside)} components in the monitor keep-out' + (f' ({inside[:3]})' if inside else ''))

    # Macros: inside the core, apart, and pin edge towards their logic
    # A fakeram has its pins on its left edge, so N faces them west and FN east.
    boxes = []
    for name, master, status, x, y, orient in macros:
        w, h = sizes[master]
        box = (x, y, x + w, y + h)
        boxes.append((name, master, box, orient))
        check(covers(core, box) and status in ('FIXED', 'FIRM'),
              f'{name} {status} inside the core')
        check(orient in ('N', 'FN'), f'{name} orientation {orient} keeps its pins on a vertical edge')
    clashes = [(name, other) for i, (name, _, box, _) in enumerate(boxes)
               for other, _, other_box, _ in boxes[i + 1:] if overlaps(box, other_box)]
    check(not clashes, f'{len(boxes)} macros apart' + (f' ({clashes[:2]})' if clashes else ''))

    def facing(name):
        return {'N': 'west', 'FN': 'east'}.get(next(o for n, _, _, o in boxes if n == name))

    def centre_x_of(group):
        return [((b[0] + b[2]) / 2, n) for n, m, b, _ in boxes if m == group]

    for group in ('fakeram_256x64', 'fakeram7_64x256'):
        columns = centre_x_of(group)
        middle = (min(x for x, _ in columns) + max(x for x, _ in columns)) / 2
        for x, name in columns:
            wanted = 'east' if x < middle else 'west'
            check(facing(name) == wanted, f'{name} pins face {facing(name)}, towards the channel ({wanted})')
    for group, wanted in (('fakeram_256x128', 'east'), ('fakeram7_256x32', 'east'), ('fakeram7_64x28', 'west')):
        for _, name in centre_x_of(group):
            check(facing(name) == wanted, f'{name} pins face {facing(name)} ({wanted} wanted)')
    directory = [b for _, m, b, _ in boxes if m == 'fakeram_256x64']
    check(max(b[2] for b in directory) < die[0] + width / 2 and min(b[1] for b in directory) < die[1] + height / 2,
          'directory macros in the south-west')
    itag = [b for _, m, b, _ in boxes if m == 'fakeram7_64x256']
    check(sum(b[1] > die[1] + height / 2 for b in itag) == 2 and min(b[0] for b in itag) > die[0] + width / 2,
          'ITag macros two in the north-east and two in the south-east')

    # Pin sides
    # Root-port pins stand between the ITag pairs.
    band = (max(b[3] for b in itag if b[1] < die[1] + height / 2), min(b[1] for b in itag if b[1] > die[1] + height / 2))
    wrong = []
    for name, layer, x, y in design['pins']:
        if x is None:
            wrong.append(f'{name} unplaced')
        elif name.startswith('iommu_'):
            if abs(x - die[0]) > 0.5:
                wrong.append(f'{name} not west')
        elif name.startswith('rp_'):
            if abs(x - die[2]) > 0.5 or not band[0] <= y <= band[1]:
                wrong.append(f'{name} not east between the ITag pairs')
        elif abs(y - die[3]) > 0.5:
            wrong.append(f'{name} not north')
    check(not wrong, f'{len(design["pins"])} signal pins on their edges' + (f' ({wrong[:3]})' if wrong else ''))

    # Routing layers
    top = int(settings['signal_layers'].split('-')[1][1:])
    low = int(settings['signal_layers'].split('-')[0][1:])
    clock_top = int(settings['clock_layers'].split('-')[1][1:])
    check(low >= 1 and top <= 7 and clock_top <= 7,
          f'signal layers {settings["signal_layers"]} and clock layers {settings["clock_layers"]} within M1 to M7')
    high_pins = [n for n, layer, _, _ in design['pins'] if layer and int(layer[1:]) > 7]
    check(not high_pins, f'signal pins on M1 to M7' + (f' ({high_pins[:3]})' if high_pins else ''))
    check(design['strap_layers'] <= {'M1', 'M2', 'M8', 'M9'},
          f'supply rails and straps on {sorted(design["strap_layers"])} (M1, M2, M8, M9 allowed)')

    # Scan replacement
    # Synthesis keeps only the synchronizers as modules, so their flops are the ones with a hierarchy divider.
    plain = [c[0] for c in cells if re.match(r'(DFF|DHL|DLL)', c[1]) and '/' not in c[0]]
    scan = [c for c in cells if c[1].startswith('SDFH')]
    check(not plain, f'{len(scan)} scan flops, {len(plain)} plain flops outside the synchronizers'
          + (f' ({plain[:3]})' if plain else ''))
    chains = int(settings['scan_chains'])
    for port in ('scan_in', 'scan_out'):
        count = len([n for n, _, _, _ in design['pins'] if re.fullmatch(port + r'\[\d+\]', n)])
        check(count == chains, f'{count} {port} pins for {chains} chains')

    if faults:
        print(f'{len(faults)} floorplan checks failed', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
