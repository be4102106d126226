#!/usr/bin/env python3
# ====================================================================
# spare_report.py
# Spare cell clusters of a placed or routed DEF, and their checks
# ====================================================================

"""Spare cell clusters of a layout, and their checks."""

import argparse
import io
import math
import re
import sys
from collections import defaultdict

# Type, cell and count of one cluster, as flow/spare_cells.tcl builds it
CONTENT = [
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("and2", "sg13g2_and2_1", 1),
    ("or2", "sg13g2_or2_1", 1),
    ("inv", "sg13g2_inv_1", 1),
    ("xor2", "sg13g2_xor2_1", 1),
    ("xnor2", "sg13g2_xnor2_1", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 1),
    ("buf", "sg13g2_buf_2", 2),
    ("dff", "sg13g2_sdfrbpq_1", 2),
    ("tiehi", "sg13g2_tiehi", 1),
    ("tielo", "sg13g2_tielo", 1),
]
TYPES = [t for t, _, _ in CONTENT]
CELL_OF = {t: c for t, c, _ in CONTENT}
COUNT_OF = {t: n for t, _, n in CONTENT}
CLUSTER_SIZE = sum(COUNT_OF.values())

SPARE_NAME = re.compile(r"^spare_(\d{2})_(%s)_(\d+)$" % "|".join(TYPES))
TIE_NET = re.compile(r"^spare_(\d{2})_(lo|hi)$")
CLOCK_PORTS = ("clk", "aclk")

# Clock gates of the final revision's spare flops: the net that each
# drives, its clock port and its enable register, whose D is on a tie-low.
# A metal change may give one register a D from logic instead. Their trees
# may hold buffers and inverters alone.
SPARE_GATES = (("spare_clock", "clk", "spare_clock_enable"),
               ("spare_aclk", "aclk", "spare_aclk_enable"))
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE_CELL = re.compile(r"^sg13g2_tie")
SCAN_ENABLE_PORT = "scan_en"
GATE_CASES = ("ungated", "gate_high", "gate_other", "enable_high", "enable_low")

# A cluster's cells lie within this distance of its centre, in um
CLUSTER_SPAN_UM = 60.0
DEFAULT_LIMIT_UM = 200.0

# LEF classes that are not logic
NOT_LOGIC_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP", "BLOCK", "PAD", "COVER")
NOT_LOGIC_NAMES = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")


class InputError(Exception):
    pass


# ====================================================================
# LEF
# ====================================================================

