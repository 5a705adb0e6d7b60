#!/usr/bin/env python3
"""Writes the supply bumps of the block as sign-off feed points, from the M9 straps of a placed or routed DEF.

Each rail has a bump every 50 um along the straps of its bump columns. Both rails use the same rows, 12.5 um from
the core's bottom edge and every 50 um above, and VSS columns lie halfway between VDD columns."""
import argparse
import re
import sys

BUMP_PITCH = 50.0
BUMP_LAYER = 'M9'
# Both rails use the same rows, the first 12.5 um above the core's bottom edge, and so have as many bumps a column.
FIRST_ROW = {'VDD': 12.5, 'VSS': 12.5}
FIRST_COLUMN = {'VSS': 8.5, 'VDD': 33.5}  # from the core's left edge


def read_straps(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    left = min(int(x) for x in re.findall(r'^ROW \S+ \S+ (-?\d+) ', text, re.M)) / units
    section = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S).group(1)
    straps = {}
    for entry in section.split(';'):
        name = re.search(r'-\s+(\S+)', entry)
        if not name or name.group(1) not in FIRST_ROW:
            continue
        for x1, y1, x2, y2 in re.findall(r'%s \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)'
                                         % BUMP_LAYER, entry):
            x2 = x1 if x2 == '*' else x2
            if x1 == x2:
                straps.setdefault(name.group(1), []).append(
                    (int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    return left, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='DEF with the power grid')
    parser.add_argument('--pad-um', type=float, default=0.0,
                        help='spread each bump over this length of its strap, as points 2 um apart')
    args = parser.parse_args()

    try:
        left, straps = read_straps(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f'bumps: cannot read {args.def_file}: {error}', file=sys.stderr)
        return 1
    if set(straps) != set(FIRST_ROW):
        print(f'bumps: {args.def_file} has no {BUMP_LAYER} straps for {sorted(set(FIRST_ROW) - set(straps))}',
              file=sys.stderr)
        return 1

    bottom = min(low for net in straps.values() for x, low, high in net)
    offsets = [0.0]
    if args.pad_um > 0:
        count = int(args.pad_um // 2)
        offsets = [2.0 * step - 2.0 * count / 2 for step in range(count + 1)]
    # Straps between the columns carry current but take no bump. A column whose pad reaches the grid but covers no
    # strap of its rail is an error, since its bump would be lost.
    columns = {}
    right = max(x for net in straps.values() for x, low, high in net)
    for net in FIRST_COLUMN:
        centre = left + FIRST_COLUMN[net]
        while centre - args.pad_um / 2 <= right:
            under = [strap for strap in straps[net] if abs(strap[0] - centre) <= args.pad_um / 2]
            if not under:
                print(f'bumps: no {net} strap under the bump column at x = {centre:.3f}', file=sys.stderr)
                return 1
            columns.setdefault(net, []).extend(under)
            centre += BUMP_PITCH

    print('[power]')
    for net in ('VDD', 'VSS'):
        points = []
        for x, low, high in sorted(columns[net]):
            y = bottom + FIRST_ROW[net]
            while y <= high:
                points.extend(f'["{BUMP_LAYER}", {x:.3f}, {y + offset:.3f}]' for offset in offsets
                              if low <= y + offset <= high)
                y += BUMP_PITCH
        print(f'sources.{net} = [{", ".join(points)}]')
    return 0


if __name__ == '__main__':
    sys.exit(main())
