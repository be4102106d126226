# ====================================================================
# scan_shift_bad.py
# Netlist copies with one scan chain broken or one clock gate open
# ====================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="scan chain report")
parser.add_argument("--case", required=True, choices=["cut", "skip", "open", "enable_high"])
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--output", required=True)
args = parser.parse_args()

SCAN_FLOP = re.compile(r"sg13g2_sdfr\w+")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w+")

# Instances and their pins
text = open(args.netlist).read()
instance_pattern = re.compile(r"^ *(sg13g2_\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")

instances = {}
drivers = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {}
    for pin in pin_pattern.finditer(body):
        pins[pin.group(1)] = (pin.group(2).strip(), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
    instances[name] = (master, pins)
    for output in ("Q", "X", "Y"):
        if output in pins and pins[output][0]:
            drivers[pins[output][0]] = name

# open: the engine clock gate's enable tied high, so that the gate is open
# before the shift
if args.case == "open":
    name = "\\u_engine_gate.u_clock_gate.u_cell"
    if name not in instances or "GATE" not in instances[name][1]:
        sys.exit("scan_shift_bad: no engine clock gate in the netlist")
    old_net, start, end = instances[name][1]["GATE"]
    with open(args.output, "w") as output:
        output.write(text[:start] + "1'b1" + text[end:])
    print(f"scan_shift_bad: open, {name} GATE {old_net} -> 1'b1")
    sys.exit(0)

# enable_high: D of the clk spare gate's enable register tied high, so that
# the register loads 1 after the core reset and the gate is open before
# the shift
if args.case == "enable_high":
    gate = "\\u_spare_clock_gate.u_cell"
    if gate not in instances or "GATE" not in instances[gate][1]:
        sys.exit("scan_shift_bad: no clk spare clock gate in the netlist")
    register = drivers.get(instances[gate][1]["GATE"][0])
    if register is None or not SCAN_FLOP.fullmatch(instances[register][0]) or "D" not in instances[register][1]:
        sys.exit(f"scan_shift_bad: {gate} GATE is not on a scan flip-flop's Q")
    old_net, start, end = instances[register][1]["D"]
    with open(args.output, "w") as output:
        output.write(text[:start] + "1'b1" + text[end:])
    print(f"scan_shift_bad: enable_high, {register} D {old_net} -> 1'b1")
    sys.exit(0)

# Last flip-flop of the chain, as the stitch report names it
last = None
for line in open(args.chains):
    fields = line.split()
    if fields and not fields[0].startswith("#") and int(fields[0]) == args.chain:
        length = int(fields[2])
        last = fields[4] if fields[4] in instances else "\\" + fields[4]
if last not in instances:
    sys.exit(f"scan_shift_bad: last flip-flop of chain {args.chain} not in the netlist")


def predecessor(flop):
    """Scan flip-flop ahead of flop, through buffers, inverter pairs and hold delays"""
    net = instances[flop][1]["SCD"][0]
    while True:
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"scan_shift_bad: net {net} has no cell driver")
        master, pins = instances[driver]
        if SCAN_FLOP.fullmatch(master):
            return driver
        if not PASS_THROUGH.fullmatch(master):
            sys.exit(f"scan_shift_bad: {driver} ({master}) on the chain")
        net = pins["A"][0]


# Walk back to the middle of the chain
target = last
for _ in range(length // 2):
    target = predecessor(target)
_, target_pins = instances[target]
old_net, start, end = target_pins["SCD"]

# cut: SCD left open. skip: SCD takes the previous flip-flop's scan input,
# so the chain is one flip-flop short.
if args.case == "cut":
    new_net = ""
else:
    previous = predecessor(target)
    # An escaped name ends at white space
    new_net = instances[previous][1]["SCD"][0] + " "

with open(args.output, "w") as output:
    output.write(text[:start] + new_net + text[end:])
print(f"scan_shift_bad: {args.case} chain {args.chain} at {target}, SCD {old_net} -> {new_net.strip() or 'open'}")
