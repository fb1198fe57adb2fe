#!/usr/bin/env python3
# ============================================================================
# size_by_module.py : logic cells of a level by module
# ============================================================================

"""Reads the cell usage by module of a synthesis that kept every module and
prints, for the level and the modules below it, the logic cells that each
instance holds with its submodules. Logic cells leave out buffers and tie
cells, as the flat count does. Macros and hardened blocks count as none."""

import argparse
import collections
import functools
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--top", required=True)
parser.add_argument("--depth", type=int, default=3)
args = parser.parse_args()

# The summary of the flattened design follows the modules and is left out.
text = open(args.report).read().split("=== design hierarchy ===")[0]
sections = re.split(r"^=== (\S+) ===$", text, flags=re.M)
names = {name.lstrip("\\") for name in sections[1::2]}

modules = {}
for name, body in zip(sections[1::2], sections[2::2]):
    name = name.lstrip("\\")
    own = 0
    children = collections.Counter()
    for count, cell in re.findall(r"^\s+(\d+)\s+(?:[\d.]+|-)\s+(\S+)\s*$", body, flags=re.M):
        cell = cell.lstrip("\\")
        if "_ASAP7_75t_" in cell:
            if not cell.startswith(("BUF", "TIE")):
                own += int(count)
        elif cell in names:
            children[cell] += int(count)
    modules.setdefault(name, (own, children))

if args.top not in modules:
    sys.exit(f"size_by_module: FAIL no module {args.top} in {args.report}")


@functools.lru_cache(None)
def total(name):
    own, children = modules[name]
    return own + sum(count * total(child) for child, count in children.items())


def base(name):
    """Variants of one module (name$1, name$2) are counted together."""
    return re.sub(r"\$\d+$", "", name)


def rows(name, copies, depth):
    own, children = modules[name]
    grouped = collections.Counter()
    instances = collections.Counter()
    for child, count in children.items():
        grouped[base(child)] += count * total(child)
        instances[base(child)] += count
    yield depth, f"{name} (own logic)", copies, own * copies
    for child, cells in grouped.most_common():
        if depth + 1 < args.depth and child in modules and modules[child][1]:
            yield depth + 1, child, copies * instances[child], cells * copies
            yield from rows(child, copies * instances[child], depth + 2)
        else:
            yield depth + 1, child, copies * instances[child], cells * copies


grand = total(args.top)
print(f"Logic cells of {args.top} by module, from {args.report}")
print()
print(f"{'Module':44s} {'Copies':>6s} {'Cells':>8s} {'Share':>7s}")
for depth, name, copies, cells in rows(args.top, 1, 0):
    print(f"{'  ' * depth + name:44s} {copies:6d} {cells:8d} {100.0 * cells / grand:6.1f}%")
print(f"{'Total':44s} {'':6s} {grand:8d} {100.0:6.1f}%")
