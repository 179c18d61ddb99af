#!/usr/bin/env python3
"""Power of the final database in FULL, HALF and SHIFT at TT, SS and FF, split by group."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MODES = ("full", "half", "shift")
CORNERS = ("TT", "SS", "FF")
SCAN_PERIOD_NS = 10.0
GROUPS = ("macro", "clock", "register", "logic")


def fail(message):
    print(f"MODE POWER FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, what, env=None):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, env=env,
                                    cwd=ROOT)
    except FileNotFoundError:
        fail(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{what}: time-out after {timeout} s (log {log})")
    print(f"{what}: {time.monotonic() - start:.0f} s")
    return result.returncode


def macro_allowance():
    """The specification's power of each macro in mW, from the limits file."""
    limits = tomllib.loads((ROOT / "signoff/oxeye_lsr.limits.toml").read_text())
    allowance = limits.get("power", {}).get("macro_mw", {})
    if not allowance:
        fail("signoff/oxeye_lsr.limits.toml gives no power.macro_mw")
    return allowance


def shift_activity(args, out):
    """Scan shift simulation of the database's netlist with a VCD of the dut's nets once every chain is full."""
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    tb_dir = args.tb_dir.resolve()
    bench = tb_dir / "scan_shift_tb.sv"
    macros = sorted((tb_dir / "macros").glob("*.sv"))
    for path in (args.odb, args.chains, bench, kit):
        if not path.exists():
            fail(f"missing {path}")
    if not macros:
        fail(f"no SRAM models in {tb_dir / 'macros'}")
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    lengths = scan_shift.read_report(args.chains, 16)
    longest = max(lengths.values())
    out.mkdir(parents=True, exist_ok=True)

    netlist = out / "netlist.v"
    netlist.unlink(missing_ok=True)
    export = out / "export.tcl"
    export.write_text(scan_shift.EXPORT_TCL.format(odb=args.odb.resolve(), netlist=netlist))
    if run(["openroad", "-exit", "-no_init", "-threads", "1", str(export)], out / "export.log", 900,
           "netlist") != 0 or not netlist.exists():
        fail(f"netlist export failed (log {out / 'export.log'})")

    models = out / "cells_vt.v"
    _, renamed = scan_shift.write_models(netlist, kit, models)
    if renamed:
        text = netlist.read_text()
        for cell, name in renamed.items():
            text = re.sub(rf"^(\s*){cell}(\s)", rf"\g<1>{name}\2", text, flags=re.M)
        netlist.write_text(text)

    # The dump starts halfway between the cycle that fills the longest chain and the end, while scan_clk is low
    # and nothing moves, so that each flop holds random data and no unknown value is left.
    cycles = 2 * longest + 64
    first = longest + (cycles - longest) // 2
    start_ns = SCAN_PERIOD_NS * (1 + first) - SCAN_PERIOD_NS / 4
    vcd = out / "shift.vcd"
    vcd.unlink(missing_ok=True)
    dump = out / "power_dump.v"
    dump.write_text(
        "`timescale 1ns / 1ps\n"
        "module power_dump;\n"
        "  initial begin\n"
        f"    #({start_ns});\n"
        f'    $dumpfile("{vcd}");\n'
        "    $dumpvars(1, scan_shift_tb.dut);\n"
        "  end\n"
        "endmodule\n")
    expected = out / "chains.txt"
    expected.write_text("".join(f"{chain} {length} {length % 2}\n" for chain, length in sorted(lengths.items())))

    simulation = out / "scan_shift.vvp"
    simulation.unlink(missing_ok=True)
    sources = [str(bench), str(dump), str(netlist), str(models), *map(str, sorted(kit.glob("asap7sc7p5t_*.v"))),
               *map(str, macros)]
    if run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-s", "power_dump", "-o", str(simulation), *sources],
           out / "build.log", 1200, "compile") != 0 or not simulation.exists():
        fail(f"compile failed (log {out / 'build.log'})")
    code = run(["vvp", "-n", str(simulation), f"+chains={expected}", f"+cycles={cycles}"], out / "run.log",
               args.timeout, "simulation")
    verdicts = [line for line in (out / "run.log").read_text().splitlines() if line.startswith("SCAN SHIFT")]
    if code != 0 or len(verdicts) != 1 or not verdicts[0].startswith("SCAN SHIFT PASS"):
        fail(f"the scan shift simulation did not pass (exit {code}, log {out / 'run.log'})")
    if not vcd.exists() or vcd.stat().st_size == 0:
        fail(f"no VCD written to {vcd}")
    print(f"{verdicts[0]}; VCD from cycle {first} to {cycles} ({vcd.stat().st_size / 1e6:.0f} MB)")
    return vcd


