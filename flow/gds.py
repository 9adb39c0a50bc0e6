# -----------------------------------------------------------------------------
# gds.py : final DEF streamed to GDS with the kit's cell layouts
# -----------------------------------------------------------------------------
# Usage: klayout -zz -rd def_path=DEF -rd gds_path=GDS -rd top=CELL -r flow/gds.py
import glob
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
layer_map = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
lef_files = [os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
             os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
lef_files += sorted(glob.glob(os.path.join(kit, "libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*.lef")))
cell_gds = [os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")]

# =============================================================================
# DEF with the kit's layer map
# =============================================================================
# The map puts drawn metal on datatype 0, pin shapes also on datatype 2 and pin
# names as text on datatype 25, which is what the kit's decks read.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = True

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds.py: no cell {top} in {def_path}")

# =============================================================================
# Cell layouts
# =============================================================================
# Each cell that the LEF views made is emptied and then filled from the kit's
# GDS of the same name. Vias that the DEF reader made stay as they are.
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        masters.add(cell.name)
        cell.clear()
for name in masters:
    if name.startswith("RM_IHPSG13_"):
        cell_gds.append(os.path.join(kit, f"libs.ref/sg13g2_sram/gds/{name}.gds"))
for path in cell_gds:
    layout.read(path)

# =============================================================================
# Top only
# =============================================================================
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(top_cell)

# The memories' GDS holds a few empty placeholder cells of its bit kit.
empty = [cell.name for cell in final.each_cell()
         if cell.is_empty() and cell.name in masters]
if empty:
    sys.exit(f"gds.py: no layout for {', '.join(sorted(empty))}")

final.write(gds_path)
print(f"gds.py: {gds_path}, {final.cells()} cells")
