# ==============================================================================
# gds_picture.py    Small PNG of the final layout for the README
# ==============================================================================
# Run as: klayout -zz -r gds_picture.py -rd gds_file=GDS -rd layer_props=LYP
#         -rd out_file=PNG [-rd width=PIXELS]
import os
import re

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

# ------------------------------------------------------------------------------
# Macro labels
# ------------------------------------------------------------------------------
# The SRAMs are black boxes, and KLayout's own frame labels of empty cells
# print their long master names over each other at the histogram macros.
# Each macro gets a frame from its LEF size instead, and one short name from
# its instance (u_hist_ram0a gives hist0a), turned where it then fits larger.
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
layout = view.active_cellview().layout()
top = view.active_cellview().cell
lef_dir = os.path.join(os.path.dirname(os.path.dirname(layer_props)), "lef")  # noqa: F821
label_layer = layout.layer(1000, 0)
sizes = {}
for instance in top.each_inst():
    master = instance.cell.name
    if not master.startswith("fake"):
        continue
    if master not in sizes:
        with open(os.path.join(lef_dir, master + ".lef")) as handle:
            match = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", handle.read())
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    outline = pya.DBox(0, 0, *sizes[master]).transformed(instance.dcplx_trans)
    top.shapes(label_layer).insert(outline)
    leaf = str(instance.property(1) or master).split(".")[-2]
    name = leaf.replace("u_", "", 1).replace("_ram", "")
    across = min(0.5 * outline.height(), 0.8 * outline.width() / len(name))
    along = min(0.5 * outline.width(), 0.8 * outline.height() / len(name))
    text_size = max(across, along)
    rotation = pya.DTrans.R90 if along > across else pya.DTrans.R0
    text = pya.DText(name, pya.DTrans(rotation, outline.center()))
    text.size = text_size
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)

labels = pya.LayerPropertiesNode()
labels.source = "1000/0@1"
labels.frame_color = 0xffffff
labels.fill_color = 0xffffff
labels.dither_pattern = 1
labels.width = 2
labels.name = "macros"
view.insert_layer(view.end_layers(), labels)

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, round(size * box.height() / box.width()))
view.save_image(out_file, size, height)  # noqa: F821
print(f"picture: {out_file} {size} x {height}")
