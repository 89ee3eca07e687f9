# Layout picture of a placed DEF (klayout -zz -rd design=DEF -rd lefs=LIST -rd image=PNG)

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = open(lefs).read().split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(design, options)
top = source.top_cell()

# Drawing: macros, standard cells, TopMetal1 straps, pins
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placed")
layers = {
    name: picture.layer(number, 0, name)
    for number, name in enumerate(["outline", "macros", "cells", "straps", "pins"])
}
canvas.shapes(layers["outline"]).insert(top.bbox())

for instance in top.each_inst():
    child = instance.cell
    if child.name.startswith("VIA"):
        continue
    kind = "macros" if child.bbox().width() > 100 / source.dbu else "cells"
    canvas.shapes(layers[kind]).insert(instance.bbox())


def shapes_of(name):
    for index in source.layer_indexes():
        if source.get_info(index).name == name:
            yield from top.shapes(index).each()


for shape in shapes_of("TopMetal1"):
    canvas.shapes(layers["straps"]).insert(shape.bbox())
for name in ("Metal3.PIN", "Metal4.PIN"):
    for shape in shapes_of(name):
        canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(3000, 3000))

# Rendering
styles = {
    "outline": (0x808080, 0x000000, 1),
    "macros": (0x4060c0, 0x203060, 0),
    "cells": (0xe08040, 0xe08040, 0),
    "straps": (0x40a040, 0x40a040, 5),
    "pins": (0xff2020, 0xff2020, 0),
}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).set_cell_name("placed")
for name, (frame, fill, pattern) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(layers).index(name)}/0@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
height = round(1200 * top.bbox().height() / top.bbox().width()) + 20
view.save_image(image, 1200, height)
