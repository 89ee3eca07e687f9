# GDS of a routed DEF with the kit's cell and SRAM layouts
# (klayout -zz -r this -rd design=DEF -rd lefs=LIST -rd out=GDS)

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# Reader options
# The technology's LEF and map paths count from the DEF's folder, so we give
# them as absolute paths; a wrong one loses every via with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in open(lefs).read().split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
top_name = top.name

# Cell layouts
# The LEF abstracts are emptied and the kit's GDS fills them by name; the
# router's via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
sources = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
masters = {cell.name for cell in layout.each_cell()}
for name in sorted(masters):
    sram = os.path.join(kit, "sg13g2_sram", "gds", name + ".gds")
    if os.path.exists(sram):
        sources.append(sram)
for source in sources:
    layout.read(source)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(layout.cell(top_name))

# Checks
errors = []
# Every master that the DEF places must have a layout; cells inside the SRAMs
# may be empty, as the kit ships some of them.
placed = {instance.cell.name for instance in result_top.each_inst()}
for cell in result.each_cell():
    if cell.name in placed and not cell.name.startswith("VIA") and cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is an orphan")
# Vias of the routing: shapes in the top cell and in the via cells it places,
# not those inside the standard cells and SRAMs.
via_cells = {instance.cell_index for instance in result_top.each_inst() if instance.cell.name.startswith("VIA")}
for via, number in (("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66)):
    index = result.find_layer(number, 0)
    count = 0
    if index is not None:
        count = result_top.shapes(index).size()
        for instance in result_top.each_inst():
            if instance.cell_index in via_cells:
                count += instance.size() * result.cell(instance.cell_index).shapes(index).size()
    print(f"{via}: {count} shapes in the routing")
    if count == 0:
        errors.append(f"no {via} shapes: the routing's vias were lost")
if errors:
    for error in errors[:20]:
        print("error:", error)
    sys.exit(1)

result.write(out)
print(f"{out}: {len(sources)} layout sources merged")
