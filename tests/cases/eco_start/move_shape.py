#!/usr/bin/env python3
"""Moves the first point of the first shape of a GDS file by one database unit, in place."""
import struct
import sys

path = sys.argv[1]
data = bytearray(open(path, 'rb').read())
position = 0
while position < len(data):
    length, record = struct.unpack_from('>HB', data, position)
    if record == 0x10:      # XY
        x = struct.unpack_from('>i', data, position + 4)[0]
        struct.pack_into('>i', data, position + 4, x + 1)
        break
    position += length
else:
    sys.exit(f'move_shape: {path} has no XY record')
open(path, 'wb').write(bytes(data))
