#!/usr/bin/env python3
# ============================================================================
# clock_period.py : SDC clock periods against the sign-off configuration
# ============================================================================

import argparse
import re
import sys
import tomllib
from fnmatch import fnmatch
from pathlib import Path


def fail(check, text):
    print(f"{check}: FAIL {text}")
    sys.exit(1)


# A configuration and the files that it includes, in order. Included files
# count from the project's root, which is the configuration's parent's parent.
def read_config(path, check):
    path = Path(path)
    if not path.exists():
        fail(check, f"configuration {path} is missing")
    root = path.resolve().parent.parent
    tables = []
    pending = [path]
    while pending:
        current = pending.pop(0)
        try:
            table = tomllib.loads(current.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(check, f"{current} cannot be read: {error}")
        tables.append(table)
        include = table.get("include", [])
        for name in [include] if isinstance(include, str) else include:
            pending.append(root / name)
    return tables


# The first [[timing.clock]] entry that names the clock and the mode binds,
# as in the sign-off command.
def config_period(tables, clock, mode, check):
    for table in tables:
        for entry in table.get("timing", {}).get("clock", []):
            names = entry.get("name", "*")
            names = [names] if isinstance(names, str) else names
            modes = entry.get("modes")
            if modes is not None and mode not in modes:
                continue
            if any(fnmatch(clock, name) for name in names) and "period_ns" in entry:
                return float(entry["period_ns"])
    fail(check, f"the configuration gives no period for {clock} in {mode}")


def sdc_period(path, clock, check):
    path = Path(path)
    if not path.exists():
        fail(check, f"{path} is missing")
    pattern = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)")
    periods = []
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) == clock:
            periods.append(float(match.group(2)))
    if len(periods) != 1:
        fail(check, f"{path} creates {clock} {len(periods)} times, not once with -name and -period first")
    return periods[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--check", default="flat_timing")
    args = parser.parse_args()

    expected_ns = config_period(read_config(args.config, args.check), args.clock, args.mode, args.check)
    found_ps = sdc_period(args.sdc, args.clock, args.check)
    if abs(found_ps - 1000.0 * expected_ns) > 0.5:
        fail(args.check, f"{args.clock} is {found_ps:g} ps in {args.sdc}, but {1000.0 * expected_ns:g} ps "
                         f"in {args.mode} of {args.config}")
    print(f"{args.check}: {args.clock} {found_ps:g} ps in {args.sdc} as in {args.config}")


if __name__ == "__main__":
    main()
