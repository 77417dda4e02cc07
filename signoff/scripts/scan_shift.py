#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys

CHAINS = 8
TILE = "cpr_tile"
CONTROL_CHAINS = {8: "clk_dsp", 9: "pclk"}
EXTRA = 64


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


# NETLIST
Module = collections.namedtuple("Module", "ports instances assigns")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def parse_netlist(paths):
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\)\s*;(.*?)\bendmodule", text, flags=re.S):
            ports = {}
            instances = []
            assigns = {}
            for statement in body.split(";"):
                statement = statement.strip()
                head = statement.split(None, 1)[0] if statement else ""
                if head in ("input", "output", "inout"):
                    found = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
                    for port in found.group(3).split(","):
                        ports[net_name(port)] = (head, found.group(1), found.group(2))
                elif head == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    assigns[net_name(left)] = net_name(right)
                elif head and head not in ("wire", "reg", "supply0", "supply1", "tri"):
                    found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                    if not found:
                        continue
                    pins = dict((pin, net_name(expr)) for pin, expr in
                                re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", found.group(3)))
                    instances.append((found.group(1), net_name(found.group(2)), pins))
            modules[name] = Module(ports, instances, assigns)
    return modules


def scan_flops(modules, name):
    count = 0
    for cell, _, _ in modules[name].instances:
        if cell.startswith("SDFH"):
            count += 1
        elif cell in modules:
            count += scan_flops(modules, cell)
    return count


# The clock port behind a flop's clock pin, through buffers, inverters and clock gates.
def clock_port(module, outputs, pins):
    drivers = {}
    for cell, _, connections in module.instances:
        for pin, net in connections.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = (cell, connections)
    net = pins["CLK"]
    for _ in range(200):
        if module.ports.get(net, ("",))[0] == "input":
            return net
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net not in drivers:
            return None
        cell, connections = drivers[net]
        inputs = [pin for pin in connections if pin not in outputs.get(cell, ())]
        if cell.startswith("ICG"):
            net = connections["CLK"]
        elif len(inputs) == 1:
            net = connections[inputs[0]]
        else:
            return None
    return None


def balanced(total, chains, scale=1):
    return [scale * (total // chains + (chain < total % chains)) for chain in range(chains)]


# CELL MODELS
# The kit ships RVT models only. Every other flavour gets a copy with its suffix, in the build folder.
def cell_models(modules, folder):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(platform.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [platform / "empty.v"]
    missing = [str(source) for source in sources if not source.exists()]
    if len(sources) < 6 or missing:
        fail(f"the kit's cell models are missing in {platform}")
    flavours = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            found = re.search(r"_ASAP7_75t_(\w+)$", cell)
            if found:
                flavours.add(found.group(1))
    text = "".join(source.read_text() for source in sources)
    outputs = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule", text, flags=re.S):
        for declared in re.findall(r"\boutput\s+([^;]+);", body):
            for flavour in flavours:
                outputs.setdefault(f"{name}_ASAP7_75t_{flavour}", set()).update(
                    port.strip() for port in declared.split(","))
    files = []
    for flavour in sorted(flavours):
        path = folder / f"cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(path)
    return files, outputs


# BENCH
# Scan enable is high, every other input low, and all clocks run together at the shift period. Each chain gets a
# random stream. The first known value at a scan output marks the chain's length, since every flop starts unknown;
# the stream must follow there bit for bit, inverted once per flop.
BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int EXTRA = {extra};

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              clock = 1'b0;
  logic              stream [CHAINS][CYCLES];
  logic              seen [CHAINS][CYCLES];

  {top} dut (
{connections}
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stream[chain][cycle] = $urandom_range(1, 0);
      end
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int same;
      int inverted;
      int unknown;
      length = -1;
      same = 0;
      inverted = 0;
      unknown = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (length < 0 && !$isunknown(seen[chain][cycle])) length = cycle;
      end
      if (length >= 0) begin
        for (int cycle = length; cycle < length + EXTRA && cycle < CYCLES; cycle++) begin
          if ($isunknown(seen[chain][cycle])) unknown++;
          else if (seen[chain][cycle] === stream[chain][cycle - length]) same++;
          else inverted++;
        end
      end
      $display("CHAIN %0d length %0d same %0d inverted %0d unknown %0d", chain, length, same, inverted, unknown);
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, metavar="COMMAND")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    if not args.simulate.strip():
        fail("no simulator command")

    missing = [path for path in args.netlists if not os.path.isfile(path)]
    if missing:
        fail(f"missing netlist {' '.join(missing)}")
    modules = parse_netlist(args.netlists)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    models, outputs = cell_models(modules, folder)

    # EXPECTED CHAINS
    # A tile's flops form eight chains of balanced length. At the top, chain k runs through chain k of every tile,
    # and the control's own flops form one chain for each clock.
    width = int(top.ports.get("scan_out", ("", "-1", "0"))[1] or 0) + 1
    tiles = [name for cell, name, _ in top.instances if cell == TILE]
    if tiles:
        if TILE not in modules:
            fail(f"no module {TILE} among the netlists")
        expected = balanced(scan_flops(modules, TILE), CHAINS, len(tiles))
        domains = collections.Counter()
        for cell, name, pins in top.instances:
            if cell.startswith("SDFH"):
                domains[clock_port(top, outputs, pins)] += 1
        if domains[None]:
            fail(f"{domains[None]} scan flops of {args.top} have no clock port behind them")
        for chain, clock in CONTROL_CHAINS.items():
            expected.append(domains.pop(clock, 0))
        if domains:
            fail(f"scan flops on clocks without a chain: {dict(domains)}")
    else:
        expected = balanced(scan_flops(modules, args.top), CHAINS)
    if width != len(expected):
        fail(f"{args.top} has {width} scan outputs for {len(expected)} chains")
    total = sum(expected)
    print(f"scan_shift: {args.top}, {total} scan flops, {len(tiles)} tiles, expected lengths {expected}")

    # BENCH
    scan_enable = "scan_en" if "scan_en" in top.ports else "scan_en_in"
    clocks = [port for port in ("clk_dsp", "pclk") if port in top.ports]
    connections = []
    for port, (direction, msb, lsb) in top.ports.items():
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in clocks:
            value = "clock"
        elif port == scan_enable:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    cycles = max(expected) * 5 // 4 + EXTRA
    bench = folder / "scan_shift_tb.sv"
    bench.write_text(BENCH.format(chains=len(expected), cycles=cycles, extra=EXTRA, top=args.top,
                                  connections=",\n".join(connections)))

    # SIMULATION
    # The command runs files.f with the bench as its top and writes sim.log, both in the output folder.
    files = folder / "files.f"
    files.write_text("\n".join(str(pathlib.Path(path).resolve()) for path in
                               [bench, *args.netlists, *models]) + "\n")
    log = folder / "sim.log"
    log.unlink(missing_ok=True)
    status = subprocess.run(args.simulate, shell=True).returncode
    if not log.is_file():
        fail(f"the simulation wrote no {log}")
    measured = {}
    for line in log.read_text().splitlines():
        found = re.match(r"CHAIN (\d+) length (-?\d+) same (\d+) inverted (\d+) unknown (\d+)", line)
        if found:
            measured[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
    if status or len(measured) != len(expected):
        fail(f"the simulation did not finish (exit {status}), see {log}")

    # VERDICT
    faults = []
    print(f"{'chain':>5} {'length':>7} {'expected':>9} {'output':>9} {'errors':>7}")
    for chain, (length, same, inverted, unknown) in sorted(measured.items()):
        output = "inverted" if inverted == EXTRA else "true" if same == EXTRA else "mixed"
        errors = unknown + (same if length % 2 else inverted)
        print(f"{chain:>5} {length:>7} {expected[chain] if chain >= CHAINS else '':>9} {output:>9} {errors:>7}")
        if length < 0:
            faults.append(f"chain {chain} never shows a known value")
        elif errors or same + inverted + unknown != EXTRA:
            faults.append(f"chain {chain}: {errors} of {EXTRA} bits wrong after {length} cycles")
        if chain >= CHAINS and length != expected[chain]:
            faults.append(f"chain {chain} is {length} flops long, expected {expected[chain]}")
    lengths = sorted(measured[chain][0] for chain in range(CHAINS))
    if lengths != sorted(expected[:CHAINS]):
        faults.append(f"tile chains are {lengths} long, expected {sorted(expected[:CHAINS])}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} faults in {len(measured)} chains")
    print(f"scan_shift: PASS: {len(measured)} chains of {args.top} shift {total} flops")


if __name__ == "__main__":
    main()
