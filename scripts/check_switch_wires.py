#!/usr/bin/env python3
"""Wires and cells of the clock switch in the final DEF against the DEF of the switch trim's database."""

import argparse
import re
import sys
from pathlib import Path

PREFIX = "u_clock_switch/"

# Stages of the FULL path to the core root, as the trim measures them
STAGES = [
    ("u_clock_switch/u_full_mux/u_functional", "Y"),
    ("u_clock_switch/u_full_mux/u_root", "Y"),
    ("u_clock_switch/u_gate_full/u_icg", "GCLK"),
    ("u_clock_switch/u_combine", "Y"),
    ("u_clock_switch/u_gate_balance/u_icg", "GCLK"),
    ("u_clock_switch/u_restore", "Y"),
    ("u_clock_switch/u_core_mux/u_functional", "Y"),
    ("u_clock_switch/u_core_mux/u_root", "Y"),
]


class DefError(Exception):
    pass


def section(text, name, path):
    start = re.search(rf"^\s*{name} \d+ ;", text, re.M)
    stop = re.search(rf"^\s*END {name}\b", text, re.M)
    if not start or not stop or stop.start() < start.end():
        raise DefError(f"{path}: no {name} section")
    return text[start.end():stop.start()]


def statements(body, path, name):
    """Statements of a DEF section, each as its list of tokens."""
    found = []
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"{path}: {name} statement not understood: {' '.join(tokens[:8])}")
        found.append(tokens)
    return found


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")

    cells = {}
    for tokens in statements(section(text, "COMPONENTS", path), path, "COMPONENTS"):
        name = unescape(tokens[1])
        if name.startswith(PREFIX):
            cells[name] = tokens[2:]

    nets = {}
    for tokens in statements(section(text, "NETS", path), path, "NETS"):
        name = unescape(tokens[1])
        pins = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            if i + 3 >= len(tokens) or tokens[i + 3] != ")":
                raise DefError(f"{path}: pin list of net {name} not understood")
            pins.append((unescape(tokens[i + 1]), tokens[i + 2]))
            i += 4
        if any(inst.startswith(PREFIX) for inst, _ in pins):
            nets[name] = {"pins": pins, "rest": tokens[i:]}
    return cells, nets


def wire_count(rest):
    if "ROUTED" not in rest:
        return 0
    return 1 + rest.count("NEW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trimmed", required=True, help="DEF of the switch trim's database")
    parser.add_argument("--final", required=True, help="final DEF")
    args = parser.parse_args()

    try:
        trimmed_cells, trimmed_nets = read_def(args.trimmed)
        final_cells, final_nets = read_def(args.final)
    except DefError as error:
        print(f"SWITCH WIRES FAIL {error}")
        return 1

    failures = []

    # The FULL path must be there and routed in both files
    print(f"{'stage output':44} {'net':44} {'wires':>6} {'final':>6}")
    for inst, pin in STAGES:
        owners = [name for name, net in trimmed_nets.items() if (inst, pin) in net["pins"]]
        if len(owners) != 1:
            failures.append(f"{inst}/{pin} is on {len(owners)} nets of the trimmed DEF")
            continue
        name = owners[0]
        count = wire_count(trimmed_nets[name]["rest"])
        final = wire_count(final_nets[name]["rest"]) if name in final_nets else 0
        print(f"{inst + '/' + pin:44} {name:44} {count:6d} {final:6d}")
        if count == 0:
            failures.append(f"net {name} has no wires in the trimmed DEF")

    # Every switch net and cell the same in both
    # The statements are compared as text. Both files come from OpenROAD's DEF writer, so the same wires give the
    # same text, and a wire that was only encoded afresh fails the check rather than passing it.
    for name in sorted(set(trimmed_nets) | set(final_nets)):
        if name not in final_nets:
            failures.append(f"net {name} is missing from the final DEF")
        elif name not in trimmed_nets:
            failures.append(f"net {name} is new in the final DEF")
        elif trimmed_nets[name]["pins"] != final_nets[name]["pins"]:
            failures.append(f"net {name} has other pins in the final DEF")
        elif trimmed_nets[name]["rest"] != final_nets[name]["rest"]:
            failures.append(f"net {name} has other wires in the final DEF")
    for name in sorted(set(trimmed_cells) | set(final_cells)):
        if trimmed_cells.get(name) != final_cells.get(name):
            failures.append(f"cell {name}: {' '.join(trimmed_cells.get(name, ['missing']))} in the trimmed DEF, "
                            f"{' '.join(final_cells.get(name, ['missing']))} in the final DEF")

    for failure in failures:
        print(f"  {failure}")
    summary = f"{len(trimmed_nets)} switch nets and {len(trimmed_cells)} switch cells"
    if failures:
        print(f"SWITCH WIRES FAIL {summary}, {len(failures)} differences")
        return 1
    print(f"SWITCH WIRES PASS {summary} the same in {Path(args.final).name} as in {Path(args.trimmed).name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
