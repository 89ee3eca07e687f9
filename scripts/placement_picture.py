# Placed band with the operand file and butterflies coloured (klayout -zz -r this -rd design=DEF -rd lefs=LIST -rd image=PNG)

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = open(lefs).read().split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"
source = pya.Layout()
source.read(design, options)
top = source.top_cell()

# Parts by name prefix, first match wins
# Only named cells are coloured: the butterflies' logic from ABC has generic
# names and is drawn with the other cells.
parts = [
    ("opfile", "u_engine.u_opfile.", 0xd02020),
    ("butterfly0", "u_engine.u_butterfly0.", 0x1070e0),
    ("butterfly1", "u_engine.u_butterfly1.", 0x10a040),
]
plain = [
    ("outline", 0x808080, 0x000000, 1),
    ("macros", 0x4060c0, 0x203060, 0),
    ("cells", 0xc8c8c8, 0xc8c8c8, 0),
]

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placed")
names = [name for name, *_ in plain] + [name for name, *_ in parts]
layers = {name: picture.layer(number, 0, name) for number, name in enumerate(names)}
canvas.shapes(layers["outline"]).insert(top.bbox())

counts = {name: 0 for name, *_ in parts}
for instance in top.each_inst():
    child = instance.cell
    if child.name.startswith("VIA"):
        continue
    if child.bbox().width() > 100 / source.dbu:
        canvas.shapes(layers["macros"]).insert(instance.bbox())
        continue
    name = str(instance.property("name") or "")
    kind = next((part for part, prefix, _ in parts if name.startswith(prefix)), "cells")
    if kind in counts:
        counts[kind] += 1
    canvas.shapes(layers[kind]).insert(instance.bbox())

for part, count in counts.items():
    print(f"{part}: {count} cells coloured")
# klayout returns 0 after sys.exit, so an exception stops the run instead.
missing = [part for part, count in counts.items() if not count]
if missing:
    raise RuntimeError(f"no placed cells of {', '.join(missing)}")

# Rendering
styles = plain + [(name, colour, colour, 0) for name, _, colour in parts]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).set_cell_name("placed")
for name, frame, fill, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{names.index(name)}/0@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
height = round(1600 * top.bbox().height() / top.bbox().width()) + 20
view.save_image(image, 1600, height)
