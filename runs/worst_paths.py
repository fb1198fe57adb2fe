#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst setup and hold paths of a sign-off run
# ============================================================================

"""Prints the worst setup paths at SS and hold paths at FF of the functional
mode from a sign-off run's timing reports, each as its end points, slack and
data path, for the run records. Stops if a report is missing or holds no
path."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", type=pathlib.Path, help="the sign-off run's folder")
parser.add_argument("--count", type=int, default=3)
args = parser.parse_args()

ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def paths(report):
    """Yields start, end, group, slack and data-path rows of each path."""
    text = report.read_text()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"worst_paths: FAIL a path to {end} in {report} has no slack")
        arrival = block.split("data arrival time")[0]
        rows = []
        launched = False
        for line in arrival.splitlines():
            match = ROW.match(line)
            if not match:
                continue
            delay, time, edge, pin, cell = match.groups()
            if pin.endswith("/CLK") or pin.endswith("/CLKA") or pin.endswith("/CLKB"):
                launched = True
                rows = []
            rows.append((float(delay), float(time), edge, pin, cell))
        if not launched:
            rows = [row for row in rows if not row[4].startswith(("BUFx16f", "BUFx12f"))]
        yield start, end, group, float(slack.group(1)), rows


def section(report, kind):
    if not report.is_file():
        sys.exit(f"worst_paths: FAIL {report} is missing")
    found = sorted(paths(report), key=lambda path: path[3])
    if not found:
        sys.exit(f"worst_paths: FAIL {report} holds no path")
    print(f"{kind}, from {report.relative_to(args.run.parent)}")
    print()
    for start, end, group, slack, rows in found[:args.count]:
        print(f"  {slack * 1000:+.1f} ps  {group}: {start} -> {end}")
        for delay, time, edge, pin, cell in rows:
            print(f"      {delay * 1000:7.1f} {time * 1000:8.1f} {edge} {pin} ({cell})")
        print()


section(args.run / "timing" / "func" / "SS" / "setup.rpt", "Setup at SS")
section(args.run / "timing" / "func" / "FF" / "hold.rpt", "Hold at FF")
