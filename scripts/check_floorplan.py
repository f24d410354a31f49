#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = {'N': 'R0', 'S': 'R180', 'FN': 'MY', 'FS': 'MX', 'W': 'R90', 'E': 'R270',
                'FW': 'MX90', 'FE': 'MY90'}
SCAN_FLOP = re.compile(r'^SDF[HL]x\d+_')
PLAIN_FLOP = re.compile(r'^DFF[HL]Q')
SPARE = 'spare_'


def split_tcl_list(text):
    """Split a Tcl list into its elements; braces group, backslashes are kept."""
    items, depth, word, quoted = [], 0, [], False
    for char in text:
        if depth == 0 and not quoted and char.isspace():
            if word:
                items.append(''.join(word))
                word = []
            continue
        if char == '{' and not quoted:
            depth += 1
            if depth == 1:
                continue
        elif char == '}' and not quoted:
            depth -= 1
            if depth == 0:
                items.append(''.join(word))
                word = []
                continue
        elif char == '"' and depth == 0:
            quoted = not quoted
            if not quoted:
                items.append(''.join(word))
                word = []
            continue
        word.append(char)
    if word:
        items.append(''.join(word))
    return items


def tcl_variables(path):
    """Source a settings file in tclsh and return its scalar variables as strings."""
    script = ('set before [info vars]\nsource [lindex $argv 0]\n'
              'foreach name [lsort [info vars]] {\n'
              '    if {$name in $before || $name eq "before" || [array exists $name]} continue\n'
              '    puts [list $name [string map {\\n { }} [set $name]]]\n}\n')
    result = subprocess.run(['tclsh', '/dev/stdin', str(path)], input=script, text=True,
                            capture_output=True, check=False)
    if result.returncode:
        sys.exit(f'check_floorplan: cannot read {path}: {result.stderr.strip()}')
    return dict(split_tcl_list(line) for line in result.stdout.splitlines() if line.strip())


