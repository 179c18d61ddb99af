#!/usr/bin/env python3
"""Share of SLVT standard cells in a gate-level netlist or a database, against the specification's 32%."""
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

LIMIT = 32.0
STANDARD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL|SRAM)$')
TAP = re.compile(r'^TAPCELL')
FILL = re.compile(r'^(FILLER|DECAP)')
MACRO = re.compile(r'^fakeram')

TOKEN = re.compile(r'''
    \\\S+                              # escaped identifier
  | \(\*.*?\*\)                        # attribute
  | //[^\n]*                           # line comment
  | /\*.*?\*/                          # block comment
  | "(?:\\.|[^"\\])*"                  # string
  | \d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+
  | [A-Za-z_][\w$]*
  | \d+
  | \S
''', re.S | re.X)
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'assign',
                'parameter', 'localparam', 'defparam'}


def fail(message):
    print(f'FAIL slvt_share: {message}')
    sys.exit(1)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(('(*', '//', '/*', '"')):
            continue
        yield token[1:] if token.startswith('\\') else token


def after_semicolon(tokens, index, where):
    try:
        return tokens.index(';', index) + 1
    except ValueError:
        fail(f'{where}: statement without a semicolon at the end of the netlist')


def skip_group(tokens, index):
    depth = 0
    while index < len(tokens):
        if tokens[index] == '(':
            depth += 1
        elif tokens[index] == ')':
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail('unbalanced parentheses at the end of the netlist')


def read_netlist(path):
    """Instances of each module, as {module: Counter(master)}."""
    tokens = list(tokens_of(open(path, errors='replace').read()))
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != 'module':
            fail(f'{path}: expected a module, found {" ".join(tokens[index:index + 6])}')
        if index + 1 >= len(tokens):
            fail(f'{path}: module without a name at the end')
        name = tokens[index + 1]
        index = after_semicolon(tokens, index, f'{path}: module {name}')
        children = Counter()
        while True:
            if index >= len(tokens):
                fail(f'{path}: module {name} has no endmodule')
            word = tokens[index]
            if word == 'endmodule':
                index += 1
                break
            if word in DECLARATIONS:
                index = after_semicolon(tokens, index, f'{path}: module {name}')
                continue
            statement = tokens[index:index + 6]
            after = index + 1
            if after < len(tokens) and tokens[after] == '#':
                after = skip_group(tokens, after + 1)
            if not (re.match(r'[^\W\d]|\$', word) and after + 1 < len(tokens) and tokens[after + 1] == '('):
                fail(f'{path}: unparsed statement in module {name}: {" ".join(statement)}')
            index = skip_group(tokens, after + 1)
            if index >= len(tokens) or tokens[index] != ';':
                fail(f'{path}: instance {tokens[after]} in module {name} does not end with a semicolon')
            index += 1
            children[word] += 1
        if name in modules:
            fail(f'{path}: module {name} is defined twice')
        modules[name] = children
    return modules


def flatten(modules, top):
    """Leaf masters below top, counted through every level of the hierarchy."""
    leaves = {}

    def count(name, path):
        if name in path:
            fail(f'module {name} instantiates itself')
        if name not in leaves:
            total = Counter()
            for child, copies in modules[name].items():
                if child in modules:
                    for master, number in count(child, path | {name}).items():
                        total[master] += number * copies
                else:
                    total[child] += copies
            leaves[name] = total
        return leaves[name]

    return count(top, frozenset())


def masters_of_netlist(path, top):
    modules = read_netlist(path)
    if not modules:
        fail(f'{path}: no module')
    if top is None:
        used = {child for children in modules.values() for child in children}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f'{path}: expected one top module, found {tops}; name it with --top')
        top = tops[0]
    if top not in modules:
        fail(f'{path}: no module {top}')
    return flatten(modules, top)


def masters_of_database(odb):
    helper = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'cell_masters.tcl')
    env = dict(os.environ, MASTERS_ODB=odb)
    try:
        run = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', '-threads', '1', helper],
                             env=env, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f'openroad did not run on {odb}: {error}')
    masters = Counter()
    listed = None
    for line in run.stdout.splitlines():
        match = re.match(r'MASTER (\S+) (\d+)$', line)
        if match:
            masters[match.group(1)] += int(match.group(2))
        match = re.match(r'MASTERS END (\d+)$', line)
        if match:
            listed = int(match.group(1))
    if run.returncode != 0 or listed is None:
        fail(f'openroad failed on {odb}\n{run.stdout[-1500:]}{run.stderr[-1500:]}')
    if listed != sum(masters.values()):
        fail(f'{odb}: {sum(masters.values())} instances read of {listed} listed')
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', nargs='?', help='gate-level Verilog netlist')
    parser.add_argument('--odb', help='OpenROAD database, in place of a netlist')
    parser.add_argument('--top', help='top module of the netlist, when more than one module is uninstantiated')
    options = parser.parse_args()
    if bool(options.netlist) == bool(options.odb):
        fail('give either a netlist or --odb')
    source = options.odb or options.netlist
    if not os.path.isfile(source):
        fail(f'{source} does not exist')

    masters = masters_of_database(source) if options.odb else masters_of_netlist(source, options.top)

    kinds = Counter()
    unknown = []
    for master, number in masters.items():
        if TAP.match(master):
            kinds['tap'] += number
        elif FILL.match(master):
            kinds['fill'] += number
        elif MACRO.match(master):
            kinds['macro'] += number
        elif STANDARD_CELL.search(master):
            kinds['standard'] += number
            if master.endswith('_SL'):
                kinds['slvt'] += number
        else:
            unknown.append(f'{master} ({number})')
    if unknown:
        fail(f'cells of unknown kind: {", ".join(sorted(unknown)[:10])}')
    if kinds['standard'] == 0:
        fail(f'{source}: no standard cells')

    share = 100.0 * kinds['slvt'] / kinds['standard']
    summary = (f'SLVT share {share:.2f}% ({kinds["slvt"]} of {kinds["standard"]} standard cells), limit {LIMIT:.0f}%, '
               f'in {os.path.basename(source)}; excluded: macros {kinds["macro"]}, tap and end cells {kinds["tap"]}, '
               f'fill and decap cells {kinds["fill"]}')
    if share > LIMIT:
        print(f'FAIL {summary}')
        sys.exit(1)
    print(summary)


if __name__ == '__main__':
    try:
        main()
    except Exception as error:
        fail(f'stopped by {type(error).__name__}: {error}')
