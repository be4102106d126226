# ====================================================================
# route_gate.py
# Global route checks before detailed routing
# ====================================================================

import re
import sys

timing_report, route_log, setup_limit, hold_limit = sys.argv[1:5]
setup_limit, hold_limit = float(setup_limit), float(hold_limit)

# The last word of the router on its gcell edges: edges over the adjusted
# capacity, and whether any of them is short of real tracks
text = open(route_log).read()
if "Final congestion report" not in text:
    sys.exit(f"route_gate: no finished global route in {route_log}")
over, short = 0, 0
notes = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by \d+ tracks; ([^\n]*)", text)
if notes:
    over = int(notes[-1][0])
    if notes[-1][1].strip() != "all have free tracks.":
        found = re.search(r"(\d+)[^\d]*short", notes[-1][1])
        short = int(found.group(1)) if found else over

rows = [line.split() for line in open(timing_report).read().splitlines()[1:]]
setup = min(float(row[3]) for row in rows)
hold = min(float(row[5]) for row in rows)

failures = []
if short:
    failures.append(f"{short} gcell edges short of tracks")
if setup < setup_limit:
    failures.append(f"setup slack {setup:.3f} ns under {setup_limit:.3f}")
if hold < hold_limit:
    failures.append(f"hold slack {hold:.3f} ns under {hold_limit:.3f}")

print(f"route_gate: {over} gcell edges over the adjusted capacity, {short} short of tracks, "
      f"setup {setup:.3f} ns, hold {hold:.3f} ns")
if failures:
    sys.exit("route_gate: FAIL, no detailed route: " + "; ".join(failures))
print("route_gate: PASS")
