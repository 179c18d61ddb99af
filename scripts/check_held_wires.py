#!/usr/bin/env python3
"""Held wires and changed nets of a metal-only ECO's routed DEF against the edited and the released DEF."""

import argparse
import re
import sys
from pathlib import Path


class DefError(Exception):
    pass


def read_lef_layers(path):
    """Routing and cut layers in stack order, and the cut layer of each via of the technology."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    order = []
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE (\w+)", match.group(2), re.M)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            order.append(match.group(1))
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?$(.*?)^END \1\s*$", text, re.M | re.S):
        layers = re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M)
        cuts = [layer for layer in layers if layer in order and order.index(layer) % 2 == 0]
        vias[match.group(1)] = cuts
    if not order or order[0] != "V0" or not vias:
        raise DefError(f"{path}: no layer stack or vias found")
    return order, vias


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    stop = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not stop or stop.start() < start.end():
        raise DefError(f"{path}: no {name} section")
    return text[start.end():stop.start()]


def statements(body, path, name):
    """Statements of a DEF section by name, each as its list of tokens."""
    found = {}
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"{path}: {name} statement not understood: {' '.join(tokens[:8])}")
        if tokens[1] in found:
            raise DefError(f"{path}: {name} {tokens[1]} appears twice")
        found[tokens[1]] = tokens[2:]
    return found


def read_def(path, names=("COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    result = {name: statements(section(text, name, path), path, name) for name in names}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise DefError(f"{path}: no UNITS")
    result["UNITS"] = int(units.group(1))
    vias = {}
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for via, tokens in statements(section(text, "VIAS", path), path, "VIAS").items():
            layers = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4] if "LAYERS" in tokens else \
                [tokens[i + 1] for i, token in enumerate(tokens) if token == "RECT"]
            vias[via] = layers
    result["VIAS"] = vias
    return result


def pins_and_route(tokens):
    """A net's pins, and its routing tokens from ROUTED up to the next option."""
    pins = []
    i = 0
    while i < len(tokens) and tokens[i] == "(":
        pins.append((tokens[i + 1], tokens[i + 2]))
        i += 4
    if "ROUTED" not in tokens:
        return pins, []
    start = tokens.index("ROUTED") + 1
    stop = tokens.index("+", start) if "+" in tokens[start:] else len(tokens)
    return pins, tokens[start:stop]


