#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import Def, Lef, split_tcl_list, tcl_variables

SPARE = re.compile(r'^spare_(\d+)_(\w+)$')
TIES = {'tiehi': 'hi', 'tielo': 'lo'}


def physical(master, kind):
    """Fill and taps, which the cell counts leave out"""
    return 'SPACER' in kind or 'WELLTAP' in kind or master.startswith(('FILLER', 'DECAP', 'TAPCELL'))


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description='Spare cell groups of a placed or routed level, from its DEF.')
    parser.add_argument('--def', dest='def_file', required=True, help='placed or routed DEF')
    parser.add_argument('--setup', required=True, help="the level's flow settings (setup.tcl)")
    parser.add_argument('--tech', default='build/tech/tech.tcl', help='tech.tcl that lists the LEF files')
    parser.add_argument('--lef', action='append', default=[], help='further LEF files, such as a tile abstract')
    parser.add_argument('--level', required=True)
    parser.add_argument('--out', required=True, help='reStructuredText report')
    args = parser.parse_args()

    tech = tcl_variables(args.tech)
    lefs = [tech['TECH_LEF']] + split_tcl_list(tech['CELL_LEFS']) + split_tcl_list(tech['MACRO_LEFS']) + args.lef
    lef = Lef(lefs)
    layout = Def(args.def_file)
    settings = tcl_variables(args.setup)
    dbu = layout.dbu

    # CELLS
    standard = spare_count = 0
    standard_area = spare_area = macro_area = 0.0
    groups = defaultdict(dict)
    for name, (master, _, x, y, _) in layout.components.items():
        kind = lef.kind.get(master, '')
        width, height = lef.size[master]
        if kind.startswith(('BLOCK', 'RING', 'PAD')):
            macro_area += width * height
            continue
        if physical(master, kind):
            continue
        standard += 1
        standard_area += width * height
        match = SPARE.match(name)
        if match:
            spare_count += 1
            spare_area += width * height
            groups[int(match.group(1))][match.group(2)] = (name, master, x, y, width, height)
    if not groups:
        sys.exit(f'spare_report: no spare_* cells in {args.def_file}')

    # Pin to net, and each net's pins
    net_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of[inst, pin] = net

    margin = round(float(settings.get('core_margin', 0)) * dbu)
    x1, y1, x2, y2 = layout.die
    core_area = (x2 - x1 - 2 * margin) * (y2 - y1 - 2 * margin) / dbu ** 2
    fixed_area = 0.0
    for name, (master, *_) in layout.components.items():
        kind = lef.kind.get(master, '')
        if 'WELLTAP' in kind or master.startswith('TAPCELL'):
            width, height = lef.size[master]
            fixed_area += width * height
    used = standard_area + macro_area + fixed_area

    # GROUPS
    kinds = sorted({kind for cells in groups.values() for kind in cells})
    group_rows = []
    for number in sorted(groups):
        cells = groups[number]
        left = min(x for _, _, x, _, _, _ in cells.values())
        bottom = min(y for _, _, _, y, _, _ in cells.values())
        right = max(x + round(w * dbu) for _, _, x, _, w, _ in cells.values())
        top = max(y + round(h * dbu) for _, _, _, y, _, h in cells.values())

        # A group is tied while every input of its cells hangs on its own tie
        # cells and no output drives a net.
        tie_nets = {net_of.get((cells[kind][0], pin)) for kind, pin in (('tiehi', 'H'), ('tielo', 'L'))
                    if kind in cells}
        tie_nets.discard(None)
        used_by_eco = []
        for kind, (name, master, *_) in sorted(cells.items()):
            for pin in lef.pins.get(master, []):
                direction = lef.direction.get((master, pin))
                net = net_of.get((name, pin))
                if kind in TIES or direction not in ('INPUT', 'OUTPUT'):
                    continue
                if (direction == 'INPUT' and net not in tie_nets) or \
                        (direction == 'OUTPUT' and net and len(layout.nets[net]) > 1):
                    used_by_eco.append(kind)
                    break
        missing = [kind for kind in kinds if kind not in cells]
        state = 'used: ' + ', '.join(used_by_eco) if used_by_eco else 'tied'
        if missing:
            state += ', missing ' + ', '.join(missing)
        group_rows.append([number, f'{(left + right) / 2 / dbu:.2f}', f'{(bottom + top) / 2 / dbu:.2f}',
                           f'{(right - left) / dbu:.2f} x {(top - bottom) / dbu:.2f}', len(cells), state])

    # Cells of one group, from the first
    first = groups[min(groups)]
    tie_cells = {net_of.get((first['tiehi'][0], 'H')): 'TIEHI', net_of.get((first['tielo'][0], 'L')): 'TIELO'}
    mix_rows = []
    for kind in kinds:
        name, master, *_ = first[kind]
        width, height = lef.size[master]
        inputs = [pin for pin in lef.pins[master] if lef.direction.get((master, pin)) == 'INPUT']
        tie = tie_cells.get(net_of.get((name, inputs[0])), '-') if inputs else '-'
        mix_rows.append([f'spare_<n>_{kind}', master, ' '.join(inputs) or '-', tie, f'{width * height:.4f}'])

    # REPORT
    command = shlex.join(['python3', 'scripts/spare_report.py'] + sys.argv[1:])
    title = f'Spare cells of {args.level}'
    lines = [title, '=' * len(title), '',
             'Generated by the command below from the layout named in it. Edit the',
             'generator, not this file.', '',
             '.. code-block:: text', '', f'   {command}', '',
             'Counts', '------', '',
             'Standard cells are every placed cell but fill (``CORE SPACER``) and taps',
             '(``CORE WELLTAP``). Tie cells count as standard cells, the spare groups\' two',
             'among them. Utilization is taken over the core, with macros and taps.', '']
    lines += table(['figure', 'value'], [
        ['spare groups', len(groups)],
        ['spare cells, ties included', spare_count],
        ['spare cells without ties', sum(1 for cells in groups.values() for kind in cells if kind not in TIES)],
        ['standard cells', standard],
        ['spare share of standard cells', f'{100 * spare_count / standard:.2f}%'],
        ['spare area (um2)', f'{spare_area:.2f}'],
        ['standard cell area (um2)', f'{standard_area:.2f}'],
        ['spare share of standard cell area', f'{100 * spare_area / standard_area:.2f}%'],
        ['core area (um2)', f'{core_area:.1f}'],
        ['utilization with spares', f'{100 * used / core_area:.2f}%'],
        ['utilization without spares', f'{100 * (used - spare_area) / core_area:.2f}%'],
    ])
    lines += ['', 'Group cells', '-----------', '',
              'Every group has the same cells. Each input is tied as shown and each',
              'output is open.', '']
    lines += table(['instance', 'cell', 'inputs', 'tied to', 'area (um2)'], mix_rows)
    lines += ['', 'Groups', '------', '',
              'The place is the centre of the box round the group\'s cells, in um from',
              'the die origin. A group is tied while all its inputs hang on its own tie',
              'cells and no output drives a net.', '']
    lines += table(['group', 'x', 'y', 'box (um)', 'cells', 'state'], group_rows)
    Path(args.out).write_text('\n'.join(lines) + '\n')
    print(f'spare_report: {len(groups)} groups, {spare_count} of {standard} standard cells '
          f'({100 * spare_count / standard:.2f}%), {spare_area:.1f} um2, in {args.out}')


if __name__ == '__main__':
    main()
