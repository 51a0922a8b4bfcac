# Picture of a routed layout
#
# Usage: klayout -zz -r scripts/gds_image.py -rd gds=LAYOUT.gds -rd out=PICTURE.png [-rd width=900]
#   [-rd markers=REPORT.rpt]
# Draws the GDS from met1 to met4 (met5 carries only the grid) and the macro outlines with all levels of
# hierarchy, in the viewer's default layer colours, and writes a PNG. With a
# report of the detailed router, each violation is marked by a white cross.
import re
import pya

width = int(globals().get("width", "900"))
view = pya.LayoutView()
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
box = top.dbbox()
height = int(width * box.height() / box.width())

# Keep the routing layers and the macro boundary, hide the rest
# sky130 GDS numbers: met1 68, met2 69, met3 70, met4 71 (drawing 20), prBoundary 235/4
keep = {(68, 20), (69, 20), (70, 20), (71, 20), (235, 4)}
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in keep
    it.next()

if "markers" in globals():
    crosses = top.layout().layer(1000, 0)
    pattern = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)")
    size = box.width() / 300
    with open(markers) as source:
        for line in source:
            found = pattern.search(line)
            if found:
                x = (float(found.group(1)) + float(found.group(3))) / 2
                y = (float(found.group(2)) + float(found.group(4))) / 2
                for dx, dy in ((size, size), (size, -size)):
                    path = pya.DPath([pya.DPoint(x - dx, y - dy), pya.DPoint(x + dx, y + dy)], size / 5)
                    top.shapes(crosses).insert(path)
    props = pya.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.fill_color = props.frame_color = 0xffffff
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_box(box)
view.set_config("background-color", "#000000")
view.save_image(out, width, height)
print(f"gds_image: {out} {width}x{height}")
