# ============================================================================
# gds.py : stream the final layout to GDS with cell layouts
# ============================================================================

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ---------------------------------------------------------------------------
# Settings of the level
# ---------------------------------------------------------------------------

level = os.environ["LEVEL"]
build = os.environ["BUILD"]
tech = os.environ["TECH"]

# The Tcl set-up of the flow is the one source of file names, so tclsh
# reads it and prints the lists needed here, one per line.
query = f"""
source {tech}/tech.tcl
source flow/settings/{level}.tcl
puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs]]
puts [join $cell_gds]
puts [join $block_gds]
puts [join $gds_allow_empty]
puts $platform_dir
"""
lines = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.splitlines()
lef_files, cell_gds, block_gds, allow_empty = (line.split() for line in lines[:4])
platform_dir = lines[4]

def_file = os.path.join(build, "7_final.def")
gds_file = os.path.join(build, "7_final.gds")
lyt_file = os.path.join(build, "7_final.lyt")
allowed = re.compile("|".join(f"(?:{pattern})" for pattern in allow_empty) or "$^")

# ---------------------------------------------------------------------------
# Technology
# ---------------------------------------------------------------------------

# The reader takes the LEF paths of a .lyt relative to the DEF's folder,
# and a DEF streamed with wrong paths loses its vias with a warning only.
# So a run-time copy of the platform's .lyt gets paths that count from the
# DEF's folder.
tree = ElementTree.parse(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
lefdef = tree.getroot().find("reader-options/lefdef")
for old in lefdef.findall("lef-files"):
    lefdef.remove(old)
def_folder = os.path.dirname(os.path.realpath(def_file))
for lef in lef_files:
    element = ElementTree.SubElement(lefdef, "lef-files")
    element.text = os.path.relpath(os.path.realpath(lef), def_folder)
tree.getroot().find("base-path").text = def_folder
tree.write(lyt_file, encoding="utf-8", xml_declaration=True)

technology = db.Technology()
technology.load(lyt_file)

# ---------------------------------------------------------------------------
# Layout of the DEF
# ---------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.top_cell()
print(f"gds: {def_file} read, top cell {top.name}, {layout.cells()} cells")

# Cells of the LEF macros carry only their abstracts: clear them for the
# layouts from the GDS files. Via cells made by the reader stay.
macro_names = set()
for lef in lef_files:
    with open(lef) as handle:
        macro_names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
library_cells = [cell for cell in layout.each_cell() if cell.name in macro_names]
for cell in library_cells:
    cell.clear()
    cell.ghost_cell = True

# ---------------------------------------------------------------------------
# Cell and block layouts
# ---------------------------------------------------------------------------

# A block's GDS holds the kit's cells too. Those already read are kept. A
# block's own cell that meets a cell of the same name with other contents,
# such as a via array that both levels' grids name alike, takes the block's
# name as a prefix, and the block is merged from that renamed copy.
def shape_count(cell):
    return sum(cell.shapes(index).size() for index in cell.layout().layer_indexes())

merged_blocks = []
for block_file in block_gds:
    block_layout = db.Layout()
    block_layout.read(block_file)
    block_name = block_layout.top_cell().name
    renamed = []
    for cell in block_layout.each_cell():
        ours = layout.cell(cell.name)
        if ours is None or cell.name in macro_names or ours.is_empty():
            continue
        if shape_count(ours) != shape_count(cell) or ours.dbbox() != cell.dbbox():
            new_name = f"{block_name}_{cell.name}"
            if layout.cell(new_name) is not None or block_layout.cell(new_name) is not None:
                sys.exit(f"gds: {block_file} has a cell {cell.name} unlike the one of {def_file}, "
                         f"and {new_name} is taken")
            renamed.append(cell.name)
            cell.name = new_name
    if renamed:
        copy = os.path.join(build, f"7_final.{block_name}.gds")
        block_layout.write(copy)
        print(f"gds: {len(renamed)} cells of {block_file} renamed for the merge: {' '.join(renamed[:10])}")
        merged_blocks.append(copy)
    else:
        merged_blocks.append(block_file)

options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for source in cell_gds + merged_blocks:
    layout.read(source, options)
    print(f"gds: {source} merged")

# Cells of other files that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(cell.name for cell in library_cells if cell.is_empty() and not allowed.match(cell.name))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
empty = sorted(cell.name for cell in library_cells if cell.is_empty())
if empty:
    print(f"gds: left empty as allowed: {' '.join(empty)}")

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

layout.write(gds_file)
print(f"gds: {gds_file} written, {layout.cells()} cells")
