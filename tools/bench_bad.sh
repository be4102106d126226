#!/usr/bin/env bash
# ====================================================================
# bench_bad.sh
# Bench runs on broken copies of the RTL
# ====================================================================

# tools/bench_bad.sh TARGET SOURCES DESIGN_LIST REVISION [CASES [GROUP]]
# A run must fail on each broken copy, and for the reason intended.
# CASES is the script that writes the copies (the revision's own copy of
# tests/results_sent_bad.py by default), and each of its lines may name the run after the message
# (results_sent by default). The message is looked for on the bench's
# failure lines and on the simulator's error lines, where an assertion
# reports. BENCH_BAD_JOBS copies are built and run at a time.
set -uo pipefail

target=$1
sources=$2
design=$3
revision=$4
cases=${5:-$sources/tests/results_sent_bad.py}
group=${6:-}
jobs=${BENCH_BAD_JOBS:-3}
tools=$(cd "$(dirname "$0")" && pwd)
dir=build/bench-bad/$revision

rm -rf "$dir" && mkdir -p "$dir"
python3 "$cases" "$sources" "$design" "$dir" $group > "$dir/cases.txt"
status=$?
if [ $status -ne 0 ] || [ ! -s "$dir/cases.txt" ]; then
    echo "$target: no broken copy written (exit $status)"
    exit 2
fi

# One case: build and run, then judge the log
run_case() {
    local name=$1 message run
    message=$(awk -F'|' -v name="$name" '$1 == name { print $2 }' "$dir/cases.txt")
    run=$(awk -F'|' -v name="$name" '$1 == name { print $3 }' "$dir/cases.txt")
    run=${run:-results_sent}
    local case_dir=$dir/$name
    local log=build/tb/verilator_${revision}_bad_$name/$run.log
    rm -f "$log"
    if DESIGN_LIST=$case_dir/design.json BENCH_SUFFIX=_${revision}_bad_$name \
         "$tools/run_bench.sh" verilator "$run" > "$case_dir/bench.txt" 2>&1; then
        echo "$target $name: NOT caught, the run passed" > "$case_dir/verdict"
    elif grep -q -e "BENCH FAIL.*$message" -e "%Error.*$message" "$log"; then
        echo "$target $name: caught, $(grep -m1 -e "BENCH FAIL.*$message" -e "%Error.*$message" "$log" | cut -c1-110)" > "$case_dir/verdict"
    else
        echo "$target $name: NOT caught for the reason intended" > "$case_dir/verdict"
    fi
}
export -f run_case
export dir revision target tools

cut -d'|' -f1 "$dir/cases.txt" | xargs -P "$jobs" -I{} bash -c 'run_case "$1"' _ {}

# Verdicts in the order of the cases
missed=0
while IFS='|' read -r name message run; do
    if [ -f "$dir/$name/verdict" ]; then
        cat "$dir/$name/verdict"
        grep -q ': caught,' "$dir/$name/verdict" || missed=1
    else
        echo "$target $name: no verdict, the case did not run"
        missed=1
    fi
done < "$dir/cases.txt"
exit $missed
