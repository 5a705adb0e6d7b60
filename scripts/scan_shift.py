#!/usr/bin/env python3
"""Scan shift check of the final layout. 'expect' traces every chain in the final DEF, with the inversions on each
link, holds the chains to the plan and writes the chain table that the shift testbench includes. 'compare' reads
what the simulation of the netlist saw at the scan outputs and in every flop, and fails on a chain whose length,
inversion or order differs from the layout. 'cut' writes the sed script of the bad case, in which the middle flop
of a chain takes its scan input from the net ahead of the flop before it."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CORE_CHAINS, Check, check_chains, read_def  # noqa: E402

BUFFERS = re.compile(r'^(BUF|HB)')
INVERTERS = re.compile(r'^(INV|CKINV)')
SCAN_FLOP = re.compile(r'^SDFH')
CHAINS = CORE_CHAINS + 1
MARGIN = 16


# TRACE
def reach(design, net, inverted, seen):
    """Scan inputs and scan output ports that a net reaches through buffers and inverters, with the inversion."""
    found = []
    for inst, pin in design.nets.get(net, []):
        if inst == 'PIN':
            if pin.startswith('scan_out'):
                found.append(('PIN', pin, inverted))
            continue
        master = design.components[inst][0]
        if pin == 'SI' and SCAN_FLOP.match(master):
            found.append((inst, pin, inverted))
        elif pin == 'A' and (BUFFERS.match(master) or INVERTERS.match(master)) and inst not in seen:
            seen.add(inst)
            output = design.pin_nets.get((inst, 'Y'))
            if output:
                found.extend(reach(design, output, inverted ^ bool(INVERTERS.match(master)), seen))
    return found


def trace(design, chain):
    """Flops of one chain from scan_in to scan_out, each with the inversion from scan_in to its QN."""
    net = design.pin_nets.get(('PIN', f'scan_in[{chain}]'))
    flops = []
    inverted = False
    while net is not None:
        reached = reach(design, net, inverted, set())
        if len(reached) != 1:
            raise ValueError(f'chain {chain} reaches {len(reached)} scan pins after {len(flops)} flops')
        inst, pin, inverted = reached[0]
        if inst == 'PIN':
            if pin != f'scan_out[{chain}]':
                raise ValueError(f'chain {chain} ends on {pin}')
            return flops, inverted
        if len(flops) > len(design.components):
            raise ValueError(f'chain {chain} loops')
        inverted = not inverted
        flops.append((inst, inverted))
        net = design.pin_nets.get((inst, 'QN'))
    raise ValueError(f'chain {chain} stops after {len(flops)} flops')


def escaped(name):
    return '\\' + name + ' '


def expect(args):
    design = read_def(args.def_file)
    check = Check()
    check_chains(check, design)
    print('\n'.join(check.lines))
    if check.failures:
        print(f'scan_shift: FAIL: the layout misses the scan plan: {", ".join(dict.fromkeys(check.failures))}')
        return 1

    chains = []
    for chain in range(CHAINS):
        flops, inverted = trace(design, chain)
        chains.append({'flops': [name for name, _ in flops], 'inverted': [int(value) for _, value in flops],
                       'output_inverted': int(inverted)})
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'chains.json'), 'w') as file:
        json.dump(chains, file)

    # Table of the testbench
    longest = max(len(chain['flops']) for chain in chains)
    lines = [f'localparam int LONGEST = {longest};', f'localparam int CYCLES = {2 * longest + MARGIN};']
    for index, chain in enumerate(chains):
        bits = ', '.join(f'dut.{escaped(name)}.QN' for name in chain['flops'])
        lines.append(f'wire [{len(chain["flops"]) - 1}:0] held_{index} = {{{bits}}};')
    lines.append('task automatic write_held(int file);')
    for index in range(CHAINS):
        lines.append(f'  $fdisplay(file, "held {index} %b", held_{index});')
    lines.append('endtask')
    with open(os.path.join(args.out, 'scan_chains.svh'), 'w') as file:
        file.write('\n'.join(lines) + '\n')
    for index, chain in enumerate(chains):
        print(f'chain {index}: {len(chain["flops"])} flops, output '
              f'{"inverted" if chain["output_inverted"] else "true"} in the layout')
    return 0


# COMPARE
def read_trace(path):
    inputs, outputs, held = [], [], {}
    for line in open(path):
        words = line.split()
        if words[:1] == ['cycle'] and len(words) == 4:
            inputs.append(words[2][::-1])
            outputs.append(words[3][::-1])
        elif words[:1] == ['held'] and len(words) == 3:
            held[int(words[1])] = words[2]
        elif words:
            raise ValueError(f'{path}: cannot read the line {line.strip()}')
    return inputs, outputs, held


def seen_delay(inputs, outputs, chain):
    """Shift distance and inversion from scan_in to scan_out that the simulation shows, if any."""
    cycles = len(inputs)
    for delay in range(1, cycles - MARGIN + 1):
        for inverted in (0, 1):
            if all(outputs[cycle][chain] in '01' and int(outputs[cycle][chain]) == int(inputs[cycle - delay][chain])
                   ^ inverted for cycle in range(delay, cycles)):
                return delay, inverted
    return None


def compare(args):
    chains = json.load(open(os.path.join(args.out, 'chains.json')))
    inputs, outputs, held = read_trace(args.trace)
    longest = max(len(chain['flops']) for chain in chains)
    if len(inputs) != 2 * longest + MARGIN or any(len(bits) != CHAINS for bits in inputs + outputs):
        print(f'scan_shift: FAIL: the simulation wrote {len(inputs)} cycles of {2 * longest + MARGIN}')
        return 1

    failed = []
    for index, chain in enumerate(chains):
        length = len(chain['flops'])
        expected = f'{length} flops, output {"inverted" if chain["output_inverted"] else "true"}'
        seen = seen_delay(inputs, outputs, index)
        if seen is None:
            shown = 'no shift path'
        else:
            shown = f'{seen[0]} flops, output {"inverted" if seen[1] else "true"}'

        # Flop order: after LONGEST shifts the flop at place k of the chain holds the bit shifted in k shifts back.
        order = 'order as laid out'
        values = held.get(index, '')
        if len(values) != length:
            order = f'{len(values)} flop values read, {length} expected'
        else:
            for place, (name, inverted) in enumerate(zip(chain['flops'], chain['inverted'])):
                bit = int(inputs[longest - 1 - place][index]) ^ inverted
                value = values[place]
                if value != str(bit):
                    order = f'flop {place + 1} ({name}) holds {value}, {bit} expected'
                    break
        good = seen == (length, chain['output_inverted']) and order == 'order as laid out'
        print(f'{"pass" if good else "FAIL"}  chain {index}: layout {expected}; simulation {shown}; {order}')
        if not good:
            failed.append(index)
    if failed:
        print(f'scan_shift: FAIL: chains {" ".join(map(str, failed))}')
        return 1
    print(f'scan_shift: PASS: {CHAINS} chains, {sum(len(chain["flops"]) for chain in chains)} flops')
    return 0


# BAD CASE
def cut(args):
    chains = json.load(open(os.path.join(args.out, 'chains.json')))
    flops = chains[args.chain]['flops']
    middle = len(flops) // 2
    text = open(args.netlist).read()
    scan_inputs = []
    for name in (flops[middle - 1], flops[middle]):
        match = re.search(r' \\' + re.escape(name) + r' +\((.*?)\);$', text, re.M | re.S)
        if not match:
            raise ValueError(f'no instance {name} in {args.netlist}')
        net = re.search(r'\.SI\(([^()]*)\)', match.group(1))
        if not net:
            raise ValueError(f'{name} has no SI connection in {args.netlist}')
        scan_inputs.append(net.group(1).strip())
    if scan_inputs[0] == scan_inputs[1]:
        raise ValueError(f'{flops[middle - 1]} and {flops[middle]} share a scan input')
    pattern = re.sub(r'([][.$\\/*])', r'\\\1', flops[middle])
    print(f'# Chain {args.chain} skips {flops[middle - 1]}: {flops[middle]} takes its scan input from the net ahead of it')
    print(f'/ \\\\{pattern} /,/;$/s/\\.SI({re.escape(scan_inputs[1])})/.SI({scan_inputs[0]})/')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    expect_parser = commands.add_parser('expect', help='trace the chains of the final DEF')
    expect_parser.add_argument('def_file')
    expect_parser.add_argument('--out', required=True, help='folder of the chain table')
    compare_parser = commands.add_parser('compare', help='compare the simulation with the chain table')
    compare_parser.add_argument('trace', help="the shift testbench's output")
    compare_parser.add_argument('--out', required=True, help='folder of the chain table')
    cut_parser = commands.add_parser('cut', help='write the sed script of the bad case')
    cut_parser.add_argument('netlist')
    cut_parser.add_argument('--chain', type=int, default=7)
    cut_parser.add_argument('--out', required=True, help='folder of the chain table')
    args = parser.parse_args()
    try:
        return {'expect': expect, 'compare': compare, 'cut': cut}[args.command](args)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f'scan_shift: FAIL: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
