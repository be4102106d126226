#!/usr/bin/env python3
# ====================================================================
# eco_slack.py
# Slack of a metal-only change's paths from a sign-off run
# ====================================================================

import argparse
import glob
import os
import sys


def read_map(path):
    """Spare flip-flops of the change, by register name."""
    registers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and fields[1] == "register":
            registers[fields[0]] = fields[2]
    if not registers:
        raise ValueError(f"no register in {path}")
    return registers


def read_slacks(run):
    """Endpoint slacks of every mode and corner: (mode, corner) -> rows."""
    tables = {}
    for path in sorted(glob.glob(os.path.join(run, "timing", "*", "*", "sta.tsv"))):
        corner = os.path.basename(os.path.dirname(path))
        mode = os.path.basename(os.path.dirname(os.path.dirname(path)))
        rows = []
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}: slack line with {len(fields)} fields")
            side, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            rows.append((side, check, slack, end, start))
        if not rows:
            raise ValueError(f"{path}: no slack lines")
        tables[(mode, corner)] = rows
    if not tables:
        raise ValueError(f"no timing tables under {run}")
    return tables


def instance(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder of the changed revision")
    parser.add_argument("--base-run", required=True, help="sign-off output folder of the revision that the change starts from")
    parser.add_argument("--map", required=True, help="mapping report of the ECO stage")
    parser.add_argument("--widened", nargs="+", required=True, help="registers of the start layout whose D the change widens")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        registers = read_map(args.map)
        metal = read_slacks(args.run)
        base = read_slacks(args.base_run)
    except (OSError, ValueError) as error:
        print(f"eco_slack: cannot read: {error}")
        return 2

    # Paths that end at a register of the change or at a widened register
    # of the base, or start at a register of the change
    spares = set(registers.values())
    def new_path(end, start):
        return instance(end) in spares or instance(start) in spares or \
            any(instance(end).startswith(name) for name in args.widened)

    lines = [f"{'Mode':<6} {'Corner':<16} {'Setup':>8} {'Hold':>8}  Worst setup path of the change"]
    failures = []
    hold_fast = None
    for (mode, corner), rows in sorted(metal.items()):
        setup = [row for row in rows if row[0] == "max" and row[1] == "setup" and new_path(row[3], row[4])]
        hold = [row for row in rows if row[0] == "min" and row[1] == "hold" and new_path(row[3], row[4])]
        if not setup or not hold:
            failures.append(f"{mode} {corner}: no path of the change timed")
            continue
        worst_setup = min(setup, key=lambda row: row[2])
        worst_hold = min(hold, key=lambda row: row[2])
        lines.append(f"{mode:<6} {corner:<16} {worst_setup[2]:>+8.3f} {worst_hold[2]:>+8.3f}  "
                     f"{worst_setup[4]} to {worst_setup[3]}")
        if worst_setup[2] < 0 or worst_hold[2] < 0:
            failures.append(f"{mode} {corner}: negative slack on a path of the change")

    # Each widened register's own paths, so that a new input is named
    lines.append("")
    lines.append(f"{'Widened register':<28} {'Mode':<6} {'Corner':<16} {'Setup':>8} {'Hold':>8}  Worst setup start")
    for name in args.widened:
        for (mode, corner), rows in sorted(metal.items()):
            ends = [row for row in rows if instance(row[3]).startswith(name)]
            setup = [row for row in ends if row[0] == "max" and row[1] == "setup"]
            hold = [row for row in ends if row[0] == "min" and row[1] == "hold"]
            if not setup or not hold:
                failures.append(f"{name.rstrip('$')} {mode} {corner}: not timed")
                continue
            worst_setup = min(setup, key=lambda row: row[2])
            worst_hold = min(hold, key=lambda row: row[2])
            lines.append(f"{name.rstrip('$'):<28} {mode:<6} {corner:<16} {worst_setup[2]:>+8.3f} "
                         f"{worst_hold[2]:>+8.3f}  {worst_setup[4]}")
    lines.append("")

    # Hold at the fast corner against the base's
    for (mode, corner), rows in sorted(metal.items()):
        if mode != "func" or not corner.startswith("fast"):
            continue
        hold_fast = min(row[2] for row in rows if row[0] == "min" and row[1] == "hold")
        base_rows = base.get((mode, corner))
        if base_rows is None:
            failures.append(f"the start layout's run has no {mode} {corner} table")
            continue
        base_hold = min(row[2] for row in base_rows if row[0] == "min" and row[1] == "hold")
        lines.append(f"worst hold {mode} {corner}: changed {hold_fast:+.6f} ns, start {base_hold:+.6f} ns")
        if hold_fast < base_hold:
            failures.append(f"hold at {corner} thinner than the start layout's ({hold_fast:+.6f} < {base_hold:+.6f} ns)")
    if hold_fast is None:
        failures.append("no fast corner of the func mode")

    for failure in failures:
        lines.append(f"FAIL  {failure}")
    lines.append(f"eco_slack: {'FAIL' if failures else 'PASS'}, {len(metal)} modes and corners, "
                 f"{len(registers)} registers of the change")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
