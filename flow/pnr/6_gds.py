# GDS of a routed level from its DEF, with the kit's cells kept as instances.
# Run as: klayout -zz -r flow/pnr/6_gds.py -rd level=LEVEL -rd level_dir=DIR
#   -rd lefs="..." -rd gds_files="..." -rd out_file=FILE

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Layer map and reader options from the platform's technology. The LEF list
# is given in full, because the technology's own paths are relative and
# would resolve against the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(level_dir, "6_final.def"), options)
top_index = layout.cell(level).cell_index()

# Cells drawn from the LEF are emptied, then filled from the GDS files.
# Vias from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

# Top cell and what it places, nothing else
final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(level)
top.copy_tree(layout.cell(level))

# The SRAMs are abstracts without layout, as the platform allows
allowed_empty = re.compile(r"fakeram.*")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is placed nowhere")
        errors += 1

final.write(out_file)
print(f"wrote {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
