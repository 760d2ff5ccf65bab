#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import glob
import json
import os
import re
import sys

ROW_HEIGHT = 0.27
SPARE = re.compile(r'spare_g\d+_\w+')


def read_settings(path):
    """Settings as set last, in the file and the files that it sources, as the layout tool reads them."""
    settings = {}
    for line in open(path):
        source = re.match(r'\s*source\s+(.*?)\s*$', line)
        if source:
            if not re.fullmatch(r'[\w./-]+', source.group(1)):
                raise ValueError(f'{path} sources {source.group(1)}, which this check cannot follow')
            settings.update(read_settings(source.group(1)))
            continue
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


def section(text, name):
    start = text.find('\n' + name + ' ')
    if start < 0:
        return ''
    return text[start:text.index('\nEND ' + name, start)]


def read_def(text, with_nets=False):
    design = {'components': [], 'pins': [], 'blockages': [], 'rows': [], 'nets': {}}
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    design['die'] = [int(v) / units for v in re.search(
        r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    for match in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design['rows'].append((x / units, y / units, (x + count * step) / units))
    body = section(text, 'COMPONENTS')
    design['unplaced'] = []
    for match in re.finditer(r'^    - (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (?:(PLACED|FIXED|FIRM|COVER) '
                             r'\( (-?\d+) (-?\d+) \) (\S+)|UNPLACED))?', body, re.M):
        name, master, status, x, y, orient = match.groups()
        if status:
            design['components'].append((name.replace('\\', ''), master, status, int(x) / units,
                                         int(y) / units, orient))
        else:
            design['unplaced'].append((name.replace('\\', ''), master))
    for entry in section(text, 'PINS').split('\n    - ')[1:]:
        name = entry.split()[0]
        if '+ SPECIAL' in entry:
            continue
        layer = re.search(r'\+ LAYER (\S+)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
        design['pins'].append((name.replace('\\', ''), layer.group(1) if layer else None,
                               int(place.group(1)) / units if place else None,
                               int(place.group(2)) / units if place else None))
    for match in re.finditer(r'- (LAYER (\S+)|PLACEMENT)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)',
                             section(text, 'BLOCKAGES')):
        kind = match.group(2) or 'PLACEMENT'
        design['blockages'].append((kind, [int(v) / units for v in match.groups()[2:]]))
    design['strap_layers'] = set(re.findall(r'(?:ROUTED|NEW) (M\d+|Pad) [1-9]\d* \+ SHAPE (?:STRIPE|FOLLOWPIN)',
                                            section(text, 'SPECIALNETS')))
    if with_nets:
        for entry in section(text, 'NETS').split('\n    - ')[1:]:
            name = entry.split()[0].replace('\\', '')
            design['nets'][name] = [(inst.replace('\\', ''), pin) for inst, pin in
                                    re.findall(r'\( (\S+) (\S+) \)', entry.split(' + ')[0])]
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.002):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def is_macro(master, sizes):
    return master.startswith('fakeram') and master in sizes


def is_register(master):
    return re.match(r'(DFF|SDF|DHL|DLL)', master) is not None


def is_spare(name):
    return SPARE.fullmatch(name) is not None


def scan_twin(name, master):
    """Master that scan replacement gives a flop, as the floorplan counts it."""
    match = re.fullmatch(r'DFFHQNx(\d)_ASAP7_75t_(\w+)', master)
    if match and '/' not in name:
        return f'SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}'
    return master


def core_of(design, settings):
    die = design['die']
    margin = float(settings['core_margin'])
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def utilization_of(design, settings, sizes, twins):
    """Share of the core that macros and standard cells cover, taps aside."""
    core = core_of(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, master, *_ in design['components'] + design['unplaced']:
        if master == settings['tap_master']:
            continue
        if twins:
            master = scan_twin(name, master)
        width, height = sizes.get(master, (0, 0))
        area += width * height
    return area / core_area, core_area


def scan_links(design):
    """Net of each driving pin and port, and a step from a net to the next SI pin or scan_out port."""
    masters = {c[0]: c[1] for c in design['components']}
    loads = {}
    drivers = {}
    for net, pins in design['nets'].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            if inst != 'PIN' and pin in ('QN', 'Q', 'Y'):
                drivers[(inst, pin)] = net
            elif inst == 'PIN':
                drivers.setdefault(('PIN', pin), net)

    def step(net):
        """The next SI pin or scan_out port from a net, through up to four buffers or inverters."""
        level = [net]
        for _ in range(5):
            following = []
            for current in level:
                for inst, pin in loads.get(current, []):
                    if pin == 'SI' and masters.get(inst, '').startswith('SDF'):
                        return 'SI', inst
                    if inst == 'PIN' and pin.startswith('scan_out'):
                        return 'PORT', pin
                    if re.match(r'(BUF|INV|HB)', masters.get(inst, '')) and pin == 'A' and (inst, 'Y') in drivers:
                        following.append(drivers[(inst, 'Y')])
            level = following
        return None, None

    return drivers, step


def trace_chains(design):
    """Scan chains from scan_in ports through SI pins, buffers and inverters between flops."""
    drivers, step = scan_links(design)
    chains = {}
    for port in sorted(p for p in (n for n, *_ in design['pins']) if re.fullmatch(r'scan_in\[\d+\]', p)):
        cells = []
        net = drivers.get(('PIN', port))
        seen = set()
        end = None
        while net and net not in seen:
            seen.add(net)
            kind, found = step(net)
            net = None
            if kind == 'SI':
                cells.append(found)
                net = drivers.get((found, 'QN')) or drivers.get((found, 'Q'))
            elif kind == 'PORT':
                end = found
        chains[port] = (len(cells), end, cells)
    return chains


def clock_domain_flops(design, port):
    """Flops whose clock pin a clock port reaches through buffers, inverters, clock gates and muxes."""
    masters = {c[0]: c[1] for c in design['components']}
    outputs = {}
    loads = {}
    port_net = None
    for net, pins in design['nets'].items():
        for inst, pin in pins:
            if inst == 'PIN':
                if pin == port:
                    port_net = net
            elif pin in ('Y', 'GCLK'):
                outputs.setdefault(inst, []).append(net)
            else:
                loads.setdefault(net, []).append((inst, pin))
    flops = set()
    pending = [port_net] if port_net else []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            master = masters.get(inst, '')
            if is_register(master):
                if pin == 'CLK':
                    flops.add(inst)
            elif not master.startswith('fakeram') and not (master.startswith('ICG') and pin != 'CLK'):
                pending.extend(outputs.get(inst, []))
    return flops, port_net is not None


def spare_flop_faults(design, spare_flops, chains):
    """Spare flops found on a scan chain, and spare flop inputs that no tie cell drives."""
    masters = {c[0]: c[1] for c in design['components']}
    drivers, step = scan_links(design)
    chain_cells = {cell for _, _, cells in chains.values() for cell in cells}
    chain_nets = {net for (inst, pin), net in drivers.items()
                  if inst in chain_cells or (inst == 'PIN' and pin.startswith('scan_in'))}
    tie_nets = set()
    pins_of = {}
    for net, pins in design['nets'].items():
        for inst, pin in pins:
            if inst in spare_flops:
                pins_of.setdefault(inst, {})[pin] = net
            elif masters.get(inst, '').startswith('TIE') and pin in ('H', 'L'):
                tie_nets.add(net)

    on_chain = []
    untied = []
    for inst, master in sorted(spare_flops.items()):
        pins = pins_of.get(inst, {})
        outputs = [net for pin, net in pins.items() if pin in ('Q', 'QN')]
        if inst in chain_cells or pins.get('SI') in chain_nets or any(step(net)[0] for net in outputs):
            on_chain.append(inst)
        needed = {'CLK', 'D'} | ({'SI', 'SE'} if master.startswith('SDF') else set())
        inputs = needed | {pin for pin in pins if pin not in ('Q', 'QN')}
        untied += [f'{inst} {pin}' for pin in sorted(inputs) if pins.get(pin) not in tie_nets]
    return on_chain, untied


def check_description(description, chains, chain_count, check):
    """The scan description must name the chains that the layout holds, in their order."""
    listed = description.get('chains', [])
    check(description.get('chain_count') == chain_count and len(listed) == chain_count,
          f'scan description lists {len(listed)} chains for {chain_count}')
    shift = description.get('shift', {})
    check(shift.get('clock') == 'clk' and shift.get('held', {}).get('test_mode') == 1,
          f'scan description shifts on {shift.get("clock")} with test_mode at {shift.get("held", {}).get("test_mode")}')
    wrong = []
    for entry in listed:
        port = entry.get('scan_in')
        names = [cell['name'] for cell in entry.get('cells', [])]
        length, end, cells = chains.get(port, (0, None, []))
        if cells != names:
            wrong.append(f'{port} order')
        if end != entry.get('scan_out') or entry.get('length') != len(names):
            wrong.append(f'{port} ends at {end}, listed {entry.get("scan_out")}')
        inversions = [cell['inverted'] for cell in entry.get('cells', [])]
        if inversions != [bool(position % 2) for position in range(len(names))] or \
                entry.get('scan_out_inverted') != bool(len(names) % 2):
            wrong.append(f'{port} inversions')
    check(not wrong, 'scan description matches the stitched chains' + (f' ({wrong[:3]})' if wrong else ''))


def run_checks(design, settings, sizes, floorplan, scan_mode, tolerance, growth, report, description=None,
               balance=0.10):
    faults = []

    def check(condition, text):
        if report:
            print(('ok    ' if condition else 'FAIL  ') + text)
        if not condition:
            faults.append(text)

    # Outline
    die = design['die']
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = float(settings['width_over_height'])
    check(abs(width / height - ratio) <= 0.01 * ratio,
          f'outline {width:.2f} x {height:.2f} um, width over height {width / height:.3f} (target {ratio})')
    fixed = (0.0, 0.0, float(settings['die_width']), float(settings['die_height']))
    check(all(abs(a - b) < 0.0005 for a, b in zip(die, fixed)),
          f'outline {width:.3f} x {height:.3f} um at the origin, as fixed at the freeze '
          f'({fixed[2]:.3f} x {fixed[3]:.3f} um)')
    check(floorplan['die'] == die, 'the floorplan and the layout have one outline')

    # Utilization
    # At the floorplan the flops are counted at the size of their scan twins, as the floorplan sized the
    # core for them. Placement repair adds and resizes cells, so the layout may only grow by a bound.
    missing = sorted({c[1] for c in design['components'] + floorplan['components'] + floorplan['unplaced']
                      if c[1] not in sizes})
    check(not missing, 'every master has a LEF size' + (f' (missing {missing[:5]})' if missing else ''))
    at_floorplan, core_area = utilization_of(floorplan, settings, sizes, twins=True)
    if report:
        print(f'note  utilization at the floorplan {100 * at_floorplan:.2f}% of a {core_area:.0f} um2 core (measured)')
    placed, _ = utilization_of(design, settings, sizes, twins=False)
    check(at_floorplan - tolerance <= placed <= at_floorplan + growth,
          f'utilization of the layout {100 * placed:.2f}% (at most {100 * growth:.1f} points over the floorplan)')
    check(not design['unplaced'], f'{len(design["unplaced"])} components unplaced')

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
    corridor_layer = settings['monitor_corridor_layer']
    corridor_width = float(settings['monitor_corridor_width'])
    corridors = [box for kind, box in design['blockages'] if kind == corridor_layer]
    check(any(box[1] <= die[1] + 0.001 and box[3] >= monitor[3] - 0.001 and box[0] >= monitor[0]
              and box[2] <= monitor[2] and box[2] - box[0] >= corridor_width - 0.001 for box in corridors),
          f'routing blockage on {corridor_layer}, {corridor_width} um wide, from the south edge into the monitor '
          f'keep-out, for the monitor\'s wires')
    rows_inside = [r for r in design['rows'] if overlaps((r[0], r[1], r[2], r[1] + ROW_HEIGHT), monitor)]
    check(not rows_inside, f'{len(rows_inside)} rows in the monitor keep-out')
    inside = []
    for name, master, _, x, y, orient in design['components']:
        size = sizes.get(master, (0, 0))
        if orient in ('E', 'W', 'FE', 'FW'):
            size = size[::-1]
        if overlaps((x, y, x + size[0], y + size[1]), monitor):
            inside.append(name)
    check(not inside, f'{len(inside)} components in the monitor keep-out' + (f' ({inside[:3]})' if inside else ''))

    # Macros: inside the core, fixed, apart, and pin edge towards their logic
    # A fakeram has its pins on its left edge, so N faces them west and FN east.
    core = core_of(design, settings)
    macros = [c for c in design['components'] if is_macro(c[1], sizes)]
    check(len(macros) == 14, f'{len(macros)} macros (14 planned)')
    boxes = []
    for name, master, status, x, y, orient in macros:
        w, h = sizes[master]
        box = (x, y, x + w, y + h)
        boxes.append((name, master, box, orient))
        check(covers(core, box) and status in ('FIXED', 'FIRM'), f'{name} {status} inside the core')
        check(orient in ('N', 'FN'), f'{name} orientation {orient} keeps its pins on a vertical edge')
    clashes = [(name, other) for i, (name, _, box, _) in enumerate(boxes)
               for other, _, other_box, _ in boxes[i + 1:] if overlaps(box, other_box)]
    check(not clashes, f'{len(boxes)} macros apart' + (f' ({clashes[:2]})' if clashes else ''))

    def facing(orient):
        return {'N': 'west', 'FN': 'east'}.get(orient, 'neither way')

    for group in ('fakeram_256x64', 'fakeram7_64x256'):
        columns = [((b[0] + b[2]) / 2, n, o) for n, m, b, o in boxes if m == group]
        if not columns:
            check(False, f'no {group} macros')
            continue
        middle = (min(x for x, *_ in columns) + max(x for x, *_ in columns)) / 2
        for x, name, orient in columns:
            wanted = 'east' if x < middle else 'west'
            check(facing(orient) == wanted, f'{name} pins face {facing(orient)}, towards the channel ({wanted})')
    for group, wanted in (('fakeram_256x128', 'east'), ('fakeram7_256x32', 'east'), ('fakeram7_64x28', 'west')):
        for name, master, _, orient in boxes:
            if master == group:
                check(facing(orient) == wanted, f'{name} pins face {facing(orient)} ({wanted} wanted)')
    directory = [b for _, m, b, _ in boxes if m == 'fakeram_256x64']
    itag = [b for _, m, b, _ in boxes if m == 'fakeram7_64x256']
    check(bool(directory) and max(b[2] for b in directory) < die[0] + width / 2
          and min(b[1] for b in directory) < die[1] + height / 2, 'directory macros in the south-west')
    check(len(itag) == 4 and sum(b[1] > die[1] + height / 2 for b in itag) == 2
          and min(b[0] for b in itag) > die[0] + width / 2,
          'ITag macros two in the north-east and two in the south-east')

    # Pin sides
    # Root-port pins stand between the ITag pairs.
    lower = [b[3] for b in itag if b[1] < die[1] + height / 2]
    upper = [b[1] for b in itag if b[1] > die[1] + height / 2]
    band = (max(lower, default=die[1]), min(upper, default=die[3]))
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

    # Routing layers: signals on M1 to M7, supply straps on M8 and M9 beside the M1 and M2 rails
    low, top = (int(v[1:]) for v in settings['signal_layers'].split('-'))
    clock_top = int(settings['clock_layers'].split('-')[1][1:])
    check(low >= 1 and top <= 7 and clock_top <= 7,
          f'signal layers {settings["signal_layers"]} and clock layers {settings["clock_layers"]} within M1 to M7')
    high_pins = [n for n, layer, _, _ in design['pins'] if layer and int(layer[1:]) > 7]
    check(not high_pins, 'signal pins on M1 to M7' + (f' ({high_pins[:3]})' if high_pins else ''))
    check(design['strap_layers'] <= {'M1', 'M2', 'M8', 'M9'} and {'M8', 'M9'} <= design['strap_layers'],
          f'supply rails and straps on {sorted(design["strap_layers"])} (M1, M2, M8, M9 allowed, M8 and M9 needed)')

    # Scan replacement
    # Synthesis keeps only the synchronizers as modules, so their flops are the ones with a hierarchy divider.
    # Spare cells, made after stitching, are neither scan flops nor plain flops.
    cells = [c for c in design['components'] if not is_macro(c[1], sizes) and not is_spare(c[0])]
    spares = [c for c in design['components'] if is_spare(c[0])]
    spare_flops = {c[0]: c[1] for c in spares if is_register(c[1])}
    plain = [c[0] for c in cells if is_register(c[1]) and not c[1].startswith('SDF') and '/' not in c[0]]
    scan = {c[0] for c in cells if c[1].startswith('SDFH')}
    check(scan and not plain, f'{len(scan)} scan flops, {len(plain)} plain flops outside the synchronizers'
          + (f' ({plain[:3]})' if plain else ''))
    chain_count = int(settings['scan_chains'])
    for port in ('scan_in', 'scan_out'):
        count = len([n for n, *_ in design['pins'] if re.fullmatch(port + r'\[\d+\]', n)])
        check(count == chain_count, f'{count} {port} pins for {chain_count} chains')

    # Scan chains
    # Before stitching every SI shares the net of its own D. Stitched chains run from scan_in to scan_out
    # and hold every scan flop once.
    # Buffers and inverter pairs that repair puts on a D net may split D and SI apart, so both are traced back
    # to their source, with the count of inversions on the way.
    masters = {c[0]: c[1] for c in design['components']}
    pins_of = {}
    driver_of = {}
    buffer_input = {}
    for net, pins in design['nets'].items():
        for inst, pin in pins:
            if inst in scan and pin in ('D', 'SI'):
                pins_of.setdefault(inst, {})[pin] = net
            elif inst != 'PIN' and pin in ('Y', 'QN', 'Q', 'H', 'L'):
                driver_of[net] = inst
            elif inst != 'PIN' and pin == 'A' and re.match(r'(BUF|HB|INV)', masters.get(inst, '')):
                buffer_input[inst] = net

    def source(net):
        inverted = False
        for _ in range(64):
            inst = driver_of.get(net)
            if inst not in buffer_input:
                break
            inverted ^= masters[inst].startswith('INV')
            net = buffer_input[inst]
        return net, inverted

    chains = {}
    if scan_mode == 'unstitched':
        apart = [inst for inst in scan if 'SI' not in pins_of.get(inst, {}) or 'D' not in pins_of.get(inst, {})
                 or source(pins_of[inst]['SI']) != source(pins_of[inst]['D'])]
        check(not apart, f'{len(scan) - len(apart)} of {len(scan)} scan flops unstitched, SI on the source of D'
              + (f' ({sorted(apart)[:3]})' if apart else ''))
    else:
        # The specification lets the chains differ by 10% of the shortest. A chain must end on a clk flop,
        # because scan_out is timed on clk in functional mode, where a register-port flop would make it a
        # crossing.
        chains = trace_chains(design)
        stitched = {port: chain for port, chain in chains.items() if chain[0] > 0}
        lengths = [length for length, *_ in stitched.values()]
        check(len(stitched) == chain_count, f'{len(stitched)} stitched chains for {chain_count}')
        check(all(end for _, end, _ in stitched.values()), 'every chain ends at a scan_out pin')
        check(sum(lengths) == len(scan), f'chains hold {sum(lengths)} of {len(scan)} scan flops')
        check(bool(lengths) and max(lengths) <= (1 + balance) * min(lengths),
              f'chain lengths {min(lengths, default=0)} to {max(lengths, default=0)}, '
              f'within {100 * balance:.0f}% of the shortest')
        cfg_flops, found = clock_domain_flops(design, 'cfg_clk')
        check(found and bool(cfg_flops), f'{len(cfg_flops)} flops traced from cfg_clk')
        last = [cells[-1] for _, _, cells in stitched.values() if cells]
        first = [cells[0] for _, _, cells in stitched.values() if cells]
        on_cfg = sorted(set(first + last) & cfg_flops)
        check(not on_cfg, 'no chain starts or ends on a cfg_clk flop' + (f' ({on_cfg[:3]})' if on_cfg else ''))
        driving = []
        for net, pins in design['nets'].items():
            if any(inst == 'PIN' and pin.startswith('scan_out') for inst, pin in pins):
                driving.append(net)
        sources = {source(net)[0] for net in driving}
        source_flops = {inst for net, pins in design['nets'].items() if net in sources
                        for inst, pin in pins if pin in ('QN', 'Q')}
        check(len(source_flops) == chain_count and not source_flops & cfg_flops,
              f'{len(source_flops)} flops drive scan_out, {len(source_flops & cfg_flops)} of them on cfg_clk')
        if description is None:
            check(False, 'no scan description given')
        else:
            check_description(description, chains, chain_count, check)

    # Spare flops
    # Their clock, data, scan input and scan enable are tied, which keeps them off the clock nets and the
    # chains. One found on a chain means the stitcher or a later stage did not pass over it.
    on_chain, untied = spare_flop_faults(design, spare_flops, chains)
    if report:
        print(f'note  {len(spares)} spare cells passed over, {len(spare_flops)} of them flops')
    if scan_mode == 'stitched':
        check(not on_chain, 'no spare flop on a scan chain' + (f' ({on_chain[:3]})' if on_chain else ''))
    check(not untied, f'{len(spare_flops)} spare flops with every input tied' + (f' ({untied[:3]})' if untied else ''))
    return faults


def damages(text):
    """Layouts that must fail, each a name and a damaged copy of the DEF text."""
    macro = re.search(r'^    - (\S+) (fakeram7_64x28) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED|FIRM) '
                      r'\( (-?\d+) (-?\d+) \) (N|FN) ;', text, re.M)
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    placement = re.search(r'^    - PLACEMENT RECT \( (-?\d+) (-?\d+) \)', text, re.M)
    into_monitor = macro.group(0).replace(f'( {macro.group(3)} {macro.group(4)} )',
                                          f'( {placement.group(1)} {placement.group(2)} )')
    flipped = macro.group(0)[:-4] + (' FN ;' if macro.group(5) == 'N' else ' N ;')
    rotated = macro.group(0)[:-len(macro.group(5)) - 2] + 'S ;'
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    wide = f'DIEAREA ( {die.group(1)} {die.group(2)} ) ( {int(int(die.group(3)) * 1.1)} {die.group(4)} )'
    larger = (f'DIEAREA ( {die.group(1)} {die.group(2)} ) ( {int(int(die.group(3)) * 1.05)} '
              f'{int(int(die.group(4)) * 1.05)} )')
    pin = re.search(r'^    - (iommu_\S+) \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \)', text, re.M | re.S)
    moved_pin = pin.group(0).replace(f'( {pin.group(2)} {pin.group(3)} )',
                                     f'( {int(die.group(3)) // 2} {die.group(4)} )')
    row = re.search(r'^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;', text, re.M)
    monitor_row = (f'ROW DAMAGE {row.group(2)} {placement.group(1)} {placement.group(2)} {row.group(5)} '
                   f'DO 20 BY 1 STEP {row.group(7)} 0 ;\n')
    nets = text.index('\nNETS ')
    scan_input = re.compile(r' \( \S+ SI \)').search(text, nets)
    unhooked = text[:scan_input.start()] + text[scan_input.end():] if scan_input else text
    return [
        ('macro in the keep-out', text.replace(macro.group(0), into_monitor, 1)),
        ('macro pins facing away', text.replace(macro.group(0), flipped, 1)),
        ('macro turned upside down', text.replace(macro.group(0), rotated, 1)),
        ('no M3 blockage', re.sub(r'^    - LAYER M3 RECT .*\n', '', text, count=1, flags=re.M)),
        ('no corridor for the monitor', re.sub(r'^    - LAYER M5 RECT .*\n', '', text, count=1, flags=re.M)),
        ('no placement blockage', re.sub(r'^    - PLACEMENT RECT .*\n', '', text, count=1, flags=re.M)),
        ('row through the keep-out', text.replace(row.group(0) + '\n', row.group(0) + '\n' + monitor_row, 1)),
        ('die ten percent wider', text.replace(die.group(0), wide, 1)),
        ('die five percent larger at the same shape', text.replace(die.group(0), larger, 1)),
        ('IOMMU pin on the north edge', text.replace(pin.group(0), moved_pin, 1)),
        ('signal pin on M8', text.replace(pin.group(0), re.sub(r'\+ LAYER M\d', '+ LAYER M8', pin.group(0)), 1)),
        ('supply strap on M5', re.sub(r'(ROUTED|NEW) M9 ', r'\1 M5 ', text, count=1)),
        ('scan input taken off its net', unhooked),
    ], units


def stitched_damages(text, description):
    """Stitched layouts and scan descriptions that must fail, each with the fault that must be reported."""
    nets = text[text.index('\nNETS '):]
    raw = {}
    for match in re.finditer(r'\( (\S+) (SI|QN|CLK) \)', nets):
        raw[match.group(1).replace('\\', '')] = match.group(1)

    def token(name, pin):
        return f'( {raw.get(name, name)} {pin} )'

    def swap(content, first, second):
        if first not in content or second not in content:
            return content
        return content.replace(first, '\0', 1).replace(second, first, 1).replace('\0', second, 1)

    def move(content, moved, beside):
        if moved not in content or beside not in content:
            return content
        content = re.sub(r'\s*' + re.escape(moved), '', content, count=1)
        return content.replace(beside, beside + ' ' + moved, 1)

    chains = description['chains']
    cases = []

    # Tails of two chains exchanged, so one grows by a quarter of the other's length and the other shrinks
    first, second = chains[0]['cells'], chains[1]['cells']
    cut = len(first) // 2
    other_cut = len(second) // 2 - len(second) // 8
    cases.append(('chain lengths 25% apart', swap(text, token(first[cut]['name'], 'SI'),
                                                  token(second[other_cut]['name'], 'SI')),
                  description, 'chain lengths'))

    # The last flop of a chain moved onto the register-port clock
    cfg_cells = [cell['name'] for chain in chains for cell in chain['cells'] if cell['clock'] == 'cfg_clk']
    last = chains[2]['cells'][-1]['name']
    damaged = move(text, token(last, 'CLK'), token(cfg_cells[0], 'CLK')) if cfg_cells else text
    cases.append(('chain ending on a cfg_clk flop', damaged, description, 'on cfg_clk'))

    # Descriptions out of step with the layout
    reordered = json.loads(json.dumps(description))
    cells = reordered['chains'][3]['cells']
    cells[10]['name'], cells[11]['name'] = cells[11]['name'], cells[10]['name']
    cases.append(('description with two flops exchanged', text, reordered, 'scan description matches'))
    inverted = json.loads(json.dumps(description))
    inverted['chains'][4]['cells'][7]['inverted'] = not inverted['chains'][4]['cells'][7]['inverted']
    cases.append(('description with a wrong inversion', text, inverted, 'scan description matches'))
    short = json.loads(json.dumps(description))
    short['chains'].pop()
    short['chain_count'] -= 1
    cases.append(('description with a chain missing', text, short, 'scan description lists'))
    return cases


def spare_cases(text, description):
    """Spare flops tied beside the chains, which must pass, and spare flops spliced into a chain, which must
    fail, each a name, a layout and the fault expected (None for a pass)."""
    cells = description['chains'][5]['cells']
    after = cells[len(cells) // 2]['name']
    nets = text.index('\nNETS ')
    raw = next(match.group(1) for match in re.finditer(r'\( (\S+) SI \)', text[nets:])
               if match.group(1).replace('\\', '') == after)
    place = re.search(r'^    - ' + re.escape(raw) + r' \S+ \+ PLACED (\( -?\d+ -?\d+ \) \w+) ;', text, re.M).group(1)

    # Two new groups after any that the layout holds already
    last = max([int(number) for number in re.findall(r'\bspare_g(\d+)_', text[:nets])], default=89)
    scan_group, plain_group = f'spare_g{last + 1:02d}', f'spare_g{last + 2:02d}'

    def with_spares(layout, added_nets):
        components = [f'{scan_group}_flop SDFHx1_ASAP7_75t_R', f'{scan_group}_nand2 NAND2x1_ASAP7_75t_R',
                      f'{scan_group}_tielo TIELOx1_ASAP7_75t_R', f'{plain_group}_flop DFFHQNx1_ASAP7_75t_R',
                      f'{plain_group}_tielo TIELOx1_ASAP7_75t_R']
        for section_name, entries in (('COMPONENTS', [f'{c} + PLACED {place}' for c in components]),
                                      ('NETS', added_nets)):
            count = int(re.search(rf'^{section_name} (\d+) ;', layout, re.M).group(1))
            layout = re.sub(rf'^{section_name} \d+ ;', f'{section_name} {count + len(entries)} ;', layout,
                            count=1, flags=re.M)
            lines = ''.join(f'\n    - {entry} ;' for entry in entries)
            layout = layout.replace(f'\nEND {section_name}', lines + f'\nEND {section_name}', 1)
        return layout

    def tie(group, pins):
        return f'{group}_tie ' + ' '.join(f'( {group}_{pin} )' for pin in pins) + f' ( {group}_tielo L ) + USE SIGNAL'

    scan_flop = ['flop CLK', 'flop D', 'flop SE', 'flop SI', 'nand2 A', 'nand2 B']
    plain_flop = ['flop CLK', 'flop D']
    link = f'( {raw} SI )'
    cases = [('tied spare flops beside the chains', with_spares(text, [tie(scan_group, scan_flop),
                                                                       tie(plain_group, plain_flop)]), None)]

    # The scan input of the flop after the middle of a chain taken from the spare's output
    spliced = with_spares(text.replace(link, f'( {scan_group}_flop SI )', 1), [
        tie(scan_group, [pin for pin in scan_flop if pin != 'flop SI']), tie(plain_group, plain_flop),
        f'{scan_group}_link ( {scan_group}_flop QN ) {link} + USE SIGNAL'])
    cases.append(('spare scan flop spliced into a chain', spliced, 'no spare flop on a scan chain'))
    spliced = with_spares(text.replace(link, f'( {plain_group}_flop D )', 1), [
        tie(scan_group, scan_flop), tie(plain_group, ['flop CLK']),
        f'{plain_group}_link ( {plain_group}_flop QN ) {link} + USE SIGNAL'])
    cases.append(('spare plain flop spliced into a chain', spliced, 'no spare flop on a scan chain'))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='placed DEF; floorplan.def beside it gives the floorplan')
    parser.add_argument('--floorplan', help='DEF of the floorplan (default: floorplan.def beside the layout)')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                         'platforms/asap7/lef'))
    # Detailed placement may only round cell sizes down by a little against the floorplan.
    parser.add_argument('--tolerance', type=float, default=0.005,
                        help='shrink of the utilization from the floorplan to the layout')
    # Placement repair added 0.1 to 1 point in the runs so far, so more than two points means runaway repair.
    parser.add_argument('--growth', type=float, default=0.02,
                        help='growth of the utilization from the floorplan to the layout')
    parser.add_argument('--scan', choices=('unstitched', 'stitched'), required=True,
                        help='state of the scan chains that the layout must be in')
    parser.add_argument('--chains', help='scan description of the stitched chains (JSON), needed with --scan stitched')
    parser.add_argument('--scan-balance', type=float, default=0.10,
                        help='largest difference of chain lengths, as a share of the shortest')
    parser.add_argument('--selftest', action='store_true',
                        help='damage the layout in several ways and require each damage to fail')
    args = parser.parse_args()
    if args.scan == 'stitched' and not args.chains:
        parser.error('--scan stitched needs --chains')

    try:
        settings = read_settings(args.settings)
    except (OSError, ValueError) as fault:
        print(f'settings: {fault}', file=sys.stderr)
        return 1
    sizes = read_lef_sizes(args.lef_dir)
    if not sizes:
        print(f'no LEF in {args.lef_dir}', file=sys.stderr)
        return 1
    floorplan_file = args.floorplan or os.path.join(os.path.dirname(args.def_file), 'floorplan.def')
    floorplan = read_def(open(floorplan_file).read())
    text = open(args.def_file).read()
    description = json.load(open(args.chains)) if args.chains else None

    def checks(layout, scan_description, report=False):
        return run_checks(read_def(layout, with_nets=True), settings, sizes, floorplan, args.scan,
                          args.tolerance, args.growth, report, scan_description, args.scan_balance)

    if not args.selftest:
        faults = checks(text, description, report=True)
        if faults:
            print(f'{len(faults)} floorplan checks failed', file=sys.stderr)
            return 1
        return 0

    # Self-test: the layout itself passes, and every damage fails
    failures = 0
    faults = checks(text, description)
    print(('ok    ' if not faults else 'FAIL  ') + f'undamaged layout passes {faults[:2]}')
    failures += bool(faults)
    cases, _ = damages(text)
    for name, damaged in cases:
        if damaged == text:
            print(f'FAIL  {name}: the damage could not be made')
            failures += 1
            continue
        faults = checks(damaged, description)
        print(('ok    ' if faults else 'FAIL  ') + f'{name} is caught' + (f': {faults[0]}' if faults else ''))
        failures += not faults
    if args.scan == 'stitched':
        for name, damaged, damaged_description, expected in stitched_damages(text, description):
            if damaged == text and damaged_description == description:
                print(f'FAIL  {name}: the damage could not be made')
                failures += 1
                continue
            faults = checks(damaged, damaged_description)
            caught = [fault for fault in faults if expected in fault]
            print(('ok    ' if caught else 'FAIL  ') + f'{name} is caught' +
                  (f': {caught[0]}' if caught else f' (faults: {faults[:2]})'))
            failures += not caught
        for name, layout, expected in spare_cases(text, description):
            faults = checks(layout, description)
            if expected is None:
                print(('ok    ' if not faults else 'FAIL  ') + f'{name} pass' +
                      (f' (faults: {faults[:2]})' if faults else ''))
                failures += bool(faults)
                continue
            caught = [fault for fault in faults if expected in fault]
            print(('ok    ' if caught else 'FAIL  ') + f'{name} is caught' +
                  (f': {caught[0]}' if caught else f' (faults: {faults[:2]})'))
            failures += not caught
    if failures:
        print(f'{failures} self-test cases failed', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
