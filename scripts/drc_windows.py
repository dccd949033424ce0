#!/usr/bin/env python3
"""Count the detailed router's violation markers (5_route_drc.rpt*) by type, by layer and by window.

Each marker is counted at the centre of its box. Windows are WIDTH x HEIGHT um (default 50 x 20),
named by their lower-left corner. A missing report, or a line that names a box but cannot be read,
is an error (exit 1); the router writes an empty report for a route without violations.

usage: drc_windows.py REPORT [--width W] [--height H] [--top N]
"""
import argparse
import collections
import re
import sys

BOX = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--width', type=float, default=50.0)
    parser.add_argument('--height', type=float, default=20.0)
    parser.add_argument('--top', type=int, default=10)
    args = parser.parse_args()
    types = collections.Counter()
    layers = collections.Counter()
    windows = collections.Counter()
    kind = None
    lines = 0
    with open(args.report) as report:
        for line in report:
            lines += 1
            match = re.match(r'\s*violation type:\s*(.*)', line)
            if match:
                kind = match.group(1).strip()
                continue
            if 'bbox' not in line:
                continue
            match = BOX.search(line)
            if not match or kind is None:
                print(f'DRC_WINDOWS ERROR: unread line {lines}: {line.strip()}')
                return 1
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            types[kind] += 1
            layers[match.group(5)] += 1
            windows[(int(x // args.width) * args.width, int(y // args.height) * args.height)] += 1
    total = sum(types.values())
    print(f'DRC_WINDOWS total {total}')
    print('DRC_WINDOWS types ' + ', '.join(f'{k} {v}' for k, v in types.most_common()))
    print('DRC_WINDOWS layers ' + ', '.join(f'{k} {v}' for k, v in layers.most_common()))
    for (x, y), count in windows.most_common(args.top):
        print(f'DRC_WINDOWS window x {x:g}-{x + args.width:g} y {y:g}-{y + args.height:g}: {count}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
