# ====================================================================
# run_record.py
# Key figures of a layout stage for the runs table
# ====================================================================

import datetime
import pathlib
import re
import sys

stage, reports, logs, table = sys.argv[1:5]
reports = pathlib.Path(reports)
logs = pathlib.Path(logs)
table = pathlib.Path(table)

# Setup and hold, worst over modes and corners
rows = []
for line in (reports / f"{stage}_timing.rpt").read_text().splitlines()[1:]:
    fields = line.split()
    rows.append((fields[1], fields[2], *map(float, fields[3:7]), int(fields[7])))
setup = min(rows, key=lambda row: row[2])
tns = min(row[3] for row in rows)
hold = min(rows, key=lambda row: row[4])
limits = max(row[6] for row in rows)

summary = {}
for line in (reports / f"{stage}_summary.rpt").read_text().splitlines():
    match = re.match(r"(Standard cells|Cell area|Utilization)\s+([\d.]+)", line)
    if match:
        summary[match.group(1)] = match.group(2)

# Gcell edges over the adjusted capacity after the last global route
overflow = "-"
grt_log = logs / "5_1_grt.log"
if stage != "cts" and grt_log.exists():
    text = grt_log.read_text()
    found = re.findall(r"GRT-9010\] (\d+) gcell edges exceed", text)
    overflow = found[-1] if found else ("0" if "Final congestion report" in text else "?")

# Markers left by the router's last pass, or found by its checker afresh
drc = "-"
sources = {"route": ("5_2_route.log", r"Number of violations = (\d+)"),
           "final": ("6_3_final_check.log", r"check_routes: (\d+) markers"),
           "eco": ("7_2_eco_check.log", r"check_routes: (\d+) markers")}
if stage in sources:
    name, pattern = sources[stage]
    found = re.findall(pattern, (logs / name).read_text()) if (logs / name).exists() else []
    drc = found[-1] if found else "?"

line = (f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} {stage:<6} "
        f"setup {setup[2]:7.3f} ({setup[0]} {setup[1]}) tns {tns:8.3f} "
        f"hold {hold[4]:7.3f} ({hold[0]} {hold[1]}) limits {limits} overflow {overflow:>4} drc {drc:>4} "
        f"cells {summary.get('Standard cells', '?')} area {summary.get('Cell area', '?')} um2 "
        f"util {summary.get('Utilization', '?')} %")
with table.open("a") as out:
    out.write(line + "\n")
print(line)
