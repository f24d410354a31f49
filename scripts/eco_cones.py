#!/usr/bin/env python3
"""Fan-in cones of changed and added registers, as a patch for the ECO stage."""
import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r'^(DFF|SDF|ASYNC|DHL|DLL|ICG)')
CLOCK_PINS = {'CLK'}
SCAN_PINS = {'SE', 'SI'}

MODULE = re.compile(r'\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule', re.S)
DECLARATION = re.compile(r'^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*?);', re.M)
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)


def fail(message):
    sys.exit(f'eco_cones: {message}')


def plain(name):
    return name[1:] if name.startswith('\\') else name


def base_name(name):
    return plain(name).replace('\\', '').split('$')[0]


def database_name(name):
    """A netlist name as the database writes it, with its brackets escaped."""
    return plain(name).replace('[', '\\[').replace(']', '\\]')


# LEF
def read_lefs(paths):
    """Pin directions and the block masters of every LEF."""
    directions = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = words[1]
                directions.setdefault(master, {})
            elif master and words[0] == 'CLASS' and words[1] == 'BLOCK':
                blocks.add(master)
            elif master and words[0] == 'PIN':
                pin = words[1]
            elif master and pin and words[0] == 'DIRECTION':
                directions[master][pin] = words[1].upper()
            elif master and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif master and words[0] == 'END' and len(words) > 1 and words[1] == master:
                master = None
    return directions, blocks


