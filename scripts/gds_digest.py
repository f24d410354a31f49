#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structure headers set to zero."""
import argparse
import hashlib
import os
import struct
import sys

DATED_RECORDS = (0x01, 0x05)   # BGNLIB, BGNSTR


def digest(path):
    data = bytearray(open(path, 'rb').read())
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f'gds_digest: {path} ends inside a record header at byte {position}')
        length, record = struct.unpack_from('>HB', data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f'gds_digest: {path} has a record of length {length} at byte {position}')
        if record in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if record == 0x04:     # ENDLIB
            break
    else:
        sys.exit(f'gds_digest: {path} has no ENDLIB record')
    return hashlib.sha256(bytes(data[:position])).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--root', default='.', help='paths are printed relative to this folder')
    parser.add_argument('gds', nargs='+')
    args = parser.parse_args()
    for path in args.gds:
        print(f'{digest(path)}  {os.path.relpath(path, args.root)} (dates left out)')


if __name__ == '__main__':
    main()
