#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import time

TILE = "cpr_tile"
CLOCK = "clk_dsp"
VALID_IN = "eq_valid"
VALID_OUT = "dr_valid"
BENCH_SCOPE = ("power_window", "bench", "dut")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_KINDS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
STEADY_SHARE = 0.99
UNKNOWN_SHARE = 0.01


def fail(message):
    print(f"block_power: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"block_power: {message}", flush=True)


# NETLIST
# A module holds its port bits in order and its instances as (cell, name as written, {pin: net}), with bus pins
# split into bits.
def unescape(name):
    return name[1:] if name.startswith("\\") else name


def bits(declared, name):
    if declared is None:
        return [name]
    high, low = declared
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\)\s*;(.*?)\bendmodule", text, flags=re.S):
        ports = []
        buses = {}
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            head = statement.split(None, 1)[0] if statement else ""
            if head in ("input", "output", "inout", "wire"):
                found = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, flags=re.S)
                declared = (int(found.group(1)), int(found.group(2))) if found.group(1) else None
                for item in re.findall(r"\\\S+|[^\s,]+", found.group(3)):
                    item = unescape(item)
                    if declared:
                        buses[item] = declared
                    if head != "wire":
                        ports.extend(bits(declared, item))
            elif head == "assign":
                fail(f"{path}: assign statements are not handled ({statement[:60]})")
            elif head:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not found:
                    continue
                pins = {}
                tokens = re.findall(r"\\\S+|\.\w+|[(){},]|[^\s(){},]+", found.group(3))
                index = 0
                while index < len(tokens):
                    if not tokens[index].startswith("."):
                        index += 1
                        continue
                    pin = tokens[index][1:]
                    depth = 0
                    nets = []
                    index += 1
                    while index < len(tokens):
                        token = tokens[index]
                        index += 1
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif token not in ("{", "}", ","):
                            net = unescape(token)
                            nets.extend(bits(buses.get(net), net) if "[" not in net else [net])
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                instances.append((found.group(1), found.group(2), pins))
        modules[name] = {"ports": ports, "instances": instances}
    return modules


def one_module(path, name):
    modules = parse_netlist(path)
    if name not in modules:
        fail(f"{path} holds no module {name}")
    return modules[name]


# ACTIVITY
# Read into {"nets": {name: (T0, T1, TX, TC)}, "children": {name: node}}, names without their escapes, states in
# the file's time unit. The duration is returned in ps with that unit.
def saif_tokens(text):
    return re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text)


