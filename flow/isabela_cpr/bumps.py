#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

BUMP_UM = 16.0
FEEDS = 5
ROWS = (0.25, 0.75)
RAILS = ("VDD", "VSS")
FIRST = "# BUMPS: written by flow/isabela_cpr/bumps.py from the M9 straps of the layout (make bumps)"
LAST = "# END OF BUMPS"
PER_LINE = 6


def fail(message):
    print(f"bumps: FAIL: {message}")
    sys.exit(1)


# LAYOUT
# The die, the row and M4 track steps, and every vertical M9 stripe of the rails in the special nets.
def read_layout(path):
    dbu = die = None
    rows, m4_step, straps = set(), None, {rail: {} for rail in RAILS}
    net, special = None, False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] == "ROW":
                rows.add(int(words[4]))
            elif words[:2] == ["TRACKS", "Y"] and words[-2:] == ["M4", ";"]:
                m4_step = int(words[words.index("STEP") + 1])
            elif words[0] == "SPECIALNETS":
                special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                special = False
            elif special and words[0] == "-":
                net = words[1]
            elif special and net in RAILS:
                found = re.search(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE "
                                  r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if found:
                    x1, y1 = int(found[1]), int(found[2])
                    x2 = x1 if found[3] == "*" else int(found[3])
                    y2 = y1 if found[4] == "*" else int(found[4])
                    if x1 == x2 and y1 != y2:
                        straps[net].setdefault(x1, []).append((min(y1, y2), max(y1, y2)))
    if dbu is None or die is None:
        fail(f"{path} has no units or die area")
    if len(rows) < 2 or m4_step is None:
        fail(f"{path} has no rows or M4 tracks")
    for rail in RAILS:
        if not straps[rail]:
            fail(f"{path} has no M9 straps of {rail}")
    row_height = min(high - low for low, high in zip(sorted(rows), sorted(rows)[1:]))
    return dbu, die, math.lcm(row_height, m4_step), straps


# POINTS
# The bump rows are put on the step of the floorplan's heights, the common grid of rows and M4 tracks.
def bump_points(dbu, die, step, straps):
    height = die[3] - die[1]
    centres = [die[1] + round(height * row / step) * step for row in ROWS]
    span = round(BUMP_UM * dbu)
    offsets = [span * feed // (FEEDS - 1) - span // 2 for feed in range(FEEDS)]
    points = {}
    for rail in RAILS:
        points[rail] = []
        for x in sorted(straps[rail]):
            for y in (centre + offset for centre in centres for offset in offsets):
                if not any(low <= y <= high for low, high in straps[rail][x]):
                    fail(f"the point ({x / dbu}, {y / dbu}) lies off the {rail} strap at x = {x / dbu}")
                points[rail].append((x, y))
    return points


def number(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def block_text(points, dbu):
    pitch = BUMP_UM / (FEEDS - 1)
    lines = [FIRST,
             f"# A bump of {BUMP_UM:g} um stands over every M9 strap of each rail in two rows, at a quarter and "
             "three quarters",
             f"# of the height, and feeds its strap at {FEEDS} points {pitch:g} um apart under the pad."]
    for rail in RAILS:
        items = [f'["M9", {number(x, dbu)}, {number(y, dbu)}]' for x, y in points[rail]]
        lines.append(f"sources.{rail} = [")
        lines += ["  " + ", ".join(items[start:start + PER_LINE]) + "," for start in range(0, len(items), PER_LINE)]
        lines.append("]")
    lines.append(LAST)
    return "\n".join(lines) + "\n"


# CONFIGURATION
# The lines from the first marker to the last are replaced, and nothing else.
def rewrite(path, text):
    lines = path.read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.startswith(FIRST)]
    ends = [index for index, line in enumerate(lines) if line.rstrip("\n") == LAST]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} needs one line starting with '{FIRST}' and one '{LAST}' after it")
    path.write_text("".join(lines[:starts[0]]) + text + "".join(lines[ends[0] + 1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("config", metavar="TOML")
    args = parser.parse_args()

    dbu, die, step, straps = read_layout(args.def_file)
    points = bump_points(dbu, die, step, straps)
    rewrite(pathlib.Path(args.config), block_text(points, dbu))
    print(f"bumps: {' and '.join(f'{len(points[rail])} {rail}' for rail in RAILS)} points on "
          f"{' and '.join(f'{len(straps[rail])} {rail}' for rail in RAILS)} straps written to {args.config}")


if __name__ == "__main__":
    main()
