import os
import sys

import klayout.db as kdb

def_path = os.environ["GDS_DEF"]
out_path = os.environ["GDS_OUT"]
top_name = os.environ["GDS_TOP"]
lefs = [os.environ["KIT_TECH_LEF"]] + os.environ["KIT_CELL_LEFS"].split()
layouts = os.environ["KIT_CELL_GDS"].split()
layer_map = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map")

# DEF WITH ITS LEF VIEWS
# The reader resolves a relative LEF path from the DEF's real folder, and the build folder
# can be a link, so the LEF paths are given whole. A LEF it can't find costs every routed
# via and the cells' sizes, with a warning only.
missing = [lef for lef in lefs if not os.path.isfile(lef)]
if missing:
    sys.exit(f"LEF files not found: {' '.join(missing)}")
options = kdb.LoadLayoutOptions()
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = [os.path.realpath(lef) for lef in lefs]
options.lefdef_config.via_cellname_prefix = "VIA_"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
merged = kdb.Layout()
merged.read(def_path, options)
top = merged.cell(top_name)
if top is None:
    sys.exit(f"{def_path} has no cell {top_name}")

# CELL LAYOUTS
# The cells made from LEF are emptied, and the kit's layouts fill them by name. The vias
# that the DEF reader made stay as they are.
for cell in merged.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    merged.read(path)

# OUTPUT
# Only the top cell and what it instantiates are written.
result = kdb.Layout()
result.dbu = merged.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)
# Some SRAM layouts hold empty cells of their own, so only the cells that the top places are
# required to have a layout.
placed = {result.cell(instance.cell_index).name for instance in result_top.each_inst()}
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in placed]
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:20])}")
result.write(out_path)
print(f"wrote {out_path}: {sum(1 for _ in result.each_cell())} cells")
