#!/usr/bin/env python3
# ============================================================================
# make_tech.py : technology set-up generated from the ASAP7 platform
# ============================================================================

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# ----------------------------------------------------------------------------
# Kit contents in use
# ----------------------------------------------------------------------------

# RVT is the base threshold voltage: it comes first, so it gives the time unit
# and the cells that a tool takes when it has no other reason to choose.
FLAVOURS = [("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")]

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}

LIBERTY_GROUPS = [
    ("INVBUF", "220122", True),
    ("SIMPLE", "211120", True),
    ("AO", "211120", True),
    ("OA", "211120", True),
    ("SEQ", "220123", False),
]

TECH_LEF = "asap7_tech_1x_201209.lef"

# Both SRAMs have a typical view only, which every corner reads.
MACROS = ["fakeram_256x64", "fakeregfile_128x64"]

# ----------------------------------------------------------------------------
# Dont-use list
# ----------------------------------------------------------------------------

DONT_USE = [
    # Weak sub-unit cells (xp33, xp5, xp67) and the odd x1p5 sizes, barred by
    # the platform because their crowded pins congest M1 and M2.
    ("*xp*_ASAP7_75t_*", "weak cells that the platform bars for congestion"),
    ("*x1p*_ASAP7_75t_*", "odd sizes that the platform bars for congestion"),

    # Flops without a scan twin. SDFH has QN only, so only DFFHQN can be
    # swapped for a scan flop after the floorplan.
    ("DFFHQx4_ASAP7_75t_*", "Q output, no scan twin"),
    ("DFFLQx4_ASAP7_75t_*", "Q output, no scan twin"),

    # No latch belongs in the netlist: a latch has no scan twin, and lockup
    # latches are placed by the scan stitch, not by synthesis or repair.
    ("DHLx*_ASAP7_75t_*", "latch, no scan twin"),
    ("DLLx*_ASAP7_75t_*", "latch, no scan twin"),

    # Scan flops come only from the swap after the floorplan.
    ("SDF*_ASAP7_75t_*", "scan flops are placed by the swap"),

    # Complex gates of eight and nine inputs have no free pin track left on
    # M1, and their pin access fails in dense rows.
    ("AO333x*_ASAP7_75t_*", "nine inputs, poor pin access"),
    ("OA333x*_ASAP7_75t_*", "nine inputs, poor pin access"),
    ("AO332x*_ASAP7_75t_*", "eight inputs, poor pin access"),
    ("OA332x*_ASAP7_75t_*", "eight inputs, poor pin access"),
]

# DFFASRHQNx1 has no scan twin either, but it is the only flop with an
# asynchronous clear, which the unscanned synchronizers need. The ICG cells,
# which the platform bars, stay free because the RTL instantiates ICGx1 and the
# tree builder and repair may size it.

# ----------------------------------------------------------------------------
# Limits and ranges
# ----------------------------------------------------------------------------

SLVT_MAX_SHARE = 0.32

LAYER_RANGES = {
    "atu_port": ("M1", "M6"),
    "atu_slice": ("M1", "M7"),
}

SUPPLY_LAYERS = {
    "atu_port": ("M1", "M6"),
    "atu_slice": ("M1", "M9"),
}

# Setup margin in ps that each stage keeps over the sign-off clock. Each covers
# what the later stages can still lose: synthesis has no placement or clock
# tree (150), the floorplan no placed wires (120), placement an ideal clock
# and no routing detours (80), the built tree no routed wires (50), global
# routing no extracted coupling (30), and the ECO works on the extracted,
# signed-off database (0).
MARGINS_PS = [
    ("synth", 150),
    ("floorplan", 120),
    ("place", 80),
    ("cts", 50),
    ("route", 30),
    ("eco", 0),
]


def fail(message):
    sys.exit(f"make_tech: {message}")


# ----------------------------------------------------------------------------
# Platform readers
# ----------------------------------------------------------------------------

def read_set_rc(path):
    layers = {}
    wires = {}
    pattern = re.compile(r"-(resistance|capacitance)\s+(\S+)")
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        values = dict(pattern.findall(line))
        if words[0] == "set_layer_rc" and words[1] in ("-layer", "-via"):
            layers[words[2]] = values
        elif words[0] == "set_wire_rc" and words[1] in ("-signal", "-clock"):
            wires[words[1][1:]] = values
    return layers, wires


