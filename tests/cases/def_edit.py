#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"def_edit: {message}")
    sys.exit(1)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;.*?^END\s+{name}\b", text, flags=re.S | re.M)
    if not found:
        fail(f"no {name} section")
    return found.start(), found.end()


def edit_section(text, name, change):
    start, end = section(text, name)
    return text[:start] + change(text[start:end]) + text[end:]


def units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, flags=re.M).group(1))


def die(text):
    found = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M)
    return [int(value) for value in found.groups()]


def component_pattern(name):
    return re.compile(rf"(^\s*-\s+{re.escape(escaped(name))}\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)"
                      rf"(-?\d+)\s+(-?\d+)(\s*\)\s+)(\w+)", flags=re.M)


def component(text, name):
    start, end = section(text, "COMPONENTS")
    found = component_pattern(name).search(text, start, end)
    if not found:
        fail(f"no component {name}")
    return found


# ROWS
# Rows are dropped or widened; the die and everything placed stay where they are.
def rows(text, args):
    pattern = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+\d+\s+\d+\s*;\n",
                         flags=re.M)
    found = list(pattern.finditer(text))
    if not found:
        fail("no rows")
    heights = sorted({int(row.group(2)) for row in found})
    pitch = heights[1] - heights[0]
    top = heights[0] + args.height * (heights[-1] + pitch - heights[0])
    kept = []
    for index, row in enumerate(found):
        if index % args.every or int(row.group(2)) + pitch > top:
            continue
        count = round(int(row.group(3)) * args.width)
        kept.append(row.group(0)[:row.start(3) - row.start()] + str(count) + row.group(0)[row.end(3) - row.start():])
    print(f"def_edit: {len(kept)} of {len(found)} rows kept, {args.width:g} times as wide")
    return text[:found[0].start()] + "".join(kept) + text[found[-1].end():]


# PINS
def pin(text, args):
    scale = units(text)
    low_x, _, high_x, _ = die(text)

    def change(body):
        found = re.search(rf"^\s*-\s+{re.escape(args.name)}\s+\+\s+NET[^;]*;", body, flags=re.M)
        if not found:
            fail(f"no pin {args.name}")
        record = found.group(0)
        place = re.search(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)", record)
        x, y = int(place.group(2)), int(place.group(3))
        if args.mirror:
            x = low_x + high_x - x
        x += round(args.dx * scale)
        y += round(args.dy * scale)
        record = record[:place.start()] + f"{place.group(1)}{x} {y}" + record[place.end():]
        if args.layer:
            record = re.sub(r"(\+\s+LAYER\s+)\S+", rf"\g<1>{args.layer}", record)
        print(f"def_edit: pin {args.name} now at ({x / scale:.3f}, {y / scale:.3f}) um"
              f"{' on ' + args.layer if args.layer else ''}")
        return body[:found.start()] + record + body[found.end():]

    return edit_section(text, "PINS", change)


# CONNECTIONS
def drop_terminal(text, args):
    terminal = re.compile(rf"\s*\(\s*{re.escape(escaped(args.instance))}\s+{re.escape(args.pin)}\s*\)")

    def change(body):
        body, count = terminal.subn("", body)
        if not count:
            fail(f"no terminal {args.instance} {args.pin} on any net")
        print(f"def_edit: {args.instance} {args.pin} taken off its net")
        return body

    return edit_section(text, "NETS", change)


# KEEP-OUTS
def drop_keepout(text, args):
    edge = int(component(text, args.west_of).group(3))

    def change(body):
        boxes = re.findall(r"^\s*-\s+PLACEMENT[^;]*;\n", body, flags=re.M)
        dropped = [box for box in boxes if re.search(rf"\)\s*\(\s*{edge}\s+-?\d+\s*\)", box)]
        if not dropped:
            fail(f"no placement blockage ends at the west edge of {args.west_of}")
        for box in dropped:
            body = body.replace(box, "", 1)
        print(f"def_edit: {len(dropped)} blockage against {args.west_of} dropped")
        return re.sub(r"^BLOCKAGES\s+(\d+)", lambda head: f"BLOCKAGES {int(head.group(1)) - len(dropped)}", body)

    return edit_section(text, "BLOCKAGES", change)


