# GDS stream-out

import os
import re
import subprocess
import sys
import time

import klayout.db as db

TOP = "acq_chip"
TEXT_DATATYPE = 25
start = time.time()


def step(message):
    print(f"stream: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"stream: FAILED, {message}", flush=True)
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: stream.py DEF OUT_GDS [SEAL_GDS]")
def_file, out_file = sys.argv[1], sys.argv[2]
seal_file = sys.argv[3] if len(sys.argv) == 4 else None

# Take the LEF files from the flow settings with full paths, so nothing depends on the DEF's folder.
settings = subprocess.run(
    ["tclsh"],
    input="source flow/settings.tcl\nputs $tech_lef\nforeach lef $cell_lefs {puts $lef}\n",
    capture_output=True, text=True, check=True).stdout.split()
lef_files = [os.path.abspath(path) for path in settings]
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"no LEF file {path}")

# cell layouts from the kit
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
library_files = [
    f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds",
]

# DEF reader options
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False
lefdef.produce_fills = False

# read the DEF
step(f"reading {def_file} with {len(lef_files)} LEF files")
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(TOP)
if top is None:
    fail(f"the DEF has no design {TOP}")
step(f"{layout.cells()} cells after the DEF")

# Count the vias that the DEF's wiring names, since a via that the reader
# cannot resolve is dropped with only a warning.
with open(def_file) as stream:
    def_text = stream.read()
wiring = "\n".join(re.findall(r"^(?:SPECIAL)?NETS \d+ ;.*?^END (?:SPECIAL)?NETS", def_text, re.S | re.M))
keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
wanted_vias = {}
for name in re.findall(r"\)\s+([A-Za-z_][^\s()]*)", wiring):
    if name not in keywords:
        wanted_vias[name] = wanted_vias.get(name, 0) + 1
placed_vias = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed_vias[name[4:]] = placed_vias.get(name[4:], 0) + instance.size()
missing = sorted(name for name in wanted_vias if placed_vias.get(name, 0) != wanted_vias[name])
for name in missing[:20]:
    print(f"stream: via {name} named {wanted_vias[name]} times in the DEF, {placed_vias.get(name, 0)} in the layout")
if missing:
    fail(f"{len(missing)} via types are missing or short")
via_count = sum(wanted_vias.values())
step(f"{via_count} vias of {len(wanted_vias)} types, every one placed")
for name in wanted_vias:
    if layout.cell("VIA_" + name).is_empty():
        fail(f"via {name} has no shapes")

# Empty the cells that stand for LEF macros, so only the kit's layout fills them.
macro_names = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        macro_names.add(cell.name)
step(f"{len(macro_names)} cell masters to merge")

# Build one library with each cell once. The SRAMs share leaf cells by name, so
# a shared cell is taken from the first file only when it is identical there,
# and renamed otherwise.
library = db.Layout()
for path in library_files:
    if not os.path.isfile(path):
        fail(f"no cell layout {path}")
    incoming = db.Layout()
    incoming.read(path)
    shared = [cell.name for cell in incoming.each_cell() if library.has_cell(cell.name)]
    identical = True
    for name in shared:
        if not db.LayoutDiff().compare(library.cell(name), incoming.cell(name), db.LayoutDiff.SmartCellMapping):
            identical = False
            break
    read_options = db.LoadLayoutOptions()
    if identical:
        read_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    else:
        read_options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    library.read(path, read_options)
    step(f"merged {os.path.basename(path)}, {len(shared)} shared cells, {'identical' if identical else 'renamed'}")
library_file = out_file + ".library.gds"
library.write(library_file)

# merge the cell layouts
layout.read(library_file)
os.remove(library_file)
empty = sorted(name for name in macro_names if layout.cell(name).is_empty())
for name in empty:
    print(f"stream: cell {name} has no layout")
if empty:
    fail(f"{len(empty)} cells have no layout")

# keep only the design's tree
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(TOP)
result_top.copy_tree(top)
layout = None
top = result_top

# Check that every port has its text on the text layer of its pin.
port_names = set(re.findall(r"^\s*- (\S+) \+ NET", re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M).group(1), re.M))
labelled = set()
for layer_index in result.layer_indexes():
    if result.get_info(layer_index).datatype == TEXT_DATATYPE:
        for shape in top.shapes(layer_index).each(db.Shapes.STexts):
            labelled.add(shape.text_string)
unlabelled = sorted(port_names - labelled)
if unlabelled:
    fail(f"ports without a label: {' '.join(unlabelled[:20])}")
step(f"{len(port_names)} ports labelled")

# seal ring as plain shapes of the top cell
if seal_file:
    seal = db.Layout()
    seal.read(seal_file)
    seal_top = seal.top_cell()
    seal_top.flatten(True)
    for layer_index in seal.layer_indexes():
        shapes = seal_top.shapes(layer_index)
        if shapes.is_empty():
            continue
        target = result.layer(seal.get_info(layer_index))
        top.shapes(target).insert(shapes)
    step(f"seal ring from {seal_file}, box {seal_top.dbbox()}")

# every instance below the top is a known cell
if len(result.top_cells()) != 1:
    fail(f"{len(result.top_cells())} top cells")
result.write(out_file)
step(f"wrote {out_file}, {result.cells()} cells, box {top.dbbox()}")
