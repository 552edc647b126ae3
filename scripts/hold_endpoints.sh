#!/usr/bin/env bash
# Hold endpoints of a level's tree stage before its hold repair, in each mode
#
#   scripts/hold_endpoints.sh [-o FOLDER] [--variant NAME] LEVEL
#
# Reads build/LEVEL/results/asap7/LEVEL/VARIANT/4_cts.odb (variant base by
# default) and, at the top, the partitions' views (the combine's of
# TXF_COMBINE_VARIANT, base by default; the slice's of the base) at
# slow, typical and fast. Writes one table of endpoints and one log per mode,
# and summary_LEVEL.txt. A missing input or a session that stops early fails.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/hold_endpoints
variant=base
limit=3600
while [ $# -gt 1 ]; do
    case $1 in
        -o) out=$2; shift 2 ;;
        --variant) variant=$2; shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        *) break ;;
    esac
done
if [ $# != 1 ]; then
    echo "usage: $0 [-o FOLDER] [--variant NAME] [--timeout SECONDS] LEVEL" >&2
    exit 2
fi
level=$1
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
mkdir -p "$out"
out=$(cd "$out" && pwd)
modes="flow func capture shift"

results() {
    echo "$root/build/$1/results/asap7/$1/$2"
}
db=$(results "$level" "$variant")/4_cts.odb
sdc=$root/constraints/$level.sdc
views=""
if [ "$level" = txf_top ]; then
    for corner in slow typical fast; do
        views="$views $(results txf_slice base)/txf_slice_$corner.lib"
        views="$views $(results txf_combine "${TXF_COMBINE_VARIANT:-base}")/txf_combine_$corner.lib"
    done
fi
missing=""
for file in "$db" "$sdc" $views; do
    [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
    echo "hold endpoints: FAIL, missing:$missing" >&2
    exit 1
fi
rc=$(sed -n 's/^export TXF_CLOCK_WIRE_RC *= *//p' "$root/flow/$level/config.mk")

failures=()
summary=$out/summary_$level.txt
for mode in $modes; do
    log=$out/${level}_$mode.log
    report=""
    [ $mode = flow ] && report=$out/${level}_tree_hold_classes.rpt
    env HOLD_DB=$db HOLD_SDC=$sdc HOLD_FOLDER=$out HOLD_VIEWS="$views" HOLD_CLOCK_WIRE_RC="$rc" \
        SIGNOFF_MODE=$mode ${report:+HOLD_CLASS_REPORT=$report} \
        timeout "$limit" openroad -no_init -exit -threads 2 "$root/scripts/hold_endpoints.tcl" > "$log" 2>&1
    code=$?
    if [ $code != 0 ]; then
        failures+=("$mode: openroad exited with $code ($(grep -m1 -i error "$log"))")
    elif ! grep -q '^hold endpoints: end' "$log"; then
        failures+=("$mode: the session ends early")
    fi
done

figure() {
    sed -n "s/^hold endpoints: $2 //p" "$1"
}

{
    echo "Hold endpoints of $level before the tree stage's hold repair, $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo "database: $db"
    echo "constraints: $sdc"
    [ -n "$views" ] && echo "views:$views"
    echo
    echo "Endpoints under the margin at any corner, their count under it, below zero and worst slack (ps) at each"
    echo "corner, and the hold cells that the repair put on them (each on the worst endpoint it reaches)."
    echo
    printf '%-8s %-13s %9s %6s   %-20s %-20s %-20s\n' mode class endpoints cells "SS under/<0/worst" "TT under/<0/worst" "FF under/<0/worst"
    for mode in $modes; do
        log=$out/${level}_$mode.log
        figure "$log" class | while read -r class count cells u1 n1 w1 u2 n2 w2 u3 n3 w3; do
            [ "$count" = 0 ] && continue
            printf '%-8s %-13s %9s %6s   %-20s %-20s %-20s\n' $mode $class $count $cells "$u1/$n1/$w1" "$u2/$n2/$w2" "$u3/$n3/$w3"
        done
        printf '%-8s %-13s %s\n' $mode removed "$(figure "$log" removed)"
        figure "$log" boundary_worst | while read -r corner line; do
            printf '%-8s %-13s %s\n' $mode "pins $corner" "$line"
        done
        printf '%-8s %-13s %s\n' $mode unattached "$(figure "$log" cells_without_endpoint) cells reach no endpoint under the margin"
    done
    echo
    echo "Port groups with the most cells (bits and slice copies together), mode flow:"
    printf '%-12s %-32s %9s %6s %8s %8s %8s\n' class port endpoints cells SS TT FF
    figure "$out/${level}_flow.log" port | sort -k4,4nr -k3,3nr | head -25 | while read -r class port count cells s t f; do
        printf '%-12s %-32s %9s %6s %8s %8s %8s\n' $class "$port" $count $cells $s $t $f
    done
    echo
    for failure in "${failures[@]}"; do
        echo "FAIL $failure"
    done
    if [ ${#failures[@]} = 0 ]; then
        echo "hold endpoints: PASS"
    else
        echo "hold endpoints: FAIL"
    fi
} > "$summary"
cat "$summary"
[ ${#failures[@]} = 0 ]
