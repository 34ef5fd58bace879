"""Stream the final DEF to GDS with the kit's cells and SRAMs."""

import os
import re
import sys

import pya

if len(sys.argv) != 4:
    sys.exit("usage: stream_gds.py FINAL.def OUT.gds RUN_DIR")
def_file, gds_file, run_dir = sys.argv[1:]
design = os.environ["DESIGN"]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.environ["PLATFORM_DIR"]
macros = [os.environ["WAY_MACRO"], os.environ["AGE_MACRO"]]
lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef") for macro in macros]
gds_inputs = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_inputs += [os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds") for macro in macros]

# Write a run-time copy of the platform's technology with absolute LEF and map paths
# KLayout resolves the LEF paths of a .lyt from the DEF's folder, and a GDS streamed with paths that
# do not resolve loses its vias with a warning only.
os.makedirs(run_dir, exist_ok=True)
with open(os.path.join(platform, "sg13g2.lyt")) as source:
    tech_text = source.read()
tech_text = re.sub(r"<lef-files>.*?</lef-files>",
                   "".join("<lef-files>%s</lef-files>" % path for path in lefs), tech_text)
tech_text = re.sub(r"<map-file>.*?</map-file>",
                   "<map-file>%s</map-file>" % os.path.join(platform, "sg13g2.map"), tech_text)
tech_file = os.path.join(run_dir, "sg13g2.lyt")
with open(tech_file, "w") as target:
    target.write(tech_text)
print("FLOW technology for streaming:", tech_file)

# Read the DEF with the LEFs
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
print("FLOW DEF read:", def_file)

# Replace the LEF abstracts by the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_inputs:
    layout.read(path)
    print("FLOW merged", path)

# Keep only the tree under the top cell
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != design]
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|"
                     r"POWER_ramtap|TAP|TAP_LR)")
missing = [name for name in empty if not allowed.match(name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if missing or orphans:
    sys.exit("cells without layout: %s; orphan cells: %s" % (missing[:10], orphans[:10]))

# Write no dates into the library and cell records, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print("FLOW GDS written:", gds_file, "cells", result.cells())
