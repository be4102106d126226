#!/usr/bin/env python3
# ====================================================================
# power_budget.py
# Per-instance power summed by unit and kind
# ====================================================================

"""Sum the sign-off command's per-instance power file by unit and by kind.

The clock network is traced from the clock ports through buffers,
inverters and clock gates in the routed DEF, so that flip-flops can be
told apart by whether a gate stands between them and the port. SRAM power
is split into reads and writes by the Liberty energy of each access kind
and the enables' duty in the activity file; that split is an estimate.
"""

import argparse
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("clk", "aclk")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
DELAY = re.compile(r"^sg13g2_dlygate")
FLOP = re.compile(r"^sg13g2_(s?dfrbp|dlh|dll|sdfbbp|dfrbpq)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
TIE = re.compile(r"^sg13g2_tie")
MACRO = re.compile(r"^RM_")
REPAIR_NAME = re.compile(r"^(rebuffer|hold|fanout|max_cap|max_length|load_slew|split|wire|remap|input|output|port_buffer)\d*")
SPARE_NAME = re.compile(r"^spare_")
SPARE_GATE_NAME = re.compile(r"^spare_clock_gate")
ENGINE_GATE_NAME = re.compile(r"^u_engine_gate\.")
SRAM_UNITS = {"g_hist": "history SRAMs", "g_weight": "weight SRAMs"}

KINDS = [
    "clock tree",
    "clock gates",
    "flip-flops, gated clock",
    "flip-flops, free clock",
    "combinational",
    "hold and repair buffers",
    "spare cells",
    "history SRAM reads",
    "history SRAM writes",
    "weight SRAM reads",
    "weight SRAM writes",
    "SRAM other",
    "tie and physical",
]


class InputError(Exception):
    pass


# ====================================================================
# Inputs
# ====================================================================

def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                power[fields[0]] = (fields[1], float(fields[5]))
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable power '{fields[5]}'")
    if not power:
        raise InputError(f"{path}: no instance")
    return power


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def def_name(name):
    return name.replace("\\", "")


def read_def(path):
    """Instance cells, and nets as lists of (instance, pin); ports as 'PIN'."""
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    cells[def_name(statement[1])] = statement[2]
                else:
                    pins = []
                    index = 2
                    while index < len(statement) and statement[index] != "+":
                        if statement[index] == "(":
                            pins.append((def_name(statement[index + 1]), statement[index + 2]))
                            index += 4
                        else:
                            index += 1
                    nets[def_name(statement[1])] = pins
            statement = []
    if not cells or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return cells, nets


def read_activity(path):
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # The file ends with the loop that applies the table
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line")
            duty[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        else:
            raise InputError(f"{path}: no closing loop, the file is cut short")
    return duty


def read_access_energy(path):
    """Energy per clock edge of each access kind of an SRAM port, in pJ, at a mid-table slew."""
    text = open(path).read()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)", text)
    if not cell:
        raise InputError(f"{path}: no cell")
    energy = {}
    for port in ("A", "B"):
        block = re.search(r"pin\s*\(\s*\"?%s_CLK\"?\s*\)(.*?)\n\s*pin\s*\(" % port, text, re.S)
        if not block:
            continue
        for when, values in re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*"?([^")]*)"?', block.group(1), re.S):
            key = re.sub(r"\s+", "", when)
            numbers = [float(value) for value in values.split(",")]
            energy[(port, key)] = numbers[len(numbers) // 2]
    return cell.group(1), energy


# ====================================================================
# Clock network
# ====================================================================

def clock_network(cells, nets, outputs):
    """Net of each clock pin, and whether a gate lies between it and its port."""
    driver_of = {}
    loads = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            cell = cells.get(instance)
            if cell is None:
                continue
            if pin in outputs.get(cell, ()):
                driver_of[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    port_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN" and pin in CLOCK_PORTS:
                port_net[pin] = net
    for port in CLOCK_PORTS:
        if port not in port_net:
            raise InputError(f"clock port {port} has no net")
    output_net = {}
    for net, (instance, pin) in driver_of.items():
        output_net[(instance, pin)] = net

    gated = {}
    clock_cells = set()
    for port, net in port_net.items():
        stack = [(net, None)]
        while stack:
            net, gate = stack.pop()
            if net in gated:
                continue
            gated[net] = gate
            for instance, pin in loads[net]:
                cell = cells[instance]
                if CLOCK_GATE.match(cell) and pin == "CLK":
                    clock_cells.add(instance)
                    stack.append((output_net.get((instance, "GCLK")), instance))
                elif BUFFER.match(cell) and not DELAY.match(cell):
                    clock_cells.add(instance)
                    for out in outputs[cell]:
                        if (instance, out) in output_net:
                            stack.append((output_net[(instance, out)], gate))
    gated.pop(None, None)
    flop_gate = {}
    for net, gate in gated.items():
        for instance, pin in loads[net]:
            if pin == "CLK" and FLOP.match(cells[instance]):
                flop_gate[instance] = gate
    return clock_cells, flop_gate


# ====================================================================
# Budget
# ====================================================================

def unit_of(instance):
    head = re.split(r"[./\[]", instance, 1)[0]
    if head in SRAM_UNITS or head.startswith("u_"):
        return head
    if SPARE_NAME.match(instance):
        return "spare clusters"
    return "top"


def sram_split(instance, cell, total, duty, energies):
    """Reads, writes and the rest of one SRAM's power, in W."""
    if cell not in energies:
        raise InputError(f"no Liberty energies for {cell}")
    energy = energies[cell]
    parts = {"read": 0.0, "write": 0.0}
    modeled = 0.0
    for port in ("A", "B"):
        pins = {name: duty.get(f"{instance}.{port}_{name}") for name in ("MEN", "WEN", "REN")}
        if pins["MEN"] is None:
            continue
        if None in pins.values():
            raise InputError(f"{instance}: port {port} enables have no activity")
        clock = duty.get(f"{instance}.{port}_CLK")
        if clock is None:
            raise InputError(f"{instance}.{port}_CLK has no activity")
        edges = clock[0] / 2.0
        # Enables are registers that change only at the clock edge, so
        # their duty is the share of edges with an access. Reads and
        # writes never meet on one port here.
        read_share = min(pins["MEN"][1], pins["REN"][1])
        write_share = min(pins["MEN"][1], pins["WEN"][1])
        read_energy = energy.get((port, "A_MEN&!A_WEN&A_REN".replace("A_", port + "_")))
        write_energy = energy.get((port, "A_MEN&A_WEN&!A_REN".replace("A_", port + "_")))
        if read_energy is None or write_energy is None:
            raise InputError(f"{cell}: no read or write energy on port {port}")
        parts["read"] += edges * read_share * read_energy * 1e-12
        parts["write"] += edges * write_share * write_energy * 1e-12
    modeled = parts["read"] + parts["write"]
    if modeled <= 0.0:
        return 0.0, 0.0, total
    scale = total / modeled if modeled > total else 1.0
    return parts["read"] * scale, parts["write"] * scale, total - modeled * scale


def budget(power, cells, clock_cells, flop_gate, duty, energies):
    table = defaultdict(float)
    missing = [name for name in power if name not in cells]
    if missing:
        raise InputError(f"{len(missing)} instances of the power file are not in the DEF, e.g. {missing[0]}")
    for instance, (cell, total) in power.items():
        unit = unit_of(instance)
        if MACRO.match(cell):
            reads, writes, rest = sram_split(instance, cell, total, duty, energies)
            name = "history" if unit == "g_hist" else "weight"
            table[(unit, f"{name} SRAM reads")] += reads
            table[(unit, f"{name} SRAM writes")] += writes
            table[(unit, "SRAM other")] += rest
            continue
        if SPARE_NAME.match(instance) and not SPARE_GATE_NAME.match(instance):
            kind = "spare cells"
        elif CLOCK_GATE.match(cell):
            kind = "clock gates"
        elif instance in clock_cells:
            kind = "clock tree"
        elif FLOP.match(cell):
            if instance not in flop_gate:
                raise InputError(f"flip-flop {instance} has no traced clock")
            kind = "flip-flops, gated clock" if flop_gate[instance] else "flip-flops, free clock"
        elif PHYSICAL.match(cell) or TIE.match(cell):
            kind = "tie and physical"
        elif DELAY.match(cell) or (BUFFER.match(cell) and REPAIR_NAME.match(instance.split(".")[-1])):
            kind = "hold and repair buffers"
        else:
            kind = "combinational"
        table[(unit, kind)] += total
    return table


def print_budget(table, title):
    units = sorted({unit for unit, _ in table}, key=lambda unit: -sum(v for (u, _), v in table.items() if u == unit))
    total = sum(table.values())
    print(f"{title}: {total * 1e3:.3f} mW")
    print()
    print("By kind")
    print(f"  {'kind':<26} {'mW':>8} {'share':>7}")
    for kind in KINDS:
        value = sum(v for (_, k), v in table.items() if k == kind)
        print(f"  {kind:<26} {value * 1e3:8.3f} {100 * value / total:6.1f}%")
    print()
    print("By unit")
    print(f"  {'unit':<16} {'mW':>8} {'share':>7}  largest kinds")
    for unit in units:
        value = sum(v for (u, _), v in table.items() if u == unit)
        kinds = sorted(((v, k) for (u, k), v in table.items() if u == unit), reverse=True)[:3]
        text = ", ".join(f"{k} {v * 1e3:.2f}" for v, k in kinds if v > 0)
        print(f"  {unit:<16} {value * 1e3:8.3f} {100 * value / total:6.1f}%  {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="the sign-off command's out folder of a run with the power group")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--title", default="power")
    args = parser.parse_args()
    try:
        power = read_instances(f"{args.run}/power/instances.tsv")
        outputs = read_lef_outputs(args.lef)
        if not outputs:
            raise InputError("no output pin in the LEF files")
        cells, nets = read_def(args.def_file)
        clock_cells, flop_gate = clock_network(cells, nets, outputs)
        duty = read_activity(f"{args.run}/activity/activity.tcl")
        energies = dict(read_access_energy(f"{args.run}/power/macro{index}.lib") for index in (0, 1))
        table = budget(power, cells, clock_cells, flop_gate, duty, energies)
        reported = sum(total for _, total in power.values())
        if abs(sum(table.values()) - reported) > 1e-9 + 1e-6 * reported:
            raise InputError("the budget does not add up to the power file's total")
    except (OSError, InputError) as error:
        print(f"power_budget: {error}", file=sys.stderr)
        return 1
    print_budget(table, args.title)
    return 0


if __name__ == "__main__":
    sys.exit(main())