def read_rules_resistance(path):
    resistance = {}
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        found = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
        if not found:
            continue
        for row in lines[index + 1:index + 4]:
            numbers = row.split()
            if len(numbers) == 4:
                resistance[f"M{found.group(1)}"] = numbers[3]
                break
    return resistance


def lef_macros(paths):
    names = []
    for path in paths:
        names += re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)
    return names


# ----------------------------------------------------------------------------
# RC table
# ----------------------------------------------------------------------------

def resolve(word, name, quantity, platform_layers, platform_wires, rules):
    if word == "-":
        return None
    if word == "rules":
        if quantity != "resistance" or name not in rules:
            fail(f"layer_rc.tsv: the rules give no {quantity} for {name}")
        return rules[name]
    if word.startswith("platform"):
        source = word.partition(":")[2] or name
        table = platform_wires if source in ("signal", "clock") else platform_layers
        value = table.get(source, {}).get(quantity)
        if value is None:
            fail(f"layer_rc.tsv: setRC.tcl gives no {quantity} for {source}")
        return value
    try:
        float(word)
    except ValueError:
        fail(f"layer_rc.tsv: {name} {quantity} '{word}' is no number")
    return word


def rc_lines(table_path, platform):
    platform_layers, platform_wires = read_set_rc(platform / "setRC.tcl")
    rules = read_rules_resistance(platform / "rcx_patterns.rules")
    rows = {}
    for number, line in enumerate(table_path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4:
            fail(f"layer_rc.tsv:{number}: four columns expected")
        level, name, resistance, capacitance = words
        if name in rows.get(level, {}):
            fail(f"layer_rc.tsv:{number}: a second row for {name} of {level}")
        rows.setdefault(level, {})[name] = (resistance, capacitance)
    if "all" not in rows:
        fail("layer_rc.tsv: no rows for all levels")

    tables = {}
    for level in rows:
        merged = dict(rows["all"])
        merged.update(rows[level])
        layers, vias, wires = [], [], []
        for name, (resistance, capacitance) in merged.items():
            resistance = resolve(resistance, name, "resistance", platform_layers, platform_wires, rules)
            capacitance = resolve(capacitance, name, "capacitance", platform_layers, platform_wires, rules)
            if name in ("signal", "clock"):
                wires.append(f"set_wire_rc -{name:<7} -resistance {resistance} -capacitance {capacitance}")
            elif name.startswith("V"):
                vias.append(f"set_layer_rc -via {name}   -resistance {resistance}")
            else:
                layers.append(f"set_layer_rc -layer {name} -resistance {resistance} -capacitance {capacitance}")
        wanted = {f"M{index}" for index in range(1, 10)}
        if {line.split()[2] for line in layers} != wanted:
            fail(f"layer_rc.tsv: M1 to M9 each need one row ({level})")
        if len(wires) != 2:
            fail(f"layer_rc.tsv: signal and clock each need one row ({level})")
        tables[level] = (layers, vias, wires)
    return tables


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty(platform, out, corner):
    library = platform / "lib" / "NLDM"
    files = []
    for flavour, _ in FLAVOURS:
        for group, version, packed in LIBERTY_GROUPS:
            name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{version}.lib"
            if packed:
                files.append(unpack(library / f"{name}.gz", out / "lib" / name))
            else:
                files.append(existing(library / name))
    for macro in MACROS:
        files.append(existing(library / f"{macro}.lib"))
    return files


def unpack(source, target):
    existing(source)
    if target.exists() and target.stat().st_mtime >= source.stat().st_mtime:
        return target
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_suffix(".part")
    with gzip.open(source, "rb") as packed, open(partial, "wb") as plain:
        shutil.copyfileobj(packed, plain)
    os.replace(partial, target)
    return target


def existing(path):
    if not path.is_file():
        fail(f"{path} is missing from the platform")
    return path


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

BANNER = "# " + "=" * 76


def header(name, text):
    return f"{BANNER}\n# {name} : {text}\n{BANNER}\n\n# Generated by flow/tech/make_tech.py; edit that script, not this file.\n"


def tcl_list(items, indent=4):
    pad = " " * indent
    return "[list \\\n" + " \\\n".join(f"{pad}{item}" for item in items) + " \\\n]"


def write(path, text):
    partial = path.with_suffix(path.suffix + ".part")
    partial.write_text(text)
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser(description="Write the technology set-up.")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/tech"))
    arguments = parser.parse_args()

    platform = arguments.platform.resolve()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # LEF
    tech_lef = existing(platform / "lef" / TECH_LEF)
    cell_lefs = [existing(platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for _, tag in FLAVOURS]
    macro_lefs = [existing(platform / "lef" / f"{macro}.lef") for macro in MACROS]

    cells = lef_macros(cell_lefs)
    for pattern, _ in DONT_USE:
        if not fnmatch.filter(cells, pattern):
            fail(f"dont-use pattern {pattern} matches no cell")

    # Liberty by corner
    libs = {role: liberty(platform, out, corner) for role, corner in CORNERS.items()}

    # Wire values
    for stale in out.glob("rc_*.tcl"):
        stale.unlink()
    for level, (layers, vias, wires) in rc_lines(HERE / "layer_rc.tsv", platform).items():
        name = "rc.tcl" if level == "all" else f"rc_{level}.tcl"
        rc = header(name, "wire values for estimation")
        rc += "# Values from flow/tech/layer_rc.tsv; units kohm/um and fF/um.\n\n"
        rc += "# Layers\n" + "\n".join(layers) + "\n\n"
        rc += "# Vias\n" + "\n".join(vias) + "\n\n"
        rc += "# Net classes\n" + "\n".join(wires) + "\n"
        write(out / name, rc)

    # Margins
    margins = header("margins.tcl", "setup margin per stage, in ps")
    margins += "# Each stage keeps the slack that the later stages can still lose.\n\n"
    margins += "\n".join(f"set margin_{stage:<10} {value}" for stage, value in MARGINS_PS) + "\n"
    write(out / "margins.tcl", margins)

    # Set-up for every stage
    tech = header("tech.tcl", "libraries, cell rules and ranges for every stage")
    tech += f"\nset tech_dir     {out}\nset platform_dir {platform}\n\n"
    tech += "# LEF\n"
    tech += f"set tech_lef   {tech_lef}\n"
    tech += f"set cell_lefs  {tcl_list(cell_lefs)}\n"
    tech += f"set macro_lefs {tcl_list(macro_lefs)}\n\n"
    tech += "# Liberty, macros last\n"
    for role in CORNERS:
        tech += f"set libs_{role:<4} {tcl_list(libs[role])}\n"
    tech += "\n# Cells that no stage may choose\n"
    tech += "".join(f"#   {pattern:<22} {reason}\n" for pattern, reason in DONT_USE)
    tech += f"set dont_use {tcl_list(pattern for pattern, _ in DONT_USE)}\n\n"
    tech += "# Largest share of instances in SLVT\n"
    tech += f"set slvt_max_share {SLVT_MAX_SHARE}\n\n"
    tech += "# Layers by level: signal routing and supply\n"
    tech += "set layer_ranges  [dict create \\\n" + " \\\n".join(
        f"    {level:<9} {{{low} {high}}}" for level, (low, high) in LAYER_RANGES.items()) + " \\\n]\n"
    tech += "set supply_ranges [dict create \\\n" + " \\\n".join(
        f"    {level:<9} {{{low} {high}}}" for level, (low, high) in SUPPLY_LAYERS.items()) + " \\\n]\n\n"
    tech += "# Margins and wire values\n"
    tech += "set rc_tcl $tech_dir/rc.tcl\n"
    tech += ("if {[info exists ::env(LEVEL)] && [file exists $tech_dir/rc_$::env(LEVEL).tcl]} {\n"
             "    set rc_tcl $tech_dir/rc_$::env(LEVEL).tcl\n}\n")
    tech += "source $tech_dir/margins.tcl\n\n"
    tech += ("# Wire values need the technology's layers. A stage that sources this file\n"
             "# before read_lef sources $rc_tcl again after it.\n")
    tech += "if {![catch {[ord::get_db] getTech} loaded] && $loaded ne \"NULL\"} {\n    source $rc_tcl\n}\n"
    write(out / "tech.tcl", tech)

    # Lists for make
    make = "# Generated by flow/tech/make_tech.py; edit that script, not this file.\n"
    make += f"TECH_LEF  := {tech_lef}\n"
    for role in CORNERS:
        make += f"LIBS_{role.upper():<4} := {' '.join(str(path) for path in libs[role])}\n"
    write(out / "tech.mk", make)

    print(f"make_tech: {out} written from {platform}")


if __name__ == "__main__":
    main()
