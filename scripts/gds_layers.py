#!/usr/bin/env python3
"""Per-layer digests of an ASAP7 GDS flattened to its top cell, and the layers and DRC windows where two layouts differ."""

import argparse
import hashlib
import json
import math
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_digest  # noqa: E402

# ASAP7 layer numbers as the flow streams them. The platform's .lyt asks KLayout's DEF reader for the DEF's regions
# (the clock switch's) without giving them a number, and r19's GDS has them on 31/0.
LAYERS = {
    1: "NWELL", 2: "FIN", 3: "PSUB", 7: "GATE", 8: "DUMMY", 10: "GCUT", 11: "ACTIVE", 12: "NSELECT",
    13: "PSELECT", 16: "LIG", 17: "LISD", 18: "V0", 29: "V0LABEL", 31: "REGIONS", 88: "SDT", 97: "SLVT",
    98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT", 235: "DIEAREA",
    19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9", 96: "PAD",
    21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9",
}
PURPOSES = {0: "", 2: ".label", 3: ".net", 4: ".blockage", 251: ".pin"}
DIE_PURPOSES = {0: "", 5: ".drawing"}
METAL = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "PAD",
         "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"}

# The sign-off's DRC divides the die into equal windows, ceil(side / 10 um) along each side, and cuts each one out
# with every shape that comes within 0.6 um of it (the extent of r19's window files).
WINDOW_UM = 10.0
WINDOW_MARGIN_UM = 0.6

NOTE = ("The GDS header carries the dates of writing, so two files of the same layout can have different sha256 "
        "sums. Each layer's digest is the sha256 of its shapes flattened into the top cell and merged, as sorted "
        "polygons in database units, followed by its sorted labels, so cell names, hierarchy and dates do not count.")


class LayoutError(Exception):
    pass


def layer_name(layer, datatype):
    purposes = DIE_PURPOSES if layer == 235 else PURPOSES
    if layer not in LAYERS or datatype not in purposes:
        return None
    return LAYERS[layer] + purposes[datatype]


def layer_class(name):
    return "metal" if name.split(".")[0] in METAL else "base"