def vcd_activity(vcd, target):
    """Toggle rate and share of time high of every bit in a VCD, one line a net: NAME TOGGLES_PER_S DUTY."""
    names = {}
    scale = None
    with open(vcd) as stream:
        header = []
        for line in stream:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        text = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not match:
            fail(f"no timescale in {vcd}")
        scale = int(match[1]) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match[2]]
        for var in re.finditer(r"\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end", text):
            width, code, name = int(var[1]), var[2], var[3].lstrip("\\")
            if width == 1:
                bits = [name]
            else:
                if var[4] is None or var[5] is None:
                    fail(f"vector {name} in {vcd} has no range")
                msb, lsb = int(var[4]), int(var[5])
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                if len(bits) != width:
                    fail(f"vector {name} in {vcd} is {width} bits wide with range [{msb}:{lsb}]")
            names.setdefault(code, []).append(bits)
        if not names:
            fail(f"no variables in {vcd}")
        width_of = {code: len(lists[0]) for code, lists in names.items()}
        value = {code: ["x"] * width for code, width in width_of.items()}
        since = {code: [0] * width for code, width in width_of.items()}
        toggles = {code: [0] * width for code, width in width_of.items()}
        high = {code: [0] * width for code, width in width_of.items()}
        start = None
        now = 0

        def change(code, bits):
            old = value[code]
            bits = bits.rjust(len(old), "0" if bits[0] in "01" else bits[0])[-len(old):]
            for index, (before, after) in enumerate(zip(old, bits)):
                if before == after:
                    continue
                if before == "1":
                    high[code][index] += now - since[code][index]
                if before in "01" and after in "01":
                    toggles[code][index] += 1
                since[code][index] = now
            value[code] = list(bits)

        for number, line in enumerate(stream, len(header) + 1):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            first = line[0]
            if first == "#":
                now = int(line[1:])
                if start is None:
                    start = now
            elif first in "01xXzZ":
                code = line[1:]
                if code not in value:
                    fail(f"line {number} of {vcd} changes an undeclared variable {code}")
                change(code, first.lower())
            elif first in "bB":
                bits, _, code = line[1:].partition(" ")
                if code not in value:
                    fail(f"line {number} of {vcd} changes an undeclared variable {code}")
                change(code, bits.lower())
            else:
                fail(f"unparsed line {number} of {vcd}: {line}")
    if start is None or now <= start:
        fail(f"{vcd} spans no time")
    span = (now - start) * scale
    with open(target, "w") as output:
        for code, lists in names.items():
            for index in range(width_of[code]):
                duty = high[code][index]
                if value[code][index] == "1":
                    duty += now - since[code][index]
                density = toggles[code][index] / span
                for bits in lists:
                    output.write(f"{bits[index]} {density:.6g} {duty * scale / span:.6g}\n")
    print(f"VCD activity: {sum(len(lists) * width_of[code] for code, lists in names.items())} bits over "
          f"{span * 1e9:.1f} ns")


