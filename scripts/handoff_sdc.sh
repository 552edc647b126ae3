#!/usr/bin/env bash
# Stand-alone SDCs of one level, one per mode, each checked against the project's constraints
#
#   scripts/handoff_sdc.sh [-b BUILD] [-v VARIANT] [-s SIGNOFF] [-p PARTITION=VARIANT]... [--timeout SECONDS] LEVEL FOLDER
#
# An ECO revision names its flow variant (-v), its sign-off run (-s) and, at
# the top, the variant of each partition whose views are not the base (-p).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build
limit=3600
variant=base
signoff=""
declare -A partition_variant=([txf_slice]=base [txf_combine]=base)
usage="usage: $0 [-b BUILD] [-v VARIANT] [-s SIGNOFF] [-p PARTITION=VARIANT]... [--timeout SECONDS] LEVEL FOLDER"
while [ $# -gt 0 ]; do
    case $1 in
        -b) build=$(cd "$2" && pwd); shift 2 ;;
        -v) variant=$2; shift 2 ;;
        -s) signoff=$2; shift 2 ;;
        -p)
            if [[ ! $2 =~ ^(txf_slice|txf_combine)=[A-Za-z0-9_]+$ ]]; then
                echo "$usage" >&2
                exit 2
            fi
            partition_variant[${2%%=*}]=${2#*=}
            shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        -*) echo "$usage" >&2; exit 2 ;;
        *) break ;;
    esac
done
if [ $# -ne 2 ]; then
    echo "$usage" >&2
    exit 2
fi
level=$1
case $level in
    txf_slice|txf_combine|txf_top) ;;
    *) echo "handoff sdc: FAIL unknown level $level" >&2; exit 2 ;;
esac
mkdir -p "$2"
folder=$(cd "$2" && pwd)
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
modes="func shift capture"

# Inputs
results() {
    echo "$build/$1/results/asap7/$1/$2"
}
export HANDOFF_LEVEL=$level
export HANDOFF_VARIANT=$variant
export HANDOFF_DB=$(results $level $variant)/6_final.odb
export HANDOFF_NETLIST=$(results $level $variant)/6_final.v
for corner in SS TT FF; do
    export HANDOFF_SPEF_$corner=$build/signoff/${signoff:-$level}/parasitics/$corner.spef
    views=""
    if [ "$level" = txf_top ]; then
        view=$(echo $corner | sed 's/SS/slow/; s/TT/typical/; s/FF/fast/')
        for partition in txf_slice txf_combine; do
            views="$views $(results $partition ${partition_variant[$partition]})/${partition}_$view.lib"
        done
    fi
    export HANDOFF_VIEWS_$corner="$views"
