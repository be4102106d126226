#!/usr/bin/env bash
# ====================================================================
# drc_extra.sh
# Kit's extra DRC rules beside the release run
# ====================================================================
set -uo pipefail

# The sign-off command leaves the kit's extra DRC rules out of a release
# run of this size. Its drc check without the release bars runs them, for
# 35 to 50 minutes a layout, so the runs go in the background while the
# other sign-off steps go on, and a later step collects them. Six at once
# beside a sign-off run and the background benches ran out of memory.
#   drc_extra.sh start NAME...   one run per sign-off configuration
#   drc_extra.sh wait NAME...    fails unless each run ended with exit 0
out=build/signoff
wall_s=${DRC_EXTRA_WALL_S:-7200}
action=${1:-}
shift || true
[ $# -gt 0 ] || { echo "usage: drc_extra.sh start|wait NAME..."; exit 2; }

case $action in

start)
    # At most DRC_EXTRA_JOBS runs at a time, each holding a slot lock, so
    # that the runs beside the sign-off steps stay within the memory
    mkdir -p $out/drc-extra
    jobs=${DRC_EXTRA_JOBS:-2}
    for name in "$@"; do
        config=signoff/$name.toml
        [ -f "$config" ] || { echo "drc-extra: no configuration $config"; exit 2; }
        rm -f $out/drc-extra/$name.rc $out/drc-extra/$name.pid
        setsid bash -c '
            jobs=$1 name=$2 config=$3 out=$4
            while :; do
                for slot in $(seq 1 "$jobs"); do
                    exec 9> "$out/drc-extra/slot$slot.lock"
                    if flock -n 9; then
                        signoff run "$config" --only drc --out "$out/drc-extra-$name" > "$out/drc-extra/$name.log" 2>&1
                        echo $? > "$out/drc-extra/$name.rc"
                        exit 0
                    fi
                    exec 9>&-
                done
                sleep 30
            done' drc-extra "$jobs" "$name" "$config" "$out" < /dev/null > /dev/null 2>&1 &
        echo $! > $out/drc-extra/$name.pid
        echo "drc-extra: $name queued ($config, at most $jobs at a time, output in $out/drc-extra-$name)"
    done
    ;;

wait)
    began=$(date +%s)
    failed=0
    for name in "$@"; do
        rc_file=$out/drc-extra/$name.rc
        pid=$(cat $out/drc-extra/$name.pid 2>/dev/null || echo 0)
        while [ ! -f "$rc_file" ]; do
            if [ "$pid" = 0 ] || ! kill -0 "$pid" 2>/dev/null; then
                sleep 2
                [ -f "$rc_file" ] || { echo "drc-extra: $name ended without a result"; failed=1; continue 2; }
            elif [ $(( $(date +%s) - began )) -gt "$wall_s" ]; then
                echo "drc-extra: $name has no result after $wall_s s"; failed=1; continue 2
            else
                sleep 20
            fi
        done
        rc=$(cat "$rc_file")
        verdict=$(grep -E '^ *(PASS|FAIL|N/A) +drc ' $out/drc-extra/$name.log | head -1 | sed 's/^ *//')
        echo "drc-extra: $name exit $rc, ${verdict:-no drc line in the log}"
        grep 'rule/' $out/drc-extra/$name.log | head -20
        if [ "$rc" != 0 ] || [ -z "$verdict" ] || [ "${verdict%% *}" != PASS ]; then
            failed=1
        fi
    done
    exit $failed
    ;;

*)
    echo "usage: drc_extra.sh start|wait NAME..."; exit 2
    ;;
esac