def read_result(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 2:
            fail(f"unparsed line {number} of {path}: {line}")
        key = fields[0]
        if key in ("mode", "corner"):
            figures[key] = fields[1]
        elif key == "macro_count" and len(fields) == 3:
            figures.setdefault("macros", {})[fields[1]] = int(fields[2])
        elif key.endswith(("_mw", "_pct", "_ns")):
            figures[key] = float(fields[1])
        else:
            fail(f"unparsed line {number} of {path}: {line}")
    for key in ("mode", "corner", "period_ns", "annotated_pct", "leakage_mw", "macros",
                *(f"{group}_mw" for group in GROUPS)):
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def measure(args, out, mode, corner, activity):
    result = out / f"{mode}_{corner}.txt"
    result.unlink(missing_ok=True)
    env = dict(os.environ, MODE_POWER_ODB=str(args.odb.resolve()), MODE_POWER_MODE=mode, MODE_POWER_CORNER=corner,
               MODE_POWER_SPEF=str((args.spef_dir / f"{corner}.spef").resolve()),
               MODE_POWER_ACTIVITY=str(Path(activity).resolve()), MODE_POWER_RESULT=str(result), PROJECT_ROOT=str(ROOT))
    log = out / f"{mode}_{corner}.log"
    code = run(["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts/mode_power.tcl")], log,
               args.timeout, f"{mode} {corner}", env)
    failures = [line for line in log.read_text().splitlines() if line.startswith("MODE POWER FAIL")]
    if code != 0 or failures or not result.exists():
        return None, failures[0] if failures else f"{mode} {corner}: session failed (exit {code}, log {log})"
    return read_result(result), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--spef-dir", required=True, type=Path, help="folder of TT.spef, SS.spef and FF.spef")
    parser.add_argument("--activity", type=Path, help="per-pin activity of the FULL workload (Tcl)")
    parser.add_argument("--chains", type=Path, help="chain report of scan_stitch.tcl")
    parser.add_argument("--shift-vcd", type=Path, help="VCD of an earlier scan shift run, instead of a new one")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--out", default=ROOT / "build/mode_power", type=Path)
    parser.add_argument("--jobs", default=3, type=int)
    parser.add_argument("--timeout", default=3600, type=int, help="seconds for each simulation or session")
    parser.add_argument("--tb-dir", default=ROOT / "tb", type=Path, help="folder of the scan shift bench and the SRAM models")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.odb] + [args.spef_dir / f"{corner}.spef" for corner in args.corners]:
        if not path.exists():
            fail(f"missing {path}")
    allowance = macro_allowance()
    activity = {}
    if {"full", "half"} & set(args.modes):
        if args.activity is None or not args.activity.exists():
            fail(f"no workload activity {args.activity}")
        activity["full"] = activity["half"] = args.activity
    if "shift" in args.modes:
        if args.shift_vcd is not None:
            if not args.shift_vcd.exists():
                fail(f"missing {args.shift_vcd}")
            vcd = args.shift_vcd
        else:
            if args.chains is None:
                fail("--chains is needed for the scan shift simulation")
            vcd = shift_activity(args, out / "shift")
        activity["shift"] = out / "shift_activity.txt"
        vcd_activity(vcd, activity["shift"])

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda pair: measure(args, out, *pair, activity[pair[0]]), runs))
    errors = [error for _, error in outcomes if error]
    if errors:
        print("\n".join(errors))
        fail(f"{len(errors)} of {len(runs)} sessions failed")

    # The specification's macro power is added to the macros' Liberty power, as the sign-off adds it.
    rows = []
    for figures in (figures for figures, _ in outcomes):
        missing = sorted(set(figures["macros"]) - set(allowance))
        if missing:
            fail(f"the specification gives no power for {', '.join(missing)}")
        extra = sum(allowance[cell] * count for cell, count in figures["macros"].items())
        total = extra + figures["leakage_mw"] + sum(figures[f"{group}_mw"] for group in GROUPS)
        rows.append((figures, extra, total))
    header = (f"{'mode':6} {'corner':6} {'period':>9} {'macros':>8} {'+spec':>6} {'tree':>7} {'registers':>9} "
              f"{'logic':>7} {'leakage':>7} {'total':>8}")
    lines = [header]
    for figures, extra, total in rows:
        lines.append(f"{figures['mode']:6} {figures['corner']:6} {figures['period_ns']:7.3f}ns "
                     f"{figures['macro_mw']:8.2f} {extra:6.1f} {figures['clock_mw']:7.2f} {figures['register_mw']:9.2f} "
                     f"{figures['logic_mw']:7.2f} {figures['leakage_mw']:7.2f} {total:8.2f}")
    for mode in args.modes:
        totals = [(total, figures["corner"]) for figures, _, total in rows if figures["mode"] == mode]
        top, corner = max(totals)
        lines.append(f"{mode}: most power at {corner}, {top:.2f} mW")
    text = "\n".join(lines)
    (out / "mode_power.txt").write_text(text + "\n")
    print(text)
    print(f"MODE POWER PASS {len(runs)} sessions; macros and totals are estimates (typical SRAM views)")


if __name__ == "__main__":
    main()
