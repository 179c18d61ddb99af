#!/usr/bin/env python3
"""Late and early Liberty models from write_timing_model's model and the netlist's timing of each output load."""

import argparse
import re
import sys
from pathlib import Path

TABLES = {"cell_rise": ("arrival", "rise"), "cell_fall": ("arrival", "fall"),
          "rise_transition": ("slew", "rise"), "fall_transition": ("slew", "fall")}
TREE_PATHS = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}

# Clock tree paths that differ from write_timing_model's by more than this are listed.
TREE_REPORT_PS = 0.05

# The model's own delay at the port's capacitance must equal the netlist's with no load on the port, or the two
# were not timed under the same constraints and corner.
ANCHOR_PS = 0.05
# Early table values below a port's own capacitance held at the late value (see rewrite)
CLAMPED = []

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
BUS = re.compile(r"^\s*bus\(")
LIBRARY = re.compile(r"^library \((\w+)\) \{")
COMMENT = re.compile(r'^(\s*comment\s*: )"[^"]*";')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);")
TIMING_SENSE = re.compile(r"^\s*timing_sense : (\w+);")
DIRECTION = re.compile(r"^\s*direction : (\w+);")
CAPACITANCE = re.compile(r"^\s*capacitance : (\S+);")
TABLE = re.compile(r"^\s*(\w+)\((\w+)\)\s*\{")
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')


def fail(message):
    sys.exit(f"HANDOFF FAIL output tables: {message}")


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    """Linear in the table, and beyond its ends along the end segments"""
    index = 1
    while index < len(axis) - 1 and axis[index] < point:
        index += 1
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def records(path, parse):
    """Every line of a measurement file but blanks and comments, through parse(fields), which raises ValueError
    on a line it cannot read"""
    with open(path) as source:
        for line in source:
            if not line.strip() or line.startswith("#"):
                continue
            try:
                parse(line.split())
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")


def measurements(path):
    """{port: {pass: (load, {(kind, edge, bound): value})}}"""
    found = {}
    keys = [(kind, edge, bound) for bound in ("max", "min") for kind in ("arrival", "slew") for edge in ("rise", "fall")]

    def parse(fields):
        if len(fields) != 11:
            raise ValueError
        number = int(fields[1])
        load, *values = (float(value) for value in fields[2:])
        found.setdefault(fields[0], {})[number] = (load, dict(zip(keys, values)))

    records(path, parse)
    if not found:
        fail(f"{path} holds no measurement")
    return found


def rewrite(port, capacitance, table, axis, values, timed):
    """New late and early values of one table. Points above the port's own capacitance are the netlist's;
    those below, which no load can reach, continue the line from the port's capacitance to the first of them."""
    kind, edge = TABLES[table]
    if 0 not in timed:
        fail(f"{port} was not timed without a load")
    latest = timed[0][1][("arrival", edge, "max")]
    model_base = interpolate(axis, values, capacitance)
    if kind == "arrival" and abs(model_base - latest) > ANCHOR_PS:
        fail(f"{port} {table}: the model gives {model_base:.3f} ps at {capacitance} fF and the netlist "
             f"{latest:.3f} ps without a load")

    # The early table keeps the model's offset between arrival and table value (the launch edge's time).
    offset = model_base - latest
    tables = {}
    for bound in ("max", "min"):
        base = timed[0][1][(kind, edge, bound)]
        result = [None] * len(axis)
        for index, point in enumerate(axis):
            if point <= capacitance:
                continue
            entry = timed.get(index + 1)
            if entry is None or abs(entry[0] - (point - capacitance)) > 1e-3:
                fail(f"{port} was not timed at {point} fF ({point - capacitance:.4f} fF on the port)")
            value = entry[1][(kind, edge, bound)]
            result[index] = value + offset if kind == "arrival" else value

        first = next((index for index, value in enumerate(result) if value is not None), None)
        if first is None:
            fail(f"{port}: its capacitance {capacitance} fF lies beyond the table ({axis[-1]} fF)")
        start = base + offset if kind == "arrival" else base
        slope = (result[first] - start) / (axis[first] - capacitance)
        for index in range(first):
            result[index] = start + slope * (axis[index] - capacitance)
            if kind == "slew":
                result[index] = max(result[index], values[index])
        if kind == "slew" and min(result) <= 0:
            fail(f"{port} {table}: {bound} transition of {min(result):.3f} ps")
        tables[bound] = result
    # Below the port's own capacitance each bound continues its own line, and where the first timed point lies
    # close above the port's capacitance the two slopes can differ enough that the lines cross (r25: pt_out[73]
    # rising in FULL at SS, whose first timed point, 23.04 fF, lies 0.08 fF above the port's own capacitance).
    # No load reaches those points;
    # the early value there is held at most at the late one, so that a timer reading them stays pessimistic for
    # hold. Timed points are never changed, and the check below still applies to them.
    if kind == "arrival":
        for index, point in enumerate(axis):
            if point <= capacitance and tables["min"][index] > tables["max"][index]:
                tables["min"][index] = tables["max"][index]
                CLAMPED.append(f"{port} {table} at {point} fF")
    if kind == "arrival" and any(early > late + 1e-4 for early, late in zip(tables["min"], tables["max"])):
        fail(f"{port} {table}: the earliest arrival lies after the latest")
    return tables["max"], tables["min"]