def read_lef(paths):
    """Cells: name -> {'size': (w, h) in um, 'class': str, 'pins': {pin: direction}, 'use': {pin: use}}"""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        macro = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}, "use": {}}
                cells[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = "INPUT"
                macro["use"][pin] = "SIGNAL"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["use"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
    if not cells:
        raise InputError("no MACRO in the LEF files")
    return cells


# ====================================================================
# DEF
# ====================================================================

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.components = {}   # name -> [master, status, x, y, orient]
        self.pins_of = defaultdict(dict)   # component -> {pin: net}
        self.nets = {}         # net -> [(component or 'PIN', pin)]


def read_def(path):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    section = None
    entry = None
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = float(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    entry = None
                elif stripped.startswith("NETS "):
                    section = "NETS"
                    entry = None
                continue
            if stripped.startswith("END " + section):
                if entry is not None:
                    finish_entry(layout, section, entry)
                section = None
                entry = None
                continue
            if stripped.startswith("- "):
                if entry is not None:
                    finish_entry(layout, section, entry)
                entry = [stripped, stripped.endswith(";")]
            elif entry is not None and not entry[1]:
                # Components: every line to the end. Nets: the connections
                # only, which come before the first '+'.
                if section == "NETS" and stripped.startswith("+"):
                    entry[1] = True
                else:
                    entry[0] += " " + stripped
                    entry[1] = stripped.endswith(";")
    if not layout.components:
        raise InputError(f"no COMPONENTS in {path}")
    if not layout.nets:
        raise InputError(f"no NETS in {path}")
    return layout


def finish_entry(layout, section, entry):
    text = entry[0]
    if section == "COMPONENTS":
        match = COMPONENT.match(text)
        if not match:
            return
        name, master, rest = match.groups()
        status, x, y, orient = "UNPLACED", None, None, None
        place = PLACEMENT.search(rest)
        if place:
            status = place.group(1)
            if place.group(2) is not None:
                x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
        layout.components[name] = [master, status, x, y, orient]
    else:
        body = text[2:].split(" + ")[0].rstrip(" ;")
        words = body.split(None, 1)
        if not words:
            return
        net = words[0]
        connections = CONNECTION.findall(words[1]) if len(words) > 1 else []
        layout.nets[net] = connections
        for component, pin in connections:
            if component != "PIN":
                layout.pins_of[component][pin] = net


# ====================================================================
# Clusters
# ====================================================================

def center_um(layout, lef, name):
    master, status, x, y, orient = layout.components[name]
    if x is None:
        return None
    w, h = lef[master]["size"] if master in lef else (0.0, 0.0)
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    return (x / layout.dbu + w / 2.0, y / layout.dbu + h / 2.0)


def signal_pins(lef, master, direction):
    cell = lef.get(master)
    if cell is None:
        return []
    return [pin for pin, d in cell["pins"].items()
            if d == direction and cell["use"].get(pin, "SIGNAL") not in ("POWER", "GROUND")]


def driver_of(layout, lef, net):
    for component, pin in layout.nets.get(net, []):
        if component == "PIN":
            return ("PIN", pin)
        master = layout.components.get(component, [None])[0]
        if master in lef and lef[master]["pins"].get(pin) == "OUTPUT":
            return (component, pin)
    return None


def clock_root(layout, lef, net):
    """The port at the root of a clock net, through buffers, inverters and clock gates"""
    for _ in range(64):
        if net is None:
            return None
        source = driver_of(layout, lef, net)
        if source is None:
            return None
        component, pin = source
        if component == "PIN":
            return pin
        master = layout.components[component][0]
        inputs = signal_pins(lef, master, "INPUT")
        if "GCLK" in lef[master]["pins"] and "CLK" in inputs:
            follow = "CLK"
        elif len(inputs) == 1 and len(signal_pins(lef, master, "OUTPUT")) == 1:
            follow = inputs[0]
        else:
            return None
        net = layout.pins_of[component].get(follow)
    return None


def loads_besides(layout, net, component, pin):
    return [c for c in layout.nets.get(net, []) if c != (component, pin)]


def analyse(layout, lef, span_um):
    members = defaultdict(dict)   # cluster -> {(type, k): name}
    for name in layout.components:
        match = SPARE_NAME.match(name)
        if match:
            index, kind, k = match.group(1), match.group(2), int(match.group(3))
            members[index][(kind, k)] = name

    # A cluster is known by its cells, by its tie nets, and by its number
    # between those of others
    for net in layout.nets:
        match = TIE_NET.match(net)
        if match:
            members.setdefault(match.group(1), {})
    if members:
        for number in range(max(int(i) for i in members) + 1):
            members.setdefault(f"{number:02d}", {})

    clusters = []
    for index in sorted(members):
        cells = members[index]
        lo, hi = f"spare_{index}_lo", f"spare_{index}_hi"
        problems = []
        untied = []   # inputs on no net
        used = []     # inputs on other nets, outputs loaded: taken by an ECO
        taken = set()
        clocks = []

        counts = {t: 0 for t in TYPES}
        for (kind, k), name in cells.items():
            counts[kind] += 1
            if k >= COUNT_OF[kind]:
                problems.append(f"{name} is not part of the cluster content")
        for kind in TYPES:
            for k in range(COUNT_OF[kind]):
                if (kind, k) not in cells:
                    problems.append(f"spare_{index}_{kind}_{k} missing")

        centers = {}
        for (kind, k), name in cells.items():
            master, status, x, y, orient = layout.components[name]
            if master != CELL_OF[kind]:
                problems.append(f"{name} is a {master}, not a {CELL_OF[kind]}")
            if status != "FIXED":
                problems.append(f"{name} is {status}, not FIXED")
            c = center_um(layout, lef, name)
            if c is not None:
                centers[name] = c

        location = None
        if centers:
            xs = sorted(c[0] for c in centers.values())
            ys = sorted(c[1] for c in centers.values())
            middle = (xs[len(xs) // 2], ys[len(ys) // 2])
            near = [c for c in centers.values() if math.hypot(c[0] - middle[0], c[1] - middle[1]) <= span_um]
            location = (sum(c[0] for c in near) / len(near), sum(c[1] for c in near) / len(near))
            for name, c in sorted(centers.items()):
                distance = math.hypot(c[0] - location[0], c[1] - location[1])
                if distance > span_um:
                    problems.append(f"{name} is {distance:.0f} um from its cluster (at most {span_um:.0f})")

        for (kind, k), name in sorted(cells.items()):
            master = layout.components[name][0]
            pins = layout.pins_of.get(name, {})
            if kind == "tielo":
                if pins.get("L_LO") != lo:
                    problems.append(f"{name}/L_LO does not drive {lo}")
            elif kind == "tiehi":
                if pins.get("L_HI") != hi:
                    problems.append(f"{name}/L_HI does not drive {hi}")
            elif kind == "dff":
                for pin, tie in (("D", lo), ("RESET_B", hi)):
                    net = pins.get(pin)
                    if net != tie:
                        (untied if net is None else used).append(f"{name}/{pin} on {net or 'no net'}, not {tie}")
                        taken.add(name)
                root = clock_root(layout, lef, pins.get("CLK"))
                clocks.append(root or "none")
            else:
                for pin in signal_pins(lef, master, "INPUT"):
                    net = pins.get(pin)
                    if net != lo:
                        (untied if net is None else used).append(f"{name}/{pin} on {net or 'no net'}, not {lo}")
                        taken.add(name)
                for pin in signal_pins(lef, master, "OUTPUT"):
                    net = pins.get(pin)
                    if net is not None and loads_besides(layout, net, name, pin):
                        used.append(f"{name}/{pin} drives {net}")
                        taken.add(name)

        # Nothing but the cluster's own cells on its tie nets
        for net, tie in ((lo, f"spare_{index}_tielo_0"), (hi, f"spare_{index}_tiehi_0")):
            for component, pin in layout.nets.get(net, []):
                if component == "PIN" or not component.startswith(f"spare_{index}_"):
                    used.append(f"{net} reaches {component}/{pin}")
                    if tie in layout.components:
                        taken.add(tie)

        clusters.append({
            "index": index,
            "location": location,
            "counts": counts,
            "cells": len(cells),
            "clocks": clocks,
            "problems": problems,
            "untied": untied,
            "used": used,
            "taken": sorted(taken),
            "complete": not problems and len(cells) == CLUSTER_SIZE,
            "full": not problems and not untied and not used and len(cells) == CLUSTER_SIZE,
        })
    return clusters


def largest_distance(layout, lef, clusters, allow_used=False):
    key = "complete" if allow_used else "full"
    full = [c for c in clusters if c[key] and not c["untied"] and c["location"] is not None]
    worst = (0.0, None, None, None)
    count = 0
    for name, (master, status, x, y, orient) in layout.components.items():
        if x is None or name.startswith("spare_") or SPARE_NAME.match(name):
            continue
        cell = lef.get(master)
        if cell is None or NOT_LOGIC_NAMES.match(master) or cell["class"] in NOT_LOGIC_CLASSES:
            continue
        count += 1
        c = center_um(layout, lef, name)
        if not full:
            return count, (math.inf, name, c, None)
        distance, nearest = min((math.hypot(c[0] - u["location"][0], c[1] - u["location"][1]), u["index"])
                                for u in full)
        if distance > worst[0]:
            worst = (distance, name, c, nearest)
    return count, worst


# Pins that a metal change leaves on the clock tree and the scan chain
UNCHANGED_PINS = ("CLK", "SCD", "SCE")


def used_spares(layout, lef, clusters):
    """Spares taken by a metal change: (type, name, cluster, reach in um, farthest cell).
    The reach is the largest distance to a driver of its moved inputs or to a
    load of its outputs, scan inputs and the cluster's own tie loads aside."""
    rows = []
    for cluster in clusters:
        own = f"spare_{cluster['index']}_"
        ties = (f"{own}lo", f"{own}hi")
        for name in cluster["taken"]:
            master = layout.components[name][0]
            ends = set()
            for pin, net in layout.pins_of.get(name, {}).items():
                if pin in UNCHANGED_PINS:
                    continue
                if lef.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    ends.update(component for component, load in layout.nets.get(net, [])
                                if component not in ("PIN", name) and load != "SCD"
                                and not (net in ties and component.startswith(own)))
                elif net not in ties:
                    source = driver_of(layout, lef, net)
                    if source is not None and source[0] != "PIN":
                        ends.add(source[0])
            here = center_um(layout, lef, name)
            reach, farthest = 0.0, "-"
            for end in sorted(ends):
                there = center_um(layout, lef, end)
                if here is None or there is None:
                    continue
                distance = math.hypot(there[0] - here[0], there[1] - here[1])
                if distance > reach:
                    reach, farthest = distance, end
            rows.append((SPARE_NAME.match(name).group(2), name, cluster["index"], reach, farthest))
    return sorted(rows, key=lambda row: (TYPES.index(row[0]), row[1]))


# ====================================================================
# Spare clock gates
# ====================================================================

def trace_back(layout, lef, net):
    """Source of a net through clock tree cells: (driver, inversions, tree cells)"""
    inversions = 0
    cells = []
    for _ in range(64):
        source = driver_of(layout, lef, net) if net is not None else None
        if source is None or source[0] == "PIN":
            return source, inversions, cells
        master = layout.components[source[0]][0]
        if not TREE_CELL.match(master):
            return source, inversions, cells
        cells.append(source[0])
        inversions += bool(INVERTER.match(master))
        net = layout.pins_of[source[0]].get(signal_pins(lef, master, "INPUT")[0])
    return None, inversions, cells


def tree_sinks(layout, lef, net):
    """Loads at the ends of a net's tree of buffers and inverters, with their depth"""
    sinks = []
    cells = set()
    pending = [(net, 0)]
    while pending:
        current, depth = pending.pop()
        for component, pin in layout.nets.get(current, []):
            if component == "PIN":
                sinks.append(("PIN", pin, depth))
                continue
            master = layout.components.get(component, [None])[0]
            if lef.get(master, {}).get("pins", {}).get(pin) != "INPUT":
                continue
            if TREE_CELL.match(master or "") and component not in cells:
                cells.add(component)
                output = layout.pins_of[component].get(signal_pins(lef, master, "OUTPUT")[0])
                pending.append((output, depth + 1))
            elif not TREE_CELL.match(master or ""):
                sinks.append((component, pin, depth))
    return sinks, cells


def describe(source, layout=None):
    if source is None:
        return "nothing"
    if source[0] == "PIN":
        return f"port {source[1]}"
    if layout is not None and source[0] in layout.components:
        return f"{source[0]}/{source[1]} ({layout.components[source[0]][0]})"
    return "/".join(source)


def gate_of(layout, net):
    """The component whose GCLK drives a net"""
    gates = [component for component, pin in layout.nets.get(net, []) if pin == "GCLK"]
    return gates[0] if gates else None


def logic_source(layout, lef, source):
    """Whether a D's source is the output of a logic cell, tie cells aside"""
    if source is None or source[0] == "PIN":
        return False
    master = layout.components[source[0]][0]
    cell = lef.get(master)
    return (cell is not None and not TIE_CELL.match(master) and not NOT_LOGIC_NAMES.match(master)
            and cell["class"] not in NOT_LOGIC_CLASSES)


def check_gates(layout, lef, functional=()):
    """Every spare flop behind a spare clock gate whose enable register has
    its D on a tie-low, or from a logic cell for a gate in functional, and
    nothing else behind one. Returns the problems, a line for each gate, and
    the counts of gates and flops."""
    problems = []
    summary = []
    gates = set()
    for gated_net, clock, enable in SPARE_GATES:
        gate = gate_of(layout, gated_net)
        if gate is None:
            problems.append(f"no clock gate drives {gated_net}")
            continue
        gates.add(gate)
        pins = layout.pins_of.get(gate, {})

        root = clock_root(layout, lef, pins.get("CLK"))
        if root != clock:
            problems.append(f"{gate}/CLK traces to {root or 'no port'}, not {clock}")

        source, inversions, _ = trace_back(layout, lef, pins.get("GATE"))
        register = source[0] if source and source[0] != "PIN" else ""
        data = None
        if not re.match(rf"^{enable}(\$|$)", register) or source[1] != "Q" or inversions % 2:
            problems.append(f"{gate}/GATE is driven from {describe(source)}, not from {enable}/Q")
        else:
            if gated_net in functional:
                # Buffers and inverters ahead of D are looked through, so that
                # a tie behind a repeater still fails.
                data, _, repeaters = trace_back(layout, lef, layout.pins_of[register].get("D"))
                if not logic_source(layout, lef, data):
                    through = {0: "", 1: " through a buffer"}.get(len(repeaters),
                                                                  f" through {len(repeaters)} buffers")
                    problems.append(f"{register}/D is driven from {describe(data, layout)}{through}, "
                                    f"not from a logic cell")
            else:
                data = driver_of(layout, lef, layout.pins_of[register].get("D"))
                if data is None or data[0] == "PIN" or not layout.components[data[0]][0].startswith("sg13g2_tielo"):
                    problems.append(f"{register}/D is driven from {describe(data, layout)}, not from a tie-low")
            register_clock = clock_root(layout, lef, layout.pins_of[register].get("CLK"))
            if register_clock != clock:
                problems.append(f"{register}/CLK traces to {register_clock or 'no port'}, not {clock}")

        source, inversions, _ = trace_back(layout, lef, pins.get("SCE"))
        if source != ("PIN", SCAN_ENABLE_PORT) or inversions % 2:
            problems.append(f"{gate}/SCE is driven from {describe(source)} through {inversions} inverters, "
                            f"not from {SCAN_ENABLE_PORT}")

        sinks, cells = tree_sinks(layout, lef, gated_net)
        for component, pin, _ in sinks:
            if not (SPARE_NAME.match(component) and SPARE_NAME.match(component).group(2) == "dff" and pin == "CLK"):
                problems.append(f"{gate} drives {component}/{pin}, which is not a spare flop's clock")
        if not sinks:
            problems.append(f"{gate} drives no spare flop")
        depths = [depth for _, _, depth in sinks] or [0]
        summary.append(f"{gate}: {len(sinks)} sinks on {gated_net}, {len(cells)} tree cells, "
                       f"{min(depths)} to {max(depths)} levels, GATE from {register or 'elsewhere'}" +
                       (f", D from {describe(data, layout)}" if gated_net in functional and data else ""))

    flops = sorted(name for name in layout.components
                   if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) == "dff")
    for flop in flops:
        net = layout.pins_of.get(flop, {}).get("CLK")
        source, inversions, _ = trace_back(layout, lef, net)
        if source is None or source[0] not in gates or source[1] != "GCLK":
            problems.append(f"{flop}/CLK on {net or 'no net'} is reached from {describe(source)}, "
                            f"not from a spare clock gate")
        elif inversions % 2:
            problems.append(f"{flop}/CLK is behind {inversions} inverters of {source[0]}")
    return problems, summary, len(gates), len(flops)


# ====================================================================
# Report
# ====================================================================

def report(layout, lef, limit, span_um, out, allow_used=False, clock_gates=False, functional=()):
    clusters = analyse(layout, lef, span_um)
    failures = 0
    lines = []

    def verdict(group, ok, text, items=()):
        nonlocal failures
        lines.append(f"{'PASS' if ok else 'FAIL'}  {group:<10} {text}")
        if not ok:
            failures += 1
            for item in list(items)[:20]:
                lines.append(f"        {item}")
            if len(items) > 20:
                lines.append(f"        ... {len(items) - 20} more")

    head = f"{'Cluster':<8}{'x um':>8}{'y um':>8}  " + " ".join(f"{t:>5}" for t in TYPES) + \
           f" {'cells':>5}  {'full':<5} clocks"
    body = [head]
    totals = {t: 0 for t in TYPES}
    for c in clusters:
        x, y = c["location"] if c["location"] else (float("nan"), float("nan"))
        for t in TYPES:
            totals[t] += c["counts"][t]
        body.append(f"{c['index']:<8}{x:8.1f}{y:8.1f}  " + " ".join(f"{c['counts'][t]:>5}" for t in TYPES) +
                    f" {c['cells']:>5}  {'yes' if c['full'] else 'used' if c['complete'] and not c['untied'] else 'NO':<5}"
                    f" {' '.join(c['clocks']) or '-'}")
    body.append(f"{'total':<24}  " + " ".join(f"{totals[t]:>5}" for t in TYPES) +
                f" {sum(totals.values()):>5}  {sum(c['full'] for c in clusters)} of {len(clusters)} full")

    # Spares taken by a metal change
    if allow_used:
        taken = used_spares(layout, lef, clusters)
        body.append("")
        if taken:
            body.append(f"{'Type':<8}{'Spare':<24}{'Cluster':>8}{'Reach um':>10}  Farthest connected cell")
        for kind, name, index, reach, farthest in taken:
            body.append(f"{kind:<8}{name:<24}{index:>8}{reach:10.1f}  {farthest}")
        by_type = defaultdict(int)
        for row in taken:
            by_type[row[0]] += 1
        body.append(f"{'total':<8}{len(taken)} spares taken" +
                    "".join(f", {by_type[t]} {t}" for t in TYPES if by_type[t]) +
                    f", from {len({row[2] for row in taken})} of {len(clusters)} clusters")

    full = [c for c in clusters if c["full"]]
    incomplete = [f"cluster {c['index']}: {p}" for c in clusters for p in c["problems"]]
    verdict("clusters", len(clusters) > 0 and not incomplete,
            f"{len(clusters)} clusters, {len(full)} full with {CLUSTER_SIZE} cells each", incomplete)

    untied = [f"cluster {c['index']}: {p}" for c in clusters for p in c["untied"]]
    used = [f"cluster {c['index']}: {p}" for c in clusters for p in c["used"]]
    gates = sum(c["counts"][t] for c in clusters for t in TYPES if t not in ("tiehi", "tielo"))
    if allow_used:
        verdict("ties", not untied,
                f"{gates} spare gates and flops: no input open; {len(used)} pins of spares in use", untied)
        for item in used[:40]:
            lines.append(f"INFO  used       {item}")
    else:
        verdict("ties", not untied and not used,
                f"{gates} spare gates and flops: inputs on their cluster's tie nets, gate outputs unloaded",
                untied + used)

    clock_count = defaultdict(int)
    unclocked = []
    for c in clusters:
        for clock in c["clocks"]:
            clock_count[clock] += 1
            if clock not in CLOCK_PORTS:
                unclocked.append(f"cluster {c['index']}: a flop's clock traces to {clock}")
    verdict("clocks", not unclocked and sum(clock_count.values()) > 0,
            f"{sum(clock_count.values())} spare flops: " +
            ", ".join(f"{n} on {clock}" for clock, n in sorted(clock_count.items())), unclocked)

    if clock_gates:
        problems, summary, gate_count, flop_count = check_gates(layout, lef, functional)
        if functional:
            held = [net for net, _, _ in SPARE_GATES if net not in functional]
            enables = (f"with D from logic ({', '.join(functional)}) "
                       f"or on a tie-low ({', '.join(held) or 'none'})")
        else:
            enables = "that holds 0"
        verdict("gates", not problems,
                f"{flop_count} spare flops behind {gate_count} clock gates, GATE from an enable register "
                f"{enables}, SCE on {SCAN_ENABLE_PORT}",
                problems)
        for line in summary:
            lines.append(f"INFO  gates      {line}")

    count, (distance, name, where, nearest) = largest_distance(layout, lef, clusters, allow_used)
    if name is None:
        text = f"no standard cell found among {len(layout.components)} components"
        verdict("distance", False, text)
    else:
        place = f"({where[0]:.1f}, {where[1]:.1f})" if where else "(unplaced)"
        text = (f"largest {distance:.1f} um from a standard cell to the nearest "
                f"{'complete' if allow_used else 'full'} cluster, "
                f"{name} at {place}" + (f" to cluster {nearest}" if nearest else "") +
                f", over {count} cells, limit {limit:.0f} um")
        verdict("distance", distance <= limit, text)

    # Reach left to the free clusters after a metal change
    if allow_used:
        count, (distance, name, where, nearest) = largest_distance(layout, lef, clusters)
        if name is not None and nearest is None:
            lines.append("INFO  reach      no full free cluster left")
        elif name is not None:
            lines.append(f"INFO  reach      largest {distance:.1f} um from a standard cell to the nearest full free "
                         f"cluster, {name} at ({where[0]:.1f}, {where[1]:.1f}) to cluster {nearest}, "
                         f"{'within' if distance <= limit else 'over'} the {limit:.0f} um limit")

    print("\n".join(body), file=out)
    print("", file=out)
    print("\n".join(lines), file=out)
    print(f"spare_report: {'all checks passed' if not failures else f'{failures} checks failed'}", file=out)
    return failures


# ====================================================================
# Broken copies
# ====================================================================

def break_def(path, case, output, cluster=None):
    """A copy of the DEF with one cluster broken (missing, moved or untied), a
    spare flop out of its gate's tree (ungated), the clk gate's GATE on a
    tie-high (gate_high) or on another register (gate_other), or its enable
    register's D on a new tie-high (enable_high) or tie-low (enable_low)"""
    if case in GATE_CASES:
        return break_gate(path, case, output, cluster)
    layout_text = open(path).read().split("\n")
    names = sorted({m.group(1) for line in layout_text for m in [re.match(r"^\s*-\s+(spare_(\d{2})_\S+)\s", line)] if m})
    indices = sorted({SPARE_NAME.match(n).group(1) for n in names if SPARE_NAME.match(n)})
    if not indices:
        raise InputError(f"no spare cell in {path}")
    index = cluster if cluster is not None else indices[len(indices) // 2]
    if index not in indices:
        raise InputError(f"no cluster {index} in {path}")
    prefix = f"spare_{index}_"
    out = []
    changed = 0
    section = None
    for line in layout_text:
        stripped = line.strip()
        if stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
            section = stripped.split()[0]
        elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
        if case == "missing":
            if section == "COMPONENTS" and re.match(rf"^-\s+{prefix}\S+\s", stripped):
                changed += 1
                continue
            if section == "NETS" and stripped.startswith("- "):
                new = re.sub(rf"\(\s*{prefix}\S+\s+\S+\s*\)\s*", "", line)
                line = new
        elif case == "moved":
            if section == "COMPONENTS" and re.match(rf"^-\s+{prefix}dff_0\s", stripped):
                def far(m):
                    x, y = int(m.group(2)), int(m.group(3))
                    return f"{m.group(1)}( {x + 1000000 if x < 1200000 else x - 1000000} {y} )"
                line = re.sub(r"(\+\s+(?:PLACED|FIXED)\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)", far, line)
                changed += 1
        elif case == "untied":
            if section == "NETS" and re.match(rf"^-\s+{prefix}lo\s", stripped) and not changed:
                new = re.sub(rf"\(\s*{prefix}nand2_0\s+A\s*\)\s*", "", line, count=1)
                if new != line:
                    changed += 1
                line = new
        else:
            raise InputError(f"unknown case {case}")
        out.append(line)
    if changed == 0:
        raise InputError(f"case {case} changed nothing in cluster {index}")
    if case == "missing":
        text = "\n".join(out)
        count = len(re.findall(r"^\s*-\s+\S+\s+\S+.*;", text.split("\nCOMPONENTS ", 1)[1].split("END COMPONENTS")[0], re.M))
        text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", text, count=1, flags=re.M)
    else:
        text = "\n".join(out)
    open(output, "w").write(text)
    print(f"spare_report: {case} copy of cluster {index} in {output} ({changed} lines changed)")


def break_gate(path, case, output, cluster=None):
    layout = read_def(path)
    gated_net = SPARE_GATES[0][0]
    gate = gate_of(layout, gated_net)
    if gate is None:
        raise InputError(f"no clock gate drives {gated_net} in {path}")

    # ungated: a spare flop's clock pin joins the net that clocks the gate,
    # a leaf of the port's tree. gate_high: GATE on a new tie-high.
    # gate_other: GATE on the net at the enable register's scan input, the
    # Q of the flop ahead of it in its chain. enable_high, enable_low: the
    # enable register's D on a new tie beside the register.
    tie = None
    tie_cell, tie_pin = "sg13g2_tiehi", "L_HI"
    registers = [c for c, p in layout.nets.get(layout.pins_of[gate].get("GATE"), []) if p == "Q"]
    if case == "ungated":
        indices = sorted({SPARE_NAME.match(n).group(1) for n in layout.components if SPARE_NAME.match(n)})
        index = cluster if cluster is not None else indices[len(indices) // 2]
        component, pin = f"spare_{index}_dff_0", "CLK"
        if component not in layout.components:
            raise InputError(f"no {component} in {path}")
        target = layout.pins_of[gate].get("CLK")
    elif case in ("enable_high", "enable_low"):
        if not registers or "D" not in layout.pins_of[registers[0]]:
            raise InputError(f"{gate}/GATE is not on a register's Q in {path}")
        component, pin = registers[0], "D"
        target = tie = f"spare_{case}"
        if case == "enable_low":
            tie_cell, tie_pin = "sg13g2_tielo", "L_LO"
    else:
        component, pin = gate, "GATE"
        if case == "gate_high":
            target = tie = "spare_gate_high"
        else:
            if not registers or "SCD" not in layout.pins_of[registers[0]]:
                raise InputError(f"{gate}/GATE is not on a scan register's Q in {path}")
            target = layout.pins_of[registers[0]]["SCD"]
    source = layout.pins_of[component].get(pin)

    connection = rf"\(\s*{re.escape(component)}\s+{pin}\s*\)\s*"
    out = []
    changed = 0
    section = None
    for line in open(path).read().split("\n"):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
            section = stripped.split()[0]
            if tie:
                count = int(stripped.split()[1]) + 1
                out.append(f"{section} {count} ;")
                if section == "COMPONENTS":
                    x, y = layout.components[component][2:4]
                    out.append(f"    - {tie} {tie_cell} + PLACED ( {x} {y} ) N ;")
                else:
                    out.append(f"    - {tie} ( {tie} {tie_pin} ) ( {component} {pin} ) + USE SIGNAL ;")
                changed += 1
                continue
        elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
        if section == "NETS":
            if re.search(connection, line):
                line = re.sub(connection, "", line)
                changed += 1
            if not tie and re.match(rf"^-\s+{re.escape(target)}\s", stripped):
                line = line.replace(target, f"{target} ( {component} {pin} )", 1)
                changed += 1
        out.append(line)
    if changed != (3 if tie else 2):
        raise InputError(f"case {case} changed {changed} lines")
    open(output, "w").write("\n".join(out))
    print(f"spare_report: {case} copy in {output}: {component}/{pin} moved from {source} to {target}")


# ====================================================================
# Main
# ====================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--limit", type=float, default=DEFAULT_LIMIT_UM,
                        help="largest distance in um from a standard cell to a full cluster (default 200)")
    parser.add_argument("--span", type=float, default=CLUSTER_SPAN_UM,
                        help="largest distance in um of a cluster's cell from its centre (default 60)")
    parser.add_argument("--allow-used", action="store_true",
                        help="spares taken by a metal ECO (inputs on other nets, outputs loaded) are listed, "
                             "not failed; the distance counts complete clusters")
    parser.add_argument("--clock-gates", action="store_true",
                        help="every spare flop must be clocked from a spare clock gate through buffers and "
                             "inverters alone, with the gate's GATE from its enable register and its SCE on scan_en")
    parser.add_argument("--functional-gate", action="append", default=[], choices=[g[0] for g in SPARE_GATES],
                        help="net of a spare clock gate whose enable a metal change takes from logic: its enable "
                             "register's D must come from a logic cell, through buffers at most, not from a tie "
                             "cell or a port, and the other gates' D stays on a tie-low (with --clock-gates)")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--break", dest="case", choices=("missing", "moved", "untied") + GATE_CASES)
    parser.add_argument("--cluster", help="cluster to break, two digits (default: the middle one)")
    parser.add_argument("--output", help="broken copy to write")
    args = parser.parse_args()

    try:
        if args.functional_gate and not args.clock_gates:
            parser.error("--functional-gate needs --clock-gates")
        if args.case:
            if not args.output:
                parser.error("--break needs --output")
            break_def(args.def_file, args.case, args.output, args.cluster)
            return 0
        if not args.lef:
            parser.error("--lef is needed for the report")
        lef = read_lef(args.lef)
        layout = read_def(args.def_file)
    except (InputError, OSError) as error:
        print(f"spare_report: {error}", file=sys.stderr)
        return 2

    print(f"spare_report: {args.def_file}")
    if args.report:
        buffer = io.StringIO()
        failures = report(layout, lef, args.limit, args.span, buffer, args.allow_used, args.clock_gates,
                          args.functional_gate)
        text = f"spare_report: {args.def_file}\n" + buffer.getvalue()
        open(args.report, "w").write(text)
        sys.stdout.write(buffer.getvalue())
    else:
        failures = report(layout, lef, args.limit, args.span, sys.stdout, args.allow_used, args.clock_gates,
                          args.functional_gate)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
