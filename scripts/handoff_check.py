# ====================================================================
# handoff_check.py
# Checks of the hand-off views of one revision
# ====================================================================

import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("--design", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--nets", nargs="+", required=True)
parser.add_argument("--signoff-config", type=pathlib.Path, required=True)
parser.add_argument("--layout-def", required=True)
parser.add_argument("--layout-gds", required=True)
parser.add_argument("--views", choices=["layout", "signoff", "all"], default="all")
args = parser.parse_args()

folder = args.folder
design = args.design
failed = False

# Outline, supply layer and drop limit of the specification, as the
# sign-off configuration includes them
settings = {"goal": [], "limits": {}, "routing": {}}
configs = [args.signoff_config]
while configs:
    part = tomllib.loads(configs.pop().read_text())
    include = part.get("include", [])
    configs += [pathlib.Path(name) for name in ([include] if isinstance(include, str) else include)]
    settings["goal"] += part.get("goal", [])
    settings["limits"].update(part.get("limits", {}))
    settings["routing"].update(part.get("routing", {}))

goals = {goal["figure"]: (goal["min"], goal["max"]) for goal in settings["goal"] if "min" in goal and "max" in goal}
die_width = goals["die_width_um"]
die_height = goals["die_height_um"]
supply_layer = settings["routing"]["top_supply_layer"]
ir_limit = settings["limits"]["ir_drop_pct"]


def report(check, passed, text):
    global failed
    failed |= not passed
    print(f"{'PASS' if passed else 'FAIL'}  {check:<9} {text}")


def run(check, body):
    # A check that cannot read its view fails
    try:
        body()
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        report(check, False, f"could not be judged: {error}")


layout_views = [f"{design}.{kind}" for kind in ("v", "odb", "def", "gds", "lef")]
layout_views += [f"{design}_{mode}.sdc" for mode in args.modes]

signoff_views = [f"{design}_{corner}.spef" for corner in args.corners]
signoff_views += [f"{design}_{corner}.lib" for corner in args.corners]
signoff_views += [f"timing/{mode}_{corner}_{kind}.rpt"
                  for mode in args.modes for corner in args.corners for kind in ("setup", "hold")]
signoff_views += [f"ir/{net}.rpt" for net in args.nets] + [f"ir/{net}_voltage.csv" for net in args.nets]
signoff_views += [f"{design}_signoff.json"]

# ====================================================================
# Views present
# ====================================================================

views = {"layout": layout_views, "signoff": signoff_views, "all": layout_views + signoff_views}[args.views]
for view in views:
    path = folder / view
    if path.is_file() and path.stat().st_size > 0:
        report("view", True, f"{view:<30} {path.stat().st_size:>10} bytes")
    else:
        report("view", False, f"{view} missing or empty")

# ====================================================================
# Abstract
# ====================================================================


def outline():
    lef = (folder / f"{design}.lef").read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
    expected = f"{die_width[0]:g} to {die_width[1]:g} x {die_height[0]:g} to {die_height[1]:g} um"
    if not size:
        report("outline", False, f"no SIZE in the abstract, against {expected}")
        return
    width, height = float(size.group(1)), float(size.group(2))
    inside = die_width[0] <= width <= die_width[1] and die_height[0] <= height <= die_height[1]
    report("outline", inside, f"{width:g} x {height:g} um, goal {expected}")


def lef_pins():
    pins, name, use, layers = [], None, None, []
    for line in (folder / f"{design}.lef").read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name, use, layers = words[1], None, []
        elif name and words[0] == "USE":
            use = words[1].rstrip(";")
        elif name and words[0] == "LAYER":
            layers.append(words[1].rstrip(";"))
        elif name and words[0] == "END" and words[1:2] == [name]:
            pins.append((name, use, layers))
            name = None
    return pins


def port_bits():
    netlist = (folder / f"{design}.v").read_text()
    module = re.search(rf"^module\s+{re.escape(design)}\b(.*?)^endmodule", netlist, re.M | re.S)
    if not module:
        raise ValueError(f"no module {design} in the netlist")
    bits = 0
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                   module.group(1), re.M):
        count = len(names.split(","))
        if width:
            high, low = map(int, width[1:-1].split(":"))
            count *= abs(high - low) + 1
        bits += count
    return bits


def pins():
    signals = [pin for pin in lef_pins() if pin[1] not in ("POWER", "GROUND")]
    bits = port_bits()
    report("pins", 0 < len(signals) == bits, f"{len(signals)} signal pins, {bits} port bits in the netlist")


def layers():
    lef = (folder / f"{design}.lef").read_text()
    supplies = [pin for pin in lef_pins() if pin[1] in ("POWER", "GROUND")]
    names = " and ".join(pin[0] for pin in supplies) or "no supply"
    wrong = sorted({layer for pin in supplies for layer in pin[2] if layer != supply_layer})
    faults = [f"{names} pins, not two"] if len(supplies) != 2 else []
    faults += [f"supplies on {' '.join(wrong)}"] if wrong else []
    faults += ["shapes on TopMetal2"] if "TopMetal2" in lef else []
    report("layers", not faults, ", ".join(faults) or f"{names} on {supply_layer}, nothing on TopMetal2")


# ====================================================================
# Timing views
# ====================================================================


def clock_to_output(corner):
    text = (folder / f"{design}_{corner}.lib").read_text()
    arc = text.index("timing_type : rising_edge")
    values = re.search(r'values\(\s*"\s*([-\d.eE+]+)', text[arc:])
    return float(values.group(1))


