#!/usr/bin/env python3
"""Compares built files with the SHA-256 that a release note's table gives.

    release_sums.py NOTE BIN LEVEL FILE PATH [NOTE BIN LEVEL FILE PATH ...]

Each group of five names a row of the note's checksum table (its bin, level
and file columns, as written there) and the built file that must have that
checksum. A row that is missing, a file that is missing and a checksum that
differs each fail.
"""

import hashlib
import re
import sys


def table_rows(note):
    rows = {}
    for line in open(note):
        match = re.match(r'^(\S+(?: GHz)?)\s+(rob_\w+)\s+(DEF|netlist)\s+([0-9a-f]{64})\s*$', line)
        if match:
            rows[match.group(1), match.group(2), match.group(3)] = match.group(4)
    return rows


def main(args):
    if not args or len(args) % 5:
        print('release_sums: give groups of NOTE BIN LEVEL FILE PATH')
        return 1
    status = 0
    notes = {}
    for index in range(0, len(args), 5):
        note, bin_name, level, kind, path = args[index:index + 5]
        if note not in notes:
            notes[note] = table_rows(note)
        expected = notes[note].get((bin_name, level, kind))
        label = f'{note}: {bin_name} {level} {kind}'
        if expected is None:
            print(f'release_sums: {label}: FAIL, no such row in the note')
            status = 1
            continue
        try:
            actual = hashlib.sha256(open(path, 'rb').read()).hexdigest()
        except OSError as error:
            print(f'release_sums: {label}: FAIL, {error}')
            status = 1
            continue
        if actual != expected:
            print(f'release_sums: {label}: FAIL, {path} is {actual[:12]}..., the note gives {expected[:12]}...')
            status = 1
        else:
            print(f'release_sums: {label}: same ({path}, {actual[:12]}...)')
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
