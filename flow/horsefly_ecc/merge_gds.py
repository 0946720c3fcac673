# GDS of the routed top: its DEF with the kit's cell layouts and the slices' own GDS
#
#   klayout -zz -r flow/horsefly_ecc/merge_gds.py -rd design=FINAL.def -rd out=FINAL.gds \
#     -rd cells="CELLS.gds ..." -rd blocks="SLICE.gds ..."
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


# KLayout ends with 0 on a bare sys.exit(message), so a fault prints and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# The technology's LEF paths count from the DEF's folder, and a DEF read from elsewhere loses its
# vias with only a warning, so every LEF is named here by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
block_files = blocks.split()
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram_256x64.lef",
)] + [os.path.abspath(path) for path in lefs.split()]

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

# Each slice's GDS replaces its abstract. Its standard cells, vias and SRAMs map by name onto the
# cells of the top, so that every kit cell has one layout; its own via cells are copied.
for path in block_files:
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        fail(f"{path}: database unit {library.dbu} um, the top's is {layout.dbu} um")
    source_top = library.top_cell()
    target = layout.cell(source_top.name)
    if target is None:
        fail(f"{path}: the DEF holds no cell {source_top.name}")
    target.clear()
    layers = {index: layout.layer(library.get_info(index)) for index in library.layer_indexes()}
    mapped = {}
    for source in library.each_cell():
        if source.cell_index() == source_top.cell_index():
            continue
        existing = layout.cell(source.name)
        if existing is None:
            existing = layout.create_cell(source.name)
            for index, layer in layers.items():
                existing.shapes(layer).insert(source.shapes(index))
        elif source.name not in drawn and source.name not in vias and not source.name.startswith("fakeram"):
            fail(f"{path}: cell {source.name} is neither a kit cell nor a via of the top")
        mapped[source.cell_index()] = existing.cell_index()
    for index, layer in layers.items():
        target.shapes(layer).insert(source_top.shapes(index))
    for instance in source_top.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped[instance.cell_index]
        target.insert(array)
    drawn.add(source_top.name)

# The SRAMs have no layout in the kit. Their cells are left empty, so that the sign-off decks take
# them as black boxes and check wires against their LEF.
boxes = set()
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()
        boxes.add(cell.name)

used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = sorted(used - drawn - boxes - vias)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
if not vias:
    fail("the DEF brought no via cells; check the LEF paths")

layout.write(out)
print(f"{out}: {len(drawn)} cells and blocks, {len(boxes)} SRAM cells as black boxes, {len(vias)} vias")