def clock_tree(path):
    """{(port, source edge, end edge, bound): latency}"""
    found = {}

    def parse(fields):
        if len(fields) != 6 or fields[2] not in ("rise", "fall") or fields[3] not in ("rise", "fall") \
                or fields[4] not in ("min", "max"):
            raise ValueError
        found[tuple(fields[1:5])] = float(fields[5])

    records(path, parse)
    if not found:
        fail(f"{path} holds no clock tree path")
    return found


def port_models(path):
    """{port: (near capacitance, far capacitance)} in fF"""
    found = {}

    def parse(fields):
        if len(fields) != 4:
            raise ValueError
        found[fields[0]] = (float(fields[1]), float(fields[3]))

    records(path, parse)
    if not found:
        fail(f"{path} holds no port")
    return found


def format_values(match, values):
    return match.group(1) + ", ".join(f"{value:.5f}" for value in values) + match.group(3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty file of write_timing_model")
    parser.add_argument("--timing", required=True, help="output timing of handoff_model.tcl")
    parser.add_argument("--clock-tree", required=True, help="clock tree paths of handoff_model.tcl")
    parser.add_argument("--ports", required=True, help="pi models of the input nets, by handoff_transitions.tcl")
    parser.add_argument("--out", required=True, help="late model")
    parser.add_argument("--early-out", required=True, help="early model")
    arguments = parser.parse_args()
    timing = measurements(arguments.timing)
    tree = clock_tree(arguments.clock_tree)
    ports = port_models(arguments.ports)

    lines = Path(arguments.model).read_text().splitlines(keepends=True)
    late = list(lines)
    early = list(lines)
    pin = direction = capacitance = table = axis = timing_type = sense = None
    rewritten = set()
    tables = 0
    largest = (0.0, "")
    spread = (0.0, "")
    used = set()
    changed = []
    library = None
    inputs = set()
    shielded = (0.0, "")
    for number, line in enumerate(lines):
        if match := LIBRARY.match(line):
            library = match.group(1)
            late[number] = f"library ({library}) {{\n"
            early[number] = f"library ({library}_early) {{\n"
            continue
        if library and (match := COMMENT.match(line)) and pin is None:
            late[number] = f'{match.group(1)}"latest timing for setup, with {library}_early for hold";\n'
            early[number] = f'{match.group(1)}"earliest timing for hold, with {library} for setup";\n'
            continue
        if BUS.match(line):
            pin = None
            continue
        match = PIN.match(line)
        if match:
            pin, direction, capacitance, table, axis = match.group(1), None, None, None, None
            timing_type = sense = None
            continue
        if pin is None:
            continue
        if match := DIRECTION.match(line):
            direction = match.group(1)
        elif match := CAPACITANCE.match(line):
            capacitance = float(match.group(1))

            # The early model's input sees only the near capacitance of its net's pi model.
            if direction == "input" and (pin in ports or capacitance > 0):
                if pin not in ports:
                    fail(f"input {pin} has no pi model")
                near, far = ports[pin]
                if abs(near + far - capacitance) > 0.01 and near + far > 0:
                    fail(f"input {pin}: the pi model holds {near + far:.4f} fF and the model {capacitance} fF")
                early[number] = line.replace(match.group(1), f"{near:.4f}", 1)
                shielded = max(shielded, (capacitance - near, pin))
                inputs.add(pin)
        elif TIMING.match(line):
            timing_type = sense = table = None
        elif match := TIMING_TYPE.match(line):
            timing_type = match.group(1)
        elif match := TIMING_SENSE.match(line):
            sense = match.group(1)
        elif match := TABLE.match(line):
            table = match.group(1)
            if not ((direction == "output" and table in TABLES)
                    or (timing_type in TREE_PATHS and table in ("cell_rise", "cell_fall"))):
                table = None
            axis = None
        elif table and (match := INDEX.match(line)):
            axis = numbers(match.group(1))
        elif table and timing_type in TREE_PATHS and (match := VALUES.match(line)):
            if sense not in ("positive_unate", "negative_unate"):
                fail(f"{arguments.model}:{number + 1}: clock tree path of {pin} with sense {sense}")
            end = "rise" if table == "cell_rise" else "fall"
            source = end if sense == "positive_unate" else {"rise": "fall", "fall": "rise"}[end]
            key = (pin, source, end, TREE_PATHS[timing_type])
            if key not in tree:
                fail(f"{pin} {timing_type} {sense} {table}: no such path of the netlist's clocks")
            before = numbers(match.group(2))
            if len(before) != 1:
                fail(f"{arguments.model}:{number + 1}: clock tree path of {pin} is not a scalar")
            if abs(before[0] - tree[key]) > TREE_REPORT_PS:
                changed.append(f"{pin} {timing_type} {table} {before[0]:.2f} -> {tree[key]:.2f} ps")
            late[number] = early[number] = format_values(match, [tree[key]])
            used.add(key)
            table = None
        elif table and (match := VALUES.match(line)):
            if axis is None or capacitance is None:
                fail(f"{arguments.model}:{number + 1}: table of {pin} without axis or capacitance")
            if pin not in timing:
                fail(f"output {pin} was not timed")
            values = numbers(match.group(2))
            if len(values) != len(axis):
                fail(f"{arguments.model}:{number + 1}: {len(values)} values on an axis of {len(axis)}")
            latest, earliest = rewrite(pin, capacitance, table, axis, values, timing[pin])
            if TABLES[table][0] == "arrival":
                change = max(abs(after - before) for before, after in zip(values, latest))
                largest = max(largest, (change, f"{pin} {table}"))
                gap = interpolate(axis, latest, capacitance) - interpolate(axis, earliest, capacitance)
                spread = max(spread, (gap, f"{pin} {table}"))
            late[number] = format_values(match, latest)
            early[number] = format_values(match, earliest)
            rewritten.add(pin)
            tables += 1
            table = None

    if library is None:
        fail(f"{arguments.model} has no library statement")
    missing = sorted(set(timing) - rewritten)
    if missing:
        fail(f"{len(missing)} timed outputs have no table in the model, first {missing[0]}")
    unread = sorted(set(ports) - inputs)
    if unread:
        fail(f"{len(unread)} inputs of the pi models are not in the model, first {unread[0]}")
    unused = sorted(set(tree) - used)
    if unused:
        fail(f"{len(unused)} clock tree paths of the netlist are not in the model, first {' '.join(unused[0])}")
    for path, text in ((arguments.out, late), (arguments.early_out, early)):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("".join(text))
    for line in changed:
        print(f"HANDOFF CLOCK TREE PATH {line}")
    print(f"HANDOFF OUTPUT TABLES {Path(arguments.out).name}: {tables} tables of {len(rewritten)} outputs, "
          f"largest delay change {largest[0]:.1f} ps ({largest[1]})")
    print(f"HANDOFF OUTPUT TABLES {Path(arguments.early_out).name}: largest spread from the late model at the "
          f"port's own capacitance {spread[0]:.1f} ps ({spread[1]}); {len(used)} clock tree paths, "
          f"{len(changed)} changed; {len(inputs)} inputs at their near capacitance, at most {shielded[0]:.2f} fF "
          f"less ({shielded[1]})")
    print(f"HANDOFF OUTPUT TABLES {Path(arguments.early_out).name}: {len(CLAMPED)} early values below a port's own "
          f"capacitance held at the late value" + (f", first {CLAMPED[0]}" if CLAMPED else ""))


if __name__ == "__main__":
    main()
