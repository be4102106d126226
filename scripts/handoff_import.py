# ====================================================================
# handoff_import.py
# Sign-off views of a passing run, for the hand-off
# ====================================================================

import argparse
import hashlib
import json
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", type=pathlib.Path)
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("--design", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--nets", nargs="+", required=True)
parser.add_argument("--layout-def", required=True)
parser.add_argument("--layout-gds", required=True)
parser.add_argument("--rerun", required=True)
args = parser.parse_args()

run, folder, design = args.run, args.folder, args.design


def refuse(reason):
    sys.exit(f"handoff: {reason}; run {args.rerun}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        while block := data.read(1 << 20):
            sha.update(block)
    return sha.hexdigest()


def one(pattern, where):
    found = sorted(where.glob(pattern))
    if len(found) != 1:
        refuse(f"{where} holds {len(found)} files or folders like {pattern}, not one")
    return found[0]


# Views of an earlier import, and the timing views written from its
# parasitics, go first, so that a refused run leaves none
for old in [folder / "timing", folder / "ir"]:
    shutil.rmtree(old, ignore_errors=True)
for old in [*folder.glob(f"{design}_*.spef"), *folder.glob(f"{design}_*.lib")]:
    old.unlink()
(folder / f"{design}_signoff.json").unlink(missing_ok=True)

# ====================================================================
# Verdict and layout of the run
# ====================================================================

if not (run / "report.json").is_file():
    refuse(f"no finished sign-off run in {run}")
record = json.loads((run / "report.json").read_text())
if record["verdict"] != "PASS" or record["not_run"]:
    refuse(f"{run} ended SIGNOFF {record['verdict']}, not PASS")
if record["top"] != design:
    refuse(f"{run} signed off {record['top']}, not {design}")

for kind, recorded in (("def", args.layout_def), ("gds", args.layout_gds)):
    if recorded not in record["inputs"]:
        refuse(f"{run} did not read {recorded}")
    if record["inputs"][recorded] != digest(folder / f"{design}.{kind}"):
        refuse(f"{run} was signed off on another {kind.upper()} than {recorded}")

# The sources, constraints and netlist that the run read must be unchanged too
for recorded, recorded_digest in record["inputs"].items():
    if recorded in (args.layout_def, args.layout_gds):
        continue
    if not pathlib.Path(recorded).is_file() or digest(recorded) != recorded_digest:
        refuse(f"{recorded} has changed since the run in {run}")

# ====================================================================
# Parasitics, timing reports and drop
# ====================================================================

copies = []
for corner in args.corners:
    spef = one(f"{corner}_*.spef", run / "parasitics")
    copies.append((spef, folder / f"{design}_{corner}.spef"))
    for mode in args.modes:
        reports = one(f"{corner}_*", run / "timing" / mode)
        for kind in ("setup", "hold"):
            copies.append((reports / f"{kind}.rpt", folder / "timing" / f"{mode}_{corner}_{kind}.rpt"))
for net in args.nets:
    copies.append((run / "ir" / f"{net}.log", folder / "ir" / f"{net}.rpt"))
    copies.append((run / "ir" / f"{net}.voltage.csv", folder / "ir" / f"{net}_voltage.csv"))

missing = [str(source) for source, _ in copies if not source.is_file()]
if missing:
    refuse(f"{run} lacks {' '.join(missing)}")

for source, target in copies:
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
shutil.copyfile(run / "report.json", folder / f"{design}_signoff.json")
print(f"handoff: {len(copies) + 1} views from {run}, SIGNOFF PASS on this layout")
