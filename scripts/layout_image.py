# Layout picture

# Usage: klayout -zz -r scripts/layout_image.py -rd boxes=BOXES.txt -rd out=PICTURE.png [-rd width=1000]
# Draws the boxes that layout_boxes.tcl writes: macros in grey, pins in red and
# the cells of each unit in a colour of their own, and writes a PNG.
import pya

colours = {
    "die": 0xf4f4f4, "macro": 0x808080, "pin": 0xd00000, "other": 0x6a6a6a,
    "u_clocks": 0x000000, "u_ingest": 0x1f77b4, "u_avg": 0x17becf, "u_cfar_up": 0x2ca02c,
    "u_cfar_dn": 0x98df8a, "u_detlist": 0xbcbd22, "u_tracker": 0xd62728, "u_loops": 0x9467bd,
    "u_report": 0xff7f0e, "u_host": 0x8c564b,
}
order = ["die", "macro", "other"] + [name for name in colours if name.startswith("u_")] + ["pin"]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("placement")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(order)}
with open(boxes) as source:
    for line in source:
        group, x1, y1, x2, y2 = line.split()
        if group not in layers:
            group = "other"
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        if group == "pin":
            box = box.enlarged(6.0, 6.0)
        top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name in order:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", "1000"))
bbox = top.dbbox()
view.save_image(out, width, int(width * bbox.height() / bbox.width()))
print("layout_image: wrote", out)
