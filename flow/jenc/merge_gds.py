"""Stream the top's final DEF to GDS with the kit's cells and the lanes' layout in place of their abstracts."""

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ.get("BUILD_DIR", "build/jenc")
lane_lef = os.environ.get("LANE_LEF", "build/jenc_lane/jenc_lane.lef")
lane_gds = os.environ.get("LANE_GDS", "build/jenc_lane/final.gds")
design = "jenc"

# Layer map and LEFs of the platform's stream setup, with absolute paths so that no via is lost
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef")]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs + [lane_lef]]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell(design)

# Cells from their own layouts
# Every cell but the top, its vias and its fill loses its abstract, and the cells' and lanes' GDS fill them in.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
sources = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")] + [lane_gds]
for path in sources:
    layout.read(path)

# The SRAMs have no layout in the kit and stay black boxes; any other empty cell is an error.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is an orphan")
        errors += 1
# No timestamps, so that the same layout always gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(os.path.join(build, "6_final.gds"), options)
print(f"wrote {os.path.join(build, '6_final.gds')} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