def read_saif(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"no activity: {error}")
    tokens = saif_tokens(text)
    if not tokens or tokens[0] != "(" or len(tokens) < 2 or tokens[1] != "SAIFILE":
        fail(f"{path} is no SAIF file")
    unit_ps = None
    duration = None
    root = {"nets": {}, "children": {}}
    stack = []
    position = 2
    node = root

    def name_of(token):
        return re.sub(r"\\(.)", r"\1", token.strip('"'))

    while position < len(tokens):
        token = tokens[position]
        if token == ")":
            if not stack:
                break
            node = stack.pop()
            position += 1
            continue
        if token != "(":
            position += 1
            continue
        keyword = tokens[position + 1]
        if keyword == "TIMESCALE":
            end = tokens.index(")", position)
            given = "".join(tokens[position + 2:end])
            found = re.fullmatch(r"(\d+)(fs|ps|ns|us)", given)
            if not found:
                fail(f"{path}: unknown TIMESCALE {given}")
            unit_ps = int(found.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[found.group(2)]
            position = end + 1
        elif keyword == "DURATION":
            duration = float(tokens[position + 2])
            position = tokens.index(")", position) + 1
        elif keyword == "INSTANCE":
            name_at = position + 2
            if tokens[name_at].startswith('"'):
                name_at += 1
            child = node["children"].setdefault(name_of(tokens[name_at]), {"nets": {}, "children": {}})
            stack.append(node)
            node = child
            position = name_at + 1
        elif keyword in ("NET", "PORT"):
            stack.append(node)
            position += 2
        elif keyword in ("SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION",
                         "DIVIDER"):
            position = tokens.index(")", position) + 1
        else:
            # A net: (NAME (T0 n) (T1 n) (TX n) (TC n) ...)
            name = name_of(keyword)
            states = {}
            position += 2
            while tokens[position] == "(":
                states[tokens[position + 1]] = float(tokens[position + 2])
                position = tokens.index(")", position) + 1
            position += 1
            try:
                node["nets"][name] = tuple(states[state] for state in ("T0", "T1", "TX", "TC"))
            except KeyError:
                fail(f"{path}: net {name} lacks T0, T1, TX or TC")
    if unit_ps is None or duration is None:
        fail(f"{path} gives no TIMESCALE or DURATION")
    return root, duration * unit_ps, unit_ps


def find_scope(root, path):
    node = root
    for name in path:
        if name not in node["children"]:
            fail(f"the activity has no scope {'/'.join(path)}")
        node = node["children"][name]
    return node


# Pin-level SAIF: the timer reads activity on the pins of leaf cells and on ports, not on nets. Its reader takes
# brackets escaped and every other character as it stands.
def escape(name):
    return re.sub(r"([][()\\])", r"\\\1", name)


class PinWriter:
    def __init__(self, handle, duration, unit_ps):
        self.handle = handle
        self.duration = duration
        self.unit_ps = unit_ps

    def entries(self, names, nets, tally):
        lines = []
        for name, net in names:
            tally["pins"] += 1
            states = nets.get(net)
            if states is None:
                tally["missing"] += 1
                continue
            if states[2] * self.unit_ps > UNKNOWN_SHARE * self.duration:
                tally["unknown"] += 1
                continue
            t0, t1, tx = (int(round(value * self.unit_ps)) for value in states[:3])
            tc = int(states[3])
            lines.append(f"({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
        if lines:
            self.handle.write("(NET\n" + "\n".join(lines) + "\n)\n")

    def instance(self, name, pins, nets, tally):
        self.handle.write(f"(INSTANCE {escape(name)}\n")
        self.entries(sorted(pins.items()), nets, tally)
        self.handle.write(")\n")


def new_tally():
    return {"pins": 0, "missing": 0, "unknown": 0}


def write_pin_activity(path, top, tile, dut, measured, duration, unit_ps):
    tallies = {}
    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        handle.write(f"(TIMESCALE 1 ps)\n(DURATION {int(round(duration))})\n")
        writer = PinWriter(handle, duration, unit_ps)
        for name in BENCH_SCOPE:
            handle.write(f"(INSTANCE {escape(name)}\n")
        top_tally = new_tally()
        writer.entries([(port, port) for port in top["ports"]], dut["nets"], new_tally())
        for cell, written, pins in top["instances"]:
            name = unescape(written)
            if cell != TILE:
                writer.instance(name, pins, dut["nets"], top_tally)
                continue
            scope = dut["children"].get(name)
            if scope is None:
                fail(f"the activity has no scope {'/'.join(BENCH_SCOPE + (name,))}")
            handle.write(f"(INSTANCE {escape(name)}\n")
            # The tile's pins at the top take the activity of its own ports.
            writer.entries([(port, port) for port in tile["ports"]], scope["nets"], top_tally)
            if name in measured:
                tally = new_tally()
                for _, leaf_written, leaf_pins in tile["instances"]:
                    writer.instance(unescape(leaf_written), leaf_pins, scope["nets"], tally)
                tallies[name] = tally
            handle.write(")\n")
        tallies[""] = top_tally
        handle.write(")\n" * len(BENCH_SCOPE) + ")\n")
    return tallies


# BENCH
# The window opens at the first clock edge that sees a phase go out after the first symbols came in, and closes
# with the run. The workload holds both at full rate from there on, which the activity must confirm.
WINDOW = """`timescale 1ns/1ps
module power_window;
  {bench} bench ();
  power_probe probe ();

  initial begin
    wait (bench.dut.{valid_in} === 1'b1);
    @(posedge bench.dut.{clock} iff bench.dut.{valid_out} === 1'b1);
    $display("POWER window from %0.0f ps", 1000.0 * $realtime);
  end

  final
    $display("POWER window to %0.0f ps", 1000.0 * $realtime);
endmodule

module power_probe;
endmodule
"""


def cell_models(folder, flavours):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(platform.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [platform / "empty.v"]
    if len(sources) < 6 or not all(source.exists() for source in sources):
        fail(f"the kit's cell models are missing in {platform}")
    text = "".join(source.read_text() for source in sources)
    files = []
    for flavour in sorted(flavours):
        path = folder / f"cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(path)
    return files


def flavours_of(*modules):
    found = set()
    for module in modules:
        for cell, _, _ in module["instances"]:
            match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
            if match:
                found.add(match.group(1))
    unknown = found - set(FLAVOURS)
    if unknown:
        fail(f"cells of unknown flavours {sorted(unknown)}")
    return found


def simulate(template, folder, name, files, scope, activity, start_ps):
    listing = folder / f"{name}.f"
    listing.write_text("".join(f"{pathlib.Path(file).resolve()}\n" for file in files))
    log = folder / f"{name}.log"
    command = template
    for key, value in (("files", listing), ("top", BENCH_SCOPE[0]), ("scope", scope), ("activity", activity),
                       ("from", start_ps), ("log", log)):
        command = command.replace("{" + key + "}", str(value))
    started = time.time()
    status = subprocess.run(command, shell=True).returncode
    text = log.read_text() if log.exists() else ""
    said = [line for line in text.splitlines() if line.strip()]
    if status != 0 or "BENCH PASS" not in (line.strip() for line in said) or any("BENCH FAIL" in line
                                                                               for line in said):
        print("\n".join(said[-15:]))
        fail(f"the {name} run did not pass (exit {status}); see {log}")
    window = [re.search(r"POWER window (from|to) (\d+) ps", line) for line in said]
    window = dict((found.group(1), int(found.group(2))) for found in window if found)
    if set(window) != {"from", "to"}:
        fail(f"the {name} run gives no steady window: no {VALID_OUT} after {VALID_IN} rose ({log})")
    say(f"{name} run: window {window['from'] / 1000:.3f} to {window['to'] / 1000:.3f} ns, "
        f"{time.time() - started:.0f} s")
    return window["from"], window["to"]


# TIMER
def liberty(corner, flavours):
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for flavour in sorted(flavours):
        for kind in LIBERTY_KINDS:
            found = sorted(folder.glob(f"asap7sc7p5t_{kind}_{FLAVOURS[flavour]}_{corner}_nldm_*.lib*"))
            if not found:
                fail(f"no {corner} Liberty of {kind} {FLAVOURS[flavour]} in {folder}")
            files.append(str(found[0]))
    return files


# The timer gives the pins behind a macro's register outputs no activity, whatever is annotated, and the cells
# they drive no power, leakage included. The top is therefore read with a copy of the tile's view that lacks the
# arcs from the clock to the outputs, so those outputs carry their simulated activity and an ideal edge.
def view_without_output_arcs(source, target):
    text = pathlib.Path(source).read_text()
    kept = []
    position = 0
    removed = 0
    for found in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if found.start() < position:
            continue
        depth = 1
        end = found.end()
        while depth:
            if end >= len(text):
                fail(f"{source}: unbalanced braces")
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", text[found.start():end]):
            kept.append(text[position:found.start()])
            position = end
            removed += 1
    kept.append(text[position:])
    pathlib.Path(target).write_text("".join(kept))
    return removed


def run_timer(settings, log, threads=1):
    environment = dict(os.environ)
    environment.update({key: " ".join(map(str, value)) if isinstance(value, list) else str(value)
                        for key, value in settings.items()})
    script = pathlib.Path(__file__).with_name("block_power.tcl")
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script)],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
        except OSError as error:
            return None, f"the timer does not start: {error}"
    text = pathlib.Path(log).read_text()
    result = re.search(r"^block_power: scope (\S+) pins (\d+) annotated (\d+) clocked (\d+) ports (\d+) "
                        r"annotated_ports (\d+) internal_w (\S+) switching_w (\S+) leakage_w (\S+) total_w (\S+)",
                        text, flags=re.M)
    if status != 0 or not result:
        said = re.findall(r"^(?:block_power: FAIL.*|Error.*)$", text, flags=re.M)
        return None, f"exit {status}, {said[-1] if said else 'no result'} ({log})"
    keys = ("scope", "pins", "annotated", "clocked", "ports", "annotated_ports", "internal", "switching", "leakage",
            "total")
    figures = dict(zip(keys, result.groups()))
    for key in keys[1:]:
        figures[key] = (float if key in ("internal", "switching", "leakage", "total") else int)(figures[key])
    figures["seconds"] = time.time() - started
    return figures, None


# SIGN-OFF REPORT
def report_figures(report, layout):
    path = pathlib.Path(report)
    if not path.is_file():
        return None, f"no sign-off report {report}"
    data = json.loads(path.read_text())
    recorded = data.get("inputs", {}).get(layout)
    if recorded is None:
        return None, f"{report} records no {layout}"
    if not pathlib.Path(layout).is_file() or hashlib.sha256(pathlib.Path(layout).read_bytes()).hexdigest() != recorded:
        return None, f"{report} was made on another {layout}"
    figures = data.get("figures", {})
    needed = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw")
    if not all(key in figures for key in needed):
        return None, f"{report} has no power figures"
    if figures["macro_power_mw"] != 0:
        return None, f"{report} counts {figures['macro_power_mw']:.4f} mW of macros into its power"
    return {"internal": figures["internal_power_mw"] / 1e3, "switching": figures["switching_power_mw"] / 1e3,
            "leakage": figures["leakage_power_mw"] / 1e3, "total": figures["power_mw"] / 1e3}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-lib", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--run", required=True, help="plusargs of the workload's run")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--instances", default="", help="tile instances at gate level; all when empty")
    parser.add_argument("--activity", default="", help="a SAIF file of an earlier run, instead of simulating")
    parser.add_argument("--simulate", required=True, metavar="COMMAND")
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.design, args.tile_netlist, args.tile_spef, args.tile_lib, args.tile_sdc, args.top_netlist,
                 args.top_spef, args.top_sdc):
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    design = json.loads(pathlib.Path(args.design).read_text())
    top_name = design["top"]
    period_ps = round(1000 * design["clocks"][0]["period_ns"])

    # NETLISTS
    tile = one_module(args.tile_netlist, TILE)
    top = one_module(args.top_netlist, top_name)
    placed = [unescape(written) for cell, written, _ in top["instances"] if cell == TILE]
    if not placed:
        fail(f"{args.top_netlist} holds no instance of {TILE}")
    measured = args.instances.split() or placed
    unknown = sorted(set(measured) - set(placed))
    if unknown:
        fail(f"no tile instance {' '.join(unknown)} in {args.top_netlist}")
    flavours = flavours_of(tile, top)
    say(f"{top_name}: {len(placed)} instances of {TILE}, {len(measured)} at gate level; "
        f"{len(tile['instances'])} cells a tile, {len(top['instances']) - len(placed)} at the top")

    # SIMULATION
    if args.activity:
        activity = pathlib.Path(args.activity)
        say(f"activity from {activity}, no simulation")
    else:
        simulation = out / "sim"
        simulation.mkdir(exist_ok=True)
        models = cell_models(simulation, flavours)
        window_bench = simulation / "power_window.sv"
        window_bench.write_text(WINDOW.format(bench=design["bench"]["top"], valid_in=VALID_IN, valid_out=VALID_OUT,
                                              clock=CLOCK))
        gates_name = f"{TILE}_gates"
        gates = simulation / f"{gates_name}.v"
        text, count = re.subn(rf"^(\s*module\s+){TILE}\b", rf"\g<1>{gates_name}",
                              pathlib.Path(args.tile_netlist).read_text(), flags=re.M)
        if count != 1:
            fail(f"{args.tile_netlist} does not define {TILE} once")
        gates.write_text(text)
        top_gates = simulation / f"{top_name}.v"
        text = pathlib.Path(args.top_netlist).read_text()
        for cell, written, _ in top["instances"]:
            if cell == TILE and unescape(written) in measured:
                text, count = re.subn(rf"^(\s*){TILE}(\s+{re.escape(written)}\s*\()", rf"\g<1>{gates_name}\g<2>",
                                      text, flags=re.M)
                if count != 1:
                    fail(f"instance {written} not found once in {args.top_netlist}")
        top_gates.write_text(text)
        sources = [file for file in design["files"] if pathlib.Path(file).stem != top_name]
        bench = design["bench"]["files"]
        plusargs = f"{args.run} +period_ns={design['clocks'][0]['period_ns']}"
        template = args.simulate.replace("{plusargs}", plusargs)

        # The window is found on a quick run with the tiles' RTL, then the gate-level run records from its start.
        start, end = simulate(template, simulation, "window", models + [args.top_netlist] + sources + bench +
                              [window_bench], ".".join(BENCH_SCOPE[:1] + ("probe",)), simulation / "window.saif", 0)
        activity = out / "activity.saif"
        again = simulate(template, simulation, "activity", models + [gates, top_gates] + sources + bench +
                         [window_bench], ".".join(BENCH_SCOPE), activity, start)
        if again != (start, end):
            fail(f"the gate-level run's window {again} differs from {(start, end)}")

    # ACTIVITY
    root, duration, unit_ps = read_saif(activity)
    dut = find_scope(root, BENCH_SCOPE)
    if not args.activity and abs(duration - (end - start)) > unit_ps:
        fail(f"the activity spans {duration:.0f} ps, the window {end - start} ps")
    for port in (VALID_IN, VALID_OUT):
        states = dut["nets"].get(port)
        if states is None:
            fail(f"the activity holds no {port} at {'/'.join(BENCH_SCOPE)}")
        if states[1] * unit_ps < STEADY_SHARE * duration:
            fail(f"{port} is high for {100 * states[1] * unit_ps / duration:.1f}% of the window, "
                 f"not a steady workload")
    # The timer gives the pins of an ungated clock tree their clock's rate, which must be the simulated one.
    toggles = 2 * duration / period_ps
    for name in [""] + measured:
        node = dut["children"].get(name, {"nets": {}}) if name else dut
        states = node["nets"].get(CLOCK)
        if states is None or abs(states[3] - toggles) > 0.01 * toggles:
            fail(f"{CLOCK} of {name or top_name} toggles {states[3] if states else 'never'} times in the window, "
                 f"not {toggles:.0f}")
    say(f"activity: {duration / 1000:.3f} ns ({duration / period_ps:.0f} cycles of {period_ps} ps), "
        f"{VALID_IN} and {VALID_OUT} high throughout, {CLOCK} at its period")
    pins_saif = out / "pins.saif"
    tallies = write_pin_activity(pins_saif, top, tile, dut, measured, duration, unit_ps)
    for name, tally in tallies.items():
        if tally["missing"] or tally["unknown"]:
            say(f"{name or top_name}: {tally['missing']} of {tally['pins']} pins on nets the simulation did not "
                f"record, {tally['unknown']} unknown for over {100 * UNKNOWN_SHARE:.0f}% of the window")

    # POWER
    libraries = liberty(args.corner, flavours)
    jobs = {}
    for name in measured:
        jobs[name] = {"POWER_LIBS": libraries, "POWER_NETLIST": args.tile_netlist, "POWER_DESIGN": TILE,
                      "POWER_SPEF": args.tile_spef, "POWER_SDC": args.tile_sdc, "POWER_ACTIVITY": pins_saif,
                      "POWER_SCOPE": "/".join(BENCH_SCOPE + (name,)), "POWER_CLOCK": CLOCK,
                      "POWER_PERIOD_PS": period_ps}
    top_report, reason = report_figures(args.top_report, args.top_def)
    if top_report is None:
        say(f"the top's own cells are computed here: {reason}")
        view = out / f"{TILE}_power.lib"
        if not view_without_output_arcs(args.tile_lib, view):
            fail(f"{args.tile_lib} has no arcs from the clock to outputs")
        jobs[""] = dict(jobs[measured[0]], POWER_LIBS=libraries + [view], POWER_NETLIST=args.top_netlist,
                        POWER_DESIGN=top_name, POWER_SPEF=args.top_spef, POWER_SDC=args.top_sdc,
                        POWER_SCOPE="/".join(BENCH_SCOPE))
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        futures = {pool.submit(run_timer, settings, out / f"power_{name or top_name}.log"): name
                   for name, settings in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            figures, error = future.result()
            if error:
                errors.append(f"{futures[future] or top_name}: {error}")
            else:
                results[futures[future]] = figures
    if errors:
        fail("the timer failed: " + "; ".join(sorted(errors)))

    # ANNOTATION
    low = []
    for name, figures in sorted(results.items()):
        share = (figures["annotated"] + figures["clocked"]) / figures["pins"] if figures["pins"] else 0.0
        figures["share"] = share
        if share < args.min_annotated:
            low.append(f"{name or top_name} {figures['annotated']} + {figures['clocked']} of {figures['pins']} "
                       f"({100 * share:.1f}%)")
    if low:
        fail(f"too few pins have simulated activity, below {100 * args.min_annotated:.0f}%: " + ", ".join(low) +
             "; no figure is given")

    # FIGURES
    def row(label, figures, share):
        return (f"  {label:<26} {1e3 * figures['internal']:9.4f} {1e3 * figures['switching']:9.4f} "
                f"{1e6 * figures['leakage']:9.2f} {1e3 * figures['total']:9.4f}  {share}")

    say(f"power at {args.corner}, {period_ps} ps, run '{args.run}', steady window of {duration / 1000:.3f} ns")
    print(f"  {'':<26} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    print(f"  {'':<26} {'mW':>9} {'mW':>9} {'uW':>9} {'mW':>9}  pins with activity: simulated + clock tree")

    def pins(figures):
        return (f"{figures['annotated']} + {figures['clocked']} of {figures['pins']} "
                f"({100 * figures['share']:.2f}%)")

    for name in measured:
        print(row(name, results[name], pins(results[name])))
    total = {key: sum(results[name][key] for name in measured) for key in ("internal", "switching", "leakage",
                                                                           "total")}
    if len(measured) < len(placed):
        total = {key: value * len(placed) / len(measured) for key, value in total.items()}
        label = f"{len(placed)} tiles (mean x {len(placed)})"
    else:
        label = f"{len(placed)} tiles"
    print(row(label, total, "measured" if len(measured) == len(placed) else f"mean of {len(measured)} measured"))
    if top_report is not None:
        own = top_report
        print(row("top's own cells", own, f"sign-off report {args.top_report}, whole run"))
    else:
        own = results[""]
        print(row("top's own cells", own, pins(own)))
    block = {key: total[key] + own[key] for key in total}
    print(row("block", block, ""))

    summary = {"corner": args.corner, "period_ps": period_ps, "run": args.run, "window_ns": duration / 1000,
               "tiles": {name: results[name] for name in measured}, "tiles_total": total, "top": own,
               "top_from": "report" if top_report is not None else "computed", "block": block,
               "seconds": time.time() - started}
    (out / "power.json").write_text(json.dumps(summary, indent=1) + "\n")
    say(f"PASS: block {1e3 * block['total']:.3f} mW at {args.corner}, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
