#!/usr/bin/env python3
# ============================================================================
# floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ORIENT_OF = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
             "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# The settings are Tcl, so tclsh sources them with the technology set-up and
# prints the values that the check needs as JSON.
SETTINGS_TCL = r"""
source [lindex $argv 0]
source [lindex $argv 1]
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
proc array_of {items} {
  set out {}
  foreach item $items { lappend out [quote $item] }
  return "\[[join $out ,]\]"
}
set fields {}
foreach name {utilization core_margin macro_halo block_snap partition_north_space
              channel_max route_max_layer grid_pin_layer sram_master
              partition_master filter_master lane_pattern sync_pattern slvt_max_share} {
  if {[info exists $name]} { lappend fields "[quote $name]: [quote [set $name]]" }
}
foreach name {util_placed util_routed block_lefs scan_entry_pins} {
  if {[info exists $name]} { lappend fields "[quote $name]: [array_of [set $name]]" }
}
lappend fields "[quote lefs]: [array_of [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs]]"
set chains {}
dict for {clock list} $scan_clocks { lappend chains "[quote $clock]: [array_of $list]" }
lappend fields "[quote scan_clocks]: \{[join $chains ,]\}"
set rules {}
foreach rule $pin_rules {
  lassign $rule edge layers span patterns
  lappend rules "\{\"edge\": [quote $edge], \"layers\": [array_of $layers], \"span\": [array_of $span], \"patterns\": [array_of $patterns]\}"
}
lappend fields "[quote pin_rules]: \[[join $rules ,]\]"
puts "\{[join $fields ,]\}"
"""


