#!/usr/bin/env python3
"""Bad input for the held-wire check: a copy of an ECO's routed DEF in which the first held net with a via loses
its last via and the first routed changed net gains a wire on M6."""

import re
import sys
from pathlib import Path


def main():
    source, changed_file, target = map(Path, sys.argv[1:4])
    text = source.read_text()
    changed = {line.strip() for line in changed_file.read_text().splitlines() if line.strip()}
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    stop = re.search(r"^END NETS", text, re.M).start()

    held = None
    extended = None
    for match in re.finditer(r"^    - (\S+) .*?;", text[start:stop], re.M | re.S):
        name = match.group(1)
        statement = match.group(0)
        if held is None and name not in changed and re.search(r"\n\s*NEW \S+ \( \S+ \S+ \) VIA\w+", statement):
            held = (start + match.start(), start + match.end(), name)
        if extended is None and name in changed and "+ ROUTED" in statement:
            extended = (start + match.start(), start + match.end(), name)
        if held and extended:
            break
    if not held or not extended:
        sys.exit(f"bad_held_wires: no held net with a via or no routed changed net in {source}")

    edits = []
    begin, end, name = held
    statement = text[begin:end]
    via = list(re.finditer(r"\n\s*NEW \S+ \( \S+ \S+ \) VIA\w+", statement))[-1]
    edits.append((begin, end, statement[:via.start()] + statement[via.end():]))
    print(f"bad_held_wires: held net {name} loses {' '.join(via.group(0).split())}")

    begin, end, name = extended
    statement = text[begin:end]
    x, y = re.search(r"\+ ROUTED \S+ \( (\d+) (\d+)", statement).groups()
    wire = f"\n      NEW M6 ( {x} {y} ) ( * {int(y) + 1000} )"
    edits.append((begin, end, statement[:-1].rstrip() + wire + " ;"))
    print(f"bad_held_wires: changed net {name} gains {' '.join(wire.split())}")

    for begin, end, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    target.write_text(text)


if __name__ == "__main__":
    main()