# COMPONENTS
def place(text, args):
    scale = units(text)
    name = args.name
    if args.on_net:
        start, end = section(text, "NETS")
        net = re.compile(rf"^\s*-\s+{re.escape(escaped(args.on_net))}\s+([^;+]*)", flags=re.M).search(text, start, end)
        if not net:
            fail(f"no net {args.on_net}")
        owners = [owner for owner, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(1)) if owner != "PIN"]
        if len(owners) != 1:
            fail(f"net {args.on_net} has {len(owners)} cells")
        name = owners[0].replace("\\", "")
    found = component(text, name)
    x, y, orient = int(found.group(3)), int(found.group(4)), found.group(6)
    if args.west_of:
        x = int(component(text, args.west_of).group(3)) - round(args.by * scale)
    y += round(args.dy * scale)
    orient = args.orient or orient
    print(f"def_edit: {name} ({found.group(2)}) at ({x / scale:.3f}, {y / scale:.3f}) um, {orient}")
    return text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(5)}{orient}" + text[found.end():]


def swap(text, args):
    first = component(text, args.first)
    second = component(text, args.second)
    places = {}
    for found, other in ((first, second), (second, first)):
        places[found.start()] = (found, f"{found.group(1)}{other.group(3)} {other.group(4)}{found.group(5)}"
                                        f"{found.group(6)}")
    for start in sorted(places, reverse=True):
        found, record = places[start]
        text = text[:found.start()] + record + text[found.end():]
    print(f"def_edit: {args.first} and {args.second} change places")
    return text


def master(text, args):
    start, end = section(text, "COMPONENTS")
    for name in args.names:
        found = re.compile(rf"(^\s*-\s+{re.escape(escaped(name))}\s+)(\S+)", flags=re.M).search(text, start, end)
        if not found:
            fail(f"no component {name}")
        print(f"def_edit: {name} from {found.group(2)} to {args.cell}")
        text = text[:found.start(2)] + args.cell + text[found.end(2):]
        end += len(args.cell) - len(found.group(2))
    return text


# A flop goes into a chain ahead of a chained flop: it takes over that flop's scan input and drives it from its own
# output.
def splice(text, args):
    def change(body):
        ahead = re.compile(rf"\(\s*{re.escape(escaped(args.ahead_of))}\s+SI\s*\)")
        body, count = ahead.subn(lambda _: f"( {escaped(args.name)} SI )", body, count=1)
        if not count:
            fail(f"{args.ahead_of} has no scan input")
        output = re.compile(rf"^(\s*-\s+\S+\s+[^;+]*?\(\s*{re.escape(escaped(args.name))}\s+{args.driver}\s*\))",
                            flags=re.M)
        body, count = output.subn(lambda found: f"{found.group(1)} ( {escaped(args.ahead_of)} SI )", body, count=1)
        if not count:
            fail(f"{args.name} drives no net from {args.driver}")
        print(f"def_edit: {args.name} stitched in ahead of {args.ahead_of}")
        return body

    return edit_section(text, "NETS", change)


