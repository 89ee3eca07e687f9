# Picture of a routed GDS in the kit's layer colours (klayout -zz -r this -rd gds=GDS -rd image=PNG)

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.add_missing_layers()

# The top cell's wiring and the cells' outlines; the cells' insides would only
# blur at this scale.
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
layout = view.cellview(index).layout()
box = layout.top_cell().bbox()
view.save_image(image, 1200, round(1200 * box.height() / box.width()) + 20)
