#!/usr/bin/env python3
# ====================================================================
# results_sent_bad.py
# Broken RESULTS_SENT copies of the final or metal RTL
# ====================================================================

# usage: results_sent_bad.py SOURCES DESIGN_LIST FOLDER
#
# Each case is written to FOLDER/NAME with its own design list, and printed
# as NAME|MESSAGE, where MESSAGE is the failure that the results_sent run
# must report for it.

import json
import re
import shutil
import sys
from pathlib import Path

EVENT = "res_valid && res_ready && !push && fifo_empty"

# The ID with feature bit 2 cleared, for the revision whose RTL is read
ID_PATTERN = re.compile(r"32'h15E0_7C([0-9A-Fa-f]{2})")


def id_without_results_sent(text):
    found = ID_PATTERN.findall(text)
    if len(found) != 1:
        return None
    value = int(found[0], 16)
    if not value & 0x04:
        return None
    return (f"32'h15E0_7C{found[0]}", f"32'h15E0_7C{value & ~0x04:02X}")


# name, file, (text, replacement, times found) edits, expected failure
CASES = [
    ("combinational", "iseo_writeback.sv",
     [(f"      event_results_sent <= {EVENT} && results_pending;\n", ""),
      ("      event_results_sent <= 1'b0;\n", ""),
      ("  logic        results_pending;\n",
       f"  logic        results_pending;\n  assign event_results_sent = {EVENT} && results_pending;\n")],
     "before the event is registered"),
    ("clear_wins", "iseo_regs.sv",
     [("event_results_sent || (irq_status[2] && !(irq_status_write && request_wdata[2]))",
       "(event_results_sent || irq_status[2]) && !(irq_status_write && request_wdata[2])")],
     "irq is 0 two cycles after the result beat"),
    ("no_push_term", "iseo_writeback.sv",
     [(EVENT, "res_valid && res_ready && fifo_empty", 2)],
     "irq is 1 with no enabled event"),
    ("no_empty_term", "iseo_writeback.sv",
     [(EVENT, "res_valid && res_ready && !push", 2)],
     "irq is 1 with no enabled event"),
    ("no_pending", "iseo_writeback.sv",
     [(f"{EVENT} && results_pending;", f"{EVENT};")],
     "irq is 1 with no enabled event"),
    ("pending_kept", "iseo_writeback.sv",
     [(f"      end else if ({EVENT}) begin\n        results_pending <= 1'b0;\n", "")],
     "irq is 1 with no enabled event"),
    ("pending_no_reset", "iseo_writeback.sv",
     [("  always_ff @(posedge clk or negedge rst_core_n) begin\n    if (!rst_core_n) begin\n"
       "      results_pending    <= 1'b0;\n",
       "  always_ff @(posedge clk) begin\n    if (!rst_core_n) begin\n")],
     "irq is 1 with no enabled event"),
    ("enable_ignored", "iseo_regs.sv",
     [("{irq_enable_sent_next, irq_enable_next}", "{1'b1, irq_enable_next}")],
     "irq is 1 with no enabled event"),
    ("id_wrong", "iseo_regs.sv", id_without_results_sent, "feature bits"),
]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: results_sent_bad.py SOURCES DESIGN_LIST FOLDER")
    sources, design_list, folder = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    design = json.loads(design_list.read_text())
    rtl = str(sources / "rtl")
    if not any(f.startswith(rtl) for f in design["files"]):
        sys.exit(f"results_sent_bad: {design_list} lists no file under {rtl}")

    for name, file, edits, message in CASES:
        case = folder / name
        shutil.rmtree(case, ignore_errors=True)
        shutil.copytree(sources / "rtl", case / "rtl")
        target = case / "rtl" / file
        text = target.read_text()
        if callable(edits):
            edit = edits(text)
            if edit is None:
                sys.exit(f"results_sent_bad: case {name} finds no ID with feature bit 2 in {file}")
            edits = [edit]

        # Every edit must match as often as listed, or the case would test
        # something else or nothing
        for old, new, *times in edits:
            if text.count(old) != (times[0] if times else 1):
                sys.exit(f"results_sent_bad: case {name} does not match {file}")
            text = text.replace(old, new)
        target.write_text(text)

        broken = dict(design)
        broken["files"] = [str(case / "rtl" / Path(f).name) if f.startswith(rtl) else f for f in design["files"]]
        (case / "design.json").write_text(json.dumps(broken, indent=2))
        print(f"{name}|{message}")


if __name__ == "__main__":
    main()
