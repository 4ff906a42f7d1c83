# ==============================================================================
# gds_picture.py    Small PNG of the final layout for the README
# ==============================================================================
# Run as: klayout -zz -r gds_picture.py -rd gds_file=GDS -rd layer_props=LYP
#         -rd out_file=PNG [-rd width=PIXELS]
import pya

size = int(globals().get("width", "900"))

# Routing layers M3 to M7 in solid colours; M2 is mostly rails and, like the
# rest, only hides the routing at this size.
colours = {
    (30, 0): 0x20c040,
    (40, 0): 0xe03030,
    (50, 0): 0xe0c020,
    (60, 0): 0xc040e0,
    (70, 0): 0x20d0d0,
}

view = pya.LayoutView()
view.load_layout(gds_file, False)  # noqa: F821
view.load_layer_props(layer_props)  # noqa: F821
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colours
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
        node.transparent = True
    layers.next()

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, round(size * box.height() / box.width()))
view.save_image(out_file, size, height)  # noqa: F821
print(f"picture: {out_file} {size} x {height}")
