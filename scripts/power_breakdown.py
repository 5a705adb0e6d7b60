#!/usr/bin/env python3
"""Splits sign-off's power figure of one layout by where the power goes, and gives the clock-gating coverage.

Reads the per-instance table of sign-off's power run, the same run with only the clock network toggling
(scripts/power_clock.tcl), the unit of each instance (scripts/unit_cells.py --map), the final DEF and the run's
activity. Writes two reStructuredText tables. Exits 1 when an input cannot be read."""
import argparse
import collections
import json
import os
import re
import sys

import unit_cells

REGISTER = re.compile(r'^(SDFH|DFFH|DFFASRH)')
CLOCK_GATE = re.compile(r'^ICG')
MACRO = re.compile(r'^fakeregfile')
PASS_CELL = re.compile(r'^(BUF|HB|INV)')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def fail(message):
    print(f'power_breakdown: FAIL: {message}')
    sys.exit(1)


def read_table(path):
    if not os.path.exists(path):
        fail(f'no file {path}')
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path} has an unknown header')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{path}:{number} does not have six fields')
            table[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
    if not table:
        fail(f'{path} holds no instance')
    return table


def read_activity(path):
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line)
        if match:
            activity[re.sub(r'\\(.)', r'\1', match.group(1))] = float(match.group(2))
    if not activity:
        fail(f'no activity in {path}')
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', required=True, help="sign-off's output folder of the power run")
    parser.add_argument('--clock-table', required=True, help='instance table of scripts/power_clock.tcl')
    parser.add_argument('--units', required=True, help='instance and unit map of scripts/unit_cells.py')
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of the layout')
    parser.add_argument('--label', required=True, help='name of the layout in the table titles')
    parser.add_argument('--out', required=True, help='reStructuredText file to write')
    parser.add_argument('--json', help='figures as JSON')
    parser.add_argument('--header', default='', help='comment line at the top of the output')
    args = parser.parse_args()

    power = read_table(os.path.join(args.run, 'power', 'instances.tsv'))
    clock = read_table(args.clock_table)
    activity = read_activity(os.path.join(args.run, 'activity', 'activity.tcl'))
    units = {}
    for line in open(args.units):
        name, unit = line.rstrip('\n').split(' ', 1)
        units[name] = unit
    design = unit_cells.read_def(args.def_file)
    outputs, _ = unit_cells.read_lefs(os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7', 'lef'))

    # CONNECTIVITY
    drivers = {}
    loads = collections.defaultdict(list)
    for name, pins in design.connections.items():
        master = design.masters.get(name)
        if master is None or unit_cells.PHYSICAL.match(master):
            continue
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def clock_gate_of(name):
        net = design.connections[name].get('CLK')
        while net is not None:
            if net in unit_cells.CLOCK_PORTS:
                return None
            driver = drivers.get(net)
            if driver is None:
                return None
            if CLOCK_GATE.match(design.masters[driver]):
                return driver
            net = design.connections[driver].get('A')
        return None

    def feeds_scan_enable(name):
        nets = [net for pin, net in design.connections[name].items() if pin in outputs[design.masters[name]]]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                if pin == 'SE':
                    return True
                if PASS_CELL.match(design.masters[load]):
                    nets.extend(net for pin, net in design.connections[load].items() if pin == 'Y')
        return False

    # ROWS
    rows = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = collections.Counter()
    flavour_leakage = collections.Counter()
    flavour_cells = collections.Counter()
    totals = [0.0, 0.0, 0.0]
    macro_total = 0.0
    macro_clock = 0.0
    instances = 0
    for name, (cell, internal, switching, leakage, total) in power.items():
        if unit_cells.PHYSICAL.match(cell):
            continue
        if MACRO.match(cell):
            macro_total += total
            macro_clock += clock[name][1]
            continue
        unit = units.get(name)
        if unit is None:
            fail(f'{name} has no unit in {args.units}')
        instances += 1
        flavour = cell.rsplit('_', 1)[-1]
        flavour_leakage[flavour] += leakage
        flavour_cells[flavour] += 1
        totals[0] += internal
        totals[1] += switching
        totals[2] += leakage
        figures = [internal, switching, leakage]
        if unit == unit_cells.CLOCK_TREE or name.startswith('macro_clock'):
            key = ('clock network', 'tree buffers')
        elif CLOCK_GATE.match(cell):
            key = ('clock network', 'clock gates')
        elif REGISTER.match(cell):
            pin = clock[name][1]
            rows[('clock network', 'register clock pins')][0] += pin
            counts[('clock network', 'register clock pins')] += 1
            figures = [internal - pin, switching, leakage]
            key = ('register data', unit)
        elif unit == unit_cells.SCAN:
            key = ('scan', 'scan enable tree' if feeds_scan_enable(name) else 'scan-link buffers')
        elif name.startswith('hold'):
            key = ('functional hold buffers', unit)
        else:
            key = ('combinational logic', unit)
        for index in range(3):
            rows[key][index] += figures[index]
        counts[key] += 1

    # CLOCK GATING
    coverage = collections.defaultdict(lambda: collections.Counter())
    gates = collections.defaultdict(list)
    for name, cell in design.masters.items():
        if not REGISTER.match(cell) or name not in power:
            continue
        unit = units.get(name, unit_cells.UNATTRIBUTED)
        gate = clock_gate_of(name)
        if gate is not None:
            coverage[unit]['gated'] += 1
            gates[gate].append(name)
        elif re.search(r'\$_\w*E_', name):
            coverage[unit]['enable'] += 1
        else:
            coverage[unit]['free'] += 1
    gate_rows = collections.defaultdict(lambda: [0, 0, 0.0])
    for gate, members in gates.items():
        if f'{gate}.CLK' not in activity or f'{gate}.GCLK' not in activity:
            fail(f'no activity for the clock pins of {gate}')
        share = activity[f'{gate}.GCLK'] / activity[f'{gate}.CLK']
        group = re.sub(r'\[\d+\]', '[*]', gate).replace('.u_icg', '')
        gate_rows[group][0] += 1
        gate_rows[group][1] += len(members)
        gate_rows[group][2] += share

    # OUTPUT
    outside = sum(totals)
    lines = []
    if args.header:
        lines += [f'.. {args.header}', '']

    def table(title, header, body):
        lines.extend([f'.. list-table:: {title}', '   :header-rows: 1', ''])
        for row in [header] + body:
            lines.append(f'   * - {row[0]}')
            lines.extend(f'     - {cell}' if cell else '     -' for cell in row[1:])
        lines.append('')

    body = []
    order = ['clock network', 'register data', 'combinational logic', 'functional hold buffers', 'scan']
    for group in order:
        keys = sorted((key for key in rows if key[0] == group), key=lambda key: -sum(rows[key]))
        subtotal = sum(sum(rows[key]) for key in keys)
        body.append([f'**{group}**', '', '', '', '', f'**{subtotal:.2f}**'])
        for key in keys:
            internal, switching, leakage = rows[key]
            cells = f'{counts[key]:,}' if counts[key] else ''
            body.append([key[1], cells, f'{internal:.2f}', f'{switching:.2f}', f'{leakage:.3f}',
                         f'{internal + switching + leakage:.2f}'])
    body.append(['**outside the register files**', f'{instances:,}', f'{totals[0]:.2f}', f'{totals[1]:.2f}',
                 f'{totals[2]:.3f}', f'**{outside:.2f}**'])
    body.append(['register files, Liberty part (clock pins)', '32', '', '', '', f'{macro_total:.2f} ({macro_clock:.2f})'])
    table(f'Power of {args.label} (mW, typical corner, workload)',
          ['part', 'cells', 'internal', 'switching', 'leakage', 'total'], body)

    body = [[flavour, f'{flavour_cells[flavour]:,}', f'{flavour_leakage[flavour]:.3f}']
            for flavour in sorted(flavour_cells)]
    table(f'Leakage of {args.label} by threshold flavour (mW)', ['flavour', 'cells', 'leakage'], body)

    body = []
    for unit in unit_cells.ROWS:
        if unit in coverage:
            count = coverage[unit]
            body.append([unit, f'{count["gated"]:,}', f'{count["enable"]:,}', f'{count["free"]:,}'])
    all_count = sum(coverage.values(), collections.Counter())
    body.append(['total', f'{all_count["gated"]:,}', f'{all_count["enable"]:,}', f'{all_count["free"]:,}'])
    table(f'Registers of {args.label} by clock', ['unit', 'behind a gate', 'load enable, no gate', 'neither'], body)

    body = [[group, f'{count}', f'{flops:,}', f'{100 * share / count:.1f}']
            for group, (count, flops, share) in sorted(gate_rows.items(), key=lambda item: -item[1][1])]
    table(f'Clock gates of {args.label}', ['gate', 'gates', 'registers', 'open, % of cycles'], body)

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines))
    figures = {'outside_mw': round(outside, 3), 'register_files_liberty_mw': round(macro_total, 3),
               'rows': {f'{key[0]}/{key[1]}': round(sum(value), 3) for key, value in rows.items()},
               'cells': {f'{key[0]}/{key[1]}': count for key, count in counts.items()},
               'registers': dict(all_count)}
    if args.json:
        json.dump(figures, open(args.json, 'w'), indent=1)
    print(f'power_breakdown: {args.label}: {outside:.2f} mW outside the register files')
    return 0


if __name__ == '__main__':
    sys.exit(main())
