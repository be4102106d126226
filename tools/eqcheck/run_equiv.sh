#!/usr/bin/env bash
# ====================================================================
# run_equiv.sh
# Placed netlist against the RTL with eqcheck
# ====================================================================
#
# run_equiv.sh WORK_DIR PLACED_DB|NETLIST RTL_FILE...
# EQUIV_LIBS (Liberty files), EQUIV_WALL_S, EQUIV_HINTS, EQUIV_BREAK

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd -P)
work=$1
db=$2
shift 2
rtl=("$@")

: "${EQUIV_LIBS:?Liberty files not given}"
wall=${EQUIV_WALL_S:-3600}

for file in "$db" "${rtl[@]}" $EQUIV_LIBS; do
  [ -f "$file" ] || { echo "run_equiv: $file not found" >&2; exit 5; }
done
db=$(realpath "$db")
rtl=($(realpath "${rtl[@]}"))

# eqcheck refuses linked paths and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
cd "$work"
rm -rf in job.yaml report.json eqcheck.log run.log
mkdir in

# A placed database has scan chains, whose outputs leave both designs.
# A synthesized netlist still ties them to 0, as the RTL does.
remove_ports=(--remove-port scan_out)
case $db in *.v) remove_ports=() ;; esac

lib_args=()
liberty=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$(realpath "$lib")")
  liberty+=("'$(realpath "$lib")'")
done
gatesyn ref --threads 4 --top iseo_tcn "${lib_args[@]}" "${remove_ports[@]}" \
  --findings in/ref.findings -o in/ref.v "${rtl[@]}" > ref.log 2>&1 \
  || { tail -20 ref.log; echo "run_equiv: reference not written" >&2; exit 4; }

# Netlist copy without the scan outputs
if [ ${#remove_ports[@]} -eq 0 ]; then
  cp "$db" in/net.v
else
  EQUIV_DB=$db EQUIV_NETLIST=in/net.v \
    "${OPENROAD_EXE:-laypnr}" -exit -no_splash -threads 4 "$here/netlist_copy.tcl" > netlist.log 2>&1 \
    || { tail -20 netlist.log; echo "run_equiv: netlist copy failed" >&2; exit 5; }
  grep '^netlist_copy:' netlist.log
fi

# Where the RTL leaves a value open, an x of the reference may take any
# value. The verdict line names this.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
  golden_x=dont_care
  echo "run_equiv: the reference holds x or open cases, golden_x: dont_care"
  grep -E '^(x|undriven|full_case|parallel_case) ' in/ref.findings | head -20
fi

hints=""
if [ -n "${EQUIV_HINTS:-}" ]; then
  cp -r "$(realpath "$EQUIV_HINTS")" in/hints
  hints="hints: ['in/hints']"
fi

sed -e "s|@LIBERTY@|$(IFS=,; echo "${liberty[*]}")|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@WALL@|$wall|" \
    -e "s|@HINTS@|$hints|" \
    "$here/job.yaml.in" > job.yaml

status=0
timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|PASS|FAIL' run.log || tail -20 run.log
echo "run_equiv: eqcheck exit $status"
exit $status
