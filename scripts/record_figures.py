#!/usr/bin/env python3
"""Recorded figures (runs/signoff.csv) from a sign-off run's report.json, for the figures the file already lists."""

import csv
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: record_figures.py REPORT_JSON RECORD_CSV")
    report, record = map(Path, sys.argv[1:])
    figures = json.loads(report.read_text())["figures"]
    rows = list(csv.reader(record.open()))
    if rows[0] != ["name", "figure", "value"]:
        sys.exit(f"{record}: unexpected header {rows[0]}")
    for row in rows[1:]:
        if row[1] not in figures:
            sys.exit(f"{report} has no figure {row[1]}")
        value = figures[row[1]]
        row[2] = f"{value:.6g}" if isinstance(value, float) else str(value)
    with record.open("w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)
    print(f"{record}: {len(rows) - 1} figures from {report}")


if __name__ == "__main__":
    main()
