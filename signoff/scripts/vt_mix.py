#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

LIMIT = 0.32
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"vt_mix: FAIL: {message}")
    sys.exit(1)


# Cells of each module by flavour, and the instances of other modules.
def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\)\s*;(.*?)\bendmodule", text, flags=re.S):
            flavours = collections.Counter()
            children = collections.Counter()
            for cell in re.findall(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", body, flags=re.M):
                found = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell)
                if found:
                    if not PHYSICAL.match(found.group(1)):
                        flavours[found.group(2)] += 1
                elif cell not in ("module", "input", "output", "wire", "assign"):
                    children[cell] += 1
            modules[name] = (flavours, children)
    return modules


def flatten(modules, name):
    flavours, children = modules[name]
    total = collections.Counter(flavours)
    for child, copies in children.items():
        if child not in modules:
            fail(f"{name} instantiates {child}, which no netlist defines")
        for flavour, count in flatten(modules, child).items():
            total[flavour] += copies * count
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    missing = [path for path in args.netlists if not pathlib.Path(path).is_file()]
    if missing:
        fail(f"missing netlist {' '.join(missing)}")
    modules = read_modules(args.netlists)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlists)}")

    # LEVELS
    # Each hardened level counts its own cells; the whole block counts every copy of every level.
    rows = []
    for name, (flavours, children) in modules.items():
        copies = "" if name == args.top else f"{sum(c[1].get(name, 0) for c in modules.values())} copies"
        rows.append((f"{name} own cells", flavours, copies))
    if len(modules) > 1:
        rows.append((f"{args.top} whole block", flatten(modules, args.top), ""))
    faults = []
    print(f"{'level':<28} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    for label, flavours, copies in rows:
        cells = sum(flavours.values())
        if not cells:
            faults.append(f"{label}: no cells")
            continue
        share = flavours["SL"] / cells
        print(f"{label:<28} {cells:>8} {flavours['R']:>8} {flavours['L']:>8} {flavours['SL']:>8} "
              f"{100 * share:>6.1f}% {copies}")
        if share > LIMIT:
            faults.append(f"{label}: {100 * share:.1f}% SLVT, over {100 * LIMIT:.0f}%")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} levels over the SLVT share")
    print(f"vt_mix: PASS: every level at most {100 * LIMIT:.0f}% SLVT")


if __name__ == "__main__":
    main()