def read_settings(tech, settings):
    result = subprocess.run(["tclsh", "/dev/stdin", tech, settings], input=SETTINGS_TCL,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError("settings could not be read: " + result.stderr.strip())
    return json.loads(result.stdout)


# ---------------------------------------------------------------------------
# LEF and DEF
# ---------------------------------------------------------------------------

def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


def unescape(name):
    return name.replace("\\", "")


def pin_transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())
    design["name"] = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        component = {"master": master, "placed": place is not None}
        if place:
            component["xy"] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
            component["orient"] = place.group(4)
        design["components"][unescape(name)] = component

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        pin = {"net": unescape(net), "layer": None, "xy": None, "use": "SIGNAL"}
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        if use:
            pin["use"] = use.group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if layer and place:
            pin["layer"] = layer.group(1)
            x, y = int(place.group(2)), int(place.group(3))
            corners = [pin_transform(int(a), int(b), place.group(4))
                       for a, b in ((layer.group(2), layer.group(3)), (layer.group(4), layer.group(5)))]
            pin["box"] = tuple(v / scale for v in (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                                   x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
            pin["xy"] = (x / scale, y / scale)
        design["pins"][unescape(name)] = pin

    for entry in re.split(r";\s*$", section("NETS"), flags=re.M):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", rest))
        design["nets"][unescape(name)] = {"connections": connections, "layers": layers}

    for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["xy"]
    return (x, y, x + width, y + height)


def near(a, b, tolerance=0.0015):
    return abs(a - b) <= tolerance


def on_grid(value, step):
    return near(value / step, round(value / step), 1e-4)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def check_utilization(report, design, masters, settings, stage):
    margin = float(settings["core_margin"])
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")) or masters[master]["class"] == "CORE SPACER":
            continue
        width, height = masters[master]["size"]
        area += width * height
    utilization = 100.0 * area / core_area
    window = [float(v) for v in settings["util_routed" if stage == "routed" else "util_placed"]]
    report.item("utilization", window[0] <= utilization <= window[1],
                "%.1f%% of a %.1f um2 core (%s window %g to %g%%, final target %g%%)"
                % (utilization, core_area, stage, window[0], window[1], 100 * float(settings["utilization"])))
    return core


def check_threshold_voltage(report, design, masters, settings):
    limit = float(settings["slvt_max_share"])
    counts = {"R": 0, "L": 0, "SL": 0}
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")) or masters[master]["class"] == "CORE SPACER":
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    report.item("threshold voltage", total > 0 and share <= limit,
                "SLVT %.1f%% of %d cell instances (LVT %.1f%%, RVT %.1f%%), at most %g%%"
                % (100 * share, total, 100.0 * counts["L"] / max(total, 1), 100.0 * counts["R"] / max(total, 1),
                   100 * limit))


def check_keepouts(report, design, masters, settings):
    halo = float(settings["macro_halo"])
    macros = [box_of(c, masters) for c in design["components"].values()
              if c["placed"] and masters[c["master"]]["class"].startswith("BLOCK")]
    bad = []
    for name, component in design["components"].items():
        if not component["placed"] or masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = box_of(component, masters)
        for mx0, my0, mx1, my1 in macros:
            if x0 < mx1 + halo - 1e-3 and x1 > mx0 - halo + 1e-3 and y0 < my1 + halo - 1e-3 and y1 > my0 - halo + 1e-3:
                bad.append(name)
                break
    report.item("keep-outs", not bad, "%d cells within %.2f um of %d macros%s"
                % (len(bad), halo, len(macros), (", such as " + bad[0]) if bad else ""))


def edge_of(box, die):
    x = (box[0] + box[2]) / 2.0
    y = (box[1] + box[3]) / 2.0
    if near(box[3], die[3]):
        return "north", x - die[0]
    if near(box[1], die[1]):
        return "south", x - die[0]
    if near(box[0], die[0]):
        return "west", y - die[1]
    if near(box[2], die[2]):
        return "east", y - die[1]
    return None, 0.0


def check_pins(report, design, masters, settings, partitions):
    die = design["die"]
    per_rule = defaultdict(int)
    bad = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((r for r in settings["pin_rules"]
                     if any(fnmatch.fnmatchcase(name, p) for p in r["patterns"])), None)
        if rule is None:
            bad.append("%s matches no rule" % name)
            continue
        if pin["xy"] is None:
            bad.append("%s is not placed" % name)
            continue
        edge, along = edge_of(pin["box"], die)
        length = (die[2] - die[0]) if rule["edge"] in ("north", "south") else (die[3] - die[1])
        span = rule["span"]
        if not span:
            begin, end = 0.0, length
        elif span[0] == "partition":
            begin, end = partitions[int(span[1])][0], partitions[int(span[1])][2]
        else:
            begin, end = float(span[0]) * length, float(span[1]) * length
        if edge != rule["edge"] or not (begin - 1e-3 <= along <= end + 1e-3) or pin["layer"] not in rule["layers"]:
            bad.append("%s on %s at %.2f on %s, wants %s %.2f to %.2f on %s"
                       % (name, edge, along, pin["layer"], rule["edge"], begin, end, "/".join(rule["layers"])))
            continue
        per_rule[rule["edge"]] += 1
    counts = ", ".join("%s %d" % (edge, per_rule[edge]) for edge in ("north", "south", "west", "east"))
    if len(bad) > 1:
        bad[0] += " (%d more)" % (len(bad) - 1)
    report.item("pin sides", not bad, counts + ((", " + bad[0]) if bad else ""))


def check_macros(report, design, masters, settings, core):
    bad = []
    notes = []
    snap = float(settings["block_snap"])
    blocks = {n: c for n, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    for name, component in blocks.items():
        if not component["placed"]:
            bad.append("%s is not placed" % name)
            continue
        x0, y0, x1, y1 = box_of(component, masters)
        if not on_grid(y0, snap):
            bad.append("%s at y %.3f is off the %.3f um track grid" % (name, y0, snap))
    if "sram_master" in settings:
        srams = {n: c for n, c in blocks.items() if c["master"] == settings["sram_master"]}
        middle = (core[0] + core[2]) / 2.0
        for name, component in sorted(srams.items()):
            x0, y0, x1, y1 = box_of(component, masters)
            orient = ORIENT_OF[component["orient"]]
            if x1 <= middle and not (orient == "MY" and near(x0, core[0])):
                bad.append("%s must be MY and flush with the west core edge (%s at x %.3f)" % (name, orient, x0))
            if x0 >= middle and not (orient == "R0" and near(x1, core[2])):
                bad.append("%s must be R0 and flush with the east core edge (%s at x %.3f)" % (name, orient, x1))
            if x0 < middle < x1:
                bad.append("%s straddles the middle of the core" % name)
        notes.append("%d SRAMs" % len(srams))
    if "partition_master" in settings:
        parts = sorted((box_of(c, masters), n, ORIENT_OF[c["orient"]]) for n, c in blocks.items()
                       if c["master"] == settings["partition_master"])
        for box, name, orient in parts:
            gap = design["die"][3] - box[3]
            if orient != "R0" or not (float(settings["partition_north_space"]) - 1e-3 <= gap <= float(settings["partition_north_space"]) + snap + 1e-3):
                bad.append("%s must be R0 with its north edge %s um under the die's (%s, %.3f um)"
                           % (name, settings["partition_north_space"], orient, gap))
        lanes = defaultdict(list)
        for name, component in blocks.items():
            if component["master"] != settings["filter_master"]:
                continue
            match = re.search(settings["lane_pattern"], name)
            if not match:
                bad.append("%s matches no lane" % name)
                continue
            lanes[match.group(1)].append((box_of(component, masters), ORIENT_OF[component["orient"]], name))
        for lane, rams in sorted(lanes.items()):
            rams.sort()
            if len(rams) != 4:
                bad.append("lane %s has %d SRAMs" % (lane, len(rams)))
                continue
            west, east = rams[:2], rams[2:]
            if any(r[1] != "MY" for r in west) or any(r[1] != "R0" for r in east) \
                    or max(r[0][2] for r in west) >= min(r[0][0] for r in east):
                bad.append("lane %s SRAMs do not face the lane's logic (%s)"
                           % (lane, " ".join("%s@%.1f" % (r[1], r[0][0]) for r in rams)))
        notes.append("%d partitions, %d filter lanes" % (len(parts), len(lanes)))
    report.item("macro orientation", not bad, ", ".join(notes) + ((", " + bad[0]) if bad else ""))


def check_channels(report, design, masters, settings):
    parts = sorted(box_of(c, masters) for c in design["components"].values()
                   if c["master"] == settings["partition_master"])
    gaps = [b[0] - a[2] for a, b in zip(parts, parts[1:])]
    limit = float(settings["channel_max"])
    report.item("channel widths", bool(gaps) and all(0 < g <= limit for g in gaps),
                "%s um between partitions, at most %g" % (" ".join("%.3f" % g for g in gaps), limit))
    return [(b[0], b[1], b[2], b[3]) for b in parts]


def check_layers(report, design, settings, stage, supply_layer):
    top = LAYERS.index(settings["route_max_layer"])
    high = sorted({name for name, net in design["nets"].items()
                   if any(LAYERS.index(layer) > top for layer in net["layers"])})
    pins = sorted(name for name, pin in design["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND") and pin["layer"]
                  and LAYERS.index(pin["layer"]) > top)
    supply = sorted(layer for layer in design["special_layers"] if LAYERS.index(layer) > LAYERS.index(supply_layer))
    detail = "signal wires and pins up to %s, supply up to %s" % (settings["route_max_layer"], supply_layer)
    if stage != "routed":
        detail += " (not routed yet: pins and supply only)"
    problems = ["net %s" % high[0]] if high else []
    problems += ["pin %s" % pins[0]] if pins else []
    problems += ["supply on %s" % supply[0]] if supply else []
    report.item("routing layers", not problems, detail + ((", above it: " + ", ".join(problems)) if problems else ""))


def check_scan(report, design, masters, settings):
    components = design["components"]
    sync = re.compile(settings["sync_pattern"].replace("\\M", "\\b"))
    net_of = {}
    loads = defaultdict(list)
    drivers = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = name
            if inst == "PIN":
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INOUT")
            if direction == "OUTPUT":
                drivers[name] = (inst, pin)
            else:
                loads[name].append((inst, pin))
    port_on = {pin["net"]: name for name, pin in design["pins"].items()}

    def master_of(inst):
        return components[inst]["master"]

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in port_on:
                return port_on[net]
            driver = drivers.get(net)
            if driver is None:
                return None
            cell = driver[0]
            pins = masters[master_of(cell)]["pins"]
            net = net_of.get((cell, "CLK" if "CLK" in pins else "A"))
        return None

    # Repair may leave buffers and inverter pairs in a scan link, clock
    # inverters among them, so links are followed through all of these and
    # must keep their polarity.
    def next_flops(net):
        found, queue, seen = [], [(net, 0)], {}
        while queue:
            current, parity = queue.pop()
            if current is None or current in seen:
                continue
            seen[current] = parity
            for inst, pin in loads.get(current, []):
                master = master_of(inst)
                if master.startswith("SDF") and pin == "SI":
                    found.append((inst, parity))
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    queue.append((net_of.get((inst, "Y")), parity))
                elif master.startswith(("INV", "CKINV")) and pin == "A":
                    queue.append((net_of.get((inst, "Y")), 1 - parity))
        return found, seen

    # Synchronizer stages are the only flops with an asynchronous clear.
    flops = {n for n, c in components.items() if master_of(n).startswith(("SDF", "DFF"))}
    synchronizers = {n for n in flops if {"RESETN", "SETN"} & set(masters[master_of(n)]["pins"])}
    strays = sorted(n for n in synchronizers if not sync.search(n))
    plain = sorted(n for n in flops - synchronizers if master_of(n).startswith("DFF"))
    scan = sorted(n for n in flops if master_of(n).startswith("SDF"))
    if not any((n, "SI") in net_of for n in scan):
        report.item("scan chains", not plain, "%d scan flops, not stitched yet%s"
                    % (len(scan), (", %d plain flops outside synchronizers such as %s" % (len(plain), plain[0])) if plain else ""))
        return
    problems = ["%d plain flops outside synchronizers, such as %s" % (len(plain), plain[0])] if plain else []
    problems += ["%d flops with an asynchronous clear outside synchronizers, such as %s" % (len(strays), strays[0])] if strays else []
    on_chain = defaultdict(int)
    summary = []
    for clock, chains in settings["scan_clocks"].items():
        for chain in chains:
            if settings["scan_entry_pins"]:
                inst, pin = settings["scan_entry_pins"]
                net = net_of.get((inst, "%s[%s]" % (pin, chain)))
            else:
                net = design["pins"].get("scan_in[%s]" % chain, {}).get("net")
            length = 0
            clocks = set()
            while True:
                found, seen = next_flops(net) if net else ([], set())
                if len(found) > 1:
                    problems.append("chain %s branches at %s" % (chain, net))
                    break
                if not found:
                    end = design["pins"].get("scan_out[%s]" % chain, {}).get("net")
                    if seen.get(end, 1) != 0:
                        problems.append("chain %s does not reach scan_out[%s]" % (chain, chain))
                    break
                flop, parity = found[0]
                if parity:
                    problems.append("chain %s inverts between flops at %s" % (chain, flop))
                on_chain[flop] += 1
                if on_chain[flop] > 1:
                    problems.append("chain %s loops at %s" % (chain, flop))
                    break
                clocks.add(clock_of(flop))
                length += 1
                net = net_of.get((flop, "QN"))
            if clocks - {clock}:
                problems.append("chain %s on %s holds flops on %s" % (chain, clock, ", ".join(sorted(str(c) for c in clocks - {clock}))))
            summary.append("%s:%d" % (chain, length))
    missing = [n for n in scan if on_chain[n] == 0]
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))
    report.item("scan chains", not problems,
                "lengths %s of %d scan flops%s" % (" ".join(summary), len(scan), ("; " + problems[0]) if problems else ""))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed or routed DEF against the floorplan settings.")
    parser.add_argument("def_file", nargs="?",
                        help="default: the latest placed or later DEF in $BUILD")
    parser.add_argument("--level", default=os.environ.get("LEVEL"),
                        help="level whose settings apply; default: $LEVEL, else the DEF's design")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("TECH", os.path.join("build", "tech")), "tech.tcl"))
    parser.add_argument("--stage", choices=("placed", "routed"), help="default: routed if the DEF has signal wires")
    args = parser.parse_args()

    report = Report()
    try:
        if args.def_file is None:
            build = os.environ.get("BUILD", os.path.join("build", args.level or "atu_port"))
            stages = [os.path.join(build, s + ".def") for s in ("7_final", "6_route", "5_cts", "4_place")]
            args.def_file = next((s for s in stages if os.path.exists(s)), stages[-1])
        design = read_def(args.def_file)
        level = args.level or design["name"]
        settings = read_settings(args.tech, os.path.join("flow", "settings", level + ".tcl"))
        masters = {}
        for lef in settings["lefs"]:
            read_lef(lef, masters)
        stage = args.stage or ("routed" if any(n["layers"] for n in design["nets"].values()) else "placed")
        supply_layer = settings["grid_pin_layer"]
        print("floorplan check of %s (%s, %s)" % (args.def_file, level, stage))
        core = check_utilization(report, design, masters, settings, stage)
        check_threshold_voltage(report, design, masters, settings)
        check_keepouts(report, design, masters, settings)
        partitions = []
        if "partition_master" in settings:
            partitions = check_channels(report, design, masters, settings)
        check_pins(report, design, masters, settings, partitions)
        check_macros(report, design, masters, settings, core)
        check_layers(report, design, settings, stage, supply_layer)
        check_scan(report, design, masters, settings)
    except Exception as error:  # a check that cannot run fails
        report.item("check", False, "could not run: %s: %s" % (type(error).__name__, error))
    print("%d failed" % report.failed)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
