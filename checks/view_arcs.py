#!/usr/bin/env python3
# ============================================================================
# view_arcs.py : timing arcs of two partition Liberty views
# ============================================================================

import argparse
import re
import sys
from bisect import bisect_right
from fnmatch import fnmatch

# Every table is read at this point, interpolated between its own index points
# as a timer reads it, so tables on other index points still compare.
POINT = {
    "input_net_transition": 20.0,
    "related_pin_transition": 20.0,
    "constrained_pin_transition": 20.0,
    "total_output_net_capacitance": 5.0,
}

GROUPS = [
    ("host inputs", "req_valid req_hdr cpl_ready bisnp_ready birsp_valid birsp_msg"),
    ("host outputs", "req_ready cpl_valid cpl_hdr bisnp_valid bisnp_msg birsp_ready"),
    ("xbar_ready", "xbar_ready"),
    ("xbar outputs", "xbar_valid xbar_hdr"),
    ("filter inputs", "sf_req_ready sf_gnt_* sf_snp_valid sf_snp_msg"),
    ("filter outputs", "sf_req_valid sf_req_msg sf_snp_ready sf_rsp_valid sf_rsp_msg"),
    ("ring", "ring_in_* ring_out_*"),
    ("scan", "scan_*"),
    ("resets", "rst_n ring_rst_n"),
]

