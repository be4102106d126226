# ====================================================================
# register_cuts.py
# Registers cut into free outputs and compared inputs
# ====================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True, help="flat design JSON")
parser.add_argument("--output", required=True)
parser.add_argument("--cut", nargs="*", default=[], help="register names, as the netlist names them")
args = parser.parse_args()

with open(args.input) as design_file:
    design = json.load(design_file)
top = next(iter(design["modules"].values()))
cells = top["cells"]
ports = top["ports"]
nets = top["netnames"]

# A cut register's output becomes an input of the top, alike in both
# designs of the miter, and its data, enable and clear become outputs,
# so that the miter still compares all that drives it.
cut_bits = set()
for name in args.cut:
    if name not in nets:
        raise SystemExit("register_cuts: no net %s" % name)
    bits = nets[name]["bits"]
    if set(bits) <= cut_bits:
        print("register_cuts: %s is already cut" % name)
        continue
    found = [cell_name for cell_name, cell in cells.items()
             if cell["type"].startswith(("$dff", "$adff")) and set(cell["connections"]["Q"]) & set(bits)]
    if not found:
        raise SystemExit("register_cuts: no register drives %s" % name)
    # Ports are named by the register, since instance names differ
    # between the two references
    found.sort(key=lambda cell_name: min(bits.index(bit) for bit in cells[cell_name]["connections"]["Q"]
                                         if bit in bits))
    pins = {}
    for cell_name in found:
        cell = cells.pop(cell_name)
        for pin, bits_of_pin in cell["connections"].items():
            if pin != "CLK":
                pins.setdefault(pin, []).extend(bits_of_pin)
    cut_bits.update(pins["Q"])
    for pin, bits_of_pin in pins.items():
        direction = "input" if pin == "Q" else "output"
        ports["cut.%s.%s" % (name, pin.lower())] = {"direction": direction, "bits": bits_of_pin}
    print("register_cuts: %s cut at %d registers" % (name, len(found)))

with open(args.output, "w") as output:
    json.dump(design, output)
