#!/usr/bin/env python3
"""Choose the points of the spare cell groups on a routed DEF."""

import argparse
import glob
import math
import os
import re
import sys

PHYSICAL = ('FILLER', 'DECAP', 'TAPCELL')
ROTATED = {'E', 'W', 'FE', 'FW'}
GROUP_CELLS = 12

# The placed spares must leave every register and gate within 20 um of a group. The points are chosen
# for 18 um, because legalization can move a group's cells a couple of um from its point.
REACH = 18.0

# A group spans about 2.5 um of two rows, so its point keeps this far from a halo or the keep-out.
CLEARANCE = 2.0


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


def read_setting(path, name):
    """The value that a settings file gives a name last, through the files that it sources."""
    value = None
    for line in open(path):
        source = re.match(r'\s*source\s+(\S+)\s*$', line)
        if source:
            try:
                value = read_setting(source.group(1), name)
            except ValueError:
                pass
            continue
        match = re.match(r'\s*set\s+' + name + r'\s+(\S+)\s*$', line)
        if match:
            value = float(match.group(1))
    if value is None:
        raise ValueError(f'{path} does not set {name}')
    return value


def section(text, name):
    match = re.search(r'^' + name + r' (\d+) ;\n(.*?)^END ' + name + r'\b', text, re.M | re.S)
    if not match:
        raise ValueError(f'no {name} section')
    return int(match.group(1)), match.group(2)


