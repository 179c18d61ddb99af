#!/usr/bin/env python3
"""Holds the placed design and the flow settings to the floorplan and scan plan.

Facts come from floorplan_facts.tcl run in openroad on each database, or from a JSON file of
the same form (--facts, --start-facts), as the tests in tests/cases do. An ECO's final database
is checked with the ECO's list of used spares (--used-spares), since nothing else moves.
"""
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

SRAM_WIDTH = 16.72
NORTH_SOUTH_LAYERS = {'M5', 'M7'}
WEST_EAST_LAYERS = {'M4', 'M6'}
SHARED_PINS = re.compile(r'(clk_full|clk_half|clk_sel_half|rst_core_n|hclk|hresetn|scan_clk|scan_en|test_mode|ckpt_\w+|ahb_\w+)(\[\d+\])?$')
TOLERANCE = 0.002
# A macro moves by less than one M4 or M5 track pitch from its planned spot so that its pins sit on the tracks.
TRACK_PITCH = 0.048

# Spare islands (flow/spares.tcl)
SPARE_NAME = re.compile(r'spare_((link[0-3]|band|shared)_\d+)_([a-z]+)(\d+)$')
SPARE_MIX = {'inv': ['INVx2'] * 3, 'buf': ['BUFx2'] * 2, 'nand': ['NAND2x1'] * 3, 'nor': ['NOR2x1'] * 3,
             'aoi': ['AOI21x1', 'AOI22x1'], 'oai': ['OAI21x1', 'OAI22x1'], 'mux': ['AO22x1'] * 2,
             'xor': ['XOR2x1'] * 2, 'flop': ['SDFHx1'], 'tie': ['TIELOx1']}
SPARE_REGIONS = ('link0', 'link1', 'link2', 'link3', 'band', 'shared')
SPARE_REACH = 30.0
ISLAND_RADIUS = 8.0
REGISTER = re.compile(r'(SDF|DFF|DHL|DLL)')


def facts_of(odb, renamed=()):
    handle, path = tempfile.mkstemp(suffix='.json')
    os.close(handle)
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'floorplan_facts.tcl')
    env = dict(os.environ, FACTS_ODB=odb, FACTS_JSON=path, FACTS_SPARES=' '.join(renamed))
    run = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', '-threads', '1', tcl],
                         env=env, capture_output=True, text=True, timeout=900)
    if run.returncode != 0:
        sys.exit(f'check_floorplan: openroad failed on {odb}\n{run.stdout[-2000:]}{run.stderr[-2000:]}')
    with open(path) as stream:
        facts = json.load(stream)
    os.unlink(path)
    return facts


