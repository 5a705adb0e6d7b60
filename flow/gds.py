import os
import sys

import klayout.db as db

platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')

# LAYERS AND VIEWS
# The kit's technology file gives the DEF layer map. The register files ship no GDS, so they stay empty cells,
# which DRC and LVS take as black boxes.
technology = db.Technology()
technology.load(os.path.join(platform, 'KLayout', 'asap7.lyt'))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, 'lef', name) for name in (
    'asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
    'fakeregfile_64x64.lef', 'fakeregfile_128x64.lef')]
config.macro_layout_files = [os.path.join(platform, 'gds', name) for name in (
    'asap7sc7p5t_28_L_220121a.gds', 'asap7sc7p5t_28_SL_220121a.gds')]
config.read_lef_with_def = False
black_boxes = ('fakeregfile_64x64', 'fakeregfile_128x64')

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CHECKS
# Every cell but the black boxes must have come with geometry, or the GDS would miss it without a word.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in black_boxes:
        cell.clear_shapes()
        continue
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print(f'gds: FAIL: {len(empty)} cells without geometry, such as {empty[0]}')
    sys.exit(1)

layout.write(gds_file)
print(f'gds: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells')
