#!/usr/bin/env python3
"""Hold buffers of a routed DEF by the kind of pin that their chains end on."""
import argparse
import re
import sys
from collections import Counter

HOLD = re.compile(r'^hold\d')
FLOP = re.compile(r'^(SDF|DFF|ASYNC_DFF|DHL|DLL)')
GATE = re.compile(r'^ICG')


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_def(path):
    masters = {}
    ports = {}
    nets = {}
    section = None
    net = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ('COMPONENTS', 'PINS', 'NETS'):
                section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == 'COMPONENTS' and words[0] == '-':
                masters[words[1].replace('\\', '')] = words[2]
            elif section == 'PINS' and words[0] == '-':
                match = re.search(r'\+ DIRECTION (\w+)', line)
                ports[words[1].replace('\\', '')] = match.group(1) if match else None
            elif section == 'NETS':
                if words[0] == '-':
                    net = words[1].replace('\\', '')
                    nets[net] = []
                if net and not line.lstrip().startswith(('+', 'NEW')):
                    for inst, pin in re.findall(r'\( (\S+) (\S+) \)', line):
                        nets[net].append((inst.replace('\\', ''), pin))
                if '+ ' in line or line.rstrip().endswith(';'):
                    net = None
    if not masters or not nets:
        sys.exit(f'hold_trace: no components or nets in {path}')
    return masters, ports, nets


def kind(inst, pin, masters, blocks):
    if inst == 'PIN':
        return 'output port'
    master = masters[inst]
    if master in blocks:
        return f'{blocks[master]} input'
    if FLOP.match(master):
        return 'flop scan input' if pin == 'SI' else f'flop {pin}'
    if GATE.match(master):
        return 'clock gate enable'
    return 'logic'


def endpoints(inst, masters, blocks, outputs, loads):
    """Kinds of the pins that a logic cell's outputs reach through logic."""
    kinds = set()
    seen = {inst}
    stack = [inst]
    while stack:
        cell = stack.pop()
        for net in outputs.get(cell, []):
            for load_inst, load_pin in loads.get(net, []):
                label = kind(load_inst, load_pin, masters, blocks)
                if label != 'logic':
                    kinds.add(label)
                elif load_inst not in seen:
                    seen.add(load_inst)
                    stack.append(load_inst)
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True, help='routed DEF')
    parser.add_argument('--lef', action='append', required=True, help='cell, SRAM and block LEFs')
    parser.add_argument('--block', action='append', default=[], nargs=2, metavar=('MASTER', 'LABEL'),
                        help='a macro master and the label of its pins')
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    masters, ports, nets = read_def(arguments.def_path)
    blocks = dict(arguments.block)

    # DRIVERS AND LOADS
    output_net = {}
    loads = {}
    drivers = {}
    outputs = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == 'PIN':
                outgoing = ports.get(pin) == 'INPUT'
            else:
                direction = directions.get(masters[inst], {}).get(pin)
                if direction is None:
                    sys.exit(f'hold_trace: no direction for {masters[inst]}/{pin}')
                outgoing = direction == 'OUTPUT'
            if outgoing:
                drivers[net] = (inst, pin)
                outputs.setdefault(inst, []).append(net)
                if HOLD.match(inst):
                    output_net[inst] = net
            else:
                loads.setdefault(net, []).append((inst, pin))

    holds = [inst for inst in masters if HOLD.match(inst)]
    input_net = {}
    for net, pins in loads.items():
        for inst, pin in pins:
            if HOLD.match(inst):
                input_net[inst] = net

    # CHAINS
    # A chain starts at a hold buffer whose input does not come from another
    # one, and takes every hold buffer behind it.
    counts = Counter()
    chains = Counter()
    for head in holds:
        driver = drivers.get(input_net.get(head))
        if driver and HOLD.match(driver[0]):
            continue
        members = 0
        kinds = set()
        stack = [head]
        while stack:
            inst = stack.pop()
            members += 1
            for load_inst, load_pin in loads.get(output_net.get(inst), []):
                if HOLD.match(load_inst):
                    stack.append(load_inst)
                else:
                    label = kind(load_inst, load_pin, masters, blocks)
                    if label == 'logic':
                        found = endpoints(load_inst, masters, blocks, outputs, loads)
                        found = {f'logic to {item}' for item in found} or {'logic without end'}
                    else:
                        found = {label}
                    kinds |= found
        label = ' and '.join(sorted(kinds)) if kinds else 'no load'
        counts[label] += members
        chains[label] += 1

    total = sum(counts.values())
    if total != len(holds):
        sys.exit(f'hold_trace: {total} buffers in chains, {len(holds)} placed')
    print('| chains end on | chains | buffers |')
    print('|---|---|---|')
    for label, number in counts.most_common():
        print(f'| {label} | {chains[label]:,} | {number:,} |')
    print(f'| all | {sum(chains.values()):,} | {total:,} |')


if __name__ == '__main__':
    main()
