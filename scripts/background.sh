#!/usr/bin/env bash
# ====================================================================
# background.sh
# Make targets beside the release run
# ====================================================================
set -uo pipefail

# Long checks that share no files with the sign-off steps run in the
# background while those go on, and a later step collects them.
#   background.sh start [REVISION:]TARGET...   one make run per target
#   background.sh wait [REVISION:]TARGET...    fails unless each ended with exit 0
out=build/background
wall_s=${BACKGROUND_WALL_S:-7200}
action=${1:-}
shift || true
[ $# -gt 0 ] || { echo "usage: background.sh start|wait [REVISION:]TARGET..."; exit 2; }
mkdir -p $out

case $action in

start)
    for step in "$@"; do
        name=${step/:/-}
        target=${step#*:}
        settings=""
        [ "$target" = "$step" ] || settings="REVISION=${step%%:*}"
        rm -f $out/$name.rc $out/$name.pid
        setsid bash -c "make --no-print-directory $settings $target > $out/$name.log 2>&1; echo \$? > $out/$name.rc" \
            < /dev/null > /dev/null 2>&1 &
        echo $! > $out/$name.pid
        echo "background: $step started (log $out/$name.log)"
    done
    ;;

wait)
    began=$(date +%s)
    failed=0
    for step in "$@"; do
        name=${step/:/-}
        rc_file=$out/$name.rc
        pid=$(cat $out/$name.pid 2>/dev/null || echo 0)
        while [ ! -f "$rc_file" ]; do
            if [ "$pid" = 0 ] || ! kill -0 "$pid" 2>/dev/null; then
                sleep 2
                [ -f "$rc_file" ] || { echo "background: $step ended without a result"; failed=1; continue 2; }
            elif [ $(( $(date +%s) - began )) -gt "$wall_s" ]; then
                echo "background: $step has no result after $wall_s s"; failed=1; continue 2
            else
                sleep 20
            fi
        done
        rc=$(cat "$rc_file")
        echo "background: $step exit $rc"
        tail -12 $out/$name.log | sed 's/^/      /'
        [ "$rc" = 0 ] || failed=1
    done
    exit $failed
    ;;

*)
    echo "usage: background.sh start|wait [REVISION:]TARGET..."
    exit 2
    ;;
esac
