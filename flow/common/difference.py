# Draws where two layouts differ: the metal of the second that the first lacks, or the reverse, on M1 to M7, over a
# region of both.
# klayout -zz -rd before=FILE -rd after=FILE -rd png=FILE -rd width=PIXELS -rd region=X1,Y1,X2,Y2 -r flow/common/difference.py
import pya

left, bottom, right, top = (float(value) for value in globals()["region"].split(","))
width = int(globals().get("width", "300"))
metals = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)]


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def flat_metal(layout, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    region = pya.Region(layout.top_cell().begin_shapes_rec_overlapping(index, box.to_itype(layout.dbu)))
    return region & pya.Region(box.to_itype(layout.dbu))


box = pya.DBox(left, bottom, right, top)
first = read(globals()["before"])
second = read(globals()["after"])
result = pya.Layout()
result.dbu = first.dbu
cell = result.create_cell("difference")
outline = result.layer(0, 0)
cell.shapes(outline).insert(pya.Box(box.to_itype(result.dbu)))
changed = 0
for metal in metals:
    difference = flat_metal(first, metal, box) ^ flat_metal(second, metal, box)
    changed += difference.count()
    cell.shapes(result.layer(*metal)).insert(difference)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(result)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.add_missing_layers()
view.max_hier()
colours = {19: "#b0b0b0", 20: "#6080d0", 30: "#60b070", 40: "#d09050", 50: "#b060b0", 60: "#50a0a0", 70: "#d06060",
           0: "#000000"}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = colours.get(properties.source_layer, "#000000")
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if properties.source_layer == 0 else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_box(box)
height = max(1, round(width * box.height() / box.width()))
view.save_image(globals()["png"], width, height)
print(f"difference: {changed} shapes differ on M1 to M7; {globals()['png']} {width} x {height}")
