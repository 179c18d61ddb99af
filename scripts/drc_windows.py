#!/usr/bin/env python3
"""The flow's KLayout DRC deck on the windows that a metal-only change touches, in both releases.

Each window that the per-layer comparison lists (scripts/gds_layers.py compare) is cut from both GDS with a margin,
the deck runs on each cut, and only markers that lie inside the window itself count, so that shapes cut at the
margin do not. A marker that the new layout has and the old one has not, by rule and place, is new. The check fails
on a new marker of a rule that the old layout does not break in those windows, on a window that it cannot judge,
and on a list without windows.

Usage: drc_windows.py --old A.gds --new B.gds --layers layers.txt --deck asap7.lydrc --work DIR [--jobs N]
"""

import argparse
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MARGIN_UM = 1.0
WINDOW = re.compile(r'^\s+\((\d+),(\d+)\) at \(([-0-9.]+), ([-0-9.]+); ([-0-9.]+), ([-0-9.]+)\) um$')

CLIP = '''
import klayout.db as db, sys
source, listing = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell().cell_index()
for line in open(listing):
    out, x0, y0, x1, y1 = line.split()
    clipped = layout.clip(top, db.DBox(float(x0), float(y0), float(x1), float(y1)).to_itype(layout.dbu))
    layout.cell(clipped).name = "window"
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(out, options)
    layout.cell(clipped).name = "window_done"
'''

MARKERS = '''
import klayout.db, klayout.rdb as rdb, sys, json
x0, y0, x1, y1 = map(float, sys.argv[2:6])
report = rdb.ReportDatabase("")
report.load(sys.argv[1])
found = []
for item in report.each_item():
    rule = report.category_by_id(item.category_id()).name()
    for value in item.each_value():
        shape = value.to_s()
        box = None
        if value.is_polygon():
            box = value.polygon().bbox()
        elif value.is_edge_pair():
            box = value.edge_pair().bbox()
        elif value.is_edge():
            box = value.edge().bbox()
        elif value.is_box():
            box = value.box()
        if box is None:
            print(json.dumps({"error": f"marker of {rule} without a shape: {shape}"}))
            continue
        inside = box.left >= x0 and box.right <= x1 and box.bottom >= y0 and box.top <= y1
        if inside:
            found.append([rule, shape])
print(json.dumps({"markers": found}))
'''


def windows_of(path):
    windows = {}
    for line in Path(path).read_text().splitlines():
        match = WINDOW.match(line)
        if match:
            column, row = int(match.group(1)), int(match.group(2))
            windows[(column, row)] = tuple(float(value) for value in match.groups()[2:])
    return windows


def run(command, log):
    with open(log, 'w') as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode


def cut(args, label, gds, windows, work):
    listing = work / f'{label}_windows.txt'
    with open(listing, 'w') as stream:
        for (column, row), (x0, y0, x1, y1) in sorted(windows.items()):
            stream.write(f'{work}/{label}_{column}_{row}.gds {x0 - MARGIN_UM} {y0 - MARGIN_UM} '
                         f'{x1 + MARGIN_UM} {y1 + MARGIN_UM}\n')
    return run([args.python, '-c', CLIP, gds, str(listing)], work / f'{label}_clip.log') == 0


def judge(args, key, box, work):
    import json
    x0, y0, x1, y1 = box
    result = {}
    for label in ('old', 'new'):
        name = f'{label}_{key[0]}_{key[1]}'
        clip = work / f'{name}.gds'
        report = work / f'{name}.lyrdb'
        if not clip.exists():
            return key, None, f'no cut of the {label} window'
        if run(['klayout', '-b', '-r', args.deck, '-rd', f'in_gds={clip}', '-rd', f'report_file={report}'],
               work / f'{name}_drc.log') != 0 or not report.exists():
            return key, None, f'deck did not run on {label} window'
        listing = subprocess.run([args.python, '-c', MARKERS, str(report), str(x0), str(y0), str(x1), str(y1)],
                                 capture_output=True, text=True, timeout=600)
        if listing.returncode != 0:
            return key, None, f'cannot read the {label} report: {listing.stderr[-300:]}'
        data = None
        for line in listing.stdout.splitlines():
            entry = json.loads(line)
            if 'error' in entry:
                return key, None, entry['error']
            data = entry
        if data is None:
            return key, None, f'no markers listed for the {label} window'
        result[label] = Counter(tuple(marker) for marker in data['markers'])
    new = result['new'] - result['old']
    gone = result['old'] - result['new']
    rules = {rule for rule, _ in result['old']}
    return key, (sum(result['old'].values()), sum(result['new'].values()), new, gone, rules), None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--layers', required=True, help='output of scripts/gds_layers.py compare')
    parser.add_argument('--deck', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--python', default=sys.executable)
    args = parser.parse_args()
    for path in (args.old, args.new, args.layers, args.deck):
        if not Path(path).exists():
            print(f'DRC WINDOWS FAIL no file {path}')
            return 1
    windows = windows_of(args.layers)
    if not windows:
        print(f'DRC WINDOWS FAIL no window listed in {args.layers}')
        return 1
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    failures = 0
    with ThreadPoolExecutor(max_workers=2) as pool:
        cuts = list(pool.map(lambda item: cut(args, item[0], item[1], windows, work),
                             (('old', args.old), ('new', args.new))))
    if not all(cuts):
        print(f'DRC WINDOWS FAIL the windows could not be cut from both layouts ({work})')
        return 1
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: judge(args, item[0], item[1], work), sorted(windows.items())))
    # A new marker of a rule that release 1.3 breaks in the same windows is a rule that a stock block breaks too,
    # and is listed without failing; any other new marker fails.
    old_rules = set()
    for key, figures, error in results:
        if not error:
            old_rules.update(figures[4])
    print(f'{"window":>8} {"old":>6} {"new":>6}  new markers')
    listed = 0
    for key, figures, error in results:
        if error:
            print(f'{str(key):>8}  FAIL {error}')
            failures += 1
            continue
        old, new_count, new, gone, _ = figures
        text = '; '.join(f'{rule} at {shape}{"" if rule in old_rules else " (a rule release 1.3 does not break here)"}'
                         for rule, shape in sorted(new.elements())) or '-'
        print(f'{str(key):>8} {old:>6} {new_count:>6}  {text}')
        bad = [rule for rule, _ in new if rule not in old_rules]
        failures += bool(bad)
        listed += len(new) - len(bad)
    print(f'rules that release 1.3 breaks in these windows: {" ".join(sorted(rule for rule in old_rules if rule.strip()))}')
    if failures:
        print(f'DRC WINDOWS FAIL {failures} of {len(windows)} windows with a new marker of another rule or not judged')
        return 1
    print(f'DRC WINDOWS PASS {len(windows)} windows judged by the deck in both layouts: no new marker of a rule that '
          f'release 1.3 does not break there ({listed} new markers of such rules listed)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