def measure(route, order, cuts_of, name):
    """Lengths in DEF units by routing layer and via counts by cut layer of one route."""
    lengths = {}
    vias = {}
    i = 0
    layer = None
    last = None
    while i < len(route):
        token = route[i]
        if layer is None:
            if token not in order:
                raise DefError(f"route of {name}: unknown layer {token}")
            layer = token
            last = None
            i += 1
        elif token == "NEW":
            layer = None
            i += 1
        elif token == "(":
            close = route.index(")", i)
            values = route[i + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"route of {name}: point ( {' '.join(values)} ) not understood")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            else:
                lengths.setdefault(layer, 0)
            last = (x, y)
            i = close + 1
        elif token == "RECT":
            if route[i + 1] != "(" or route[i + 6] != ")":
                raise DefError(f"route of {name}: patch not understood")
            lengths.setdefault(layer, 0)
            i += 7
        elif token in cuts_of:
            for cut in cuts_of[token]:
                vias[cut] = vias.get(cut, 0) + 1
            i += 1
        else:
            raise DefError(f"route of {name}: '{token}' not understood")
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--result", required=True, help="DEF written from the routed database")
    parser.add_argument("--input", required=True, help="DEF of the edited database before routing")
    parser.add_argument("--release", required=True, help="DEF of the released database, before the edit")
    parser.add_argument("--routed", help="DEF of the routing session, whose routes of the changed nets must match")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", default="M5")
    parser.add_argument("--renamed", help="used spare cells, each with its instance name after the edit where the "
                        "edit renamed it; against the released DEF a renamed cell counts under its spare name")
    args = parser.parse_args()

    failures = []
    try:
        order, tech_vias = read_lef_layers(args.tech_lef)
        if args.top_layer not in order:
            raise DefError(f"top layer {args.top_layer} is not in {args.tech_lef}")
        changed = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]
        if not changed:
            raise DefError(f"{args.changed} names no net")
        result = read_def(args.result)
        edited = read_def(args.input)
        release = read_def(args.release)
        routed = read_def(args.routed, ("NETS",)) if args.routed else None
    except (DefError, OSError) as error:
        print(f"HELD WIRES FAIL {error}")
        return 1

    # A renamed spare keeps its spare name in the released DEF: the result is compared with it under that name.
    back = {}
    if args.renamed:
        for line in Path(args.renamed).read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0] != fields[1]:
                back[fields[1]] = fields[0]
            elif len(fields) not in (1, 2):
                print(f"HELD WIRES FAIL {args.renamed}: line not understood: {line}")
                return 1
    as_released = dict(result)
    as_released["COMPONENTS"] = {back.get(key, key): value for key, value in result["COMPONENTS"].items()}
    as_released["NETS"] = {key: [back.get(token, token) for token in value] for key, value in result["NETS"].items()}

    changed_set = set(changed)
    units = result["UNITS"]
    for other_vias in (result["VIAS"], edited["VIAS"], release["VIAS"]):
        for via, layers in other_vias.items():
            tech_vias.setdefault(via, [layer for layer in layers if layer in order and order.index(layer) % 2 == 0])
    top = order.index(args.top_layer)

    # Cells, ports and the supply grid
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        for label, other in (("edited", edited), ("released", release)):
            mine = (as_released if label == "released" else result)[name]
            theirs = other[name]
            missing = sorted(set(theirs) - set(mine))
            extra = sorted(set(mine) - set(theirs))
            different = sorted(key for key in set(mine) & set(theirs) if mine[key] != theirs[key])
            for key in missing[:5] + extra[:5] + different[:5]:
                failures.append(f"{name} {key} differs from the {label} DEF")
            count = len(missing) + len(extra) + len(different)
            if count > 15:
                failures.append(f"{name}: {count} differences from the {label} DEF in all")

    # Held nets: same pins and the same route statement as in both other files
    held = 0
    for label, other in (("edited", edited), ("released", release)):
        result_nets = (as_released if label == "released" else result)["NETS"]
        names = set(result_nets) | set(other["NETS"])
        for name in sorted(names - changed_set):
            if name not in result_nets:
                failures.append(f"held net {name} is missing from the result")
            elif name not in other["NETS"]:
                failures.append(f"net {name} is not in the {label} DEF and not in the list of changed nets")
            elif result_nets[name] != other["NETS"][name]:
                mine_pins, mine_route = pins_and_route(result_nets[name])
                their_pins, their_route = pins_and_route(other["NETS"][name])
                what = "pins" if mine_pins != their_pins else "wires" if mine_route != their_route else "options"
                failures.append(f"held net {name} has other {what} than in the {label} DEF")
            elif label == "edited":
                held += 1

    # Changed nets: the edited pins, routed, on the top layer or below
    result_nets = result["NETS"]
    print(f"{'changed net':40} {'pins':>4} {'was':>4}  "
          + " ".join(f"{layer:>8}" for layer in order[1:top + 1:2]) + "   "
          + " ".join(f"{layer:>4}" for layer in order[2:top:2]) + "  um and vias")
    totals = {}
    for name in changed:
        if name not in result_nets:
            if name in edited["NETS"]:
                failures.append(f"changed net {name} is missing from the result")
            else:
                print(f"{name:40} removed")
            continue
        pins, route = pins_and_route(result_nets[name])
        old_pins = pins_and_route(release["NETS"][name])[0] if name in release["NETS"] else []
        if name not in edited["NETS"] or pins != pins_and_route(edited["NETS"][name])[0]:
            failures.append(f"changed net {name} has other pins than in the edited DEF")
        if len(pins) > 1 and not route:
            failures.append(f"changed net {name} has {len(pins)} pins and no route")
        if routed is not None and route and (name not in routed["NETS"]
                                             or pins_and_route(routed["NETS"][name])[1] != route):
            failures.append(f"changed net {name}: the route differs from the routing session's")
        try:
            lengths, vias = measure(route, order, tech_vias, name)
        except DefError as error:
            failures.append(str(error))
            continue
        for layer in list(lengths) + list(vias):
            if order.index(layer) > top:
                failures.append(f"changed net {name} uses {layer}, above {args.top_layer}")
            if layer in vias:
                totals[layer] = totals.get(layer, 0) + vias[layer]
            else:
                totals[layer] = totals.get(layer, 0) + lengths[layer]
        print(f"{name:40} {len(pins):4d} {len(old_pins):4d}  "
              + " ".join(f"{lengths.get(layer, 0) / units:8.3f}" for layer in order[1:top + 1:2]) + "   "
              + " ".join(f"{vias.get(layer, 0):4d}" for layer in order[2:top:2]))
    print(f"{'all changed nets':50} "
          + " ".join(f"{totals.get(layer, 0) / units:8.3f}" for layer in order[1:top + 1:2]) + "   "
          + " ".join(f"{totals.get(layer, 0):4d}" for layer in order[2:top:2]))
    above = sorted(layer for layer in totals if order.index(layer) > top)
    if above:
        print(f"above {args.top_layer}: " + ", ".join(
            f"{layer} {totals[layer]} vias" if order.index(layer) % 2 == 0 else f"{layer} {totals[layer] / units:.3f} um"
            for layer in above))

    for failure in failures[:40]:
        print(f"  {failure}")
    if len(failures) > 40:
        print(f"  ... {len(failures) - 40} more")
    summary = (f"{held} held nets, {len(result['COMPONENTS'])} components and {len(result['SPECIALNETS'])} special "
               f"nets against {Path(args.input).name} and {Path(args.release).name}, {len(changed)} changed nets")
    if failures:
        print(f"HELD WIRES FAIL {summary}, {len(failures)} differences")
        return 1
    print(f"HELD WIRES PASS {summary} on {args.top_layer} or below")
    return 0


if __name__ == "__main__":
    sys.exit(main())
