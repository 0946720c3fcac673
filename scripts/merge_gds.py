# GDS of a routed level: its DEF read with the kit's LEFs, each standard cell replaced by its layout
#
#   klayout -zz -r scripts/merge_gds.py -rd design=FINAL.def -rd out=FINAL.gds -rd cells="CELLS.gds ..."
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The technology's LEF paths count from the DEF's folder, and a DEF read from elsewhere loses its
# vias with only a warning, so every LEF is named here by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram_256x64.lef",
)]

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
vias = {cell.name for cell in layout.each_cell() if cell.name.upper().startswith("VIA")}

# standard cells from the kit's layouts
drawn = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or source.name in drawn:
            continue
        target.clear()
        target.copy_tree(source)
        drawn.add(source.name)

# The SRAMs have no layout in the kit. Their cells are left empty, so that the sign-off decks take
# them as black boxes and check wires against their LEF.
boxes = set()
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()
        boxes.add(cell.name)

# KLayout ends with 0 on a bare sys.exit(message), so a fault prints and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = sorted(used - drawn - boxes - vias)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
if not vias:
    fail("the DEF brought no via cells; check the LEF paths")

layout.write(out)
print(f"{out}: {len(drawn)} cells from the kit, {len(boxes)} SRAM cells as black boxes, {len(vias)} vias")
