#!/usr/bin/env python3
"""Placed standard cells of a DEF by the step that added them."""
import argparse
import re
import sys

# Instance names that the flow's steps give their cells, first match wins
CAUSES = [
    ('spare cells', r'^spare_'),
    ('clock tree', r'^(clkbuf|clkload|clkdly|clkinv|cts_|delaybuf|eco_1_2_clkbuf|eco_1_1_clkbuf)'),
    ('hold buffers', r'^hold\d'),
    ('timing repair', r'^(rebuffer|remap|split|clone|gate_clone|eco_1_2_)'),
    ('repeaters and slew repair', r'^(load_slew|max_length|max_cap|wire\d|fanout)'),
    ('port and test buffers', r'^(port_buffer|input\d|output\d|scan_out\d+_buffer|scan_in\d+_buffer|test_buffer|enable_buffer)'),
]
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP|TAP_)')
TIE = re.compile(r'^TIE(HI|LO)')


def placed_cells(path, macros):
    counts = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside or not line.lstrip().startswith('- '):
                continue
            fields = line.split()
            name, master = fields[1].replace('\\', ''), fields[2]
            if PHYSICAL.match(master) or master in macros:
                continue
            cause = 'synthesis'
            if TIE.match(master) and not name.startswith('spare_'):
                cause = 'tie cells'
            else:
                for label, pattern in CAUSES:
                    if re.match(pattern, name):
                        cause = label
                        break
            counts[cause] = counts.get(cause, 0) + 1
    if not inside:
        sys.exit(f'cell_growth: no COMPONENTS in {path}')
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', action='append', nargs=3, metavar=('NAME', 'STAT', 'DEF'), required=True,
                        help='a column: its name, the synthesis stat.txt and the placed or routed DEF')
    parser.add_argument('--macro', action='append', default=[], help='master names that are not standard cells')
    arguments = parser.parse_args()

    columns = []
    for name, stat, def_path in arguments.level:
        with open(stat) as file:
            match = re.search(r'^cells\s+(\d+)', file.read(), re.M)
        if not match:
            sys.exit(f'cell_growth: no cell count in {stat}')
        columns.append((name, int(match.group(1)), placed_cells(def_path, set(arguments.macro))))

    labels = ['synthesis'] + [label for label, _ in CAUSES[1:]] + ['tie cells', 'spare cells']
    print('| cause | ' + ' | '.join(name for name, _, _ in columns) + ' |')
    print('|---|' + '---|' * len(columns))
    print('| after synthesis | ' + ' | '.join(f'{synth:,}' for _, synth, _ in columns) + ' |')
    for label in labels:
        row = [counts.get(label, 0) for _, _, counts in columns]
        print(f'| {label} | ' + ' | '.join(f'{value:,}' for value in row) + ' |')
    totals = [sum(counts.values()) for _, _, counts in columns]
    print('| placed in all | ' + ' | '.join(f'{value:,}' for value in totals) + ' |')
    growth = [f'{total - synth:+,} ({100.0 * (total - synth) / synth:+.1f}%)' for (_, synth, _), total in zip(columns, totals)]
    print('| growth | ' + ' | '.join(growth) + ' |')


if __name__ == '__main__':
    main()
