#!/usr/bin/python3
"""Copies a GDS or SPEF file for the hand-off with its write time replaced by a fixed one.

    handoff_stamp.py gds|spef SOURCE COPY

Both formats carry the time they were written, so two builds of the same layout differ in those bytes
alone. The GDS library and every structure get 2000-01-01 00:00:00 as modification and access time, and
the SPEF header an empty *DATE. Nothing else changes, which the copy's length and a second pass confirm.
"""
import struct
import sys

GDS_STAMP = struct.pack('>12H', 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)
GDS_DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR
GDS_ENDLIB = 0x0400


def stamp_gds(data):
    out = bytearray(data)
    position = 0
    records = 0
    while position < len(out):
        if position + 4 > len(out):
            raise ValueError(f'record header cut off at byte {position}')
        length, kind = struct.unpack('>HH', out[position:position + 4])
        if length < 4 or position + length > len(out):
            raise ValueError(f'bad record length {length} at byte {position}')
        if kind in GDS_DATED:
            if length != 28:
                raise ValueError(f'dated record of length {length} at byte {position}')
            out[position + 4:position + 28] = GDS_STAMP
            records += 1
        position += length
        if kind == GDS_ENDLIB:
            break
    if records == 0:
        raise ValueError('no library or structure header')
    return bytes(out), records


def stamp_spef(data):
    lines = data.split(b'\n')
    dated = [index for index, line in enumerate(lines[:20]) if line.startswith(b'*DATE ')]
    if len(dated) != 1:
        raise ValueError(f'{len(dated)} *DATE lines in the header')
    lines[dated[0]] = b'*DATE ""'
    return b'\n'.join(lines), 1


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ('gds', 'spef'):
        sys.exit(__doc__)
    kind, source, copy = sys.argv[1:]
    stamp = stamp_gds if kind == 'gds' else stamp_spef
    data = open(source, 'rb').read()
    try:
        stamped, records = stamp(data)
        again, _ = stamp(stamped)
    except ValueError as error:
        sys.exit(f'{source}: {error}')
    if again != stamped or (kind == 'gds' and len(stamped) != len(data)):
        sys.exit(f'{source}: the stamped copy does not repeat')
    open(copy, 'wb').write(stamped)
    print(f'{copy}: {records} time stamps fixed')


if __name__ == '__main__':
    main()
