#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

UNIT_NAMES = [
    (r"^symbols$|^\(top\)$", "input register"),
    (r"^g_sample\.u_cordic", "sample CORDIC"),
    (r"^g_vector|^u_vector_gate$", "unit vector"),
    (r"^g_block\.u_sum$", "block sum"),
    (r"^u_exchange$", "exchange"),
    (r"^u_window", "window"),
    (r"^g_angle\.u_cordic$", "block CORDIC"),
    (r"^u_unwrap(\.|$)", "unwrap"),
    (r"^u_increment_|^u_valid_bus$|^u_accept$", "slot buses"),
    (r"^u_announce", "announcements"),
    (r"^u_power$", "sample power"),
    (r"^u_stats", "statistics"),
    (r"^u_timebase$", "time base"),
]


def unit_of_register(name):
    name = name.lstrip("\\")
    base = re.sub(r"\[\d+\]", "", name)
    if "." not in base:
        register = re.match(r"\w+", base).group(0)
        return {"symbols": "input register", "own_blocks": "block sum", "kept": "unit vector"}.get(register, "tile top")
    scope = base.rsplit(".", 1)[0]
    for pattern, unit in UNIT_NAMES:
        if re.search(pattern, scope):
            return unit
    return scope


def unit_of_port(port):
    base = re.sub(r"\[\d+\]", "", port)
    if base in ("eb_t0_out", "wb_t0_out", "dq_eb_out", "dq_wb_out", "vb_out"):
        return "feedthroughs"
    if base == "phase_data":
        return "unwrap"
    if base.startswith("scan"):
        return "scan"
    return "port " + base


def cell_class(name, cell):
    if name.startswith(("clkbuf", "clkload", "clock_")):
        return "clock tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if name.startswith(("hold", "output_hold")):
        return "hold buffers"
    if re.match(r"(rebuffer|split|wire|max_cap|max_length|load_slew)", name):
        return "repair buffers"
    if re.match(r"(input|output)\d|port_", name):
        return "port buffers"
    if cell.startswith(("TAP", "FILL", "DECAP")):
        return "physical"
    return "logic"


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    readers = collections.defaultdict(list)
    cells = {}
    ports_out = {}
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for port in match.group(2).split(","):
            ports_out[port.strip()] = True
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        readers[match.group(2)].append(("assign", match.group(1)))
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        cells[name] = cell
        for pin, connection in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            for net in connection.strip("{} ").split(","):
                net = net.strip().lstrip("\\")
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    readers[net].append((name, pin))
    return cells, drivers, readers, ports_out


def attribute(cells, drivers, readers, ports_out):
    # Endpoints: register data inputs, clock-gate enables and output ports.
    endpoints = collections.defaultdict(list)
    for net, reading in readers.items():
        for name, pin in reading:
            if name == "assign":
                endpoints[unit_of_port(pin)].append(net)
            elif cells[name].startswith(("SDF", "DFF")) and pin == "D":
                endpoints[unit_of_register(name)].append(net)
            elif cells[name].startswith("ICG") and pin == "ENA":
                endpoints[unit_of_register(name)].append(net)
            elif "_ASAP7_" not in cells[name]:
                endpoints["tile input " + pin].append(net)
    for net in drivers:
        if re.sub(r"\[\d+\]$", "", net) in ports_out:
            endpoints[unit_of_port(net)].append(net)
    inputs = collections.defaultdict(list)
    for net, reading in readers.items():
        for name, pin in reading:
            if name != "assign" and pin not in ("CLK", "SE", "SI"):
                inputs[name].append(net)
    share = collections.defaultdict(set)
    for unit, nets in endpoints.items():
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            name = drivers.get(net)
            if name is None or name in seen:
                continue
            cell = cells[name]
            if cell.startswith(("SDF", "DFF", "ICG")) or "_ASAP7_" not in cell:
                continue
            seen.add(name)
            share[name].add(unit)
            stack.extend(inputs[name])
    return share


def main():
    parser = argparse.ArgumentParser(description="Power of a layout's cells by class, by unit and by threshold flavour, "
                                     "from the sign-off power check's table of instances.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the layout's netlist")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every figure")
    arguments = parser.parse_args()
    table, netlist, scale = arguments.table, arguments.netlist, arguments.scale
    cells, drivers, readers, ports_out = read_netlist(netlist)
    share = attribute(cells, drivers, readers, ports_out)

    rows = []
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unexpected header in {table}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"unparsed line in {table}: {line!r}")
            name, cell = fields[0], fields[1]
            rows.append((name, cell, *[float(value) * 1e3 * scale for value in fields[2:]]))

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_vt = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    unplaced = 0
    for name, cell, internal, switching, leakage, total in rows:
        kind = cell_class(name, cell)
        if kind == "physical":
            continue
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        flavour = {"L": "LVT", "SL": "SLVT", "R": "RVT"}.get(cell.rsplit("_", 1)[-1], "other")
        by_vt[(flavour, kind)][0] += 1
        by_vt[(flavour, kind)][1] += total
        if kind in ("clock tree buffers",):
            units = {"clock tree"}
        elif kind in ("registers", "clock gates"):
            units = {unit_of_register(name)}
        else:
            units = share.get(name) or {"unattributed"}
            unplaced += not share.get(name)
        column = {"registers": 0, "clock gates": 0}.get(kind, 1 if kind == "logic" else 2)
        for unit in units:
            by_unit[unit][column] += total / len(units)
            by_unit[unit][3] += total / len(units)

    grand = sum(entry[4] for entry in by_class.values())
    print(f"total {grand:.3f} mW over {sum(entry[0] for entry in by_class.values())} cells\n")
    print("class,cells,internal mW,switching mW,leakage mW,total mW,share")
    for kind, entry in sorted(by_class.items(), key=lambda item: -item[1][4]):
        print(f"{kind},{entry[0]},{entry[1]:.3f},{entry[2]:.3f},{entry[3]:.3f},{entry[4]:.3f},"
              f"{100 * entry[4] / grand:.1f}%")
    print("\nunit,registers and gates mW,logic mW,buffers mW,total mW,share")
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][3]):
        print(f"{unit},{entry[0]:.3f},{entry[1]:.3f},{entry[2]:.3f},{entry[3]:.3f},{100 * entry[3] / grand:.1f}%")
    print("\nflavour,class,cells,total mW")
    for (flavour, kind), entry in sorted(by_vt.items()):
        print(f"{flavour},{kind},{entry[0]},{entry[1]:.3f}")
    print(f"\ncells of no unit: {unplaced}")


if __name__ == "__main__":
    main()
