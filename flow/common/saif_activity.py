#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Tcl commands that set the activity of every net of a SAIF scope on "
                                 "all pins of that net, for a flat netlist whose pins the timer would not match.")
parser.add_argument("saif")
parser.add_argument("scope", help="instance path in the file, such as cpr_tile_tb/dut")
arguments = parser.parse_args()

text = open(arguments.saif).read()
duration = re.search(r"\(DURATION\s+(\d+)\)", text)
scale = re.search(r"\(TIMESCALE\s+1\s+ps\)", text)
if not duration or not scale:
    sys.exit("the SAIF file gives no duration in ps")
duration = int(duration.group(1))

# The nets of the scope are the NET list right after its last INSTANCE line.
path = arguments.scope.split("/")
position = 0
for name in path:
    found = re.compile(r"\(INSTANCE\s+" + re.escape(name) + r"\s*\n").search(text, position)
    if not found:
        sys.exit(f"the SAIF file has no scope {arguments.scope}")
    position = found.end()
block = re.match(r"\s*\(NET\s*\n(.*?)\n\s*\)\s*\n", text[position:], re.S)
if not block:
    sys.exit(f"no nets under {arguments.scope}")

count = 0
for line in block.group(1).splitlines():
    entry = re.match(r"\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)\)", line)
    if not entry:
        sys.exit(f"unparsed line in the SAIF file: {line!r}")
    name, high, toggles = entry.group(1), int(entry.group(3)), int(entry.group(5))
    name = name.replace("\\", "")
    density = 1000.0 * toggles / duration
    print(f"set_net_activity {{{name}}} {density:.6g} {high / duration:.6g}")
    count += 1
print(f"puts \"activity of {count} nets\"")
