import os
import pya

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE -rd lefs="A.lef B.lef"
#         [-rd show="M3 M4"] [-rd nets=FILE] [-rd spares=1] [-rd width=1400]
# With nets, the wires of the nets named in FILE (one a line) are drawn in red over the other shown layers.
# With spares, each spare gate (spare_g*) is marked in blue and each spare flop in orange, 1.5 um wider all round.
lefs = lefs.split()
shown = globals().get("show", "OUTLINE M1 M4 M2.").split()
width = int(globals().get("width", "1400"))
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.net_property_name = "net"
options.lefdef_config.instance_property_name = "inst"

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# HIGHLIGHTED NETS
# Their shapes are copied onto a layer of their own, which is drawn last
highlight = None
if "nets" in globals():
    with open(nets) as handle:
        names = set(line.strip() for line in handle if line.strip())
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    highlight = layout.layer(pya.LayerInfo(1000, 0, "highlight"))
    copied = 0
    for layer_index in layout.layer_indexes():
        if layer_index == highlight:
            continue
        for shape in top.shapes(layer_index).each():
            net = shape.property("net")
            if net is not None and net in names:
                top.shapes(highlight).insert(shape)
                copied += 1
    if not copied:
        raise SystemExit("none of the %d named nets has a wire in %s" % (len(names), globals()["def"]))
    print("highlighted", copied, "shapes of", len(names), "nets")
    view.add_missing_layers()

# SPARE MARKS
marks = {}
if globals().get("spares"):
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    grow = int(1.5 / layout.dbu)
    for kind, colour in (("gates", 0x1040d0), ("flops", 0xe07000)):
        marks[layout.layer(pya.LayerInfo(1001 if kind == "gates" else 1002, 0, "spare " + kind))] = colour
    gate_layer, flop_layer = list(marks)
    counts = {gate_layer: 0, flop_layer: 0}
    for instance in top.each_inst():
        name = instance.property("inst")
        if not name or not name.startswith("spare_") or name.endswith("_tie"):
            continue
        layer = flop_layer if name.startswith("spare_flop") else gate_layer
        top.shapes(layer).insert(instance.bbox().enlarged(grow, grow))
        counts[layer] += 1
    if not counts[gate_layer] or not counts[flop_layer]:
        raise SystemExit("no spare gates or no spare flops in %s" % globals()["def"])
    print("marked", counts[gate_layer], "spare gates and", counts[flop_layer], "spare flops")
    view.add_missing_layers()

# SHOWN LAYERS
# By default the wires and the power mesh are hidden, so the placement shows
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source
    if highlight is not None and node.layer_index() == highlight:
        node.visible = True
        node.fill_color = 0xd01010
        node.frame_color = 0xd01010
        node.width = 2
    elif node.layer_index() in marks:
        node.visible = True
        node.fill_color = marks[node.layer_index()]
        node.frame_color = marks[node.layer_index()]
        node.dither_pattern = 0
    else:
        node.visible = any(name.startswith(word) or (" " + word) in name for word in shown)
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(png, width, int(width * 0.52))
print("wrote", png, os.path.getsize(png), "bytes")
