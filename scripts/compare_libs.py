#!/usr/bin/env python3
"""Port timing of two releases' block models: the largest difference of each Liberty file's timing tables.

Usage: compare_libs.py OLD_DIR NEW_DIR   (the lib/ folders of two hand-offs, with the same file names)
For each model, every timing arc (pin, related pin, timing type, table) of one release must exist in the other;
the report gives the largest difference of their values in ps and the arc where it lies.
"""

import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
RELATED = re.compile(r'related_pin\s*:\s*"?([^";]+)"?\s*;')
TYPE = re.compile(r'timing_type\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(')
VALUES = re.compile(r'values\s*\((.*?)\)\s*;', re.S)


def arcs(path):
    text = Path(path).read_text()
    found = {}
    pin = related = kind = None
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin, related, kind = match.group(1), None, None
        match = RELATED.search(line)
        if match:
            related = match.group(1)
        match = TYPE.search(line)
        if match:
            kind = match.group(1)
        match = TABLE.match(line)
        if match and pin:
            block = []
            while index < len(lines):
                block.append(lines[index])
                if ');' in lines[index] and 'values' in ''.join(block):
                    break
                index += 1
            values = VALUES.search('\n'.join(block))
            if not values:
                sys.exit(f'compare_libs: {path}: no values for {pin} {match.group(1)}')
            numbers = [float(value) for value in re.findall(r'-?\d+\.?\d*(?:e-?\d+)?', values.group(1))]
            found[(pin, related, kind, match.group(1))] = numbers
        index += 1
    if not found:
        sys.exit(f'compare_libs: {path}: no timing tables')
    return found


def main():
    old_dir, new_dir = Path(sys.argv[1]), Path(sys.argv[2])
    names = sorted(path.name for path in old_dir.glob('*.lib'))
    if not names or sorted(path.name for path in new_dir.glob('*.lib')) != names:
        print(f'COMPARE LIBS FAIL the two folders hold different models or none')
        return 1
    status = 0
    print(f'{"model":40} {"arcs":>6} {"largest difference (ps)":>24}  arc')
    for name in names:
        old, new = arcs(old_dir / name), arcs(new_dir / name)
        if set(old) != set(new):
            print(f'{name:40} arcs differ: {len(set(old) ^ set(new))}')
            status = 1
            continue
        worst, where = 0.0, '-'
        for key in old:
            if len(old[key]) != len(new[key]):
                print(f'{name}: table sizes differ at {key}')
                status = 1
                continue
            for a, b in zip(old[key], new[key]):
                if abs(a - b) > worst:
                    worst, where = abs(a - b), ' '.join(str(part) for part in key)
        print(f'{name:40} {len(old):>6} {worst:>24.2f}  {where}')
    print('COMPARE LIBS DONE' if status == 0 else 'COMPARE LIBS FAIL')
    return status


if __name__ == '__main__':
    sys.exit(main())
