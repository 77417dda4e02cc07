import os
import re
import sys

import klayout.db as db

folder = os.environ["VIEWS_FOLDER"]
results = os.environ["VIEWS_RESULTS"]
levels = ["cpr_tile", "isabela_cpr"]
corners = ["SS", "TT", "FF"]
problems = []


def problem(text):
    problems.append(text)
    print("FAIL " + text)


def some(names):
    names = sorted(names)
    return " ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")


def compare(first, first_pins, second, second_pins):
    missing = set(first_pins) - set(second_pins)
    extra = set(second_pins) - set(first_pins)
    turned = [name for name in set(first_pins) & set(second_pins) if first_pins[name] != second_pins[name]]
    if missing:
        problem(f"{second} lacks pins of {first}: {some(missing)}")
    if extra:
        problem(f"{second} has pins that {first} lacks: {some(extra)}")
    if turned:
        problem(f"{first} and {second} give pins other directions: {some(turned)}")
    return not (missing or extra or turned)


# LIST
expected = {}
for level in levels:
    expected[f"{level}.gds"] = (level, "gds", "-")
    expected[f"{level}.lef"] = (level, "lef", "-")
    expected[f"{level}.v"] = (level, "netlist", "-")
    for mode in ["func", "shift"]:
        expected[f"{level}.{mode}.sdc"] = (level, f"sdc-{mode}", "-")
    for corner in corners:
        expected[f"{level}_{corner}.lib"] = (level, "liberty", corner)
        expected[f"{level}_{corner}.spef"] = (level, "spef", corner)

listed = {}
try:
    with open(os.path.join(folder, "contents.txt")) as contents:
        header = contents.readline().split()
        if header != ["file", "level", "kind", "corner", "bytes"]:
            problem(f"contents.txt begins with {header}")
        for line in contents:
            fields = line.split()
            if len(fields) != 5 or not fields[4].isdigit():
                problem(f"contents.txt has a line that does not read: {line.strip()}")
                continue
            listed[fields[0]] = fields
except OSError as error:
    problem(f"no list of the views: {error}")

for name, (level, kind, corner) in expected.items():
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        problem(f"missing view {path}")
    elif name not in listed:
        problem(f"contents.txt leaves out {name}")
    elif listed[name][1:4] != [level, kind, corner]:
        problem(f"contents.txt gives {name} as {' '.join(listed[name][1:4])}, not {level} {kind} {corner}")
    elif int(listed[name][4]) != os.path.getsize(path):
        problem(f"contents.txt gives {name} {listed[name][4]} bytes, the file has {os.path.getsize(path)}")
    elif os.path.getsize(path) == 0:
        problem(f"{name} is empty")
for name in set(listed) - set(expected):
    problem(f"contents.txt lists {name}, which is no hand-off view")
print(f"contents.txt: {len(listed)} views listed, {len(expected)} expected")

# ABSTRACTS
abstracts = {}
for level in levels:
    path = os.path.join(folder, f"{level}.lef")
    if not os.path.isfile(path):
        continue
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{level}\s*$(.*?)^END\s+{level}\s*$", text, re.S | re.M)
    size = macro and re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.M)
    if not size:
        problem(f"{level}.lef has no macro {level} with a size")
        continue
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = (direction.group(1).lower() if direction else "none", use.group(1) if use else "SIGNAL")
    abstracts[level] = (float(size.group(1)), float(size.group(2)), pins)

# LAYOUTS
# The top cell must be the level, its outline the abstract's size, and its labels the abstract's pins.
layouts = {}
for level in levels:
    path = os.path.join(folder, f"{level}.gds")
    if not os.path.isfile(path) or level not in abstracts:
        continue
    layout = db.Layout()
    layout.read(path)
    layouts[level] = layout
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        problem(f"{level}.gds has the top cells {tops}, not {level}")
        continue
    top = layout.top_cell()
    width, height, pins = abstracts[level]
    box = top.dbbox()
    outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
    if outline != (0, 0, round(width, 3), round(height, 3)):
        problem(f"{level}.gds spans {outline} um, {level}.lef is {width} x {height} um")
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    if labels != set(pins):
        compare(f"{level}.lef", dict.fromkeys(pins, ""), f"the labels of {level}.gds", dict.fromkeys(labels, ""))
    print(f"{level}.gds: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, {len(labels)} pin labels, "
          f"{layout.cells()} cells")

# The top must hold sixteen tiles, each the tile's own layout.
if "isabela_cpr" in layouts and "cpr_tile" in layouts:
    top_layout = layouts["isabela_cpr"]
    tile_cell = top_layout.cell("cpr_tile")
    if tile_cell is None:
        problem("isabela_cpr.gds has no cell cpr_tile")
    else:
        placed = sum(1 for inst in top_layout.top_cell().each_inst() if inst.cell_index == tile_cell.cell_index())
        if placed != 16:
            problem(f"isabela_cpr.gds places cpr_tile {placed} times, not 16")
        tile_layout = layouts["cpr_tile"]
        own = tile_layout.top_cell()
        if tile_cell.dbbox() != own.dbbox():
            problem(f"cpr_tile in isabela_cpr.gds spans {tile_cell.dbbox()}, cpr_tile.gds {own.dbbox()}")
        for index in tile_layout.layer_indexes():
            info = tile_layout.get_info(index)
            there = top_layout.find_layer(info)
            count = own.shapes(index).size()
            if count and (there is None or tile_cell.shapes(there).size() != count):
                problem(f"cpr_tile in isabela_cpr.gds differs from cpr_tile.gds on layer {info}")
                break
        print(f"isabela_cpr.gds: cpr_tile placed {placed} times, alike to cpr_tile.gds")

# NETLISTS
# The module's ports must be the abstract's signal pins, in the same directions.
for level in levels:
    path = os.path.join(folder, f"{level}.v")
    if not os.path.isfile(path) or level not in abstracts:
        continue
    text = open(path).read()
    module = re.search(rf"^module\s+{level}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        problem(f"{level}.v has no module {level}")
        continue
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    signals = {name: direction for name, (direction, use) in abstracts[level][2].items()
               if use not in ("POWER", "GROUND")}
    compare(f"{level}.lef", signals, f"{level}.v", ports)
    print(f"{level}.v: module {level} with {len(ports)} port bits")

# CORNERS
# A view written with a slower corner loaded would give the fast corner that corner's clock to output.
output = {}
for corner in corners:
    path = os.path.join(results, f"timing_{corner}.txt")
    try:
        for line in open(path):
            found = re.match(r"(\w+) \{(.+)\} ([-0-9.]+) ([-0-9.]+)$", line.strip())
            if found:
                output[(corner, found.group(2))] = float(found.group(3))
    except OSError as error:
        problem(f"no port timing at {corner}: {error}")
groups = sorted({group for corner, group in output})
if not groups:
    problem("no clock to output read at any corner")
for group in groups:
    early = [output.get((corner, group)) for corner in corners]
    if None in early or not early[0] > early[1] > early[2]:
        problem(f"the early clock to output of {group} does not fall from SS to TT to FF: {early} ps")
    else:
        print(f"{group}: early clock to output {early[0]}, {early[1]} and {early[2]} ps at SS, TT and FF")

if problems:
    print(f"views: {len(problems)} problems")
    sys.exit(1)
print("views: read back")
