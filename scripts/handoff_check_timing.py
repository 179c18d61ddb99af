#!/usr/bin/env python3
"""Liberty models against the flat netlist: sampled ports, the wrapper around the model, and the comparison."""

import argparse
import re
import sys
from pathlib import Path

from handoff_model_sdc import commands, internal_clocks, names

INPUTS_PER_MODE = 16
OUTPUTS_PER_MODE = 16
MINIMUM_COMPARED = 10

# Largest difference in ps of model slack over netlist slack (optimistic) and under it (pessimistic) that
# passes, the same at SS and FF, for each context of the comparison. Behind a driver the models may only be
# pessimistic, by the delay of the driver across the shielded part of the port nets.
TOLERANCE_PS = {"transitions": (3.0, 3.0), "drivers": (3.0, 30.0)}

# Commands of the model SDC that refer only to ports and clocks, and those that act inside the block, which the
# model already carries.
PORT_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_driving_cell",
                 "set_input_transition", "set_load"}
INTERNAL_COMMANDS = {"current_design", "set_sense", "set_case_analysis", "set_max_delay", "set_min_delay",
                     "set_false_path", "set_multicycle_path", "set_disable_timing", "set_clock_groups"}

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+)\s*;")


def fail(message):
    sys.exit(f"HANDOFF FAIL timing check: {message}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ports(netlist):
    """Port declarations of the top module: [(direction, name, msb, lsb)], msb and lsb None for a scalar."""
    found = []
    with open(netlist) as source:
        for line in source:
            if line.startswith("module "):
                continue
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                found.append((direction, name, None if msb is None else int(msb), None if lsb is None else int(lsb)))
            elif line.strip().startswith(("wire", "endmodule")) or re.match(r"\s*\w+\s+\S+\s+\(", line):
                break
    if not found:
        fail(f"{netlist} declares no port")
    return found


def bits(declarations):
    expanded = {}
    for direction, name, msb, lsb in declarations:
        if msb is None:
            expanded[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                expanded[f"{name}[{index}]"] = direction
    return expanded


def spread(items, count):
    """count items evenly spaced over the list"""
    if count >= len(items):
        return list(items)
    return [items[(2 * index + 1) * len(items) // (2 * count)] for index in range(count)]


def pick(groups, total):
    """Share total over the clock groups, in clock order, then spread each share over its sorted ports."""
    clocks = sorted(groups)
    share = {clock: 0 for clock in clocks}
    left = total
    while left > 0 and any(share[clock] < len(groups[clock]) for clock in clocks):
        for clock in clocks:
            if left > 0 and share[clock] < len(groups[clock]):
                share[clock] += 1
                left -= 1
    chosen = []
    for clock in clocks:
        for port in spread(sorted(groups[clock], key=natural), share[clock]):
            chosen.append((port, clock))
    return chosen


def prepare(arguments):
    check = Path(arguments.check)
    check.mkdir(parents=True, exist_ok=True)
    declarations = ports(arguments.netlist)
    directions = bits(declarations)

    # Wrapper: the same ports, all on one instance of the model
    lines = [f"module oxeye_lsr_top ({', '.join(name for _, name, _, _ in declarations)});"]
    for direction, name, msb, lsb in declarations:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _, _ in declarations)
    lines.append(f"  oxeye_lsr u_block (\n    {connections});")
    lines.append("endmodule")
    (check / "wrapper.v").write_text("\n".join(lines) + "\n")

    for mode in arguments.modes:
        handoff_sdc = Path(arguments.handoff) / "sdc" / f"oxeye_lsr_{mode}.sdc"
        model_sdc = Path(arguments.handoff) / "lib" / f"oxeye_lsr_{mode}_model.sdc"
        try:
            model_commands = commands(model_sdc)
            handoff_commands = commands(handoff_sdc)
            masters = internal_clocks(handoff_sdc, handoff_commands)
        except (OSError, ValueError) as error:
            fail(str(error))

        # Port constraints of the model SDC, for the wrapper
        kept = []
        for number, word, text in model_commands:
            if word in INTERNAL_COMMANDS:
                continue
            if word not in PORT_COMMANDS:
                fail(f"{model_sdc}:{number}: command {word} is neither a port nor a block constraint")
            if names(text, "pins") or names(text, "cells") or names(text, "nets"):
                fail(f"{model_sdc}:{number}: {word} refers to an object inside the block")
            kept.append(text)
        (check / f"wrapper_{mode}.sdc").write_text(
            f"# Port constraints of {model_sdc.name}, for the model under oxeye_lsr_top\n" + "\n".join(kept) + "\n")

        # Clock of each port in the hand-off SDC. A generated clock on an internal pin stands for its master,
        # which replaces it in the model SDC. Ports under an exception or a constant are left out.
        clocks = {}
        excluded = set()
        for number, word, text in handoff_commands:
            if word in ("set_input_delay", "set_output_delay"):
                clock = names(text, "clocks")
                port = names(text, "ports")
                if len(clock) != 1 or len(port) != 1:
                    fail(f"{handoff_sdc}:{number}: unparsed port delay")
                clocks.setdefault((word, port[0]), set()).add(clock[0])
            elif word in INTERNAL_COMMANDS:
                excluded.update(names(text, "ports"))

        groups = {"input": {}, "output": {}}
        for (word, port), found in clocks.items():
            direction = "input" if word == "set_input_delay" else "output"
            if port in excluded or len(found) != 1 or directions.get(port) != direction:
                continue
            clock = next(iter(found))
            groups[direction].setdefault(masters.get(clock, clock), []).append(port)
        chosen = [("input", port, clock) for port, clock in pick(groups["input"], INPUTS_PER_MODE)]
        chosen += [("output", port, clock) for port, clock in pick(groups["output"], OUTPUTS_PER_MODE)]
        with open(check / f"samples_{mode}.txt", "w") as output:
            output.write(f"# direction port clock, chosen from {handoff_sdc.name}\n")
            for direction, port, clock in chosen:
                output.write(f"{direction} {port} {clock}\n")
        counts = {direction: sum(1 for entry in chosen if entry[0] == direction) for direction in groups}
        print(f"HANDOFF SAMPLES {mode}: {counts['input']} inputs, {counts['output']} outputs")


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def results(path):
    found = {}
    if not Path(path).exists():
        fail(f"no file {path}")
    with open(path) as source:
        for line in source:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6 or fields[0] not in TOLERANCE_PS or fields[4] not in ("setup", "hold"):
                fail(f"unparsed line in {path}: {line.strip()}")
            context, direction, port, clock, check, slack = fields
            found[(context, direction, port, check)] = (clock, None if slack == "none" else float(slack))
    if not found:
        fail(f"{path} holds no result")
    return found


def compare(arguments):
    check = Path(arguments.check)
    failures = 0
    lines = []
    summaries = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            netlist = results(check / f"netlist_{mode}_{corner}.txt")
            model = results(Path(arguments.model_results) if arguments.model_results
                            else check / f"model_{mode}_{corner}.txt")
            if set(netlist) != set(model):
                fail(f"{mode} {corner}: the netlist and the model were timed on different samples")
            for context in TOLERANCE_PS:
                compared = {(direction, kind): 0 for direction in ("input", "output") for kind in ("setup", "hold")}
                optimistic = {}
                pessimistic = {}
                keys = [key for key in netlist if key[0] == context]
                for key in sorted(keys, key=lambda item: (item[1], natural(item[2]), item[3])):
                    _, direction, port, kind = key
                    clock, expected = netlist[key]
                    found = model[key][1]
                    delta = None if expected is None or found is None else found - expected
                    if expected is None and found is None:
                        verdict = "no path"
                    elif delta is None:
                        verdict = "MISMATCH"
                        failures += 1
                    elif delta > TOLERANCE_PS[context][0] or -delta > TOLERANCE_PS[context][1]:
                        verdict = "OVER"
                        failures += 1
                    else:
                        verdict = "ok"
                    if delta is not None:
                        label = f"{direction} {kind}"
                        optimistic[label] = max(optimistic.get(label, 0.0), delta)
                        pessimistic[label] = min(pessimistic.get(label, 0.0), delta)
                        compared[(direction, kind)] += 1
                    shown = "-" if delta is None else f"{delta:+.1f}"
                    lines.append(f"{mode:5} {corner:5} {context:11} {direction:6} {port:22} {clock:8} {kind:5} "
                                 f"{slack_text(expected):>8} {slack_text(found):>8} {shown:>7}  {verdict}")
                for (direction, kind), count in compared.items():
                    if count < MINIMUM_COMPARED:
                        failures += 1
                        lines.append(f"{mode} {corner} {context}: only {count} {direction}s with a {kind} path to "
                                     f"compare, at least {MINIMUM_COMPARED} needed  FAIL")
                figures = ", ".join(f"{label} {optimistic[label]:+.1f}/{pessimistic[label]:+.1f}"
                                    for label in sorted(optimistic))
                summaries.append(f"{mode:5} {corner:5} {context:11} largest model - netlist, optimistic/pessimistic "
                                 f"(ps): {figures}")

    header = (f"{'mode':5} {'corner':5} {'context':11} {'dir':6} {'port':22} {'clock':8} {'check':5} "
              f"{'netlist':>8} {'model':>8} {'delta':>7}  verdict (slack in ps)")
    tolerances = ", ".join(f"{context} +{optimistic}/-{pessimistic} ps"
                           for context, (optimistic, pessimistic) in TOLERANCE_PS.items())
    report = "\n".join([header] + lines + ["", f"Tolerance: {tolerances}"] + summaries)
    Path(arguments.report).write_text(report + "\n")
    print("\n".join(summaries))
    if failures:
        for line in lines:
            if line.endswith(("OVER", "MISMATCH", "FAIL")):
                print(line)
        print(f"HANDOFF TIMING CHECK FAIL: {failures} comparisons out of tolerance or unmatched, see {arguments.report}")
        sys.exit(1)
    print(f"HANDOFF TIMING CHECK PASS ({tolerances}), see {arguments.report}")


def main():
    parser = argparse.ArgumentParser()
    subcommands = parser.add_subparsers(dest="command", required=True)
    first = subcommands.add_parser("prepare")
    first.add_argument("--handoff", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--check", required=True)
    first.add_argument("--modes", nargs="+", required=True)
    second = subcommands.add_parser("compare")
    second.add_argument("--check", required=True)
    second.add_argument("--modes", nargs="+", required=True)
    second.add_argument("--corners", nargs="+", required=True)
    second.add_argument("--model-results", help="one model result file in place of the check folder's")
    second.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
