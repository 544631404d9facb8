import os
import pya

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE -rd lefs="A.lef B.lef" [-rd show="M3 M4"]
lefs = lefs.split()
shown = globals().get("show", "OUTLINE M1 M4 M2.").split()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# SHOWN LAYERS
# By default the wires and the power mesh are hidden, so the placement shows
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source
    keep = any(name.startswith(word) or (" " + word) in name for word in shown)
    node.visible = keep
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(png, 1400, 720)
print("wrote", png, os.path.getsize(png), "bytes")
