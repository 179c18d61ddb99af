#!/usr/bin/env python3
"""Leaf cells per module in a hierarchical Yosys netlist, from its instance tree."""
import re
import sys
from collections import defaultdict

netlist = open(sys.argv[1]).read()
children = {}
for match in re.finditer(r'^module\s+(\S+)\s*\((.*?)^endmodule', netlist, re.S | re.M):
    name, body = match.group(1).lstrip('\\'), match.group(2)
    cells = re.findall(r'^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', body, re.M)
    children[name] = [cell.lstrip('\\') for cell, _ in cells]

used = {cell for cells in children.values() for cell in cells}
tops = [name for name in children if name not in used]
if len(tops) != 1:
    sys.exit(f'cells_per_module: expected one top module, found {tops}')
top = tops[0]


def leaves(name):
    return sum(leaves(cell) if cell in children else 1 for cell in children[name])


# Slang names each copy MODULE$PATH, so copies are gathered under MODULE.
own = defaultdict(int)
total = defaultdict(int)
copies = defaultdict(int)
for name, cells in children.items():
    base = name.split('$')[0]
    copies[base] += 1
    own[base] += sum(1 for cell in cells if cell not in children)
    total[base] += leaves(name)

print(f'{"module":24} {"copies":>6} {"own cells":>10} {"with submodules":>16}')
for base in sorted(total, key=lambda b: -total[b]):
    print(f'{base:24} {copies[base]:6} {own[base]:10} {total[base]:16}')
