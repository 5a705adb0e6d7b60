#!/usr/bin/env python3
"""Counts the cells of a netlist or DEF by type and flavour, and fails where SLVT cells exceed their share."""
import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.25
CELL = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(')
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)')
FLAVOUR = re.compile(r'_ASAP7_75t_(SL|L|R)$')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule'}
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def read_masters(path):
    masters = []
    with open(path) as handle:
        if path.endswith('.def'):
            inside = False
            for line in handle:
                if line.startswith('COMPONENTS'):
                    inside = True
                elif line.startswith('END COMPONENTS'):
                    break
                elif inside:
                    match = COMPONENT.match(line)
                    if match:
                        masters.append(match.group(2))
        else:
            for line in handle:
                match = CELL.match(line)
                if match and match.group(1) not in KEYWORDS:
                    masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design', help='gate netlist (.v) or placed DEF (.def)')
    parser.add_argument('--limit', type=float, default=SLVT_LIMIT, help='largest SLVT share of the standard cells')
    parser.add_argument('--counts-only', action='store_true', help='print the counts and judge nothing')
    args = parser.parse_args()

    masters = read_masters(args.design)
    flavours = collections.Counter()
    types = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        flavours[match.group(1) if match else 'macro'] += 1
        types[FLAVOUR.sub('', master)] += 1
    cells = sum(count for flavour, count in flavours.items() if flavour != 'macro')
    if cells == 0:
        print(f'check_cells: FAIL: no standard cells in {args.design}')
        return 1

    print(f'{"cell":<24} {"count":>8}')
    for name, count in sorted(types.items(), key=lambda item: (-item[1], item[0])):
        print(f'{name:<24} {count:>8}')
    print()
    print(f'{"flavour":<24} {"count":>8} {"share":>7}')
    for flavour in ('L', 'SL', 'R', 'macro'):
        share = f'{100 * flavours[flavour] / cells:6.1f}%' if flavour != 'macro' else ''
        print(f'{flavour:<24} {flavours[flavour]:>8} {share:>7}')
    print(f'{"standard cells":<24} {cells:>8}')

    slvt = flavours['SL'] / cells
    if args.counts_only:
        return 0
    if slvt > args.limit:
        print(f'check_cells: FAIL: SLVT is {100 * slvt:.1f}% of {cells} cells, above {100 * args.limit:.0f}%')
        return 1
    if flavours['R']:
        print(f'check_cells: FAIL: {flavours["R"]} RVT cells, which the flow does not use')
        return 1
    print(f'check_cells: PASS: SLVT is {100 * slvt:.1f}% of {cells} cells')
    return 0


if __name__ == '__main__':
    sys.exit(main())