def read_def(path, sizes, halo):
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not units:
        raise ValueError('no UNITS DISTANCE')
    units = float(units.group(1))

    # Core from the rows
    rows = [(int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units)
            for x, y, count, step in re.findall(
                r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;', text, re.M)]
    if not rows:
        raise ValueError('no ROW statements')
    heights = sorted({y for _, y, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    core = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + row_height)

    # Components
    announced, body = section(text, 'COMPONENTS')
    entries = [entry for entry in body.split(';') if entry.strip()]
    if len(entries) != announced:
        raise ValueError(f'COMPONENTS announces {announced} entries and holds {len(entries)}')
    cells, macros, counted = [], [], 0
    for entry in entries:
        match = re.match(r'\s*- (\S+) (\S+)\b.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)\s*$',
                         entry, re.S)
        if not match:
            raise ValueError(f'unparsed component: {entry.strip()[:100]}')
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise ValueError(f'{name} is a {master}, which no LEF defines')
        if master.startswith(PHYSICAL):
            continue
        counted += 1
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        if master.startswith('fakeram'):
            macros.append((x - halo, y - halo, x + width + halo, y + height + halo))
        else:
            cells.append((name.replace('\\', ''), x + width / 2, y + height / 2))

    # Monitor keep-out, halo included
    keepouts = []
    blockages = re.search(r'^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES', text, re.M | re.S)
    for entry in (blockages.group(1) if blockages else '').split(';'):
        if re.match(r'\s*- PLACEMENT\b', entry):
            corners = re.search(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
            if not corners:
                raise ValueError(f'unparsed placement blockage: {entry.strip()}')
            keepouts.append(tuple(int(v) / units for v in corners.groups()))
    if not keepouts:
        raise ValueError('no placement blockage, so the monitor keep-out is unknown')
    if not cells:
        raise ValueError('no standard cells')
    return {'core': core, 'cells': cells, 'zones': macros + keepouts, 'counted': counted}


def inside(point, box, margin=0.0):
    return (box[0] - margin < point[0] < box[2] + margin and
            box[1] - margin < point[1] < box[3] + margin)


def legal(point, zones, core):
    return inside(point, core, -CLEARANCE) and not any(inside(point, zone, CLEARANCE) for zone in zones)


def move_out(point, zones, core):
    """Nearest legal point on the edges of the zones that hold the point, or on rings around it."""
    if legal(point, zones, core):
        return point
    step = 0.01
    candidates = []
    for zone in zones:
        if inside(point, zone, CLEARANCE):
            left, bottom = zone[0] - CLEARANCE - step, zone[1] - CLEARANCE - step
            right, top = zone[2] + CLEARANCE + step, zone[3] + CLEARANCE + step
            candidates += [(left, point[1]), (right, point[1]), (point[0], bottom), (point[0], top),
                           (left, bottom), (left, top), (right, bottom), (right, top)]
    for radius in (1, 2, 4, 8, 16, 32):
        for angle in range(0, 360, 15):
            candidates.append((point[0] + radius * math.cos(math.radians(angle)),
                               point[1] + radius * math.sin(math.radians(angle))))
    candidates = [c for c in candidates if legal(c, zones, core)]
    if not candidates:
        raise ValueError(f'no legal point near ({point[0]:.2f}, {point[1]:.2f})')
    return min(candidates, key=lambda c: (math.dist(c, point), c))


def grid_points(cells, zones, core, pitch):
    columns = math.ceil((core[2] - core[0]) / pitch)
    rows = math.ceil((core[3] - core[1]) / pitch)
    width = (core[2] - core[0]) / columns
    height = (core[3] - core[1]) / rows
    squares = {}
    for cell in cells:
        column = min(int((cell[1] - core[0]) / width), columns - 1)
        row = min(int((cell[2] - core[1]) / height), rows - 1)
        squares.setdefault((row, column), []).append(cell)

    # Centroid of each square, or the legal cell nearest to it
    points, moved = [], 0
    for key in sorted(squares):
        members = squares[key]
        centroid = (sum(c[1] for c in members) / len(members), sum(c[2] for c in members) / len(members))
        if not legal(centroid, zones, core):
            moved += 1
            nearby = [(c[1], c[2]) for c in members if legal((c[1], c[2]), zones, core)]
            if nearby:
                centroid = min(nearby, key=lambda c: (math.dist(c, centroid), c))
            else:
                centroid = move_out(centroid, zones, core)
        points.append(centroid)
    return points, moved, (width, height)


def nearest(cells, points):
    return [min(math.dist((x, y), point) for point in points) for _, x, y in cells]


def cover(cells, points, zones, core):
    """Add points at the farthest uncovered cell until every cell is within reach."""
    distance = nearest(cells, points)
    added = 0
    while True:
        far = max(range(len(cells)), key=lambda i: (distance[i], -i))
        if distance[far] <= REACH:
            return added
        origin = (cells[far][1], cells[far][2])
        group = [(x, y) for (_, x, y), d in zip(cells, distance)
                 if d > REACH and math.dist((x, y), origin) <= REACH]
        point = move_out((sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group)),
                         zones, core)
        if math.dist(point, origin) > REACH:
            point = move_out(origin, zones, core)
        if math.dist(point, origin) >= distance[far]:
            raise ValueError(f'{cells[far][0]} cannot be covered from a legal point')
        points.append(point)
        added += 1
        distance = [min(d, math.dist((x, y), point)) for (_, x, y), d in zip(cells, distance)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('out_tcl')
    parser.add_argument('--pitch', type=float, default=25.0, help='largest grid square side, in um')
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lef'))
    parser.add_argument('--settings', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                           '..', 'flow', 'settings.tcl'))
    args = parser.parse_args()

    try:
        halo = read_setting(args.settings, 'macro_halo')
        layout = read_def(args.def_file, read_lef_sizes(args.lef_dir), halo)
        cells, zones, core = layout['cells'], layout['zones'], layout['core']
        points, moved, square = grid_points(cells, zones, core, args.pitch)
        candidates = len(points)
        added = cover(cells, points, zones, core)
    except (OSError, ValueError) as fault:
        print(f'FAIL  {args.def_file}: {fault}', file=sys.stderr)
        return 1

    # Groups in grid order, bottom row first
    points.sort(key=lambda p: (int((p[1] - core[1]) / square[1]), p[0], p[1]))
    distance = nearest(cells, points)
    far = max(range(len(cells)), key=lambda i: (distance[i], -i))
    spares = GROUP_CELLS * len(points)
    share = spares / (layout['counted'] + spares)
    summary = (f'{len(points)} groups ({spares} cells, {100 * share:.2f}% of all cells but fill and taps), '
               f'grid {square[0]:.2f} x {square[1]:.2f} um, farthest register or gate {distance[far]:.2f} um '
               f'({cells[far][0]})')
    print(f'{len(cells)} registers and gates, {len(zones)} keep-out zones (macros with a {halo:g} um halo, '
          f'monitor)')
    print(f'grid at {args.pitch:g} um pitch: {candidates} points, {moved} moved out of a keep-out; '
          f'{added} added for cover')
    print(summary)

    with open(args.out_tcl, 'w') as out:
        out.write(f'# {summary}\n')
        out.write('set spare_groups {\n')
        for index, (x, y) in enumerate(points):
            out.write(f'  {{{index} {x:.3f} {y:.3f}}}\n')
        out.write('}\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