done
missing=""
for file in "$HANDOFF_DB" "$HANDOFF_NETLIST" "$HANDOFF_SPEF_SS" "$HANDOFF_SPEF_TT" "$HANDOFF_SPEF_FF" \
    $HANDOFF_VIEWS_SS $HANDOFF_VIEWS_TT $HANDOFF_VIEWS_FF "$root/constraints/$level.sdc"; do
    [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
    echo "handoff sdc: FAIL missing$missing"
    exit 1
fi

work=$build/handoff_sdc/$level/$variant
rm -rf "$work"
mkdir -p "$work"
export HANDOFF_FOLDER=$work/liberty

# Generation, then two fresh sta sessions for each mode on the final netlist:
# the project's SDC with sign-off's SDC procedures, and the written SDC alone. They
# must agree on every figure (slack to 0.0001 ps) and on the constraints as
# write_sdc reads them back.
failures=()
for mode in $modes; do
    export HANDOFF_MODE=$mode
    out=$folder/${level}_$mode.sdc
    rm -f "$out"
    HANDOFF_OUT=$out timeout "$limit" openroad -no_init -no_splash -exit -threads 1 \
        "$root/scripts/handoff_sdc.tcl" > "$work/$mode.generate.log" 2>&1
    code=$?
    if [ $code != 0 ] || ! [ -s "$out" ]; then
        failures+=("$mode: generation exited with $code ($(grep -m1 -i error "$work/$mode.generate.log"))")
        continue
    fi
    for side in project handoff; do
        if [ $side = project ]; then
            sdc=$root/constraints/$level.sdc project=1
        else
            sdc=$out project=0
        fi
        HANDOFF_SDC=$sdc HANDOFF_PROJECT=$project HANDOFF_WRITTEN=$work/$mode.$side.written.sdc \
            timeout "$limit" sta -no_init -no_splash -exit -threads 1 \
            "$root/scripts/handoff_sdc_check.tcl" > "$work/$mode.$side.log" 2>&1
        code=$?
        if [ $code != 0 ] || ! grep -q '^handoff check: end' "$work/$mode.$side.log"; then
            failures+=("$mode: $side session exited with $code ($(grep -m1 -i error "$work/$mode.$side.log"))")
        fi
        grep '^handoff check: ' "$work/$mode.$side.log" | grep -v -e '^handoff check: sdc ' -e '^handoff check: project ' \
            > "$work/$mode.$side.figures"
    done
    if [ -s "$work/$mode.project.figures" ] && ! cmp -s "$work/$mode.project.figures" "$work/$mode.handoff.figures"; then
        failures+=("$mode: slack differs: $(diff "$work/$mode.project.figures" "$work/$mode.handoff.figures" | grep '^[<>]' | head -2 | tr '\n' ' ')")
    fi
    if [ -f "$work/$mode.project.written.sdc" ] \
        && ! diff -q "$work/$mode.project.written.sdc" "$work/$mode.handoff.written.sdc" > /dev/null 2>&1; then
        failures+=("$mode: constraints differ as read back ($(diff "$work/$mode.project.written.sdc" "$work/$mode.handoff.written.sdc" 2>&1 | grep -c '^[<>]') lines)")
    fi
done

# Summary
figure() {
    sed -n "s/^handoff check: $2 //p" "$1" 2>/dev/null | head -1
}
summary=$folder/${level}_sdc_check.txt
{
    echo "Hand-off SDCs of $level ($variant) against constraints/$level.sdc with sign-off's SDC procedures"
    echo "database: $HANDOFF_DB"
    echo "netlist:  $HANDOFF_NETLIST"
    echo "spef:     $HANDOFF_SPEF_SS $HANDOFF_SPEF_TT $HANDOFF_SPEF_FF"
    for corner in SS TT FF; do
        eval "views=\$HANDOFF_VIEWS_$corner"
        [ -n "$views" ] && echo "views $corner:$views"
    done
    echo
    echo "Worst slack in ps, project SDC / hand-off SDC, each in a fresh sta session with all three corners"
    printf '%-8s %-6s %23s %23s\n' mode corner setup hold
    for mode in $modes; do
        for corner in SS TT FF; do
            printf '%-8s %-6s %23s %23s\n' $mode $corner \
                "$(figure "$work/$mode.project.figures" "setup_worst $corner") / $(figure "$work/$mode.handoff.figures" "setup_worst $corner")" \
                "$(figure "$work/$mode.project.figures" "hold_worst $corner") / $(figure "$work/$mode.handoff.figures" "hold_worst $corner")"
        done
    done
    echo
    echo "Ports (count, worst and sum of slack in ps over the corners), project SDC / hand-off SDC"
    for mode in $modes; do
        for key in setup_input_ports setup_output_ports hold_input_ports hold_output_ports; do
            printf '%-8s %-19s %s / %s\n' $mode $key "$(figure "$work/$mode.project.figures" $key)" \
                "$(figure "$work/$mode.handoff.figures" $key)"
        done
    done
    echo
    for failure in "${failures[@]}"; do
        echo "FAIL $failure"
    done
    if [ ${#failures[@]} = 0 ]; then
        echo "handoff sdc: PASS"
    else
        echo "handoff sdc: FAIL"
    fi
} > "$summary"

cat "$summary"
[ ${#failures[@]} = 0 ]
