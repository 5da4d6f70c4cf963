"""Compare two GDS streams record by record, leaving out the time stamps.

Usage: python3 scripts/gds_compare.py A.gds B.gds

A GDS written twice from the same database differs only in the modification
and access times of its library record (BGNLIB) and of each structure record
(BGNSTR). This script walks both streams, counts the records that differ only
in those two kinds, and fails (exit 1) on any other difference, on a
different record count, or on a stream that ends without an ENDLIB record.
"""
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05


def records(path):
    data = open(path, 'rb').read()
    found = []
    i = 0
    while i + 4 <= len(data):
        length, kind = struct.unpack('>HH', data[i:i + 4])
        if length < 4:
            break
        found.append((kind >> 8, data[i:i + length]))
        if kind >> 8 == ENDLIB:
            return found
        i += length
    sys.exit(f'{path}: no ENDLIB record; the stream is cut short or is not GDS')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    a = records(sys.argv[1])
    b = records(sys.argv[2])
    stamps = 0
    other = 0
    for (kind_a, rec_a), (kind_b, rec_b) in zip(a, b):
        if rec_a == rec_b:
            continue
        if kind_a == kind_b and kind_a in (BGNLIB, BGNSTR) and len(rec_a) == len(rec_b):
            stamps += 1
        else:
            other += 1
    same = len(a) == len(b) and other == 0
    print(f'records {len(a)} and {len(b)}; differing in time stamps only: {stamps}; '
          f'differing otherwise: {other}; {"SAME" if same else "DIFFERENT"}')
    sys.exit(0 if same else 1)


if __name__ == '__main__':
    main()