def settings_of(config):
    settings = {}
    for line in open(config):
        match = re.match(r'\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$', line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def check_settings(check, settings):
    wanted = {'START_UTILIZATION': '0.52', 'CORE_ASPECT': '2', 'MAX_ROUTING_LAYER': 'M7',
              'IO_PLACER_H': 'M4 M6', 'IO_PLACER_V': 'M5 M7', 'SCAN_CHAINS': '16'}
    for name, value in wanted.items():
        check.expect(settings.get(name) == value, f'setting {name} is {settings.get(name)!r}, planned {value!r}')
    check.expect(float(settings.get('MACRO_HALO_UM', '0')) > 0, 'setting MACRO_HALO_UM gives no halo')


def check_start(check, start):
    core = start['core']
    width, height = core[2] - core[0], core[3] - core[1]
    check.expect(abs(width / height - 2.0) < 0.005, f'core is {width:.2f} x {height:.2f} um, not 2:1')
    cell_area = sum(area for _, master, area, _ in start['cells'] if not master.startswith('TAPCELL'))
    macro_area = sum((m['box'][2] - m['box'][0]) * (m['box'][3] - m['box'][1]) for m in start['macros'])
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    # The outline is held from RTL freeze (the die area goal), so a netlist grown since then starts above 52%.
    check.expect(51.0 <= utilization <= 53.0, f'starting utilization {utilization:.2f}%, planned 52%')
    return utilization


def macro_role(name):
    match = re.search(r'u_link(\d)\W.*u_(ctx|log|ret)_ram(\d?)\W.*u_macro$', name)
    if not match:
        return None
    link, kind, number = int(match.group(1)), match.group(2), match.group(3)
    if kind == 'ret':
        side = 'west' if number == '0' else 'east'
    else:
        context_west = link < 2
        side = 'west' if (kind == 'ctx') == context_west else 'east'
    return link, kind, side


def check_macros(check, placed, halo):
    core = placed['core']
    column = (core[2] - core[0]) / 4
    check.expect(len(placed['macros']) == 16, f'{len(placed["macros"])} macros, planned 16')
    for macro in placed['macros']:
        name, box, orient = macro['name'], macro['box'], macro['orient']
        role = macro_role(name)
        check.expect(role is not None, f'{name}: not a planned macro')
        if role is None:
            continue
        link, kind, side = role
        check.expect(orient in ('R0', 'MY'), f'{name}: orientation {orient}, only R0 and MY are planned')
        check.expect(macro['status'] in ('FIRM', 'LOCKED', 'COVER'), f'{name}: placement status {macro["status"]}')
        if kind == 'ret':
            check.expect(abs(box[1] - core[1]) < TRACK_PITCH, f'{name}: not flush with the south core edge')
        else:
            check.expect(abs(box[3] - core[3]) < TRACK_PITCH, f'{name}: not flush with the north core edge')
        west_edge = core[0] + link * column
        if side == 'west':
            check.expect(abs(box[0] - west_edge) < TRACK_PITCH, f'{name}: not on the west side of column {link}')
        else:
            check.expect(abs(box[2] - (west_edge + column)) < TRACK_PITCH, f'{name}: not on the east side of column {link}')
        # fakeram pins are on the master's west edge, so R0 faces them west and MY east.
        facing = 'west' if orient == 'R0' else 'east'
        centre = west_edge + column / 2
        toward = 'east' if (box[0] + box[2]) / 2 < centre else 'west'
        check.expect(facing == toward, f'{name}: pins face {facing}, away from the column centre')
        check.expect(macro['halo'] is not None and min(macro['halo']) >= halo - TOLERANCE,
                     f'{name}: halo {macro["halo"]}, planned {halo} um each side')
        keep_out = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        intruders = [cell for cell, master, _, cell_box in placed['cells'] if overlaps(cell_box, keep_out)]
        check.expect(not intruders, f'{name}: {len(intruders)} cells inside its halo, such as {intruders[:3]}')
    for first in placed['macros']:
        for second in placed['macros']:
            if first['name'] < second['name']:
                check.expect(not overlaps(first['box'], second['box']), f'{first["name"]} overlaps {second["name"]}')


def pin_place(pin, die):
    shapes = pin['shapes']
    if not shapes:
        return None, None, None
    box = shapes[0]['box']
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
    return min(distances, key=distances.get), (x if min(distances, key=distances.get) in ('north', 'south') else y), shapes[0]['layer']


def pin_region(name, core):
    column = (core[2] - core[0]) / 4
    channel = lambda link: (core[0] + link * column + SRAM_WIDTH, core[0] + (link + 1) * column - SRAM_WIDTH)
    match = re.match(r'(pcs_(rx|tx)(\d)_\w+|rx_clk(\d)|rst_rx(\d)_n)(\[\d+\])?$', name)
    if match:
        link = int(next(group for group in match.groups()[2:5] if group is not None))
        return 'south', channel(link)
    match = re.match(r'fab_(rx|tx)(\d)_\w+(\[\d+\])?$', name)
    if match:
        return 'north', channel(int(match.group(2)))
    match = re.match(r'scan_(in|out)\[(\d+)\]$', name)
    if match:
        return 'north', channel(int(match.group(2)) // 4)
    if SHARED_PINS.match(name):
        middle = core[0] + 2 * column
        return 'north', (middle - SRAM_WIDTH, middle + SRAM_WIDTH)
    if name.startswith('pt_in'):
        return 'west', (core[1], core[3])
    if name.startswith('pt_out'):
        return 'east', (core[1], core[3])
    return None, None


def check_pins(check, placed):
    die, core = placed['die'], placed['core']
    for pin in placed['pins']:
        name = pin['name']
        edge, along, layer = pin_place(pin, die)
        planned, span = pin_region(name, core)
        check.expect(planned is not None, f'pin {name}: no planned group')
        check.expect(edge is not None, f'pin {name}: not placed')
        if planned is None or edge is None:
            continue
        check.expect(edge == planned, f'pin {name}: on the {edge} edge, planned {planned}')
        check.expect(span[0] - TOLERANCE <= along <= span[1] + TOLERANCE,
                     f'pin {name}: at {along:.2f} um, planned {span[0]:.2f} to {span[1]:.2f}')
        layers = NORTH_SOUTH_LAYERS if planned in ('north', 'south') else WEST_EAST_LAYERS
        check.expect(layer in layers, f'pin {name}: on {layer}, planned {sorted(layers)}')
        for shape in pin['shapes']:
            level = int(shape['layer'][1:]) if re.match(r'M\d$', shape['layer']) else 99
            check.expect(level <= 7, f'pin {name}: shape on {shape["layer"]}, above M7')


def check_chains(check, report):
    lengths = [int(match.group(1)) for match in re.finditer(r'^chain\s+\d+\s+(\d+) flops', open(report).read(), re.M)]
    check.expect(len(lengths) == 16, f'{len(lengths)} scan chains, planned 16')
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= 0.05, f'scan chains from {min(lengths)} to {max(lengths)} flops, over 5% apart')


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_spares(check, placed, used=None):
    islands = {}
    for name, master, _, box in placed['cells']:
        if not name.startswith('spare_'):
            continue
        match = SPARE_NAME.match(name)
        check.expect(match is not None, f'spare cell {name}: name not of the form spare_<island>_<kind><n>')
        if match:
            islands.setdefault(match.group(1), []).append((match.group(3), master, centre(box), name))
    check.expect(bool(islands), 'no spare cells')
    if not islands:
        return {}, 0.0, None, None

    core = placed['core']
    width, height = core[2] - core[0], core[3] - core[1]
    lattice = math.ceil(width / (SPARE_REACH * math.sqrt(2))) * math.ceil(height / (SPARE_REACH * math.sqrt(2)))
    check.expect(len(islands) >= lattice + 1, f'{len(islands)} spare islands, planned {lattice} on the lattice and one shared')
    for region in SPARE_REGIONS:
        check.expect(any(island.rsplit('_', 1)[0] == region for island in islands), f'no spare island in {region}')

    centres = {}
    for island, members in sorted(islands.items()):
        found = Counter(f'{kind} {master.split("_ASAP7")[0]}' for kind, master, _, _ in members)
        planned = Counter(f'{kind} {master}' for kind, masters in SPARE_MIX.items() for master in masters)
        missing, extra = sorted((planned - found).elements()), sorted((found - planned).elements())
        check.expect(not missing and not extra, f'spare island {island}: missing {missing}, extra {extra}')
        middle = (sum(point[0] for _, _, point, _ in members) / len(members),
                  sum(point[1] for _, _, point, _ in members) / len(members))
        centres[island] = middle
        stray = [name for _, _, point, name in members if math.dist(point, middle) > ISLAND_RADIUS]
        check.expect(not stray, f'spare island {island}: {len(stray)} cells over {ISLAND_RADIUS} um from its centre, such as {stray[:3]}')

    # Ties and dont_touch, from the database's spare entries
    entries = {entry['name']: entry for entry in placed.get('spares', [])}
    check.expect('spares' in placed, 'facts hold no spare entries (dont_touch and input drivers)')
    names = {name for members in islands.values() for _, _, _, name in members}
    check.expect(set(entries) == names, f'{len(names ^ set(entries))} spare cells missing from the cells or the spare entries')
    for name in sorted(names & set(entries)):
        entry = entries[name]
        flop = SPARE_NAME.match(name).group(3) == 'flop'
        drivers = {pin: driver for pin, driver, *_ in entry['inputs']}
        if used is None or name not in used[0]:
            tied = {pin: driver is not None and driver.startswith('TIE') for pin, driver in drivers.items()}
            loose = [pin for pin, held in tied.items() if not held and not (flop and pin == 'CLK')]
            check.expect(not loose, f'{name}: inputs {loose} not tied')
        if flop:
            clock = drivers.get('CLK')
            check.expect(clock is not None and not clock.startswith('TIE'), f'{name}: clock pin driven by {clock}, not a clock')
        check.expect(entry['dont_touch'] != flop, f'{name}: dont_touch is {entry["dont_touch"]}, planned {not flop}')
    in_use = check_used_spares(check, placed, entries, names, used) if used is not None else None

    farthest, worst = 0.0, None
    for name, master, _, box in placed['cells']:
        if name.startswith('spare_') or not REGISTER.match(master):
            continue
        point = centre(box)
        distance = min(math.dist(point, middle) for middle in centres.values())
        if distance > farthest:
            farthest, worst = distance, name
        check.expect(distance <= SPARE_REACH, f'register {name}: nearest spare island {distance:.1f} um away, over {SPARE_REACH} um')
    return islands, farthest, worst, in_use


def read_used_spares(path):
    """One used spare a line, with its instance name after the ECO where that differs (a renamed flop)."""
    names, repeated, renamed = set(), set(), {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) > 2:
            sys.exit(f'check_floorplan: {path}: line not understood: {line.strip()}')
        name = fields[0]
        if name in names:
            repeated.add(name)
        names.add(name)
        if len(fields) == 2 and fields[1] != name:
            renamed[name] = fields[1].replace('\\', '')
    return names, sorted(repeated), renamed


def restore_spare_names(check, placed, renamed):
    """Facts of an ECO's database give a renamed spare under its new name: it goes back to its spare name, so
    that its island, tie and dont_touch rules apply to it as to any other spare."""
    back = {current: spare for spare, current in renamed.items()}
    found = set()
    cells = []
    for name, master, area, box in placed['cells']:
        if name.replace('\\', '') in back:
            found.add(name.replace('\\', ''))
            name = back[name.replace('\\', '')]
        cells.append([name, master, area, box])
    placed['cells'] = cells
    for entry in placed.get('spares', []):
        if entry['name'].replace('\\', '') in back:
            entry['name'] = back[entry['name'].replace('\\', '')]
    missing = sorted(set(back) - found)
    check.expect(not missing, f'renamed spares not in the database: {missing}')


def check_used_spares(check, placed, entries, names, used):
    """An ECO's database: listed spares may leave their tie net, every other spare stays as placed. Returns the
    spares that the database uses."""
    names_used, repeated, _ = used
    check.expect(not repeated, f'used spare list names {repeated} more than once')
    unknown = sorted(names_used - names)
    check.expect(not unknown, f'used spare list names {len(unknown)} cells that are not spares, such as {unknown[:3]}')
    complete = all(len(pin) == 3 for entry in entries.values() for pin in entry['inputs']) and \
        all('outputs' in entry for entry in entries.values()) and 'tie_nets' in placed
    check.expect(complete, 'facts hold no nets of the spare pins, which the used spare rules need')
    if not complete:
        return set()

    in_use = set()
    tie_nets = dict(placed['tie_nets'])
    for name in sorted(names & set(entries)):
        entry = entries[name]
        match = SPARE_NAME.match(name)
        island, kind = match.group(1), match.group(3)
        low = f'spare_{island}_low'
        loads = sum(count for _, _, count in entry['outputs'])
        if kind == 'tie':
            check.expect(name not in names_used, f'{name}: a tie cell in the used spare list')
            check.expect([net for _, net, _ in entry['outputs']] == [low], f'{name}: drives {entry["outputs"]}, not {low}')
            continue
        moved = [pin for pin, _, net in entry['inputs'] if net != low and not (kind == 'flop' and pin == 'CLK')]
        if moved or loads:
            in_use.add(name)
        if name in names_used:
            floating = [pin for pin, _, net in entry['inputs'] if net is None]
            check.expect(not floating, f'{name}: used spare with inputs {floating} unconnected')
            check.expect(loads > 0, f'{name}: in the used spare list but its output drives nothing')
        else:
            check.expect(not moved and loads == 0,
                         f'{name}: inputs {moved} off {low} and {loads} loads on its output, but not in the used spare list')

    for island in sorted({SPARE_NAME.match(name).group(1) for name in names}):
        low = f'spare_{island}_low'
        check.expect(low in tie_nets, f'no tie net {low}')
        if low in tie_nets:
            check.expect(tie_nets[low], f'tie net {low} is not dont_touch')
    return in_use


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--odb', help='placed database, or the final database of an ECO')
    parser.add_argument('--start-odb', help='database after the floorplan step, for the starting utilization')
    parser.add_argument('--facts', help='facts of the placed design as JSON, in place of --odb')
    parser.add_argument('--start-facts', help='facts after the floorplan step as JSON, in place of --start-odb')
    parser.add_argument('--chains', required=True, help='scan chain report from scan_stitch.tcl')
    parser.add_argument('--config', required=True, help='flow settings (config.mk)')
    parser.add_argument('--used-spares', help='spare cells that an ECO uses, one a line, each with its new instance name '
                        'where the ECO renamed it; the database is the ECO\'s')
    options = parser.parse_args()
    if not (options.odb or options.facts) or not (options.start_odb or options.start_facts):
        parser.error('give the placed design and the floorplan (as --odb/--facts and --start-odb/--start-facts)')
    for path in (options.odb, options.start_odb, options.facts, options.start_facts, options.chains, options.config,
                 options.used_spares):
        if path and not os.path.exists(path):
            sys.exit(f'check_floorplan: {path} does not exist')

    used = read_used_spares(options.used_spares) if options.used_spares else None
    renamed = used[2] if used else {}
    placed = json.load(open(options.facts)) if options.facts else facts_of(options.odb, renamed.values())
    start = json.load(open(options.start_facts)) if options.start_facts else facts_of(options.start_odb)
    settings = settings_of(options.config)

    check = Check()
    if renamed:
        restore_spare_names(check, placed, renamed)
        print(f'renamed spares: {len(renamed)} ({", ".join(f"{spare} as {name}" for spare, name in sorted(renamed.items()))})')
    check_settings(check, settings)
    utilization = check_start(check, start)
    check_macros(check, placed, float(settings.get('MACRO_HALO_UM', '0')))
    check_pins(check, placed)
    check_chains(check, options.chains)
    islands, farthest, worst, in_use = check_spares(check, placed, used)

    print(f'starting utilization {utilization:.2f}%, {len(placed["macros"])} macros, {len(placed["pins"])} pins, {len(placed["cells"])} cells')
    kinds, regions = {}, {}
    for island, members in islands.items():
        region = island.rsplit('_', 1)[0]
        regions[region] = regions.get(region, 0) + len(members)
        for kind, _, _, _ in members:
            kinds[kind] = kinds.get(kind, 0) + 1
    print(f'spares: {sum(kinds.values())} cells in {len(islands)} islands; by kind {kinds}; by region {regions}; '
          f'farthest register {farthest:.1f} um from an island ({worst})')
    if used is not None:
        spares = {name: kind for members in islands.values() for kind, _, _, name in members if kind != 'tie'}
        used_kinds = Counter(kind for name, kind in spares.items() if name in in_use)
        free_kinds = Counter(kind for name, kind in spares.items() if name not in in_use)
        used_islands = Counter(SPARE_NAME.match(name).group(1) for name in spares if name in in_use)
        print(f'spares used: {sum(used_kinds.values())} of {len(spares)} in {len(used_islands)} islands ({len(used[0])} listed); '
              f'by kind {dict(sorted(used_kinds.items()))}; by island {dict(sorted(used_islands.items()))}')
        print(f'spares unused: {sum(free_kinds.values())}; by kind {dict(sorted(free_kinds.items()))}')
    for failure in check.failures[:60]:
        print(f'FAIL {failure}')
    if len(check.failures) > 60:
        print(f'FAIL ... and {len(check.failures) - 60} more')
    print(f'floorplan check: {check.passed} passed, {len(check.failures)} failed')
    sys.exit(1 if check.failures else 0)


if __name__ == '__main__':
    main()
