# ====================================================================
# clock_enables.py
# Registers of aclk and clock gates moved onto clk with enables
# ====================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True, help="flat design JSON")
parser.add_argument("--output", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--divided", default="aclk", help="clock that rises with every other edge of --clock")
parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
args = parser.parse_args()

with open(args.input) as design_file:
    design = json.load(design_file)
if len(design["modules"]) != 1:
    raise SystemExit("clock_enables: the design JSON holds more than its top")
top = next(iter(design["modules"].values()))
cells = top["cells"]
ports = top["ports"]

last_bit = max(bit for net in top["netnames"].values() for bit in net["bits"] if isinstance(bit, int))


def fresh():
    global last_bit
    last_bit += 1
    return last_bit


ONE = format(1, "032b")


def gate(kind, first, second):
    output = fresh()
    cells["clock_enable_%d" % output] = {
        "type": kind,
        "parameters": {"A_SIGNED": "0", "A_WIDTH": ONE, "B_SIGNED": "0", "B_WIDTH": ONE, "Y_WIDTH": ONE},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [first], "B": [second], "Y": [output]},
    }
    return output


clock = ports[args.clock]["bits"][0]
divided = ports.pop(args.divided)["bits"][0]
divided_enable = fresh()
ports[args.divided + "_enable"] = {"direction": "input", "bits": [divided_enable]}

# The gate cell passes a pulse when its latched enable is 1, which at the
# rising edge is the enable just before it
gates = {}
for name in [name for name, cell in cells.items() if cell["type"] == args.gate_cell]:
    cell = cells.pop(name)
    pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
    gates[pins["GCLK"]] = (pins["CLK"], pins["GATE"], pins["SCE"])

enables = {clock: None, divided: divided_enable}


def enable_of(bit, depth=0):
    if bit in enables:
        return enables[bit]
    if bit not in gates or depth > 4:
        raise SystemExit("clock_enables: a register's clock is neither a clock port nor a gate cell")
    source, enable, test_enable = gates[bit]
    own = gate("$or", enable, test_enable)
    upstream = enable_of(source, depth + 1)
    enables[bit] = own if upstream is None else gate("$and", upstream, own)
    return enables[bit]


moved = 0
for name, cell in list(cells.items()):
    if cell["type"] not in ("$dff", "$adff"):
        continue
    if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
        raise SystemExit("clock_enables: %s uses the falling edge" % name)
    enable = enable_of(cell["connections"]["CLK"][0])
    cell["connections"]["CLK"] = [clock]
    if enable is not None:
        cell["type"] += "e"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = [enable]
        moved += 1

# No clock other than clk may reach anything else
others = set(gates) | {divided}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input" and others & set(bits):
            if not (cell["type"] in ("$dff", "$adff") and port == "CLK"):
                raise SystemExit("clock_enables: %s reads a derived clock on %s" % (name, port))

with open(args.output, "w") as output:
    json.dump(design, output)
print("clock_enables: %d registers moved onto %s, %d gate cells removed" % (moved, args.clock, len(gates)))
