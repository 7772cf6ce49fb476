# ============================================================================
# stream_gds.py: DEF to GDS with the cell and SRAM layouts
# ============================================================================

# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=... -rd top=...
#   -rd lef_files=A,B -rd gds_files=C,D -rd map_file=... -rd tech_file=...
#   -rd out_file=...

import sys

import pya


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF with the LEF abstracts
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

# Vias stay as streamed, every other cell takes its layout from the GDS
masters = []
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        masters.append(cell.name)
        cell.clear()

for gds in gds_files.split(","):
    layout.read(gds)

# ----------------------------------------------------------------------------
# Top cell only, checked
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))

# Some cells inside the SRAM layouts are empty by design, so only the
# placed masters are held to having a layout.
empty = [name for name in masters if result.cell(name) is None or result.cell(name).is_empty()]
if empty:
    fail(f"{len(empty)} placed cells have no layout, e.g. {empty[:5]}")

orphans = [cell.name for cell in result.each_cell()
           if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells are not placed, e.g. {orphans[:5]}")

# A stream without signal vias is the sign of LEFs that were not found
via_layer = result.find_layer(19, 0)
via_count = 0
if via_layer is not None:
    for cell in result.each_cell():
        if cell.name.startswith("VIA_"):
            via_count += cell.shapes(via_layer).size()
if via_count == 0:
    fail("no Via1 shapes in the via cells")

result.write(out_file)
print(f"stream: {out_file}, {result.cells()} cells, top {top}")
