import re
import sys

import pya

# ARGUMENTS (given by klayout -rd)
platform = globals()["platform"]
in_def = globals()["in_def"]
out_gds = globals()["out_gds"]
top = globals()["top"]

# READER
# The technology file names its LEFs relative to the DEF's folder, which
# would drop every via here, so the LEFs are given with full paths.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The abstracts from the LEFs are cleared and the cells' GDS read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# RVT cells come only from the routed hold repair.
for flavour in ("L", "SL", "R"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAM has no layout in the kit and stays a black box.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeram_", cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

result.write(out_gds)
print(f"GDS {out_gds}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
