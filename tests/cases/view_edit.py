#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"view_edit: {message}")
    sys.exit(1)


# ABSTRACT
def lef_pin(text, args):
    found = re.search(rf"^\s*PIN\s+{re.escape(args.name)}\s*\n.*?^\s*END\s+{re.escape(args.name)}\s*\n", text,
                      flags=re.S | re.M)
    if not found:
        fail(f"no pin {args.name}")

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        return f"RECT  {x1:.3f} {y1 + args.dy:.3f} {x2:.3f} {y2 + args.dy:.3f} ;"

    pin, count = re.subn(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", shift, found.group(0))
    print(f"view_edit: {count} shapes of {args.name} moved {args.dy} um")
    return text[:found.start()] + pin + text[found.end():]


# LIBERTY
# Every value of the first table of each arc of this timing type moves by the same amount.
def tree_path(text, args):
    pattern = re.compile(rf"(timing_type\s*:\s*{args.kind}_clock_tree_path\s*;.*?values\(\")([^\"]*)(\")", flags=re.S)

    def shift(found):
        values = [float(value) + args.add for value in found.group(2).split(",")]
        return found.group(1) + ",".join(f"{value:g}" for value in values) + found.group(3)

    text, count = pattern.subn(shift, text)
    if not count:
        fail(f"no {args.kind}_clock_tree_path")
    print(f"view_edit: {count} {args.kind}_clock_tree_path tables moved {args.add:+g} ps")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    edits = parser.add_subparsers(dest="edit", required=True)

    edit = edits.add_parser("lef-pin")
    edit.add_argument("name")
    edit.add_argument("--dy", type=float, required=True, help="um")
    edit.set_defaults(run=lef_pin)

    edit = edits.add_parser("tree-path")
    edit.add_argument("--kind", choices=["min", "max"], required=True)
    edit.add_argument("--add", type=float, required=True, help="ps")
    edit.set_defaults(run=tree_path)

    args = parser.parse_args()
    text = pathlib.Path(args.input).read_text()
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(args.run(text, args))


if __name__ == "__main__":
    main()
