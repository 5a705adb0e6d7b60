#!/usr/bin/env python3
"""List the worst hold paths of a sign-off run from its timing reports, as a reStructuredText table."""
import argparse
import glob
import os
import re
import sys

CELL_LINE = re.compile(r'^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)')
PIN_LINE = re.compile(r'^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)')


def instance(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else pin


def repair_kind(name):
    base = re.sub(r'\d+$', '', instance(name))
    kinds = {'hold': 'hold buffer', 'rebuffer': 'setup buffer', 'input': 'input buffer', 'output': 'output buffer',
             'load_slew': 'slew buffer', 'remap': 'remapped cell'}
    return kinds.get(base)


def parse(report, item):
    paths = []
    text = open(report).read()
    for block in text.split('Startpoint: ')[1:]:
        start = block.split()[0]
        end_match = re.search(r'^Endpoint: (\S+)', block, re.M)
        slack_match = re.search(r'^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)', block, re.M)
        if not end_match or not slack_match:
            sys.exit(f'hold_paths: unparsed path in {report} starting at {start}')
        end = end_match.group(1)
        arrival, required = block.split('data arrival time', 1)
        arrival_pins = [m for m in (PIN_LINE.match(line) for line in arrival.splitlines()) if m]
        required_pins = [m for m in (PIN_LINE.match(line) for line in required.splitlines()) if m]
        if not arrival_pins or not required_pins:
            sys.exit(f'hold_paths: no pins in the path from {start} in {report}')
        launch_index = next((i for i, m in enumerate(arrival_pins) if instance(m.group(3)) == start), None)
        if launch_index is None:
            port = start.split('[')[0]
            launch_index = next((i for i, m in enumerate(arrival_pins) if m.group(3).split('[')[0] == port), 0)
            launch_time = None
        else:
            launch_time = float(arrival_pins[launch_index].group(2))
        end_pin = arrival_pins[-1].group(3)
        capture = [m for m in required_pins if instance(m.group(3)) == end]
        capture_time = float(capture[-1].group(2)) if capture else None
        cells = []
        for line in arrival.splitlines():
            m = CELL_LINE.match(line)
            if m and instance(m.group(3)) not in (start, end):
                cells.append((instance(m.group(3)), m.group(4)))
        cells = cells[launch_index:] if launch_time is not None else cells
        skew = None if launch_time is None or capture_time is None else capture_time - launch_time
        paths.append({'item': item, 'start': start, 'end': end_pin, 'slack': float(slack_match.group(1)),
                      'skew': skew, 'cells': cells})
    return paths


def describe(cells):
    repairs = {}
    for name, _ in cells:
        kind = repair_kind(name)
        if kind:
            repairs[kind] = repairs.get(kind, 0) + 1
    if not repairs:
        return f'none ({len(cells)} logic cell{"s" if len(cells) != 1 else ""})'
    return ', '.join(f'{count} {kind}{"s" if count > 1 else ""}' for kind, count in sorted(repairs.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', help='sign-off output folder of one revision')
    parser.add_argument('--count', type=int, default=5)
    args = parser.parse_args()

    reports = sorted(glob.glob(os.path.join(args.run, 'timing', '*', '*', 'hold.rpt')))
    if not reports:
        sys.exit(f'hold_paths: no hold reports under {args.run}/timing')
    paths = []
    for report in reports:
        mode, corner = report.split(os.sep)[-3:-1]
        found = parse(report, f'{mode} {corner}')
        if not found:
            sys.exit(f'hold_paths: no path in {report}')
        paths.extend(found)

    # A path met in several modes is listed once, with every item in which it is this close.
    merged = {}
    for path in sorted(paths, key=lambda p: p['slack']):
        key = (path['start'], path['end'], round(path['slack'], 4))
        if key in merged:
            merged[key]['item'] += ', ' + path['item']
        else:
            merged[key] = dict(path)
    worst = list(merged.values())[:args.count]

    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    for row in (['start', 'end', 'slack (ps)', 'clock skew (ps)', 'repair on the path', 'items'],):
        print('   * - ' + '\n     - '.join(row))
    for path in worst:
        skew = 'port' if path['skew'] is None else f'{path["skew"] * 1000:+.1f}'
        row = [f'``{path["start"]}``', f'``{path["end"]}``', f'{path["slack"] * 1000:+.1f}', skew,
               describe(path['cells']), path['item']]
        print('   * - ' + '\n     - '.join(row))


if __name__ == '__main__':
    main()
