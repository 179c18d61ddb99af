#!/usr/bin/env python3
"""Output load tables of a Liberty model, rewritten from the netlist's timing with each load on the port."""

import argparse
import re
import sys
from pathlib import Path

TABLES = {"cell_rise": ("arrival", "rise"), "cell_fall": ("arrival", "fall"),
          "rise_transition": ("slew", "rise"), "fall_transition": ("slew", "fall")}

# The model's own delay at the port's capacitance must equal the netlist's with no load on the port, or the two
# were not timed under the same constraints and corner.
ANCHOR_PS = 0.05

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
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


def measurements(path):
    """{port: {pass: (load, {(kind, edge): value})}}"""
    found = {}
    with open(path) as source:
        for line in source:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7:
                fail(f"unparsed line in {path}: {line.strip()}")
            try:
                number = int(fields[1])
                load, arrival_rise, arrival_fall, slew_rise, slew_fall = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")
            found.setdefault(fields[0], {})[number] = (load, {
                ("arrival", "rise"): arrival_rise, ("arrival", "fall"): arrival_fall,
                ("slew", "rise"): slew_rise, ("slew", "fall"): slew_fall})
    if not found:
        fail(f"{path} holds no measurement")
    return found


def rewrite(port, capacitance, table, axis, values, timed):
    """New values of one table. Points above the port's own capacitance are the netlist's; those below, which
    no load can reach, continue the line from the port's capacitance to the first of them."""
    kind, edge = TABLES[table]
    if 0 not in timed:
        fail(f"{port} was not timed without a load")
    base = timed[0][1][(kind, edge)]
    model_base = interpolate(axis, values, capacitance)
    if kind == "arrival" and abs(model_base - base) > ANCHOR_PS:
        fail(f"{port} {table}: the model gives {model_base:.3f} ps at {capacitance} fF and the netlist "
             f"{base:.3f} ps without a load")

    result = [None] * len(axis)
    for index, point in enumerate(axis):
        if point <= capacitance:
            continue
        entry = timed.get(index + 1)
        if entry is None or abs(entry[0] - (point - capacitance)) > 1e-3:
            fail(f"{port} was not timed at {point} fF ({point - capacitance:.4f} fF on the port)")
        value = entry[1][(kind, edge)]
        result[index] = model_base + value - base if kind == "arrival" else value

    first = next((index for index, value in enumerate(result) if value is not None), None)
    if first is None:
        fail(f"{port}: its capacitance {capacitance} fF lies beyond the table ({axis[-1]} fF)")
    start = model_base if kind == "arrival" else base
    slope = (result[first] - start) / (axis[first] - capacitance)
    for index in range(first):
        result[index] = start + slope * (axis[index] - capacitance)
        if kind == "slew":
            result[index] = max(result[index], values[index])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty file of write_timing_model")
    parser.add_argument("--timing", required=True, help="output timing of handoff_model.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    timing = measurements(arguments.timing)

    lines = Path(arguments.model).read_text().splitlines(keepends=True)
    pin = direction = capacitance = table = axis = None
    rewritten = set()
    tables = 0
    largest = (0.0, "")
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin, direction, capacitance, table, axis = match.group(1), None, None, None, None
            continue
        if pin is None:
            continue
        if match := DIRECTION.match(line):
            direction = match.group(1)
        elif match := CAPACITANCE.match(line):
            capacitance = float(match.group(1))
        elif match := TABLE.match(line):
            table = match.group(1) if direction == "output" and match.group(1) in TABLES else None
            axis = None
        elif table and (match := INDEX.match(line)):
            axis = numbers(match.group(1))
        elif table and (match := VALUES.match(line)):
            if axis is None or capacitance is None:
                fail(f"{arguments.model}:{number + 1}: table of {pin} without axis or capacitance")
            if pin not in timing:
                fail(f"output {pin} was not timed")
            values = numbers(match.group(2))
            if len(values) != len(axis):
                fail(f"{arguments.model}:{number + 1}: {len(values)} values on an axis of {len(axis)}")
            new = rewrite(pin, capacitance, table, axis, values, timing[pin])
            if TABLES[table][0] == "arrival":
                change = max(abs(after - before) for before, after in zip(values, new))
                largest = max(largest, (change, f"{pin} {table}"))
            lines[number] = match.group(1) + ", ".join(f"{value:.5f}" for value in new) + match.group(3)
            rewritten.add(pin)
            tables += 1
            table = None

    missing = sorted(set(timing) - rewritten)
    if missing:
        fail(f"{len(missing)} timed outputs have no table in the model, first {missing[0]}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("".join(lines))
    print(f"HANDOFF OUTPUT TABLES {Path(arguments.out).name}: {tables} tables of {len(rewritten)} outputs, "
          f"largest delay change {largest[0]:.1f} ps ({largest[1]})")


if __name__ == "__main__":
    main()
