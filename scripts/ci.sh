#!/usr/bin/env bash
# ====================================================================
# ci.sh
# Runs the CI steps and counts their results
# ====================================================================
set -uo pipefail

mkdir -p build/ci
passed=0
failed=0
failures=()

# A step is a target, or REVISION:TARGET for a target of that revision
for step in "$@"; do
    target=${step#*:}
    settings=()
    [ "$target" = "$step" ] || settings=("REVISION=${step%%:*}")
    log=build/ci/${step/:/-}.log
    start=$(date +%s)
    if make --no-print-directory "${settings[@]}" "$target" > "$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$step")
    fi
    printf '%-4s  %-22s %5d s\n' "$result" "$step" $(( $(date +%s) - start ))
    if [ "$result" = FAIL ]; then
        tail -25 "$log" | sed 's/^/      /'
    fi
done

# Closing lines
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
