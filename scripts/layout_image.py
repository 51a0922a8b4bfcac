# Layout picture

# Usage: klayout -zz -r scripts/layout_image.py -rd boxes=BOXES.txt -rd out=PICTURE.png [-rd width=1000]
# Draws the boxes that layout_boxes.tcl writes: macros in grey, pins in red and
# the cells of each unit in a colour of their own, and writes a PNG.
import pya

colours = {
    "canvas": 0xffffff, "die": 0xf4f4f4, "macro": 0x808080, "pin": 0xd00000, "other": 0x6a6a6a,
    "u_clocks": 0x000000, "u_ingest": 0x1f77b4, "u_avg": 0x17becf, "u_cfar_up": 0x2ca02c,
    "u_cfar_dn": 0x98df8a, "u_detlist": 0xbcbd22, "u_tracker": 0xd62728, "u_loops": 0x9467bd,
    "u_report": 0xff7f0e, "u_host": 0x8c564b, "overflow": 0xff00ff, "legend": 0x000000,
}
names = {
    "u_clocks": "clocks", "u_ingest": "ingest", "u_avg": "averager", "u_cfar_up": "up detector",
    "u_cfar_dn": "down detector", "u_detlist": "detection list", "u_tracker": "tracker", "u_loops": "loops",
    "u_report": "report", "u_host": "host", "other": "other cells", "macro": "SRAM", "overflow": "route overflow",
}
order = ["canvas", "die", "macro", "other"] + [name for name in colours if name.startswith("u_")] + ["overflow", "pin", "legend"]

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

# Add a legend of the groups drawn, to the right of the die
die = top.dbbox()
drawn = [name for name in order if name in names and not top.shapes(layers[name]).is_empty()]
step = die.height() / 24.0
top.shapes(layers["canvas"]).insert(pya.DBox(die.left, die.bottom, die.right + step * 9, die.top))
for index, name in enumerate(drawn):
    y = die.top - (index + 1) * step
    top.shapes(layers[name]).insert(pya.DBox(die.right + step * 0.5, y, die.right + step * 1.2, y + step * 0.7))
    top.shapes(layers["legend"]).insert(pya.DText(names[name], pya.DTrans(die.right + step * 1.5, y + step * 0.1)))

view = pya.LayoutView()
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(step * 0.6))
view.set_config("text-font", "0")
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