class Lef:
    """Sizes, classes and pins of the masters in a set of LEF files."""

    def __init__(self, paths):
        self.size, self.kind, self.pins, self.direction = {}, {}, {}, {}
        for path in paths:
            self._read(Path(path).read_text())

    def _read(self, text):
        master = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master, pin = words[1], None
                self.pins[master] = []
                self.kind[master] = ''
            elif master is None:
                continue
            elif words[0] == 'SIZE':
                self.size[master] = (float(words[1]), float(words[3]))
            elif words[0] == 'CLASS' and pin is None:
                self.kind[master] = ' '.join(word for word in words[1:] if word != ';')
            elif words[0] == 'PIN':
                pin = words[1]
                self.pins[master].append(pin)
            elif words[0] == 'DIRECTION' and pin:
                self.direction[master, pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == master:
                master = None


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        x1, y1, x2, y2 = map(int, re.search(
            r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups())
        self.die = (x1, y1, x2, y2)
        self.rows = [(int(x), int(y), int(count) * int(step), name)
                     for name, x, y, count, step in re.findall(
                         r'^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M)]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r'^\s+- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) '
                r'\( (-?\d+) (-?\d+) \) (\S+)', self._section(text, 'COMPONENTS'), re.M):
            self.components[unescape(name)] = (master, status, int(x), int(y), ORIENTATIONS[orient])
        self.unplaced = re.findall(r'^\s+- (\S+) \S+ \+ UNPLACED', self._section(text, 'COMPONENTS'), re.M)
        self.pins = self._pins(self._section(text, 'PINS'))
        self.blockages = [(soft, tuple(map(int, box))) for soft, *box in re.findall(
            r'- PLACEMENT( \+ SOFT| \+ PARTIAL \S+)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)',
            self._section(text, 'BLOCKAGES'))]
        self.nets = self._nets(self._section(text, 'NETS'))
        self.special_layers = set(re.findall(r'(?:ROUTED|NEW) (\w+) \d+',
                                             self._section(text, 'SPECIALNETS')))
        self.signal_layers = set(re.findall(r'(?:ROUTED|NEW) (\w+) ', self._section(text, 'NETS')))

    @staticmethod
    def _section(text, name):
        match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.M | re.S)
        return match.group(1) if match else ''

    def _pins(self, text):
        pins = {}
        for entry in text.split(';'):
            name = re.search(r'- (\S+) \+ NET', entry)
            place = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', entry)
            if not name or not place:
                continue
            use = re.search(r'\+ USE (\w+)', entry)
            direction = re.search(r'\+ DIRECTION (\w+)', entry)
            pins[unescape(name.group(1))] = {
                'layers': set(re.findall(r'\+ LAYER (\w+)', entry)),
                'x': int(place.group(1)), 'y': int(place.group(2)),
                'use': use.group(1) if use else 'SIGNAL',
                'direction': direction.group(1) if direction else 'INPUT'}
        return pins

    @staticmethod
    def _nets(text):
        nets = {}
        for entry in text.split(';'):
            name = re.search(r'^\s*- (\S+)', entry)
            if name:
                connections = entry.split(' + ')[0]
                nets[unescape(name.group(1))] = [(unescape(inst), pin) for inst, pin in
                                                 re.findall(r'\( (\S+) (\S+) \)', connections)]
        return nets


def unescape(name):
    return name.replace('\\', '')


class Checker:
    def __init__(self, layout, lef, settings):
        self.layout, self.lef, self.settings = layout, lef, settings
        self.failures, self.notes = [], []
        margin = round(float(settings.get('core_margin', 0)) * layout.dbu)
        x1, y1, x2, y2 = layout.die
        self.core = (x1 + margin, y1 + margin, x2 - margin, y2 - margin)

    def fail(self, message):
        self.failures.append(message)

    def box(self, name):
        master, _, x, y, orient = self.layout.components[name]
        width, height = (round(v * self.layout.dbu) for v in self.lef.size[master])
        if orient in ('R90', 'R270', 'MX90', 'MY90'):
            width, height = height, width
        return (x, y, x + width, y + height)

    def macros(self):
        return [name for name, comp in self.layout.components.items()
                if self.lef.kind.get(comp[0], '').startswith('BLOCK')]

    def setting(self, name, default=None):
        return self.settings.get(name, default)

    # OUTLINE AND UTILIZATION
    def check_outline(self):
        x1, y1, x2, y2 = self.layout.die
        ratio = (x2 - x1) / (y2 - y1)
        target = float(self.setting('aspect_ratio', ratio))
        if abs(ratio - target) > 0.05 * target:
            self.fail(f'outline: aspect ratio {ratio:.3f}, target {target}')
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1]) / self.layout.dbu ** 2
        used = spare_area = 0.0
        spares = 0
        for name, (master, *_) in self.layout.components.items():
            width, height = self.lef.size[master]
            kind = self.lef.kind.get(master, '')
            if 'SPACER' in kind or master.startswith(('FILLER', 'DECAP')):
                continue
            used += width * height
            if name.startswith(SPARE):
                spares += 1
                spare_area += width * height
        utilization = used / core_area
        limit = float(self.setting('max_utilization', 1.0))
        self.notes.append(f'die {(x2 - x1) / self.layout.dbu:.3f} x {(y2 - y1) / self.layout.dbu:.3f} um, '
                          f'utilization {100 * utilization:.1f}% (limit {100 * limit:.0f}%)')
        if spares:
            self.notes.append(f'spare cells {spares}, {spare_area:.1f} um2, utilization without them '
                              f'{100 * (used - spare_area) / core_area:.1f}%')
        if utilization > limit:
            self.fail(f'utilization: {100 * utilization:.1f}% over {100 * limit:.0f}%')
        if self.layout.unplaced:
            self.fail(f'placement: {len(self.layout.unplaced)} instances unplaced, '
                      f'first {self.layout.unplaced[0]}')

    # MACROS
    def check_macros(self):
        targets = split_tcl_list(self.setting('macro_targets', ''))
        rules = [(targets[i], split_tcl_list(targets[i + 1]), split_tcl_list(targets[i + 2]))
                 for i in range(0, len(targets), 3)]
        grid = round(float(self.setting('manufacturing_grid', 0.001)) * self.layout.dbu)
        boxes = {name: self.box(name) for name in self.macros()}
        for name, box in boxes.items():
            master, status, x, y, orient = self.layout.components[name]
            if x % grid or y % grid:
                self.fail(f'macro {name}: origin off the manufacturing grid')
            if status not in ('FIXED', 'FIRM'):
                self.fail(f'macro {name}: status {status}, not fixed')
            if not (self.core[0] <= box[0] and box[2] <= self.core[2]
                    and self.core[1] <= box[1] and box[3] <= self.core[3]):
                self.fail(f'macro {name}: outside the core')
            matching = [rule for rule in rules if fnmatch.fnmatchcase(master, rule[0])
                        or fnmatch.fnmatchcase(name, rule[0])]
            if not matching:
                self.fail(f'macro {name} ({master}): no target')
                continue
            passed = [rule for rule in matching if orient in rule[1]]
            if not passed:
                self.fail(f'macro {name}: orientation {orient}, '
                          f'target {" or ".join(o for r in matching for o in r[1])}')
                continue
            for edge in passed[0][2]:
                gap = {'west': box[0] - self.core[0], 'east': self.core[2] - box[2],
                       'south': box[1] - self.core[1], 'north': self.core[3] - box[3]}[edge]
                if gap:
                    self.fail(f'macro {name}: {gap / self.layout.dbu:.3f} um off the {edge} core edge')
        names = sorted(boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                if overlap(boxes[first], boxes[second]):
                    self.fail(f'macros {first} and {second} overlap')

    # KEEP-OUTS
    def check_keepouts(self):
        halo = round(float(self.setting('macro_halo', 0)) * self.layout.dbu)
        zones = [grow(box, halo) for box in (self.box(name) for name in self.macros())]
        hard = [box for soft, box in self.layout.blockages if not soft]
        intruders = defaultdict(int)
        for name, (master, status, *_rest) in self.layout.components.items():
            kind = self.lef.kind.get(master, '')
            if not kind.startswith('CORE') or 'WELLTAP' in kind:
                continue
            box = self.box(name)
            if any(overlap(box, zone) for zone in zones):
                intruders['macro halo'] += 1
            if any(overlap(box, zone) for zone in hard):
                intruders['placement blockage'] += 1
        for zone, count in intruders.items():
            self.fail(f'keep-out: cells inside a {zone}: {count}')

    # PINS
    def check_pins(self):
        x1, y1, x2, y2 = self.layout.die
        sides = split_tcl_list(self.setting('pin_sides', ''))
        wanted = list(zip(sides[0::2], sides[1::2]))
        layers = {'north': self.setting('pin_layer_horizontal_edge'),
                  'south': self.setting('pin_layer_horizontal_edge'),
                  'east': self.setting('pin_layer_vertical_edge'),
                  'west': self.setting('pin_layer_vertical_edge')}
        supply_layer = self.setting('core_pin_layer')
        misplaced = defaultdict(list)
        along = defaultdict(list)
        for name, pin in self.layout.pins.items():
            if pin['use'] in ('POWER', 'GROUND'):
                if supply_layer and pin['layers'] != {supply_layer}:
                    self.fail(f'supply pin {name}: layers {sorted(pin["layers"])}, target {supply_layer}')
                continue
            distances = {'west': pin['x'] - x1, 'east': x2 - pin['x'],
                         'south': pin['y'] - y1, 'north': y2 - pin['y']}
            edge = min(distances, key=distances.get)
            if distances[edge] > self.layout.dbu:
                edge = 'inside'
            target = next((side for pattern, side in wanted if fnmatch.fnmatchcase(name, pattern)), None)
            if target is None:
                self.fail(f'pin {name}: no side given')
                continue
            if edge != target:
                misplaced[target].append(f'{name} ({edge})')
            if edge in layers and pin['layers'] != {layers[edge]}:
                self.fail(f'pin {name}: layer {sorted(pin["layers"])} on the {edge} edge, target {layers[edge]}')
            bus = re.match(r'(.*)\[(\d+)\]$', name)
            if bus:
                position = pin['x'] if edge in ('north', 'south') else pin['y']
                along[bus.group(1)].append((int(bus.group(2)), position))
        for target, names in misplaced.items():
            self.fail(f'pins off the {target} edge: {len(names)}, first {names[0]}')
        for bus, bits in along.items():
            positions = [position for _, position in sorted(bits)]
            if positions != sorted(positions) and positions != sorted(positions, reverse=True):
                self.fail(f'pins of {bus}: bits out of order along the edge')

    # ROUTING LAYERS
    def check_layers(self):
        order = [f'M{i}' for i in range(1, 10)]
        low, high = self.setting('routing_layers', 'M1-M9').split('-')
        allowed = set(order[order.index(low):order.index(high) + 1]) | {'M1'}
        supply_top = self.setting('core_pin_layer', high)
        above = sorted(self.layout.signal_layers - allowed)
        if above:
            self.fail(f'routing: signal wires on {", ".join(above)}, outside {low}-{high}')
        supply_allowed = set(order[:order.index(supply_top) + 1])
        supply_above = sorted(layer for layer in self.layout.special_layers
                              if layer in order and layer not in supply_allowed)
        if supply_above:
            self.fail(f'routing: supply wires on {", ".join(supply_above)}, above {supply_top}')
        for name, pin in self.layout.pins.items():
            if pin['use'] not in ('POWER', 'GROUND') and pin['layers'] - allowed:
                self.fail(f'pin {name}: on {sorted(pin["layers"])}, outside {low}-{high}')

    # SCAN
    def check_scan(self):
        # Spare flops stay out of the chains and are known by name.
        components = {name: comp for name, comp in self.layout.components.items() if not name.startswith(SPARE)}
        spare_flops = [name for name, comp in self.layout.components.items()
                       if name.startswith(SPARE) and SCAN_FLOP.match(comp[0])]
        excluded = split_tcl_list(self.setting('async_clear_pins', ''))
        plain = [name for name, comp in components.items() if PLAIN_FLOP.match(comp[0])]
        if plain:
            self.fail(f'scan: flops left without scan: {len(plain)}, first {plain[0]} ({components[plain[0]][0]})')
        nonscan = [name for name, comp in components.items() if comp[0].startswith('DFF')
                   and not PLAIN_FLOP.match(comp[0])]
        for name in nonscan:
            if not set(self.lef.pins.get(components[name][0], [])) & set(excluded):
                self.fail(f'scan: {name} ({components[name][0]}) is left without scan and has no asynchronous clear')
        scan_flops = [name for name, comp in components.items() if SCAN_FLOP.match(comp[0])]
        self.notes.append(f'scan flops {len(scan_flops)}, non-scan flops {len(nonscan)}, '
                          f'spare flops {len(spare_flops)}')
        self.check_chains(scan_flops, spare_flops)

    def check_chains(self, scan_flops, spare_flops):
        driver, sinks = {}, {}
        for net, pins in self.layout.nets.items():
            for inst, pin in pins:
                if inst == 'PIN':
                    port = self.layout.pins.get(pin, {})
                    drives = port.get('direction') == 'INPUT'
                else:
                    master = self.layout.components[inst][0]
                    drives = self.lef.direction.get((master, pin)) == 'OUTPUT'
                if drives:
                    driver[net] = (inst, pin)
                sinks[inst, pin] = net
        previous = {}
        for flop in scan_flops + spare_flops:
            source = self.trace(driver, sinks, sinks.get((flop, 'SI')), ('QN', 'Q'))
            if source and source[0] in self.layout.components and SCAN_FLOP.match(self.layout.components[source[0]][0]):
                previous[flop] = source[0]
        linked = set(previous) | set(previous.values())
        for flop in spare_flops:
            if flop in linked:
                self.fail(f'scan: spare flop {flop} is in a scan chain')
        previous = {after: before for after, before in previous.items()
                    if after not in spare_flops and before not in spare_flops}
        if not previous:
            self.notes.append('scan chains not stitched yet')
            return
        limit = int(self.setting('max_chain_length', 600))
        following = {before: after for after, before in previous.items()}
        heads = [flop for flop in scan_flops if flop not in previous and flop in following]
        for head in heads:
            chain, flop = [head], head
            while flop in following and len(chain) <= len(scan_flops):
                flop = following[flop]
                chain.append(flop)
            domains = {self.clock_domain(driver, sinks, member) for member in chain}
            if len(chain) > limit:
                self.fail(f'scan chain from {head}: {len(chain)} flops, limit {limit}')
            if len(domains) > 1:
                self.fail(f'scan chain from {head}: clock domains {", ".join(sorted(domains))}')
        self.notes.append(f'scan chains {len(heads)}')

    def trace(self, driver, sinks, net, stop_pins):
        """Follow a net back through single-input cells to the first other driver."""
        for _ in range(64):
            if net not in driver:
                return None
            inst, pin = driver[net]
            if inst == 'PIN' or pin in stop_pins:
                return inst, pin
            master = self.layout.components[inst][0]
            inputs = [p for p in self.lef.pins[master] if self.lef.direction.get((master, p)) == 'INPUT']
            follow = 'CLK' if 'CLK' in inputs else inputs[0] if len(inputs) == 1 else None
            if follow is None:
                return inst, pin
            net = sinks.get((inst, follow))
        return None

    def clock_domain(self, driver, sinks, flop):
        source = self.trace(driver, sinks, sinks.get((flop, 'CLK')), ())
        return source[1] if source and source[0] == 'PIN' else str(source)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def main():
    parser = argparse.ArgumentParser(
        description='Hold a placed DEF to the floorplan and scan targets of its flow settings.')
    parser.add_argument('--def', dest='def_file', required=True, help='placed DEF')
    parser.add_argument('--setup', required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument('--tech', default='build/tech/tech.tcl', help='tech.tcl that lists the LEF files')
    parser.add_argument('--lef', action='append', default=[], help='further LEF files, such as a tile abstract')
    parser.add_argument('--report', help='report file, written whatever the verdict')
    args = parser.parse_args()

    tech = tcl_variables(args.tech)
    lefs = [tech['TECH_LEF']] + split_tcl_list(tech['CELL_LEFS']) + split_tcl_list(tech['MACRO_LEFS']) + args.lef
    checker = Checker(Def(args.def_file), Lef(lefs), tcl_variables(args.setup))
    for check in (checker.check_outline, checker.check_macros, checker.check_keepouts,
                  checker.check_pins, checker.check_layers, checker.check_scan):
        check()

    lines = [f'floorplan check of {args.def_file} against {args.setup}']
    lines += [f'  {note}' for note in checker.notes]
    lines += [f'FAIL {failure}' for failure in checker.failures]
    lines.append('FAILED' if checker.failures else 'PASSED')
    text = '\n'.join(lines) + '\n'
    if args.report:
        Path(args.report).write_text(text)
    print(text, end='')
    return 1 if checker.failures else 0


if __name__ == '__main__':
    sys.exit(main())
