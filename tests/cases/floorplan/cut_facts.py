#!/usr/bin/env python3
"""Cuts the facts of a placed database (scripts/floorplan_facts.tcl) down to the floorplan check's test inputs."""
import argparse
import copy
import json
import math
import re
from pathlib import Path

REGISTER = re.compile(r'(SDF|DFF|DHL|DLL)')
SPARE_ISLAND = re.compile(r'spare_(\w+_\d+)_[a-z]+\d+$')


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def island_centres(cells):
    members = {}
    for name, _, _, box in cells:
        match = SPARE_ISLAND.match(name)
        if match:
            members.setdefault(match.group(1), []).append(centre(box))
    return {island: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for island, points in members.items()}


def cut(facts):
    # every scalar pin and the first two bits of each bus in name order
    pins, buses = [], {}
    for pin in sorted(facts['pins'], key=lambda pin: pin['name']):
        bus = pin['name'].split('[')[0]
        buses[bus] = buses.get(bus, 0) + 1
        if buses[bus] <= 2:
            pins.append(pin)

    # every spare, every thousandth other cell, and the 20 registers farthest from a spare island
    centres = island_centres(facts['cells'])
    others = [cell for cell in facts['cells'] if not cell[0].startswith('spare_')]
    registers = [cell for cell in others if REGISTER.match(cell[1])]
    registers.sort(key=lambda cell: -min(math.dist(centre(cell[3]), point) for point in centres.values()))
    keep = {cell[0] for cell in others[::1000]} | {cell[0] for cell in registers[:20]}
    cells = [cell for cell in facts['cells'] if cell[0].startswith('spare_') or cell[0] in keep]
    kept = dict(die=facts['die'], core=facts['core'], macros=facts['macros'], pins=pins, cells=cells,
                spares=facts['spares'])
    if 'tie_nets' in facts:
        kept['tie_nets'] = facts['tie_nets']
    return kept


def broken_plan(good):
    bad = copy.deepcopy(good)
    for macro in bad['macros']:
        if macro['name'] == 'u_link1/u_tx/u_ret_ram0/u_macro':
            macro['orient'] = 'R0' if macro['orient'] == 'MY' else 'MY'
        if macro['name'] == 'u_link2/u_ctx_ram/u_macro':
            macro['box'] = [macro['box'][0], macro['box'][1] - 2, macro['box'][2], macro['box'][3] - 2]
        if macro['name'] == 'u_link3/u_tx/u_ret_ram0/u_macro':
            x, y = macro['box'][2] + 0.2, 40.0
            bad['cells'].append(['u_link3/stray_buffer', 'BUFx2_ASAP7_75t_R', 0.08748, [x, y, x + 0.2, y + 0.27]])
    for pin in bad['pins']:
        if pin['name'] == 'pt_out[0]':
            pin['shapes'] = [{'layer': 'M5', 'box': [10.0, 0.0, 10.05, 0.1]}]
    return bad


def gap_in_spread(good):
    """The island without which a kept register is farthest from the others moves onto its nearest neighbour."""
    bad = copy.deepcopy(good)
    centres = island_centres(bad['cells'])
    registers = [centre(cell[3]) for cell in bad['cells'] if not cell[0].startswith('spare_') and REGISTER.match(cell[1])]

    def farthest_without(island):
        rest = [point for name, point in centres.items() if name != island]
        return max(min(math.dist(register, point) for point in rest) for register in registers)

    island = max(centres, key=farthest_without)
    target = min((point for name, point in centres.items() if name != island), key=lambda point: math.dist(point, centres[island]))
    dx, dy = target[0] - centres[island][0], target[1] - centres[island][1] + 3.0
    for cell in bad['cells']:
        match = SPARE_ISLAND.match(cell[0])
        if match and match.group(1) == island:
            box = cell[3]
            cell[3] = [round(box[0] + dx, 4), round(box[1] + dy, 4), round(box[2] + dx, 4), round(box[3] + dy, 4)]
    return bad, island, farthest_without(island)


def broken_spares(good):
    """The shared island gone, one island without its flop, a cell astray, a loose input, a spare without dont_touch
    and a spare flop with its clock tied."""
    bad = copy.deepcopy(good)
    gone = {'spare_link0_0_flop0'}
    gone |= {cell[0] for cell in bad['cells'] if cell[0].startswith('spare_shared_0_')}
    bad['cells'] = [cell for cell in bad['cells'] if cell[0] not in gone]
    bad['spares'] = [entry for entry in bad['spares'] if entry['name'] not in gone]
    for cell in bad['cells']:
        if cell[0] == 'spare_link1_1_nand0':
            cell[3] = [cell[3][0], cell[3][1] + 10.0, cell[3][2], cell[3][3] + 10.0]
    for entry in bad['spares']:
        if entry['name'] == 'spare_link2_2_xor1':
            entry['inputs'][0][1] = None
        if entry['name'] == 'spare_band_1_buf0':
            entry['dont_touch'] = False
        if entry['name'] == 'spare_link3_1_flop0':
            entry['inputs'] = [[pin, 'TIELOx1_ASAP7_75t_L'] for pin, _ in entry['inputs']]
    return bad


def eco_lists(used, facts):
    """The ECO's list, the list without its first flop, and the list with an unused spare and a stray name."""
    dropped = next(name for name in used if name.endswith('_flop0'))
    loaded = {entry['name'] for entry in facts['spares'] if any(count for _, _, count in entry.get('outputs', []))}
    unused = next(entry['name'] for entry in facts['spares']
                  if entry['name'] not in loaded and not entry['name'].endswith('_tie0'))
    short = [name for name in used if name != dropped]
    extra = sorted(used + [unused, 'u_regfile/spare_free'])
    return {'used_spares_eco.txt': used, 'used_spares_short.txt': short, 'used_spares_extra.txt': extra}, dropped, unused


def write(path, facts):
    with open(path, 'w') as stream:
        json.dump(facts, stream, indent=0)
        stream.write('\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('facts', help='facts of a placed database with its spares')
    parser.add_argument('--out', default=Path(__file__).parent, type=Path)
    parser.add_argument('--used-spares', type=Path, help='spares used by an ECO: the facts are of its database')
    options = parser.parse_args()
    if options.used_spares:
        eco = cut(json.load(open(options.facts)))
        write(options.out / 'placed_eco.json', eco)
        used = [line.strip() for line in open(options.used_spares) if line.strip()]
        lists, dropped, unused = eco_lists(used, eco)
        for name, names in lists.items():
            (options.out / name).write_text(''.join(f'{spare}\n' for spare in names))
        print(f'{len(eco["cells"])} cells, {len(used)} used spares; {dropped} left out, {unused} added')
        return
    good = cut(json.load(open(options.facts)))
    write(options.out / 'placed_good.json', good)
    write(options.out / 'placed_bad.json', broken_plan(good))
    write(options.out / 'placed_spares_bad.json', broken_spares(good))
    spread, island, distance = gap_in_spread(good)
    write(options.out / 'placed_spread_bad.json', spread)
    print(f'{len(good["cells"])} cells, {len(good["pins"])} pins; island {island} moved, a register then {distance:.1f} um from the rest')


if __name__ == '__main__':
    main()
