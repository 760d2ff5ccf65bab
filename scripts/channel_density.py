#!/usr/bin/env python3
"""Standard-cell density of the lane channel between the ITag macro columns of a placed DEF."""

import argparse
import glob
import os
import re
import sys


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


def read_components(text):
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start = text.index('\nCOMPONENTS ')
    body = text[start:text.index('\nEND COMPONENTS', start)]
    components = []
    for match in re.finditer(r'^    - (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM) '
                             r'\( (-?\d+) (-?\d+) \)', body, re.M):
        name, master, x, y = match.groups()
        components.append((name.replace('\\', ''), master, int(x) / units, int(y) / units))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lef'))
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef_dir)
    if not sizes:
        sys.exit(f'no LEF in {args.lef_dir}')
    components = read_components(open(args.def_file).read())
    itag = [item for item in components if re.search(r'g_itag_ram.*u_macro$', item[0])]
    if len(itag) != 4:
        sys.exit(f'found {len(itag)} ITag macros, expected 4')

    # The channel runs between the inner edges of the west and east columns, over the full height.
    boxes = []
    for _, master, x, y in itag:
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height))
    left = max(box[2] for box in boxes if box[0] < min(b[0] for b in boxes) + 1.0)
    right = min(box[0] for box in boxes if box[0] > min(b[0] for b in boxes) + 1.0)
    middle = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
    spans = {
        'south pair': (min(box[1] for box in boxes), max(box[3] for box in boxes if box[1] < middle)),
        'north pair': (min(box[1] for box in boxes if box[1] > middle), max(box[3] for box in boxes)),
        'whole height': (min(box[1] for box in boxes), max(box[3] for box in boxes)),
    }

    cells = []
    for _, master, x, y in components:
        if master.startswith(('TAPCELL', 'FILLER', 'DECAP')) or 'fakeram' in master:
            continue
        if master not in sizes:
            sys.exit(f'no LEF size for {master}')
        cells.append((x, y) + sizes[master])
    if not cells:
        sys.exit('no standard cells read')

    for label, (bottom, top) in spans.items():
        area = 0.0
        for x, y, width, height in cells:
            overlap_x = max(0.0, min(x + width, right) - max(x, left))
            overlap_y = max(0.0, min(y + height, top) - max(y, bottom))
            area += overlap_x * overlap_y
        channel = (right - left) * (top - bottom)
        print(f'lane channel, {label}: {right - left:.1f} x {top - bottom:.1f} um, cells {area:.0f} um2, '
              f'density {100 * area / channel:.1f}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
