# renders a DEF (with the kit's LEF views in LEFS) or a GDS into a small PNG; run by klayout -zz with IN and OUT set
import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ.get("LEFS", "").split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["IN"], options, True)
view.max_hier()
# SHOW: the GDS layer numbers to draw, all of them if unset (the top's grid straps and fill cover the rest)
shown = {int(n) for n in os.environ.get("SHOW", "").split()}
if shown:
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        if node.source_layer not in shown:
            node.visible = False
        layers.next()
view.zoom_fit()
view.save_image(os.environ["OUT"], int(os.environ.get("WIDTH", "600")), int(os.environ.get("HEIGHT", "570")))
