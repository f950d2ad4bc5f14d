# GDS of a routed level: the DEF's wires and vias, with every cell's layout
# merged in from the kit's cell GDS and the hardened partitions' own GDS.
# Run as: klayout -zz -rd def_file=.. -rd gds_file=.. -rd lefs=".." -rd gds_in=".." -r gds.py
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
# The technology's LEF path counts from the DEF's folder; absolute paths
# avoid losing the vias of a DEF written elsewhere.
options.lefdef_config.lef_files = [os.path.abspath(p) for p in lefs.split()]  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()
name = top.name
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_in.split():  # noqa: F821
    layout.read(path)

out = pya.Layout()
out.dbu = layout.dbu
copy = out.create_cell(name)
copy.copy_tree(layout.cell(name))

errors = 0
allow = re.compile(r"fakeram7_.*")
for cell in out.each_cell():
    if cell.is_empty():
        if allow.match(cell.name):
            print(f"note: {cell.name} has no layout in the kit; it stays a black box")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
out.write(gds_file)  # noqa: F821
print(f"wrote {gds_file} with {out.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
