#!/usr/bin/env python3
"""Order-free digest of a DEF's outline, vias, components, pins and wiring, and the comparison of two of them."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
OPTIONAL = {"VIAS"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NET_SECTIONS = {"NETS", "SPECIALNETS"}
NOTE = ("Each section's digest is the sha256 of its statements, sorted by text, with the connections and the wire "
        "segments of a net sorted as well, so comments, header lines, order and line breaks do not count.")


class DefError(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tokens_of(text):
    return re.findall(r'"[^"]*"|[^\s;]+|;', text)


def section_body(text, name, path):
    start = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M)
    stop = re.search(rf"^[ \t]*END[ \t]+{name}\b", text, re.M)
    if not start and not stop and name in OPTIONAL:
        return None, 0
    if not start or not stop or stop.start() < start.end():
        raise DefError(f"{path}: no {name} section")
    return text[start.end():stop.start()], int(start.group(1))


def statements(body, path, name):
    found, current = [], []
    for token in tokens_of(body):
        if token != ";":
            current.append(token)
            continue
        if len(current) < 2 or current[0] != "-":
            raise DefError(f"{path}: {name} statement not understood: {' '.join(current[:8])}")
        found.append(current)
        current = []
    if current:
        raise DefError(f"{path}: {name} ends inside a statement: {' '.join(current[:8])}")
    return found


def split_options(tokens, nets):
    """The tokens before the first option, and each '+ KEYWORD ...' option; '+ SHAPE' and the like stay in a wire."""
    head, options = [], []
    wiring = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if wiring and keyword in ("SHAPE", "MASK", "STYLE"):
                options[-1] += [token, keyword]
            else:
                options.append([keyword])
                wiring = nets and keyword in WIRING
            index += 2
            continue
        (options[-1] if options else head).append(token)
        index += 1
    return head, options


def groups(tokens):
    """'( a b )' groups of a net's head, each as one string; tokens outside a group stay as they are."""
    found, current = [], None
    for token in tokens:
        if token == "(":
            current = [token]
        elif token == ")" and current is not None:
            found.append(" ".join(current + [token]))
            current = None
        elif current is not None:
            current.append(token)
        else:
            found.append(token)
    return found


def canonical(tokens, section):
    name = tokens[1]
    nets = section in NET_SECTIONS
    head, options = split_options(tokens[2:], nets)
    parts = [name] + (sorted(groups(head)) if nets else head)
    segments = []
    for option in options:
        if nets and option[0] in WIRING:
            status, segment = option[0], []
            for token in option[1:] + ["NEW"]:
                if token == "NEW":
                    if segment:
                        segments.append(" ".join([status] + segment))
                    segment = []
                else:
                    segment.append(token)
        else:
            parts.append("+ " + " ".join(option))
    return name, " ".join(parts + sorted(segments)), len(segments)


def read_def(path):
    path = Path(path)
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read {path}: {error}")
    text = re.sub(r"^[ \t]*#.*$", "", text, flags=re.M)

    header = {}
    for key, pattern in (("design", r"^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;"),
                         ("units", r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;"),
                         ("diearea", r"^[ \t]*DIEAREA[ \t]+([^;]*);")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise DefError(f"{path}: no {key.upper()} line")
        header[key] = " ".join(match.group(1).split())

    sections = {}
    for name in SECTIONS:
        body, declared = section_body(text, name, path)
        items = {}
        segments = 0
        for tokens in statements(body or "", path, name):
            item, line, count = canonical(tokens, name)
            if item in items:
                raise DefError(f"{path}: {name} holds {item} twice")
            items[item] = line
            segments += count
        if len(items) != declared:
            raise DefError(f"{path}: {name} declares {declared} statements and holds {len(items)}")
        sections[name] = (items, segments)
    return header, sections


def digest_of(header, sections):
    result = {"header": header, "note": NOTE, "sections": {}}
    for name, (items, segments) in sections.items():
        digest = hashlib.sha256("\n".join(sorted(items.values())).encode()).hexdigest()
        result["sections"][name] = {"statements": len(items), "wire_segments": segments, "digest": digest}
    return result


def load(path):
    """A DEF, a digest written by this script, or a tape-out reference holding one under 'def'."""
    path = Path(path)
    if path.suffix != ".json":
        header, sections = read_def(path)
        digest = digest_of(header, sections)
        digest["file"], digest["sha256"] = str(path), sha256_of(path)
        return digest, sections
    try:
        data = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise DefError(f"cannot read {path}: {error}")
    data = data.get("def", data)
    if "sections" not in data or "header" not in data:
        raise DefError(f"{path}: no DEF digest")
    missing = [name for name in SECTIONS if name not in data["sections"]]
    if missing:
        raise DefError(f"{path}: the digest has no section {', '.join(missing)}")
    return data, None


def compare(first, second, first_items, second_items, limit):
    differences = 0
    for key in ("design", "units", "diearea"):
        if first["header"][key] != second["header"][key]:
            print(f"differs {key.upper()}: {first['header'][key]} against {second['header'][key]}")
            differences += 1
    for name in SECTIONS:
        one, two = first["sections"][name], second["sections"][name]
        if one["digest"] == two["digest"]:
            print(f"same    {name:<12} {two['statements']} statements, {two['wire_segments']} wire segments")
            continue
        differences += 1
        print(f"differs {name:<12} {one['statements']} against {two['statements']} statements, "
              f"{one['wire_segments']} against {two['wire_segments']} wire segments")
        if first_items is None or second_items is None:
            continue
        items, others = first_items[name][0], second_items[name][0]
        changed = sorted(item for item in items.keys() | others.keys() if items.get(item) != others.get(item))
        for item in changed[:limit]:
            where = "only first" if item not in others else "only second" if item not in items else "changed"
            print(f"  {where:<11} {item}")
        if len(changed) > limit:
            print(f"  and {len(changed) - limit} more")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    digest = commands.add_parser("digest", help="print the digest of a DEF as JSON")
    digest.add_argument("def_file")
    check = commands.add_parser("compare", help="compare two DEF files or digests; exit 1 when they differ")
    check.add_argument("first", help="DEF, digest JSON or tape-out reference")
    check.add_argument("second", help="DEF, digest JSON or tape-out reference")
    check.add_argument("--items", type=int, default=10, help="changed statements listed per section")
    args = parser.parse_args()

    try:
        if args.command == "digest":
            result, _ = load(args.def_file)
            json.dump(result, sys.stdout, indent=1)
            print()
            return
        first, first_items = load(args.first)
        second, second_items = load(args.second)
    except DefError as error:
        print(f"DEF DIGEST FAIL: {error}")
        sys.exit(1)

    for label, path, digest, items in (("first: ", args.first, first, first_items),
                                       ("second:", args.second, second, second_items)):
        origin = "" if items else f" (a digest of {Path(digest.get('file', '?')).name})"
        print(f"{label} {path}{origin}")
    differences = compare(first, second, first_items, second_items, args.items)
    if differences:
        print(f"DEF DIGEST FAIL: {differences} of {len(SECTIONS) + 3} parts differ")
        sys.exit(1)
    print(f"DEF DIGEST PASS: outline, units and {len(SECTIONS)} sections the same")


if __name__ == "__main__":
    main()