def read_layout(path, top_name):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise LayoutError(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise LayoutError(f"{path} has no cell {top_name}")

    unknown = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        used = any(not cell.shapes(index).is_empty() for cell in layout.each_cell())
        if used and layer_name(info.layer, info.datatype) is None:
            unknown.append(f"{info.layer}/{info.datatype}")
    if unknown:
        raise LayoutError(f"{path} has shapes on layers that ASAP7 does not have: {', '.join(unknown)}")
    return layout, top


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def flat_region(top, index):
    return db.Region(top.begin_shapes_rec(index))


def labels_of(top, index):
    found = []
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append(f"{text.string} {text.x} {text.y}")
        shapes.next()
    return sorted(found)


def digest_of(path, layout, top):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = flat_region(top, index)
        labels = labels_of(top, index)
        if region.is_empty() and not labels:
            continue
        merged = region.merged()
        polygons = sorted(str(polygon) for polygon in merged.each())
        digest = hashlib.sha256("\n".join(polygons + ["labels"] + labels).encode()).hexdigest()
        name = layer_name(info.layer, info.datatype)
        layers[name] = {"layer": info.layer, "datatype": info.datatype, "class": layer_class(name),
                        "shapes": region.count(), "polygons": merged.count(), "labels": len(labels),
                        "digest": digest}
    outline = top.dbbox()
    return {"file": str(path), "sha256": sha256_of(path), "note": NOTE, "top": top.name, "dbu_um": layout.dbu,
            "outline_um": [outline.left, outline.bottom, outline.right, outline.top],
            "layers": dict(sorted(layers.items(), key=lambda item: (item[1]["layer"], item[1]["datatype"])))}


def load(path, top_name):
    """(digest, layout, top) of a GDS; a digest or tape-out reference (JSON) has no layout."""
    path = Path(path)
    if path.suffix == ".json":
        try:
            data = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise LayoutError(f"cannot read {path}: {error}")
        data = data.get("gds", data)
        if "layers" not in data or "dbu_um" not in data:
            raise LayoutError(f"{path}: no GDS digest")
        return data, None, None
    layout, top = read_layout(path, top_name)
    return digest_of(path, layout, top), layout, top


def windows_of(outline, size):
    """Column and row count and the window boxes of the sign-off's DRC grid over an outline in um."""
    left, bottom, right, top = outline
    columns, rows = math.ceil((right - left) / size), math.ceil((top - bottom) / size)
    width, height = (right - left) / columns, (top - bottom) / rows
    boxes = {(i, j): db.DBox(left + i * width, bottom + j * height, left + (i + 1) * width, bottom + (j + 1) * height)
             for i in range(columns) for j in range(rows)}
    return columns, rows, boxes


def difference_boxes(first, second, index_first, index_second, gap):
    """Bounding boxes of the XOR of one layer in both layouts, with differences closer than gap joined."""
    xor = flat_region(first, index_first) ^ flat_region(second, index_second)
    labels = set(labels_of(first, index_first)) ^ set(labels_of(second, index_second))
    spots = db.Region()
    for polygon in xor.merged().each():
        spots.insert(polygon.bbox())
    for label in labels:
        _, x, y = label.rsplit(" ", 2)
        spots.insert(db.Box(int(x) - 1, int(y) - 1, int(x) + 1, int(y) + 1))
    joined = spots.sized(gap).merged()
    return sorted((polygon.bbox().enlarged(-gap, -gap) for polygon in joined.each()),
                  key=lambda box: (box.left, box.bottom)), xor.area()


def compare(args):
    first, first_layout, first_top = load(args.first, args.top)
    second, second_layout, second_top = load(args.second, args.top)
    if first["dbu_um"] != second["dbu_um"]:
        raise LayoutError(f"database units differ: {first['dbu_um']} and {second['dbu_um']} um")
    allowed = set(METAL) if args.allow == "metal" else set(filter(None, args.allow.split(",")))

    for label, path, digest, layout in (("first: ", args.first, first, first_layout),
                                        ("second:", args.second, second, second_layout)):
        origin = "" if layout else f", a digest of {Path(digest['file']).name}"
        print(f"{label} {path} (sha256 {digest['sha256'][:16]}{origin})")
    if first["sha256"] != second["sha256"]:
        print("note: the file checksums differ; the GDS header carries the dates of writing, so only the layers count")

    def number(name):
        entry = first["layers"].get(name) or second["layers"][name]
        return entry["layer"], entry["datatype"]

    names = sorted(first["layers"].keys() | second["layers"].keys(), key=number)
    changed = [name for name in names if (first["layers"].get(name) or {}).get("digest")
               != (second["layers"].get(name) or {}).get("digest")]
    same = [name for name in names if name not in changed]

    columns, rows, windows = windows_of(second["outline_um"], args.windows)
    margin = WINDOW_MARGIN_UM
    touched = set()
    for name in changed:
        one, two = first["layers"].get(name, {}), second["layers"].get(name, {})
        print(f"changed {name} ({(one or two)['layer']}/{(one or two)['datatype']}): "
              f"shapes {one.get('shapes', 0)} and {two.get('shapes', 0)}, "
              f"merged polygons {one.get('polygons', 0)} and {two.get('polygons', 0)}, "
              f"labels {one.get('labels', 0)} and {two.get('labels', 0)}")
        if first_layout is None or second_layout is None:
            continue
        info = db.LayerInfo((one or two)["layer"], (one or two)["datatype"])
        boxes, area = difference_boxes(first_top, second_top, first_layout.layer(info), second_layout.layer(info),
                                       int(round(args.gap / first["dbu_um"])))
        print(f"  {len(boxes)} place{'s' * (len(boxes) != 1)}, XOR area {area * first['dbu_um'] ** 2:.4f} um2")
        for number, box in enumerate(boxes):
            area_um = box.to_dtype(first["dbu_um"])
            near = sorted(key for key, window in windows.items() if area_um.touches(window.enlarged(margin, margin)))
            touched.update(near)
            if number < args.boxes:
                print(f"  at ({area_um.left:.3f}, {area_um.bottom:.3f}; {area_um.right:.3f}, {area_um.top:.3f}) um, "
                      f"windows {' '.join(f'({i},{j})' for i, j in near)}")
        if len(boxes) > args.boxes:
            print(f"  and {len(boxes) - args.boxes} more places")

    base_same = [name for name in same if layer_class(name) == "base"]
    metal_same = [name for name in same if layer_class(name) == "metal"]
    print(f"identical base layers ({len(base_same)}): {' '.join(base_same) or 'none'}")
    print(f"identical metal layers ({len(metal_same)}): {' '.join(metal_same) or 'none'}")
    if changed and (first_layout is None or second_layout is None):
        print("note: one side is a digest, so the places and DRC windows of the differences are not known")
    elif changed:
        print(f"DRC windows touched ({columns} x {rows} windows of {args.windows:g} um, column from the west and "
              f"row from the south, {margin} um margin): {len(touched)}")
        for i, j in sorted(touched):
            box = windows[i, j]
            print(f"  ({i},{j}) at ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}) um")

    refused = [name for name in changed if name not in allowed]
    if refused:
        print(f"GDS LAYERS FAIL: {len(changed)} of {len(names)} layers differ ({' '.join(changed)})")
        return 1
    if changed:
        print(f"GDS LAYERS PASS: {len(changed)} of {len(names)} layers differ, all allowed ({' '.join(changed)})")
    else:
        print(f"GDS LAYERS PASS: all {len(names)} layers identical")
    return 0


def reference(args):
    layout, top = read_layout(args.gds, args.top)
    files = {}
    for path in map(Path, args.files):
        if not path.is_file():
            raise LayoutError(f"no file {path}")
        files[path.name] = {"sha256": sha256_of(path), "bytes": path.stat().st_size}
    try:
        header, sections = def_digest.read_def(args.def_file)
    except def_digest.DefError as error:
        raise LayoutError(str(error))
    definition = def_digest.digest_of(header, sections)
    definition["sha256"] = sha256_of(args.def_file)
    gds = digest_of(args.gds, layout, top)
    gds["file"] = Path(args.gds).name
    definition["file"] = Path(args.def_file).name
    return {"generator": "make -f flow/eco_reference.mk tapeout-reference (scripts/gds_layers.py reference); "
                         "generated, do not edit",
            "source": args.source, "files": files, "gds": gds, "def": definition}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--top", default="oxeye_lsr", help="top cell")
    commands = parser.add_subparsers(dest="command", required=True)

    digest = commands.add_parser("digest", parents=[common], help="print the per-layer digest of a GDS as JSON")
    digest.add_argument("gds")

    check = commands.add_parser("compare", parents=[common],
                                help="layers, places and DRC windows where two layouts differ")
    check.add_argument("first", help="GDS, digest JSON or tape-out reference")
    check.add_argument("second", help="GDS, digest JSON or tape-out reference")
    check.add_argument("--windows", type=float, default=WINDOW_UM, help="side of the sign-off's DRC windows, um")
    check.add_argument("--allow", default="", help="layers that may differ, with commas, or 'metal' for M1 to M9 "
                                                   "and V1 to V9")
    check.add_argument("--boxes", type=int, default=20, help="places listed per layer")
    check.add_argument("--gap", type=float, default=1.0, help="differences closer than this join one place, um")

    record = commands.add_parser("reference", parents=[common],
                                 help="print the tape-out reference of a final GDS and DEF as JSON")
    record.add_argument("--gds", required=True)
    record.add_argument("--def", dest="def_file", required=True)
    record.add_argument("--files", nargs="+", required=True, help="files whose sha256 the reference keeps")
    record.add_argument("--source", required=True, help="where the files come from")
    args = parser.parse_args()

    try:
        if args.command == "digest":
            layout, top = read_layout(args.gds, args.top)
            json.dump(digest_of(args.gds, layout, top), sys.stdout, indent=1)
            print()
        elif args.command == "reference":
            json.dump(reference(args), sys.stdout, indent=1)
            print()
        else:
            sys.exit(compare(args))
    except LayoutError as error:
        print(f"GDS LAYERS FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
