#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

TILE = "cpr_tile"
TILES = 16
CHAINS = 8

# FLOORPLAN TARGETS
# The tile core is sized for 54% utilization. Scan, repair and the tree add to that, up to the placer's target
# density of 68%; fill and decap cells are not counted.
TILE_ASPECT = (2.85, 3.15)
TILE_UTILIZATION = (0.54, 0.68)
PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
CLOCK_PIN_LAYER = {TILE: "M4", "isabela_cpr": "M7"}
MAX_UNBLOCKED_UM = 1.0

TILE_SIDES = {
    "north": ["sym_data"],
    "south": ["phase_data"],
    "west": ["clk_dsp", "eb_t0_in", "eb_t1_in", "wb_t0_out", "wb_t1_out", "dq_eb_in", "dq_wb_out", "vb_in", "bc_in",
             "st_out", "pos_in", "rst_in_n", "scan_en_in", "scan_in"],
    "east": ["eb_t0_out", "eb_t1_out", "wb_t0_in", "wb_t1_in", "dq_eb_out", "dq_wb_in", "vb_out", "bc_out", "st_in",
             "pos_out", "rst_out_n", "scan_en_out", "scan_out"],
}
# Tile k's east pin X_out[i] faces tile k+1's west pin X_in[i], so both sit at one height.
TILE_FACING = [("eb_t0_in", "eb_t0_out"), ("eb_t1_in", "eb_t1_out"), ("wb_t0_out", "wb_t0_in"),
               ("wb_t1_out", "wb_t1_in"), ("dq_eb_in", "dq_eb_out"), ("dq_wb_out", "dq_wb_in"), ("vb_in", "vb_out"),
               ("bc_in", "bc_out"), ("st_out", "st_in"), ("pos_in", "pos_out"), ("rst_in_n", "rst_out_n"),
               ("scan_en_in", "scan_en_out"), ("scan_in", "scan_out")]
TOP_SIDES = {
    "north": ["clk_dsp", "eq_valid", "eq_data"],
    "south": ["dr_valid", "dr_phase"],
    "west": ["rst_dsp_n", "pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
             "apb_prdata", "apb_pready", "apb_pslverr", "scan_en", "scan_in", "scan_out[8]", "scan_out[9]"],
    "east": [f"scan_out[{bit}]" for bit in range(8)],
}

faults = []


def fail(message):
    print(f"outline: FAIL: {message}")
    sys.exit(1)


def fault(message):
    faults.append(message)


def logical(slot):
    return slot // 2 if slot % 2 == 0 else 15 - (slot - 1) // 2


# LIBRARY
def read_lefs(paths):
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            pins = dict(re.findall(r"^\s*PIN\s+(\S+).*?DIRECTION\s+(\w+)", body, flags=re.S | re.M))
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1).split(), "pins": pins}
    return macros


