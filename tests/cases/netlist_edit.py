#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"netlist_edit: {message}")
    sys.exit(1)


# SCAN
def tie_scan_input(text, args):
    name = re.escape(args.instance)
    found = re.search(rf"^\s*\w+\s+\\{name}\s+\(.*?\);", text, flags=re.S | re.M)
    if not found:
        fail(f"no instance {args.instance}")
    statement, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", found.group(0))
    if count != 1:
        fail(f"{args.instance} has no scan input")
    print(f"netlist_edit: scan input of {args.instance} tied low")
    return text[:found.start()] + statement + text[found.end():]


# THRESHOLD VOLTAGES
# One cell in so many of the given flavour moves to the other, in every module.
def swap_flavour(text, args):
    pattern = re.compile(rf"^(\s*)(\w+)_ASAP7_75t_{args.source}(\s+(?:\\\S+|\w+)\s*\()", flags=re.M)
    seen = 0
    swapped = 0

    def swap(found):
        nonlocal seen, swapped
        if PHYSICAL.match(found.group(2)):
            return found.group(0)
        seen += 1
        if seen % args.every:
            return found.group(0)
        swapped += 1
        return f"{found.group(1)}{found.group(2)}_ASAP7_75t_{args.target}{found.group(3)}"

    text = pattern.sub(swap, text)
    print(f"netlist_edit: {swapped} of {seen} {args.source} cells now {args.target}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    edits = parser.add_subparsers(dest="edit", required=True)

    edit = edits.add_parser("tie-scan-input")
    edit.add_argument("instance")
    edit.set_defaults(run=tie_scan_input)

    edit = edits.add_parser("swap-flavour")
    edit.add_argument("--source", default="L")
    edit.add_argument("--target", default="SL")
    edit.add_argument("--every", type=int, required=True)
    edit.set_defaults(run=swap_flavour)

    args = parser.parse_args()
    text = pathlib.Path(args.input).read_text()
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(args.run(text, args))


if __name__ == "__main__":
    main()
