"""Group the failing endpoints that failing_endpoints.tcl writes by the class of their worst path.

Usage: python3 endpoint_classes.py ENDS.tsv --level tile|top [--paths N]
"""
import argparse
import re
import sys

UNITS = {
    "g_sample": "sample CORDIC",
    "u_power": "sample power",
    "g_vector": "unit vector",
    "u_vector_gate": "unit vector",
    "g_block": "block sum",
    "u_exchange": "exchange",
    "u_window": "window",
    "g_angle": "block CORDIC",
    "u_unwrap": "unwrap",
    "u_increment_east": "increment buses",
    "u_increment_west": "increment buses",
    "u_valid_bus": "valid bus",
    "u_accept": "acceptance",
    "u_announce": "announcements",
    "u_timebase": "time base",
    "u_stats": "statistics",
}

PORTS = [
    (r"sym_data", "sym_data"),
    (r"phase_data", "phase_data"),
    (r"[ew]b_t\d_(in|out)", "window tracks"),
    (r"dq_[ew]b_(in|out)", "increment buses"),
    (r"vb_(in|out)", "valid bus"),
    (r"(bc|st|pos)_(in|out)|rst_(in|out)_n", "chains"),
    (r"scan_", "scan"),
    (r"eq_", "eq_*"),
    (r"dr_", "dr_*"),
    (r"apb_|pclk|presetn|rst_dsp_n", "APB and resets"),
]


def port_group(name):
    for pattern, group in PORTS:
        if re.match(pattern, name):
            return group
    raise SystemExit(f"endpoint_classes: no port group for {name}")


def split(pin):
    """Return (tile, local name, is port) of a pin of the tile, the top or the flat block."""
    tile = None
    match = re.match(r"(u_tile_\d\d)/(.*)$", pin)
    if match:
        tile, pin = match.groups()
    is_port = "/" not in pin
    return tile, pin, is_port


def unit(local):
    head = re.sub(r"\[\d+\]$", "", local.split(".")[0].split("/")[0])
    if head in UNITS:
        return UNITS[head]
    return "tile registers"


def classify(start, end, level):
    if level == "tile":
        start_port = "/" not in start
        end_port = "/" not in end
        if start_port and end_port:
            return f"through the tile, {port_group(start)} to {port_group(end)}"
        if start_port:
            return f"from {port_group(start)}"
        if end_port:
            return f"to {port_group(end)}"
        return f"inside the tile, {unit(end)}"
    start_tile, start_local, start_port = split(start)
    end_tile, end_local, end_port = split(end)
    if start_tile is None and start_port:
        if end_tile is None and end_port:
            return f"port to port {port_group(start_local)} to {port_group(end_local)}"
        return f"from {port_group(start_local)}"
    if end_tile is None and end_port:
        return f"to {port_group(end_local)}"
    if start_tile is None and not start_local.startswith("u_tile"):
        if end_tile is None:
            return "inside the control"
        return "control to tiles"
    if end_tile is None:
        return "tiles to control"
    if start_tile != end_tile:
        if end_port or start_port:
            return "tile pin to tile pin"
        return f"tile to tile, captured in {unit(end_local)}"
    if start_port and end_port:
        return f"through one tile, {port_group(start_local)}"
    return f"inside a tile, {unit(end_local)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--paths", type=int, default=2)
    args = parser.parse_args()
    classes = {}
    with open(args.ends) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"endpoint_classes: line {number} of {args.ends} does not parse")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            classes.setdefault(classify(start, end, args.level), []).append((slack, start, end))
    total = sum(len(ends) for ends in classes.values())
    failing = sum(1 for ends in classes.values() for end in ends if end[0] < 0)
    print(f"{total} endpoints listed, {failing} of them under zero slack")
    print(f"{'class':52} {'listed':>6} {'failing':>7} {'worst ps':>9} {'TNS ps':>10}")
    for name, ends in sorted(classes.items(), key=lambda item: min(e[0] for e in item[1])):
        ends.sort()
        negative = [end[0] for end in ends if end[0] < 0]
        print(f"{name:52} {len(ends):6d} {len(negative):7d} {ends[0][0]:9.2f} {sum(negative):10.1f}")
    print()
    for name, ends in sorted(classes.items(), key=lambda item: min(e[0] for e in item[1])):
        print(name)
        for slack, start, end in ends[:args.paths]:
            print(f"  {slack:8.2f}  {start} -> {end}")


if __name__ == "__main__":
    main()
