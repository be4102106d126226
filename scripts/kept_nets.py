#!/usr/bin/env python3
# ====================================================================
# kept_nets.py
# Nets kept by name from the RTL into netlists
# ====================================================================

import argparse
import re
import sys

KEEP = re.compile(r"^\s*\(\*\s*keep\s*\*\)\s*logic\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)


def kept_names(rtl):
    with open(rtl) as stream:
        return KEEP.findall(stream.read())


# Net names of a Verilog netlist or a DEF, escapes removed
def net_names(path):
    names = set()
    with open(path) as stream:
        text = stream.read()
    if path.endswith(".def"):
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path} has no NETS section")
        for match in re.finditer(r"^\s*-\s+(\S+)", section.group(1), re.M):
            names.add(match.group(1).replace("\\", ""))
    else:
        for match in re.finditer(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
            names.add(match.group(1).lstrip("\\"))
    if not names:
        raise ValueError(f"no net read from {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description="Check that the RTL's kept nets stand by name in netlists.")
    parser.add_argument("--rtl", required=True, help="RTL file whose (* keep *) logic declarations are read")
    parser.add_argument("--instance", required=True, help="hierarchical name of that module's instance")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists or DEF files")
    arguments = parser.parse_args()

    try:
        names = kept_names(arguments.rtl)
        if not names:
            raise ValueError(f"{arguments.rtl} declares no kept net")
        print(f"kept_nets: {len(names)} kept nets in {arguments.rtl}")
        missing_any = False
        for path in arguments.netlists:
            found = net_names(path)
            missing = [name for name in names if f"{arguments.instance}.{name}" not in found]
            print(f"{'PASS' if not missing else 'FAIL'}  {path}: {len(names) - len(missing)} of {len(names)} found")
            for name in missing:
                print(f"        {arguments.instance}.{name} missing")
            missing_any = missing_any or bool(missing)
    except (OSError, ValueError) as error:
        print(f"FAIL  kept_nets did not run: {error}")
        return 2
    return 1 if missing_any else 0


if __name__ == "__main__":
    sys.exit(main())