# LAYOUT
def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, flags=re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, flags=re.M).group(1)
    units = float(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, flags=re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M).groups()]
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units) for x, y, count, step in
            re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, flags=re.M)]
    components = {}
    for name, cell, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section(text, "COMPONENTS")):
        components[name] = (cell, int(x) / units, int(y) / units, orient)
    pins = {}
    for record in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", record)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if name and "USE POWER" not in record and "USE GROUND" not in record:
            pins[name.group(1)] = (layer.group(1) if layer else None,
                                   (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    nets = {}
    wires = collections.Counter()
    for record in section(text, "NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", record, flags=re.S)
        if not found:
            continue
        body = found.group(2)
        nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+", 1)[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body):
            wires[layer] += 1
    blockages = [tuple(int(value) / units for value in box) for box in re.findall(
        r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES"))]
    return design, die, rows, components, pins, nets, wires, blockages


def edge(die, point):
    x, y = point
    distances = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(x - die[2]), "north": abs(y - die[3])}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.1 else "inside"


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit(pin):
    found = re.search(r"\[(\d+)\]$", pin)
    return int(found.group(1)) if found else None


# SCAN CHAINS
# From a scan input, through buffers and inverters, to the next scan flop's SI and on from its QN; a tile passes
# chain k from its scan_in[k] to its scan_out[k]. Buffers that lead to no scan pin are functional fanout.
def trace_chains(components, nets, macros, ports):
    pin_nets = {}
    for net, terms in nets.items():
        for owner, pin in terms:
            pin_nets[(owner, pin)] = net

    def successors(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in nets[net]:
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                cell = components[owner][0]
                if pin == "SI" and cell.startswith("SDFH"):
                    found.append(("flop", owner))
                elif cell == TILE and pin.startswith("scan_in"):
                    found.append(("tile", owner, bit(pin)))
                elif re.match(r"(BUF|INV|HB)", cell) and macros[cell]["pins"].get(pin) == "INPUT":
                    pending += [pin_nets.get((owner, output)) for output, direction in macros[cell]["pins"].items()
                                if direction == "OUTPUT"]
        return found

    chains = {}
    for port in ports:
        net = pin_nets.get(("PIN", port))
        flops = []
        tiles = []
        end = None
        while net and len(flops) + len(tiles) <= len(components):
            following = successors(net)
            if len(following) != 1:
                break
            kind, *item = following[0]
            if kind == "port":
                end = item[0]
                break
            if kind == "flop":
                flops.append(item[0])
                net = pin_nets.get((item[0], "QN"))
            else:
                tiles.append(item[0])
                net = pin_nets.get((item[0], f"scan_out[{item[1]}]"))
        chains[port] = (flops, tiles, end)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    missing = [path for path in [args.layout, *args.lef] if not pathlib.Path(path).is_file()]
    if missing:
        fail(f"missing input {' '.join(missing)}")
    macros = read_lefs(args.lef)
    design, die, rows, components, pins, nets, wires, blockages = read_def(args.layout)
    unknown = sorted({cell for cell, *_ in components.values() if cell not in macros})
    if unknown:
        fail(f"cells without a LEF view: {' '.join(unknown[:5])}")
    if design not in CLOCK_PIN_LAYER:
        fail(f"no floorplan targets for {design}")
    print(f"outline: {design}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(components)} cells, "
          f"{len(pins)} pins")

    # OUTLINE AND UTILIZATION
    if design == TILE:
        core_width = max(x + count * step for x, y, count, step in rows) - min(row[0] for row in rows)
        row_height = min(macro["height"] for macro in macros.values() if "CORE" in macro["class"])
        core_height = max(row[1] for row in rows) + row_height - min(row[1] for row in rows)
        core_area = sum(count * step * row_height for x, y, count, step in rows)
        cell_area = sum(macros[cell]["width"] * macros[cell]["height"] for cell, *_ in components.values()
                        if macros[cell]["class"][-1] not in ("SPACER",))
        aspect = core_height / core_width
        utilization = cell_area / core_area
        print(f"  core {core_width:.3f} x {core_height:.3f} um, height {aspect:.2f} times the width")
        print(f"  cells {cell_area:.1f} um2 in {core_area:.1f} um2: {100 * utilization:.1f}% "
              f"(start {100 * TILE_UTILIZATION[0]:.0f}%, at most {100 * TILE_UTILIZATION[1]:.0f}%)")
        if not TILE_ASPECT[0] <= aspect <= TILE_ASPECT[1]:
            fault(f"the core is {aspect:.2f} times as high as wide, not about 3")
        if not TILE_UTILIZATION[0] - 0.005 <= utilization <= TILE_UTILIZATION[1]:
            fault(f"utilization {100 * utilization:.1f}% outside {100 * TILE_UTILIZATION[0]:.0f} to "
                  f"{100 * TILE_UTILIZATION[1]:.0f}%")

    # TILES
    tiles = sorted((name for name, (cell, *_) in components.items() if cell == TILE),
                   key=lambda name: components[name][1])
    if design != TILE:
        names = [f"u_tile_{slot:02d}" for slot in range(TILES)]
        if tiles != names:
            fault(f"tiles from the west are {' '.join(tiles)}, expected u_tile_00 to u_tile_15")
        turned = [name for name in tiles if components[name][3] != "N"]
        if turned:
            fault(f"tiles not in R0: {' '.join(turned)}")
        if len({components[name][2] for name in tiles}) > 1:
            fault("the tiles do not sit in one row")
        print(f"  {len(tiles)} tiles, the westmost at y {components[tiles[0]][2]:.3f} um" if tiles else "  no tiles")

        # Every channel west of a tile is blocked but for its tap column.
        channel = components[tiles[1]][1] - components[tiles[0]][1] - macros[TILE]["width"] if len(tiles) > 1 else 0
        for name in tiles:
            _, x, y, _ = components[name]
            west = x - channel
            covered = 0.0
            for x1, y1, x2, y2 in sorted(blockages):
                if y1 <= y and y2 >= y + macros[TILE]["height"] and x2 > west and x1 < x:
                    covered += min(x2, x) - max(x1, west)
            if x - west - covered > MAX_UNBLOCKED_UM:
                fault(f"the channel west of {name} is {x - west - covered:.2f} um unblocked")
        print(f"  {len(blockages)} placement blockages over {len(tiles)} channels")

    # PIN SIDES
    sides = TILE_SIDES if design == TILE else TOP_SIDES
    expected = {}
    for side, names in sides.items():
        for name in names:
            expected[name] = side
    wrong = []
    counts = collections.Counter()
    for pin, (layer, point) in pins.items():
        side = expected.get(pin, expected.get(port_name(pin)))
        found = edge(die, point) if point else "unplaced"
        counts[found] += 1
        if side is None:
            wrong.append(f"{pin} has no side in the plan")
        elif found != side:
            wrong.append(f"{pin} on the {found} side, expected {side}")
    if design == TILE:
        middle = (die[1] + die[3]) / 2
        if abs(pins["clk_dsp"][1][1] - middle) > 1.0:
            wrong.append(f"clk_dsp at y {pins['clk_dsp'][1][1]:.3f} um, not mid-height {middle:.3f}")
        for west, east in TILE_FACING:
            for pin in [pin for pin in pins if port_name(pin) == west]:
                partner = pin.replace(west, east, 1)
                if partner not in pins or abs(pins[pin][1][1] - pins[partner][1][1]) > 0.001:
                    wrong.append(f"{pin} and {partner} are not at the same height")
    else:
        boxes = {name: (components[name][1], components[name][1] + macros[TILE]["width"]) for name in tiles}
        for pin, (layer, point) in pins.items():
            port, index = port_name(pin), bit(pin)
            if port in ("eq_data", "dr_phase") and len(tiles) == TILES:
                width = 256 if port == "eq_data" else 24
                slot = [logical(slot) for slot in range(TILES)].index(index // width)
                low, high = boxes[tiles[slot]]
                if not low <= point[0] <= high:
                    wrong.append(f"{pin} at x {point[0]:.3f} um, not over slot {slot}")
            elif port in ("eq_valid", "dr_valid") and tiles and point[0] >= boxes[tiles[0]][0]:
                wrong.append(f"{pin} is not over the control")
        if len(tiles) == TILES and not boxes[tiles[7]][1] <= pins["clk_dsp"][1][0] <= boxes[tiles[8]][0]:
            wrong.append("clk_dsp is not over the channel between slots 7 and 8")
    print(f"  pins by side: {dict(sorted(counts.items()))}")
    for item in wrong[:10]:
        fault(item)
    if len(wrong) > 10:
        fault(f"and {len(wrong) - 10} more pin faults")

    # LAYERS
    # Side pins are on M4 and end pins on M5; the top's clock enters on M7. The highest signal layer of each level
    # is left to sign-off's routing check.
    for pin, (layer, point) in pins.items():
        side = edge(die, point) if point else None
        planned = CLOCK_PIN_LAYER[design] if pin == "clk_dsp" else PIN_LAYERS.get(side)
        if planned and layer != planned:
            fault(f"{pin} on {layer}, planned on {planned}")
    print(f"  pins on {' '.join(sorted({layer for layer, _ in pins.values() if layer}))}, "
          f"routed segments by layer {dict(sorted(wires.items())) or 'none'}")

    # SCAN
    ports = [pin for pin in pins if port_name(pin) == "scan_in"]
    chains = trace_chains(components, nets, macros, ports)
    scan_flops = [name for name, (cell, *_) in components.items() if cell.startswith("SDFH")]
    synchronizers = [name for name, (cell, *_) in components.items() if cell.startswith("DFFASRHQN")]
    chained = 0
    tile_lengths = []
    for port, (flops, passed, end) in sorted(chains.items(), key=lambda item: bit(item[0])):
        index = bit(port)
        chained += len(flops)
        print(f"  chain {index}: {len(flops)} flops, {len(passed)} tiles, to {end}")
        if end != f"scan_out[{index}]":
            fault(f"chain {index} ends at {end or 'no single scan output'}")
        staged = [flop for flop in flops if "reset_sync" in flop]
        if staged:
            fault(f"chain {index} holds reset synchronizer stages: {' '.join(staged[:4])}")
        if index < CHAINS:
            tile_lengths.append(len(flops))
            if design != TILE and passed != tiles:
                fault(f"chain {index} passes {len(passed)} tiles, not all 16 from the west")
    if len(tile_lengths) != CHAINS:
        fault(f"{len(tile_lengths)} tile chains, expected {CHAINS}")
    if design == TILE and tile_lengths and max(tile_lengths) - min(tile_lengths) > 1:
        fault(f"chain lengths {min(tile_lengths)} to {max(tile_lengths)} are not balanced")
    if chained != len(scan_flops):
        fault(f"{chained} of {len(scan_flops)} scan flops lie on the chains")
    print(f"  {chained} of {len(scan_flops)} scan flops chained, {len(synchronizers)} reset synchronizer stages")

    for item in faults:
        print(f"  {item}")
    if faults:
        fail(f"{len(faults)} faults in the floorplan of {design}")
    print(f"outline: PASS: {design} floorplan, pins, layers and chains as planned")


if __name__ == "__main__":
    main()
