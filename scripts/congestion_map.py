#!/usr/bin/env python3
"""Map of the global route's congested gcell edges over the die, as text, from its congestion report."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help='congestion report of global_route -congestion_report_file')
    parser.add_argument('--die', nargs=2, type=float, default=(257.04, 160.65), metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('--columns', type=int, default=32)
    parser.add_argument('--rows', type=int, default=16)
    args = parser.parse_args()

    text = open(args.report).read()
    entries = re.findall(r'violation type: (\w+) congestion\n\s+srcs:[^\n]*\n\s+comment: capacity:(\d+) usage:(\d+) '
                         r'congestion:(\d+)\n\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', text)
    if len(entries) != text.count('violation type:'):
        sys.exit(f'congestion map: {text.count("violation type:")} entries in {args.report}, {len(entries)} read')
    width, height = args.die
    tiles = [[0] * args.columns for _ in range(args.rows)]
    worst = {'Horizontal': 0, 'Vertical': 0}
    for direction, capacity, usage, excess, x1, y1, x2, y2 in entries:
        column = min(args.columns - 1, int((float(x1) + float(x2)) / 2 / width * args.columns))
        row = min(args.rows - 1, int((float(y1) + float(y2)) / 2 / height * args.rows))
        tiles[row][column] += int(excess)
        worst[direction] = max(worst[direction], int(excess))

    print(f'{len(entries)} gcell edges over the adjusted capacity, by {sum(map(sum, tiles))} tracks in all; '
          f'at most {worst["Horizontal"]} over on a horizontal edge and {worst["Vertical"]} on a vertical one')
    print(f'tracks over capacity per tile of {width / args.columns:.1f} x {height / args.rows:.1f} um, north up '
          '(. none, digits 1 to 9, + more)')
    for row in reversed(tiles):
        print(''.join('.' if value == 0 else str(value) if value < 10 else '+' for value in row))
    return 0


if __name__ == '__main__':
    sys.exit(main())
