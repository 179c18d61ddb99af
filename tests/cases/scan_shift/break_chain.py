#!/usr/bin/env python3
"""Bad input for the scan shift simulation: one scan flop is cut out of chain 3."""

import re
import sys
from pathlib import Path

CHAIN = 3
POSITION = 10
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
OUTPUTS = {"Y", "Q", "QN"}


def next_scan_input(net, cells, loads):
    """The nearest flop whose SI the net reaches through buffers, inverters, delay cells and lockup latches."""
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if cells[name][0][1].startswith("SDF") and pin == "SI":
                return name
        for name, pin in loads.get(net, []):
            cell = cells[name][0][1]
            if re.match(r"(BUF|HB|INV|DLL|DHL)", cell) and pin in ("A", "D"):
                pins = cells[name][1]
                pending.append(pins.get("Y", pins.get("Q")))
    return None


def main():
    source, target = map(Path, sys.argv[1:3])
    text = source.read_text()

    # loads and drivers of every net
    cells = {}
    loads = {}
    driver = {}
    for match in CELL.finditer(text):
        pins = dict(PIN.findall(match[3]))
        cells[match[2]] = (match, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (match[2], pin)
            else:
                loads.setdefault(net, []).append((match[2], pin))

    # Walk the chain from its port through buffers, inverters, hold delay cells and lockup latches, to the first
    # flop from POSITION on that its predecessor feeds straight.
    net = f"scan_in[{CHAIN}]"
    flops = []
    while True:
        step = next_scan_input(net, cells, loads)
        if step is None:
            sys.exit(f"break_chain: chain {CHAIN} ends at net {net} after {len(flops)} flops")
        flops.append(step)
        pins = cells[step][1]
        if len(flops) >= POSITION and driver.get(pins["SI"]) == (flops[-2], "QN"):
            break
        net = pins["QN"]

    # That flop takes its predecessor's scan input, so the chain is one flop shorter and of the other polarity.
    match, pins = cells[flops[-1]]
    skipped = cells[flops[-2]][1]
    body = match[3].replace(f".SI({pins['SI']}", f".SI({skipped['SI']}", 1)
    text = text[:match.start(3)] + body + text[match.end(3):]
    target.write_text(text)
    print(f"break_chain: chain {CHAIN} flop {len(flops)} ({flops[-1]}) now shifts from {skipped['SI']}, "
          f"so flop {len(flops) - 1} ({flops[-2]}) leaves the chain")


if __name__ == "__main__":
    main()
