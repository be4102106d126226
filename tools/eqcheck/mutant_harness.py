# ====================================================================
# mutant_harness.py
# Clock harness around a sequential miter on clk
# ====================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--miter", required=True, help="miter in RTLIL")
parser.add_argument("--core-reset-cycles", type=int, default=1, help="shortest rst_n pulse, in clk cycles")
parser.add_argument("--output", required=True)
args = parser.parse_args()

INPUT = re.compile(r"\s*wire (?:width (\d+) )?input \d+ \\(\S+)$")

ports = []
with open(args.miter) as miter:
    for line in miter:
        match = INPUT.match(line)
        if match:
            ports.append((match.group(2), int(match.group(1) or 1)))

# Inputs driven by the harness, in functional mode
driven = {
    "in_clk": "clk",
    "in_aclk_enable": "aclk_enable",
    "in_scan_en": "1'b0",
    "in_scan_mode": "1'b0",
    "in_rst_n": "rst_n_applied",
}
missing = sorted(set(driven) - {name for name, width in ports})
if missing:
    raise SystemExit("mutant_harness: the miter lacks " + ", ".join(missing))
free = [(name, width) for name, width in ports if name not in driven]
if not 1 <= args.core_reset_cycles <= 15:
    raise SystemExit("mutant_harness: core reset cycles out of range")


def declaration(name, width):
    kind = "input [%d:0]" % (width - 1) if width > 1 else "input"
    return "  %s \\%s ," % (kind, name)


lines = ["module harness (", "  input clk,", "  input rst_n,"]
lines += [declaration(name, width) for name, width in free]
lines += ["  output bad", ");", ""]

# aclk rises with every other rising edge of clk, as the clock unit
# divides it. Its phase against the resets is free, because the resets
# are inputs.
lines += [
    "  reg  aclk_enable = 1'b0;",
    "  wire trigger;",
    "",
    "  always @(posedge clk) aclk_enable <= !aclk_enable;",
    "",
]

# A pulse on rst_n lasts at least the given number of cycles
lines += [
    "  reg  [3:0] low_cycles = 4'd0;",
    "  wire       rst_n_applied = rst_n && (low_cycles == 4'd0 || low_cycles >= 4'd%d);" % args.core_reset_cycles,
    "",
    "  always @(posedge clk) begin",
    "    if (rst_n_applied) low_cycles <= 4'd0;",
    "    else if (low_cycles < 4'd%d) low_cycles <= low_cycles + 4'd1;" % args.core_reset_cycles,
    "  end",
    "",
    "  assign bad = trigger;",
    "",
]

connections = ["    .\\%s (%s)," % (name, value) for name, value in driven.items()]
connections += ["    .\\%s (\\%s )," % (name, name) for name, width in free]
connections += ["    .trigger (trigger)"]
lines += ["  miter u_miter ("] + connections + ["  );", "", "endmodule"]

with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
