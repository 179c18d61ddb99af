#!/usr/bin/env python3
"""Copies of a final DEF for the tape-out reference: one cell moved by a site (bad), or the same design reordered."""

import re
import sys
from pathlib import Path

SITE = 54


def section(text, name):
    match = re.search(rf"^({name} \d+ ;\n)(.*?)(^END {name}\n)", text, re.M | re.S)
    if not match:
        sys.exit(f"edit_def: no {name} section")
    return match


def move(text):
    match = section(text, "COMPONENTS")
    body = match.group(2)
    cell = re.search(r"^(\s*- (\S+) \S+ .*?\+ PLACED \( )(\d+)( \d+ \) \S+)", body, re.M)
    if not cell:
        sys.exit("edit_def: no placed component")
    print(f"edit_def: {cell.group(2)} moved east by {SITE} units")
    body = body[:cell.start(3)] + str(int(cell.group(3)) + SITE) + body[cell.end(3):]
    return text[:match.start(2)] + body + text[match.end(2):]


def reorder(text):
    for name in ("COMPONENTS", "NETS"):
        match = section(text, name)
        statements, current = [], ""
        for line in match.group(2).splitlines(keepends=True):
            current += line
            if line.rstrip().endswith(";"):
                statements.append(current)
                current = ""
        text = text[:match.start(2)] + "".join(reversed(statements)) + current + text[match.end(2):]
    print("edit_def: COMPONENTS and NETS in reverse order, a comment line added")
    return "# written again in another order\n" + text


def main():
    mode, source, target = sys.argv[1:4]
    text = Path(source).read_text()
    edits = {"move": move, "reorder": reorder}
    if mode not in edits:
        sys.exit(f"edit_def: mode is one of {', '.join(edits)}")
    Path(target).write_text(edits[mode](text))


if __name__ == "__main__":
    main()
