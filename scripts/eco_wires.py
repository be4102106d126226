#!/usr/bin/env python3
# ====================================================================
# eco_wires.py
# Wire length by layer of a metal-only change
# ====================================================================

# usage: eco_wires.py ROUTED_DEF NETS BRANCHES REPORT
#
# ROUTED_DEF is the change's scratch routing, NETS the nets routed whole
# and BRANCHES the branch nets with the net of the start layout that each
# joins. Every listed net must be found with its wires, or the report
# fails.

import re
import sys
from collections import defaultdict

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def read_routes(path, wanted):
    """Wire length per layer, in DEF units, of each wanted net."""
    lengths = {}
    in_nets = False
    current = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                current = name if name in wanted else None
                if current is not None:
                    lengths[current] = defaultdict(int)
            if current is None:
                continue
            segment = re.search(r"(?:ROUTED|NEW) (\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if segment:
                layer = segment.group(1)
                x1, y1 = int(segment.group(2)), int(segment.group(3))
                x2 = x1 if segment.group(4) == "*" else int(segment.group(4))
                y2 = y1 if segment.group(5) == "*" else int(segment.group(5))
                lengths[current][layer] += abs(x2 - x1) + abs(y2 - y1)
            if line.rstrip().endswith(";"):
                current = None
    return lengths


def main():
    if len(sys.argv) != 5:
        print("usage: eco_wires.py ROUTED_DEF NETS BRANCHES REPORT")
        return 2
    routed, nets_file, branches_file, report = sys.argv[1:]
    try:
        nets = [line.strip() for line in open(nets_file) if line.strip()]
        branches = {}
        for line in open(branches_file):
            fields = line.split()
            if len(fields) == 2:
                branches[fields[0]] = fields[1]
            elif fields:
                raise ValueError(f"{branches_file}: unread line '{line.strip()}'")
        wanted = {name.replace("\\", "") for name in nets} | set(branches)
        lengths = read_routes(routed, wanted)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(routed).read(4096)).group(1))
    except (OSError, ValueError, AttributeError) as error:
        print(f"eco_wires: FAIL, cannot read: {error}")
        return 2

    rows = []
    totals = defaultdict(int)
    missing = []
    for name in sorted(wanted):
        if name not in lengths:
            missing.append(name)
            continue
        label = f"{name} (to {branches[name]})" if name in branches else name
        rows.append((label, lengths[name]))
        for layer, length in lengths[name].items():
            totals[layer] += length

    used = [layer for layer in LAYERS if totals.get(layer)]
    header = f"{'Net':<48}" + "".join(f"{layer:>10}" for layer in used) + f"{'Total':>10}"
    lines = ["Routed length of the change's nets in um, by layer", header]
    for label, length in rows:
        lines.append(f"{label:<48}" + "".join(f"{length.get(layer, 0) / units:>10.1f}" for layer in used)
                     + f"{sum(length.values()) / units:>10.1f}")
    lines.append(f"{'All':<48}" + "".join(f"{totals[layer] / units:>10.1f}" for layer in used)
                 + f"{sum(totals.values()) / units:>10.1f}")
    for name in missing:
        lines.append(f"FAIL  {name} has no wires in {routed}")
    verdict = "FAIL" if missing else "PASS"
    lines.append(f"eco_wires: {verdict}, {len(rows)} nets, {sum(totals.values()) / units:.1f} um, "
                 f"layers {' '.join(used)}")
    open(report, "w").write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
