import os
import sys

import klayout.db as db

# STREAM OF THE DEF
# LEF paths in the technology count from the DEF's folder, so the LEFs are given here by full path.
technology = db.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
lefdef.read_lef_with_def = False

# The cells come from the kit's own layouts, named by each LEF macro's FOREIGN cell.
kit = []
for path in os.environ["GDS_CELLS"].split():
    library = db.Layout()
    library.read(path)
    kit.append(library)
lefdef.macro_layouts = kit

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

# CHECK
# Every cell that the LEFs describe must be one of the kit's drawn cells; the rest below the top are vias.
macros = set()
for path in lefdef.lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
drawn = {cell.name for library in kit for cell in library.each_cell() if not cell.is_empty()}
used = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
missing = sorted(name for name in used if name in macros and name not in drawn)
if missing:
    sys.stderr.write("cells without a layout: " + " ".join(missing[:20]) + "\n")
    sys.exit(1)

# PINS
# The DEF's pins land on the pin datatype only; a copy on the drawn metal makes them part of the wiring that the
# top connects to.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251 and 19 <= info.layer <= 90:
        metal = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            if not shape.is_text():
                top.shapes(metal).insert(shape)

layout.write(os.environ["GDS_OUTPUT"])
print(f"{top.name}: {len(list(layout.each_cell())) - 1} cells, written to {os.environ['GDS_OUTPUT']}")