def corners():
    delays = [clock_to_output(corner) for corner in args.corners]
    text = " > ".join(f"{corner} {delay:g}" for corner, delay in zip(args.corners, delays))
    ordered = all(a > b for a, b in zip(delays, delays[1:])) and delays[-1] > 0
    report("corners", ordered, f"clock-to-output {text} ns" + ("" if ordered else " out of order"))


# ====================================================================
# Sign-off record, parasitics, timing and drop
# ====================================================================


def signoff_record():
    return json.loads((folder / f"{design}_signoff.json").read_text())


def signoff_corner(record, corner):
    names = {key[len("wire_capacitance_"):-len("_pf")] for key in record["figures"]
             if key.startswith(f"wire_capacitance_{corner}_") and key.endswith("_pf")}
    if len(names) != 1:
        raise ValueError(f"the sign-off record names {len(names)} corners for {corner}")
    return names.pop()


def signoff():
    record = signoff_record()
    stale = []
    for kind, recorded in (("def", args.layout_def), ("gds", args.layout_gds)):
        data = hashlib.sha256((folder / f"{design}.{kind}").read_bytes()).hexdigest()
        if record["inputs"].get(recorded) != data:
            stale.append(kind.upper())
    passed = record["verdict"] == "PASS" and not record["not_run"] and not stale
    report("signoff", passed, f"{record['name']}: SIGNOFF {record['verdict']}, "
                              + (f"{' and '.join(stale)} not the one handed off" if stale
                                 else "made on this DEF and GDS"))


def spef_capacitance(corner):
    scale, design_name, nets, total = None, None, 0, 0.0
    with open(folder / f"{design}_{corner}.spef") as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1])
            elif line.startswith("*DESIGN "):
                design_name = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
    if scale is None or design_name != design or not nets:
        raise ValueError(f"{design}_{corner}.spef: no capacitance unit, design {design} or net")
    return scale * total, nets


def spef():
    record = signoff_record()
    totals = []
    for corner in args.corners:
        total, nets = spef_capacitance(corner)
        figure = record["figures"][f"wire_capacitance_{signoff_corner(record, corner)}_pf"]
        totals.append(total)
        report("spef", abs(total - figure) <= 0.001 * figure,
               f"{corner:<5} {nets} nets, {total:.1f} pF of wire, {figure:.1f} pF at sign-off")
    ordered = all(a > b for a, b in zip(totals, totals[1:]))
    report("spef", ordered, "wire capacitance " + " > ".join(f"{corner} {total:.1f}" for corner, total
                                                             in zip(args.corners, totals))
           + " pF" + ("" if ordered else " out of order"))


def worst_slack(path, path_type):
    text = path.read_text()
    slacks = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$", text, re.M)
    mentions = len(re.findall(r"\bslack\b", text))
    paths = len(re.findall(r"^Startpoint:", text, re.M))
    types = set(re.findall(r"^Path Type: (\w+)", text, re.M))
    if not slacks or len(slacks) != mentions or len(slacks) != paths:
        raise ValueError(f"{path.name}: {paths} paths, {len(slacks)} of {mentions} slack lines read")
    if types != {path_type}:
        raise ValueError(f"{path.name}: path types {' '.join(sorted(types)) or 'none'}, not {path_type}")
    return min(map(float, slacks)), paths


def timing_view(record, mode, corner):
    text, good = [], True
    for kind, path_type in (("setup", "max"), ("hold", "min")):
        slack, paths = worst_slack(folder / f"timing/{mode}_{corner}_{kind}.rpt", path_type)
        figure = record["figures"][f"{kind}_slack_{mode}_{signoff_corner(record, corner)}_ns"]
        good &= slack >= 0 and abs(slack - figure) <= 0.001
        text.append(f"{kind} {slack:+.4f} ns ({paths} paths)")
    report("timing", good, f"{mode:<5} {corner:<5} " + ", ".join(text))


def timing():
    record = signoff_record()
    for mode in args.modes:
        for corner in args.corners:
            run("timing", lambda: timing_view(record, mode, corner))


def drop(net):
    text = (folder / f"ir/{net}.rpt").read_text()
    fields = dict(re.findall(r"^([A-Za-z ]+?)\s*:\s*(.+?)\s*$", text, re.M))
    if fields.get("Net") != net:
        raise ValueError(f"ir/{net}.rpt reports net {fields.get('Net')}")
    worst = float(fields["Worstcase IR drop"].split()[0])
    percent = float(fields["Percentage drop"].split()[0])
    supply = float(fields["Supply voltage"].split()[0])
    return worst, percent, supply


def ir():
    drops = {net: drop(net) for net in args.nets}
    supply = max(found[2] for found in drops.values())
    for net, (worst, percent, _) in drops.items():
        share = 100 * worst / supply
        good = supply > 0 and percent <= ir_limit and share <= ir_limit
        report("ir", good, f"{net:<4} worst drop {1000 * worst:.3f} mV, {max(percent, share):.2f}% "
                           f"of {supply:g} V, limit {ir_limit:g}%")


if args.views in ("layout", "all"):
    for check, body in (("outline", outline), ("pins", pins), ("layers", layers)):
        run(check, body)
if args.views in ("signoff", "all"):
    for check, body in (("signoff", signoff), ("spef", spef), ("corners", corners), ("timing", timing), ("ir", ir)):
        run(check, body)

sys.exit(1 if failed else 0)