# ROUTES
# The net on the terminal leaves its layer by a via, runs a few tracks higher, and comes back before the far pin.
def detour(text, args):
    scale = units(text)
    start, end = section(text, "NETS")
    terminal = rf"\(\s*{re.escape(escaped(args.instance))}\s+{re.escape(args.pin)}\s*\)"
    found = re.compile(rf"^\s*-\s+\S+\s+[^;]*?{terminal}[^;]*?(\+\s+ROUTED\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                       rf"\s*\(\s*(-?\d+)\s+\*\s*\))\s*;", flags=re.M).search(text, start, end)
    if not found:
        fail(f"no net on {args.instance} {args.pin} routed straight on one layer")
    layer, west, height, east = found.group(2), int(found.group(3)), int(found.group(4)), int(found.group(5))
    up = args.via_layer
    rise = height + round(args.up * scale)
    first = west + (east - west) // 3
    second = west + 2 * (east - west) // 3
    route = (f"+ ROUTED {layer} ( {west} {height} ) ( {first} * )\n"
             f"      NEW {layer} ( {first} {height} ) {args.via}\n"
             f"      NEW {up} ( {first} {height} ) ( * {rise} )\n"
             f"      NEW {layer} ( {first} {rise} ) {args.via}\n"
             f"      NEW {layer} ( {first} {rise} ) ( {second} * )\n"
             f"      NEW {layer} ( {second} {rise} ) {args.via}\n"
             f"      NEW {up} ( {second} {rise} ) ( * {height} )\n"
             f"      NEW {layer} ( {second} {height} ) {args.via}\n"
             f"      NEW {layer} ( {second} {height} ) ( {east} * )")
    print(f"def_edit: net on {args.instance} {args.pin} runs {args.up} um higher between x {first / scale:.3f} and "
          f"{second / scale:.3f} um")
    return text[:found.start(1)] + route + text[found.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    edits = parser.add_subparsers(dest="edit", required=True)

    edit = edits.add_parser("rows")
    edit.add_argument("--every", type=int, default=1, help="keep one row in so many")
    edit.add_argument("--height", type=float, default=1.0, help="keep the rows in this share of the core height")
    edit.add_argument("--width", type=float, default=1.0, help="scale the row length")
    edit.set_defaults(run=rows)

    edit = edits.add_parser("pin")
    edit.add_argument("name")
    edit.add_argument("--mirror", action="store_true", help="to the same place on the opposite side")
    edit.add_argument("--dx", type=float, default=0.0, help="um")
    edit.add_argument("--dy", type=float, default=0.0, help="um")
    edit.add_argument("--layer")
    edit.set_defaults(run=pin)

    edit = edits.add_parser("drop-terminal")
    edit.add_argument("instance")
    edit.add_argument("pin")
    edit.set_defaults(run=drop_terminal)

    edit = edits.add_parser("drop-keepout")
    edit.add_argument("--west-of", required=True, metavar="TILE")
    edit.set_defaults(run=drop_keepout)

    edit = edits.add_parser("place")
    edit.add_argument("name", nargs="?")
    edit.add_argument("--on-net", help="the one cell on this net")
    edit.add_argument("--west-of", metavar="TILE")
    edit.add_argument("--by", type=float, default=5.0, help="um west of the tile")
    edit.add_argument("--dy", type=float, default=0.0, help="um")
    edit.add_argument("--orient")
    edit.set_defaults(run=place)

    edit = edits.add_parser("swap")
    edit.add_argument("first")
    edit.add_argument("second")
    edit.set_defaults(run=swap)

    edit = edits.add_parser("splice")
    edit.add_argument("name")
    edit.add_argument("--ahead-of", required=True, metavar="FLOP")
    edit.add_argument("--driver", default="QN", help="the output pin of the flop")
    edit.set_defaults(run=splice)

    edit = edits.add_parser("master")
    edit.add_argument("cell")
    edit.add_argument("names", nargs="+")
    edit.set_defaults(run=master)

    edit = edits.add_parser("detour")
    edit.add_argument("instance")
    edit.add_argument("pin")
    edit.add_argument("--up", type=float, default=0.096, help="um")
    edit.add_argument("--via", default="VIA45")
    edit.add_argument("--via-layer", default="M5")
    edit.set_defaults(run=detour)

    args = parser.parse_args()
    if args.edit == "place" and not (args.name or args.on_net):
        fail("place needs a component or --on-net")
    text = pathlib.Path(args.input).read_text()
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(args.run(text, args))


if __name__ == "__main__":
    main()
