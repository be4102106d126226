#!/usr/bin/env python3
# ====================================================================
# eco_splice.py
# Takes routed ECO nets into the patched DEF
# ====================================================================

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"^NETS \d+ ;", stripped):
            inside = True
            continue
        if stripped == "END NETS":
            break
        if not inside:
            continue
        if start is None and stripped.startswith("- "):
            start = number
            name = plain(stripped.split()[1])
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, number)
            start = None
    if start is not None:
        sys.exit(f"eco_splice: net {name} has no end")
    return entries


def pins(text):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    parser.add_argument("--branches", help="branch net and the net of the base that it joins, a pair a line")
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    changed = [plain(name) for name in open(args.nets).read().split()]
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacement = {}
    for name in changed:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"eco_splice: net {name} is missing from a DEF")
        first, last = patched_entries[name]
        old = "".join(patched[first:last + 1])
        first, last = routed_entries[name]
        new = "".join(routed[first:last + 1])
        if pins(old) != pins(new):
            sys.exit(f"eco_splice: net {name} has other pins in the routed DEF")
        if "+ ROUTED" in old:
            sys.exit(f"eco_splice: net {name} still has wires in the patched DEF")
        if "+ ROUTED" not in new and len(pins(new)) > 1:
            sys.exit(f"eco_splice: net {name} was not routed")
        replacement[patched_entries[name][0]] = (patched_entries[name][1], new)

    # A branch's wires join its net of the base, whose own wires are kept
    branches = []
    if args.branches:
        branches = [line.split() for line in open(args.branches) if line.strip()]
    for branch, name in branches:
        if name not in patched_entries or branch not in routed_entries:
            sys.exit(f"eco_splice: branch {branch} of {name} is missing from a DEF")
        first, last = patched_entries[name]
        old = "".join(patched[first:last + 1])
        first, last = routed_entries[branch]
        new = "".join(routed[first:last + 1])
        if "+ ROUTED" not in old:
            sys.exit(f"eco_splice: net {name} lost its wires in the patched DEF")
        if "+ ROUTED" not in new:
            sys.exit(f"eco_splice: branch {branch} of {name} was not routed")
        branch_pins = [pin for pin in pins(new) if pin[0] != "PIN"]
        if not branch_pins or not set(branch_pins) <= set(pins(old)):
            sys.exit(f"eco_splice: branch {branch} has pins outside {name}")
        wires = new.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
        joined = old.rstrip().rstrip(";").rstrip() + "\n      NEW" + wires + " ;\n"
        start = patched_entries[name][0]
        if start in replacement:
            sys.exit(f"eco_splice: net {name} is both routed again and branched")
        replacement[start] = (patched_entries[name][1], joined)

    output = []
    number = 0
    while number < len(patched):
        if number in replacement:
            last, text = replacement[number]
            output.append(text)
            number = last + 1
        else:
            output.append(patched[number])
            number += 1
    open(args.output, "w").write("".join(output))
    print(f"eco_splice: {len(replacement) - len(branches)} nets and {len(branches)} branches taken from {args.routed}")


if __name__ == "__main__":
    main()
