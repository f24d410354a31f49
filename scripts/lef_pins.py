#!/usr/bin/env python3
"""Outline and pins of a LEF macro, listed or held against an earlier listing."""
import argparse
import sys


def read_macro(path):
    size = None
    pins = []
    pin = None
    layer = None
    with open(path) as file:
        for raw in file:
            fields = raw.replace(';', ' ').split()
            if not fields:
                continue
            if fields[0] == 'SIZE' and pin is None:
                size = f'{fields[1]} x {fields[3]}'
            elif fields[0] == 'PIN':
                pin = {'name': fields[1], 'direction': '', 'shapes': []}
            elif pin is not None and fields[0] == 'DIRECTION':
                pin['direction'] = fields[1]
            elif pin is not None and fields[0] == 'LAYER':
                layer = fields[1]
            elif pin is not None and fields[0] == 'RECT':
                pin['shapes'].append(f'{layer} ' + ' '.join(fields[1:5]))
            elif pin is not None and fields[0] == 'END' and len(fields) > 1 and fields[1] == pin['name']:
                pins.append(pin)
                pin = None
    if size is None or not pins:
        sys.exit(f'lef_pins: no macro outline or pins in {path}')
    return size, pins


def listing(path):
    size, pins = read_macro(path)
    lines = [f'outline {size}']
    for order, pin in enumerate(pins):
        lines.append(f'{order} {pin["name"]} {pin["direction"]} ' + ' | '.join(pin['shapes']))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    parser.add_argument('--against', help='an earlier listing; exit 1 on any difference')
    arguments = parser.parse_args()

    lines = listing(arguments.lef)
    if not arguments.against:
        print('\n'.join(lines))
        return
    with open(arguments.against) as file:
        earlier = [line.rstrip('\n') for line in file if not line.startswith('#')]
    differences = [f'- {line}' for line in earlier if line not in lines] + [f'+ {line}' for line in lines if line not in earlier]
    pins = len(lines) - 1
    if earlier != lines:
        print('\n'.join(differences[:40]))
        print(f'FAIL {arguments.lef}: {len(differences)} lines differ from {arguments.against} ({pins} pins)')
        sys.exit(1)
    print(f'PASS {arguments.lef}: outline, {pins} pins, their order, directions, layers and shapes as in {arguments.against}')


if __name__ == '__main__':
    main()
