#!/usr/bin/env python3
"""Reuse of release 1.3's stages from an earlier build folder, judged by the content of their inputs.

A checkout is laid anew, so every file in it is newer than any stage built before, and make would rebuild the
whole flow. 'record' writes the digest of every input of the flow's stages beside the build. 'settle' compares
the checkout with that record: where every input has the recorded content, it dates the inputs back to the
record's time, so that make takes the built stages as they are; where any input differs, it changes nothing and
make rebuilds from the first stage that reads it. The final database is then held to the tape-out reference
(make check-tapeout-reference) before an ECO may start from it.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time
from pathlib import Path

# Inputs of the stages from synthesis to the final database: the sources, the constraints, the flow's settings
# and hooks, and the scripts that the hooks or stage rules call. The ECO's own files are not among them, except
# its routing of changed nets, which the hold fix stage runs too.
STAGE_INPUTS = ["design.json", "rtl/*", "constraints/*", "flow/config.mk", "flow/switch_trim.mk", "flow/*.tcl",
                "scripts/corner_libraries.tcl", "scripts/switch_sim.tcl", "scripts/cells_per_module.py",
                "scripts/check_held_wires.py"]
NOT_INPUTS = ["flow/eco_map.tcl", "flow/eco_timing.tcl", "flow/eco_views.tcl"]


def inputs(root):
    listed = subprocess.run(["git", "-C", str(root), "ls-files", "--", *STAGE_INPUTS], check=True,
                            capture_output=True, text=True).stdout.split()
    excluded = set(subprocess.run(["git", "-C", str(root), "ls-files", "--", *NOT_INPUTS], check=True,
                                  capture_output=True, text=True).stdout.split())
    names = sorted(name for name in listed if name not in excluded)
    if not names:
        sys.exit(f"base_reuse: no stage inputs found in {root}")
    return names


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def record(args):
    root = Path(args.root)
    commit = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], check=True, capture_output=True,
                            text=True).stdout.strip()
    files = {name: digest(root / name) for name in inputs(root)}
    oldest = min(path.stat().st_mtime for path in Path(args.results).glob("*") if path.is_file())
    data = {"commit": commit, "written": time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime()),
            "inputs_time": oldest - 60, "files": files}
    Path(args.record).write_text(json.dumps(data, indent=1, sort_keys=True) + "\n")
    print(f"base reuse: {len(files)} stage inputs of commit {commit[:7]} recorded in {args.record}")


def settle(args):
    root = Path(args.root)
    path = Path(args.record)
    if not path.exists():
        print(f"BASE REUSE NONE: no record {path}, so the flow's stages run from the start")
        return 0
    data = json.loads(path.read_text())
    now = inputs(root)
    recorded = data["files"]
    differ = [name for name in now if name not in recorded or digest(root / name) != recorded[name]]
    gone = [name for name in recorded if name not in now]
    if differ or gone:
        for name in differ:
            print(f"differs {name}")
        for name in gone:
            print(f"removed {name}")
        print(f"BASE REUSE NONE: {len(differ) + len(gone)} stage inputs differ from the record of commit "
              f"{data['commit'][:7]}, so make rebuilds the stages that read them")
        return 0
    stamp = data["inputs_time"]
    for name in now:
        os.utime(root / name, (stamp, stamp))
    print(f"BASE REUSE: all {len(now)} stage inputs equal the record of commit {data['commit'][:7]}; they are "
          f"dated {time.strftime('%Y-%m-%d %H:%M', time.gmtime(stamp))} UTC, before the built stages")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("record", help="write the digests of the stage inputs beside a build")
    one.add_argument("--root", default=".")
    one.add_argument("--results", required=True, help="the results folder of the build")
    one.add_argument("--record", required=True)
    two = sub.add_parser("settle", help="date the inputs back where their content equals the record")
    two.add_argument("--root", default=".")
    two.add_argument("--record", required=True)
    args = parser.parse_args()
    if args.command == "record":
        record(args)
        return 0
    return settle(args)


if __name__ == "__main__":
    sys.exit(main())