# NETLIST
def expand(text, widths):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith('{'):
        bits = []
        for part in re.findall(r'\\\S+\s|[^,\s{}]+', text[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", text):
        width, value = text.split("'")
        base = 2 if value[0] == 'b' else 16
        number = int(value[1:], base)
        return [f"const:{(number >> i) & 1}" for i in reversed(range(int(width)))]
    name = plain(text.split()[0]) if text.startswith('\\') else text
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f'{name}[{i}]' for i in range(high, low + step, step)]
    return [name]


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    body = None
    for match in MODULE.finditer(text):
        if match.group(1) == top:
            body = match.group(3)
    if body is None:
        fail(f'{path} has no module {top}')

    widths = {}
    ports = {}
    for match in DECLARATION.finditer(body):
        kind, high, low, names = match.groups()
        for name in names.split(','):
            name = plain(name.strip())
            widths[name] = (int(high), int(low)) if high is not None else None
            if kind in ('input', 'output', 'inout'):
                ports[name] = kind

    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            pins[pin] = expand(net, widths)
        instances[plain(name)] = (master, pins)
    if re.search(r'^\s*assign\b', body, re.M):
        fail(f'{path} holds assign statements, which this script does not follow')

    port_bits = {}
    for name, kind in ports.items():
        for bit in expand(name, widths):
            port_bits[bit] = kind
    return instances, port_bits


def pin_bits(master, pin, nets, directions):
    """(pin bit, net) pairs of one connection."""
    if len(nets) == 1 and pin in directions.get(master, {}):
        return [(pin, nets[0])]
    width = len(nets)
    return [(f'{pin}[{width - 1 - i}]', net) for i, net in enumerate(nets)]


# CONES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--registers', required=True, help='registers of the database: name and master a line')
    parser.add_argument('--changed', action='append', default=[], help='base name of a changed register, * allowed')
    parser.add_argument('--prefix', required=True, help='name prefix of new cells and nets')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    directions, blocks = read_lefs(args.lef)
    instances, port_bits = read_netlist(args.netlist, args.top)

    database = {}
    for line in Path(args.registers).read_text().splitlines():
        if line.strip():
            name, master = line.split()
            database[base_name(name)] = name

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f'no LEF for {master} of {name}')
        for pin, nets in pins.items():
            for bit, net in pin_bits(master, pin, nets, directions):
                direction = directions[master].get(bit, directions[master].get(pin.split('[')[0]))
                if direction is None:
                    fail(f'{master} has no pin {bit}')
                if direction == 'OUTPUT':
                    if net in drivers:
                        fail(f'net {net} has two drivers')
                    drivers[net] = (name, bit)
    for bit, kind in port_bits.items():
        if kind == 'input':
            drivers[bit] = ('port', bit)

    def is_register(name):
        master = instances[name][0]
        return bool(SEQUENTIAL.match(master)) and not master.startswith('ICG')

    def is_leaf(name):
        master = instances[name][0]
        return master in blocks or bool(SEQUENTIAL.match(master))

    registers = {base_name(name): name for name in instances if is_register(name)}
    added = sorted(base for base in registers if base not in database)
    removed = sorted(database[base] for base in database if base not in registers)

    changed = set()
    for pattern in args.changed:
        wildcard = re.compile(re.escape(pattern).replace(r'\*', '.*'))
        found = [base for base in registers if wildcard.fullmatch(base)]
        if not found:
            fail(f'no register matches {pattern}')
        changed.update(base for base in found if base in database)

    # Nets inside the cones get new names; leaves keep the database's objects.
    cone_cells = []
    cone_set = set()
    net_keys = {}

    def key_of(net):
        if net in net_keys:
            return net_keys[net]
        if net.startswith('const:'):
            fail(f'a cone reads the constant {net}; tie cells are expected instead')
        if net not in drivers:
            fail(f'net {net} has no driver')
        driver, pin = drivers[net]
        if driver == 'port':
            key = f'port:{pin}'
        elif is_leaf(driver):
            if instances[driver][0] in blocks:
                key = f'out:{driver}:{pin}'
            elif is_register(driver) and base_name(driver) in database:
                key = f'out:{database[base_name(driver)]}:{pin}'
            elif is_register(driver):
                key = f'out:{database_name(driver)}:{pin}'
            else:
                fail(f'cone reaches the clock gate {driver}')
        else:
            key = f'net:{args.prefix}_net_{len(net_keys)}'
            net_keys[net] = key
            if driver not in cone_set:
                cone_set.add(driver)
                cone_cells.append(driver)
                master, pins = instances[driver]
                for input_pin, nets in pins.items():
                    if directions[master].get(input_pin) == 'INPUT':
                        key_of(nets[0])
            return key
        net_keys[net] = key
        return key

    def inputs_of(name, skip):
        master, pins = instances[name]
        rows = []
        for pin, nets in sorted(pins.items()):
            if directions[master].get(pin) != 'INPUT' or pin in skip:
                continue
            rows.append((pin, key_of(nets[0])))
        return rows

    rewire = []
    for base in sorted(changed):
        for pin, key in inputs_of(registers[base], CLOCK_PINS):
            rewire.append((database[base], pin, key))

    new_registers = []
    for base in added:
        name = registers[base]
        master, pins = instances[name]
        clock_net = pins['CLK'][0]
        peers = sorted(database[base_name(other)] for other, (other_master, other_pins) in instances.items()
                       if other != name and is_register(other) and other_pins.get('CLK', [None])[0] == clock_net
                       and base_name(other) in database)
        if not peers:
            fail(f'no register of the database shares the clock of {name}')
        new_registers.append((database_name(name), master, inputs_of(name, CLOCK_PINS), peers))

    cells = []
    for name in cone_cells:
        master, pins = instances[name]
        connections = []
        for pin, nets in sorted(pins.items()):
            if nets[0] in net_keys:
                connections.append((pin, net_keys[nets[0]]))
            elif directions[master].get(pin) == 'OUTPUT':
                continue
            else:
                connections.append((pin, key_of(nets[0])))
        cells.append((f'{args.prefix}_{len(cells)}', master, connections))

    def tcl_list(rows):
        return '{' + ' '.join(f'{{{item}}}' for pair in rows for item in pair) + '}'

    with open(args.out, 'w') as out:
        out.write('# Generated by scripts/eco_cones.py from ' + args.netlist + '\n')
        out.write('set eco_cells {\n')
        for name, master, connections in cells:
            out.write(f'  {{{name} {master} {tcl_list(connections)}}}\n')
        out.write('}\nset eco_registers {\n')
        for name, master, connections, peers in new_registers:
            out.write(f'  {{{{{name}}} {master} {tcl_list(connections)} {{{" ".join("{" + p + "}" for p in peers)}}}}}\n')
        out.write('}\nset eco_rewire {\n')
        for name, pin, key in rewire:
            out.write(f'  {{{{{name}}} {pin} {{{key}}}}}\n')
        out.write('}\nset eco_removed {\n')
        for name in removed:
            out.write(f'  {{{name}}}\n')
        out.write('}\n')

    print(f'eco_cones: {len(changed)} changed, {len(added)} added and {len(removed)} removed registers, '
          f'{len(cells)} cone cells')


if __name__ == '__main__':
    main()
