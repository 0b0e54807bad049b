# ============================================================================
# gds.py : stream the routed DEF to GDS with KLayout
# ============================================================================

# Run as: klayout -zz -r flow/gds.py -rd level=L -rd def_file=D -rd out_file=G -rd work_dir=W
# The kit's paths come from the environment (TECH_LEF, CELL_LEFS, MACRO_LEFS,
# CELL_GDS, GDS_ALLOW_EMPTY, PLATFORM_DIR).

import os
import re
import sys
import xml.etree.ElementTree as tree

import pya

# ----------------------------------------------------------------------------
# Run-time copy of the platform's technology
# ----------------------------------------------------------------------------

# The platform's .lyt names its LEF relative to the DEF's folder, so a DEF
# streamed from elsewhere silently loses its vias. The copy names every LEF
# by its absolute path.
platform_lyt = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt")
lef_files = [os.path.abspath(path) for path in
             [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()]
gds_files = [os.path.abspath(path) for path in os.environ["CELL_GDS"].split()]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

os.makedirs(work_dir, exist_ok=True)
document = tree.parse(platform_lyt)
root = document.getroot()
root.find("base-path").text = os.path.abspath(os.path.dirname(platform_lyt))
lefdef = root.find("reader-options/lefdef")
for element in lefdef.findall("lef-files"):
    lefdef.remove(element)
for path in lef_files:
    element = tree.SubElement(lefdef, "lef-files")
    element.text = path
tech_copy = os.path.join(work_dir, "asap7.lyt")
document.write(tech_copy)

technology = pya.Technology()
technology.load(tech_copy)
options = technology.load_layout_options
# the level's own abstract lies beside the DEF and must not be read with it
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# DEF, then the cells' layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(level).cell_index()

# LEF abstracts are cleared and replaced by the cells' GDS; vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(level)
top.copy_tree(layout.cell(level))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print("gds: %s has no layout and stays an empty cell" % cell.name)
        else:
            print("gds: ERROR %s has no layout" % cell.name)
            errors += 1
for cell in streamed.each_cell():
    if cell.name != level and cell.parent_cells() == 0:
        print("gds: ERROR orphan cell %s" % cell.name)
        errors += 1

# Without dates in the library and cell headers, the same layout streams to
# the same bytes, so a rebuilt GDS keeps the digest that sign-off recorded.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
streamed.write(out_file, save_options)
print("gds: %s written, %d cells, %d errors" % (out_file, streamed.cells(), errors))
sys.exit(1 if errors else 0)
