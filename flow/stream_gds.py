import os
import sys
from pathlib import Path

import pya

PROJECT = Path(project)  # noqa: F821 (klayout -rd project=...)
BUILD = PROJECT / "build" / "flow"
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
SRAM_DIR = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TOP = "tansy_dpd"

# LAYOUT FROM THE DEF
# The LEF paths are given in full: the technology file would look for them beside the DEF, and
# without them the vias are lost with no more than a warning.
technology = pya.Technology()
technology.load(str(PLATFORM / "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = str(PLATFORM / "sg13g2.map")
options.lefdef_config.lef_files = [
    str(PLATFORM / "lef" / "sg13g2_tech.lef"),
    str(PLATFORM / "lef" / "sg13g2_stdcell.lef"),
    str(SRAM_DIR / "lef" / f"{SRAM}.lef"),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(str(BUILD / "6_final.def"), options)
top = layout.cell(TOP)

# CELL LAYOUTS
# The cells read from the DEF are only their LEF outlines and pins; they are emptied and filled
# from the kit's GDS. Via cells stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in (PLATFORM / "gds" / "sg13g2_stdcell.gds", SRAM_DIR / "gds" / f"{SRAM}.gds"):
    layout.read(str(gds))

# The SRAM's GDS brings some empty placeholder cells of its bit kit, which are allowed.
allowed = ("RM_IHPSG13_1P_BITKIT_16x2_",)
missing = [layout.cell(index).name for index in top.called_cells()
           if layout.cell(index).is_empty() and not layout.cell(index).name.startswith(allowed)]
if missing:
    print(f"stream_gds: {len(missing)} cells have no layout, such as {missing[0]}")
    sys.exit(1)

# Only the top cell and what it calls are written.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(TOP).copy_tree(top)
orphans = [cell.name for cell in output.top_cells() if cell.name != TOP]
if orphans:
    print(f"stream_gds: cells outside {TOP}: {orphans[:5]}")
    sys.exit(1)

output.write(str(BUILD / "6_final.gds"))
print(f"stream_gds: wrote {BUILD / '6_final.gds'}, {output.cells()} cells")