# Clock-to-output takes the late arcs only. The flow writes the early times
# of an output into a second rising_edge group that carries an sdf_cond.
CHECKS = [
    ("setup", "setup_rising", ("rise_constraint", "fall_constraint")),
    ("hold", "hold_rising", ("rise_constraint", "fall_constraint")),
    ("clk-to-q", "rising_edge", ("cell_rise", "cell_fall")),
]

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Fail(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

def tokenize(text):
    tokens = []
    pos = 0
    while pos < len(text):
        match = TOKEN.match(text, pos)
        if not match:
            raise Fail(f"unreadable text at offset {pos}")
        pos = match.end()
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    return tokens


def parse(text):
    tokens = tokenize(text) + [None, None]
    stack = [Group("", [])]
    i = 0
    while tokens[i] is not None:
        name, mark = tokens[i], tokens[i + 1]
        if name == "}":
            if len(stack) == 1:
                raise Fail("unbalanced '}'")
            stack.pop()
            i += 2 if mark == ";" else 1
        elif mark == ":":
            end = i + 2
            while tokens[end] not in (";", "}", None):
                end += 1
            stack[-1].attrs[name] = " ".join(tokens[i + 2:end]).strip('"')
            i = end + 1 if tokens[end] == ";" else end
        elif mark == "(":
            end = i + 2
            while tokens[end] not in (")", None):
                end += 1
            if tokens[end] is None:
                raise Fail(f"unterminated '(' after {name}")
            args = [t.strip('"') for t in tokens[i + 2:end] if t != ","]
            if tokens[end + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i = end + 2
            else:
                stack[-1].attrs.setdefault(name, []).append(args)
                i = end + 2 if tokens[end + 1] == ";" else end + 1
        else:
            raise Fail(f"unexpected token {name!r}")
    if len(stack) != 1:
        raise Fail(f"file ends inside {len(stack) - 1} open groups")
    return stack[0]


def numbers(text):
    return [float(x) for x in text.replace('"', "").split(",") if x.strip()]


def locate(index, x):
    if not index[0] <= x <= index[-1]:
        return None
    if len(index) == 1:
        return 0, 0, 0.0
    k = max(0, min(bisect_right(index, x) - 1, len(index) - 2))
    return k, k + 1, (x - index[k]) / (index[k + 1] - index[k])


# Returns the table's value at POINT, or None when the point lies outside the
# table, and its index points. One-axis and scalar tables become a single row.
def lookup(table, templates):
    name = table.args[0] if table.args else "scalar"
    template = templates.get(name)
    if template is None and name != "scalar":
        raise Fail(f"unknown template {name}")
    axes = []
    for n in (1, 2):
        variable = template.attrs.get(f"variable_{n}") if template else None
        index = table.attrs.get(f"index_{n}") or (template.attrs.get(f"index_{n}") if template else None)
        if variable and index:
            axes.append((variable, numbers(index[0][0])))
    rows = [numbers(row) for row in table.attrs.get("values", [[]])[0]]
    if len(axes) < 2:
        rows = [sum(rows, [])]
    while len(axes) < 2:
        axes.insert(0, (None, [0.0]))
    if len(rows) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in rows):
        raise Fail(f"{table.kind} values do not fit the index points")

    for variable, _ in axes:
        if variable and variable not in POINT:
            raise Fail(f"{table.kind} has an index of {variable}")
    spots = [locate(index, POINT.get(variable, 0.0)) for variable, index in axes]
    if None in spots:
        return None, axes
    (r1, r2, u), (c1, c2, v) = spots
    value = ((1 - u) * (1 - v) * rows[r1][c1] + (1 - u) * v * rows[r1][c2]
             + u * (1 - v) * rows[r2][c1] + u * v * rows[r2][c2])
    return value, axes


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


# Arc key is (pin, related pin, timing type, early, table kind).
def read_view(path):
    try:
        with open(path) as handle:
            root = parse(handle.read())
    except OSError as error:
        raise Fail(f"{path} cannot be read: {error}")
    except Fail as error:
        raise Fail(f"{path} cannot be parsed: {error}")
    library = next((g for g in root.groups if g.kind == "library"), None)
    if library is None:
        raise Fail(f"{path} holds no library group")
    cells = [g for g in library.groups if g.kind == "cell" and g.args == ["atu_port"]]
    if len(cells) != 1:
        raise Fail(f"{path} holds {len(cells)} cells named atu_port")
    templates = {g.args[0]: g for g in library.groups if g.kind == "lu_table_template"}

    pins, arcs = set(), {}
    for pin in pins_of(cells[0]):
        name = pin.args[0]
        pins.add(name)
        for timing in (g for g in pin.groups if g.kind == "timing"):
            for table in timing.groups:
                if table.kind not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    continue
                key = (name, timing.attrs.get("related_pin", ""), timing.attrs.get("timing_type", ""),
                       "sdf_cond" in timing.attrs, table.kind)
                if key in arcs:
                    raise Fail(f"{path} repeats the arc {key}")
                try:
                    arcs[key] = lookup(table, templates)
                except (Fail, ValueError, IndexError, KeyError) as error:
                    raise Fail(f"{path} cannot be parsed: {name} {table.kind}: {error}")
    return pins, arcs


def group_of(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for title, patterns in GROUPS:
        if any(fnmatch(base, p) for p in patterns.split()):
            return title
    return None


def select(arcs, title, timing_type, kinds):
    return {key for key in arcs
            if key[2] == timing_type and not key[3] and key[4] in kinds and group_of(key[0]) == title}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(path_a, path_b):
    pins_a, arcs_a = read_view(path_a)
    pins_b, arcs_b = read_view(path_b)

    missing = sorted(pins_a ^ pins_b)
    if missing:
        pin = missing[0]
        raise Fail(f"pin group {pin} is missing from {path_b if pin in pins_a else path_a}")
    for title, _ in GROUPS:
        if not any(group_of(pin) == title for pin in pins_a):
            raise Fail(f"no pin group of the group {title!r} in either view")

    print(f"A  {path_a}")
    print(f"B  {path_b}")
    print(f"point  transition {POINT['related_pin_transition']:g} ps on clock and data, "
          f"output load {POINT['total_output_net_capacitance']:g} fF, bilinear")
    print()
    print(f"{'group':15s} {'check':9s} {'arcs':>5s} {'worst A':>9s} {'worst B':>9s} {'change':>8s}  "
          f"{'at':22s} {'onlyA':>5s} {'onlyB':>5s} {'idxdiff':>7s} {'outside':>7s}")

    total_moved = total_outside = 0
    for title, _ in GROUPS:
        group_count = 0
        for check, timing_type, kinds in CHECKS:
            keys_a = select(arcs_a, title, timing_type, kinds)
            keys_b = select(arcs_b, title, timing_type, kinds)
            if not keys_a and not keys_b:
                continue

            values_a, values_b, moved, outside = [], [], 0, 0
            change = (0.0, "-")
            for key in sorted(keys_a & keys_b):
                (value_a, axes_a), (value_b, axes_b) = arcs_a[key], arcs_b[key]
                moved += axes_a != axes_b
                if value_a is None or value_b is None:
                    outside += 1
                    continue
                values_a.append(value_a)
                values_b.append(value_b)
                if not values_a[1:] or abs(value_b - value_a) > abs(change[0]):
                    edge = key[4].replace("cell_", "").replace("_constraint", "")
                    change = (value_b - value_a, f"{key[0]} {edge}")

            count = len(values_a)
            worst_a = f"{max(values_a):9.2f}" if count else f"{'-':>9s}"
            worst_b = f"{max(values_b):9.2f}" if count else f"{'-':>9s}"
            print(f"{title:15s} {check:9s} {count:5d} {worst_a} {worst_b} {change[0]:+8.2f}  "
                  f"{change[1]:22s} {len(keys_a - keys_b):5d} {len(keys_b - keys_a):5d} "
                  f"{moved:7d} {outside:7d}")
            group_count += count
            total_moved += moved
            total_outside += outside
        if group_count == 0:
            raise Fail(f"no arc of the group {title!r} was compared")

    loose = sorted(p for p in pins_a if group_of(p) is None)
    print()
    print(f"pins in no group               {' '.join(loose) or '-'}")
    print(f"arcs in A only, any type       {len(arcs_a.keys() - arcs_b.keys())}")
    print(f"arcs in B only, any type       {len(arcs_b.keys() - arcs_a.keys())}")
    print(f"compared on other index points {total_moved}")
    print(f"not compared, point outside    {total_outside}")


def main():
    parser = argparse.ArgumentParser(description="Compare the timing arcs of two views of atu_port.")
    parser.add_argument("view_a")
    parser.add_argument("view_b")
    args = parser.parse_args()
    try:
        compare(args.view_a, args.view_b)
    except Fail as error:
        print(f"view_arcs: FAIL {error}")
        sys.exit(1)
    print("view_arcs: PASS")


if __name__ == "__main__":
    main()
