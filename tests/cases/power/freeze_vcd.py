#!/usr/bin/env python3
"""Bad input of make mode-power: keeps a VCD's declarations and first values and drops every later change."""

import sys

source, target = sys.argv[1], sys.argv[2]
stamps = 0
last = None
with open(source) as vcd, open(target, "w") as frozen:
    for line in vcd:
        if line.startswith("#"):
            stamps += 1
            last = line
        if stamps <= 1:
            frozen.write(line)
    # The last time stamp stays, so that the run reads as one of the same length in which nothing toggles.
    if stamps > 1:
        frozen.write(last)
