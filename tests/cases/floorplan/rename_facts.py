#!/usr/bin/env python3
"""Writes facts of an ECO's database whose used spare flops carry new names, and the used spare list for them.

Usage: rename_facts.py placed_eco.json placed_eco_renamed.json used_spares_renamed.txt
Each used spare flop of the facts is renamed to the register that it implements, as flow/eco_map.tcl does.
"""

import json
import sys

source, target, listing = sys.argv[1:4]
facts = json.load(open(source))
used = sorted(entry['name'] for entry in facts['spares']
              if entry['name'].endswith('flop0') and any(count for _, _, count in entry['outputs']))
names = {spare: f'u_regfile/log_hold\\[{index}\\]$_SDFFE_PP0P_' for index, spare in enumerate(used)}
for cell in facts['cells']:
    cell[0] = names.get(cell[0], cell[0])
for entry in facts['spares']:
    entry['name'] = names.get(entry['name'], entry['name'])
json.dump(facts, open(target, 'w'))
with open(listing, 'w') as stream:
    for line in open(sys.argv[1].replace('placed_eco.json', 'used_spares_eco.txt')):
        name = line.strip()
        if name:
            stream.write(f'{name} {names[name]}\n' if name in names else f'{name}\n')
print(f'{len(names)} flops renamed: {names}')
