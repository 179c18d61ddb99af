#!/usr/bin/env python3
"""Bad input for the switch wire check: the last via of the gated FULL clock is dropped from a copy of a DEF."""

import re
import sys
from pathlib import Path

NET = "u_clock_switch/full_gated"


def main():
    source, target = map(Path, sys.argv[1:3])
    text = source.read_text()

    start = re.search(rf"^\s*- {re.escape(NET)} .*?;", text, re.M | re.S)
    if not start:
        sys.exit(f"drop_via: no net {NET} in {source}")
    statement = start.group(0)
    vias = list(re.finditer(r"\n\s*NEW \S+ \( \S+ \S+ \) VIA\w+", statement))
    if not vias:
        sys.exit(f"drop_via: net {NET} has no via in {source}")
    via = vias[-1]
    edited = statement[:via.start()] + statement[via.end():]
    print(f"drop_via: {NET} loses {' '.join(via.group(0).split())}")
    target.write_text(text[:start.start()] + edited + text[start.end():])


if __name__ == "__main__":
    main()
