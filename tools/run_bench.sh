#!/usr/bin/env bash
# ====================================================================
# run_bench.sh
# Build and run the testbench in both simulators
# ====================================================================

# tools/run_bench.sh [verilator|poppy] [TEST ...], build products in build/tb/
# BENCH_TOP names another top and BENCH_EXTRA adds its files, for a
# monitor that wraps the bench.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=${1:-verilator}
shift || true
tests=("$@")

# Design list of the revision, and its runs unless some are named
design=${DESIGN_LIST:-design.json}
if [ ${#tests[@]} -eq 0 ]; then
  mapfile -t tests < <(python3 -c 'import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run.replace("+test=", "", 1))' "$design")
fi

build=build/tb/$simulator${BENCH_SUFFIX:-}
top=${BENCH_TOP:-iseo_tcn_tb}
mkdir -p "$build"

# RTL from the design list, kit models for the macros and the clock gate
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")

# Only the clock-gate cell and its latch primitive, taken from the kit's
# models at run time: the full cell library is slow to build.
{
  echo '`timescale 1ns/10ps'
  sed -n '/^primitive ihp_latch (/,/^endprimitive/p' "$cells/sg13g2_udp.v"
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v"
} > "$build/sg13g2_slgcp_1.v"

# The design list's macros, with the cores of both macro families
macros=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design" |
  sed "s#.*#$sram/&.v#")

cat > "$build/files.f" <<LIST
+define+FUNCTIONAL
$macros
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$build/sg13g2_slgcp_1.v
$rtl
$bench
${BENCH_EXTRA:-}
LIST

# Same period as the sign-off run, the design list's first clock
period=+period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
failed=0

# A run passes when its last bench line is BENCH PASS and no line failed
judge() {
  verdict=$(grep -E 'BENCH (PASS|FAIL)' "$1" | tail -1 || true)
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$1"; then
    failed=$((failed + 1))
    verdict=${verdict:-"BENCH FAIL no verdict"}
  fi
}

case $simulator in
  verilator)
    # The generated code compiles without optimization. At the default
    # level one source file of the bench took about 6 minutes, against
    # 60 s in all at -O0, and the runs take about four times longer.
    verilator --binary --timing -j "${BENCH_JOBS:-0}" -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      -Mdir "$build/obj" -o iseo_tcn_tb -f "$build/files.f" > "$build/build.log" 2>&1 ||
      { tail -30 "$build/build.log"; exit 1; }
    for run in "${tests[@]}"; do
      set -- $run
      log=$build/$(echo "$run" | sed 's/[ +=]/_/g').log
      start=$(date +%s%N)
      "$build/obj/iseo_tcn_tb" +test=$1 "${@:2}" $period > "$log" 2>&1 || true
      ms=$((($(date +%s%N) - start) / 1000000))
      judge "$log"
      printf '%-20s %-36s %6d ms\n' "$run" "$verdict" "$ms"
    done
    ;;
  poppy)
    for run in "${tests[@]}"; do
      set -- $run
      log=$build/$(echo "$run" | sed 's/[ +=]/_/g').log
      poppy sim -f "$build/files.f" --top "$top" --seed 1 +test=$1 "${@:2}" $period > "$log" 2>&1 || true
      judge "$log"
      printf '%-20s %s\n' "$run" "$verdict"
    done
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac

exit $((failed > 0))
