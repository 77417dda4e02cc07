# Draws a layout picture from a GDS in KLayout's batch mode.
# klayout -zz -rd gds=FILE -rd png=FILE -rd width=PIXELS [-rd height=PIXELS] [-rd region=X1,Y1,X2,Y2] -r flow/common/picture.py
# The region, in um, draws a part of the layout alone.
import pya

gds = globals()["gds"]
png = globals()["png"]
width = int(globals().get("width", "800"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYER COLOURS
# Only the metals are drawn, datatype 0: M1 to M9 are layers 19, 20, 30 ... 90 in this kit.
layout = view.cellview(0).layout()
colours = {19: "#b0b0b0", 20: "#6080d0", 30: "#60b070", 40: "#d09050", 50: "#b060b0", 60: "#50a0a0", 70: "#d06060",
           80: "#8080d0", 90: "#909090"}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = colours.get(properties.source_layer) if properties.source_datatype == 0 else None
    if colour is None:
        properties.visible = False
    else:
        properties.visible = True
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

box = layout.top_cell().bbox()
if "region" in globals():
    left, bottom, right, top = (float(value) for value in globals()["region"].split(","))
    box = pya.DBox(left, bottom, right, top).to_itype(layout.dbu)
height = int(globals().get("height", str(max(1, round(width * box.height() / box.width())))))
view.zoom_box(box.to_dtype(layout.dbu))
view.save_image(png, width, height)
print(f"picture: {png} {width} x {height}")
