#!/usr/bin/env bash
# Flat timing of the whole hierarchy in every mode at SS, TT and FF, one sta session each
#
#   scripts/flat_timing.sh [-o FOLDER] [--placed] [--ideal] [--sdc FILE] [--timeout SECONDS] [--corners LIST]
#                          [--modes LIST]
#
# Each level is read from sign-off's own layout and extraction where that is
# at least as new as the flow's final database, and from the flow's
# 6_final.v and 6_final.spef otherwise. FLAT_<LEVEL>_NETLIST and
# FLAT_<LEVEL>_SPEF (LEVEL as TXF_SLICE) name other files, and
# FLAT_<LEVEL>_VARIANT another variant of the flow than base. --placed writes
# netlists from the placed databases and times them as a dry run, with ideal
# clocks and no parasitics. --ideal leaves the clocks ideal for netlists that
# have no tree yet. Neither can pass.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/flat_timing
placed=0
ideal=0
sdc=$root/constraints/txf_top.sdc
limit=3600
corners="slow typical fast"
modes="func shift capture"
while [ $# -gt 0 ]; do
    case $1 in
        -o) out=$2; shift 2 ;;
        --placed) placed=1; ideal=1; shift ;;
        --ideal) ideal=1; shift ;;
        --sdc) sdc=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --modes) modes=$2; shift 2 ;;
        *) echo "usage: $0 [-o FOLDER] [--placed] [--ideal] [--sdc FILE] [--timeout SECONDS] [--corners LIST] [--modes LIST]" >&2; exit 2 ;;
    esac
done
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
mkdir -p "$out"
out=$(cd "$out" && pwd)
levels="txf_top txf_slice txf_combine"

# Placed netlists, without physical-only cells
if [ $placed = 1 ]; then
    mkdir -p "$out/placed"
    cat > "$out/placed/write_netlist.tcl" <<'EOF'
read_db $::env(NETLIST_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
EOF
    for level in $levels; do
        db=$root/build/$level/results/asap7/$level/base/3_place.odb
        rm -f "$out/placed/$level.v"
        [ -f "$db" ] || continue
        NETLIST_DB=$db NETLIST_OUT=$out/placed/$level.v openroad -no_init -exit -threads 2 \
            "$out/placed/write_netlist.tcl" > "$out/placed/$level.log" 2>&1
    done
fi

# Sources of a level at a corner: "netlist spef origin"
sources() {
    local level=$1 corner=$2
    local key
    key=$(echo "$level" | tr a-z A-Z)
    local variant
    eval "variant=\${FLAT_${key}_VARIANT:-base}"
    local flow=$root/build/$level/results/asap7/$level/$variant
    local signoff=$root/build/signoff/$level
    local netlist spef origin
    local process
    process=$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
    if [ $placed = 1 ]; then
        netlist=$out/placed/$level.v spef=none origin=placed
    elif [ -f "$signoff/layout/final.v" ] && [ -f "$signoff/parasitics/$process.spef" ] \
        && ! [ "$flow/6_final.odb" -nt "$signoff/layout/final.odb" ]; then
        netlist=$signoff/layout/final.v spef=$signoff/parasitics/$process.spef origin=signoff
    else
        netlist=$flow/6_final.v spef=$flow/6_final.spef origin=flow
    fi
    eval "[ -n \"\${FLAT_${key}_NETLIST:-}\${FLAT_${key}_SPEF:-}\" ]" && origin=given
    eval "netlist=\${FLAT_${key}_NETLIST:-\$netlist}"
    eval "spef=\${FLAT_${key}_SPEF:-\$spef}"
    echo "$netlist $spef $origin"
}

# Sessions
for corner in $corners; do
    for mode in $modes; do
        session=${mode}_$corner
        report=$out/$session.rpt
        rm -f "$report" "$out/$session.status"
        missing=""
        for level in $levels; do
            read -r netlist spef origin <<< "$(sources $level $corner)"
            [ -f "$netlist" ] || missing="$missing $netlist"
            [ $placed = 1 ] || [ -f "$spef" ] || missing="$missing $spef"
            key=$(echo "${level#txf_}" | tr a-z A-Z)
            export FLAT_${key}_NETLIST="$netlist" FLAT_${key}_SPEF="$spef"
        done
        if [ -n "$missing" ]; then
            echo "missing:$missing" > "$out/$session.status"
            continue
        fi
        start=$(date +%s)
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_FOLDER=$out/$session FLAT_SDC=$sdc \
            FLAT_DRY_RUN=$placed FLAT_CLOCKS=$([ $ideal = 1 ] && echo ideal || echo propagated) \
            timeout "$limit" sta -no_init -no_splash -exit -threads 2 "$root/scripts/flat_timing.tcl" > "$report" 2>&1
        code=$?
        echo "exit $code seconds $(( $(date +%s) - start ))" > "$out/$session.status"
    done
done

# Summary
figure() {
    sed -n "s/^flat: $2 //p" "$1" | head -1
}

summary=$out/summary.txt
failures=()
{
    echo "Flat timing of txf_top, $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo "constraints: $sdc"
    for level in $levels; do
        for corner in $corners; do
            read -r netlist spef origin <<< "$(sources $level $corner)"
            echo "$level $corner: $origin, $netlist, $spef"
        done
    done
    echo
    printf '%-8s %-6s %9s %10s %9s %10s %13s %12s %8s\n' mode corner "setup ps" "setup TNS" "hold ps" "hold TNS" unconstrained unannotated seconds
    for corner in $corners; do
        for mode in $modes; do
            session=${mode}_$corner
            report=$out/$session.rpt
            status=$(cat "$out/$session.status" 2>/dev/null)
            case $status in
                missing:*)
                    printf '%-8s %-6s not run, %s\n' $mode $corner "$status"
                    failures+=("$session: $status")
                    continue ;;
            esac
            code=$(echo "$status" | awk '{ print $2 }')
            seconds=$(echo "$status" | awk '{ print $4 }')
            printf '%-8s %-6s %9s %10s %9s %10s %13s %12s %8s\n' $mode $corner \
                "$(figure "$report" setup_wns)" "$(figure "$report" setup_tns)" \
                "$(figure "$report" hold_wns)" "$(figure "$report" hold_tns)" \
                "$(figure "$report" unconstrained)" "$(figure "$report" unannotated)" "$seconds"
            if [ "$code" = 124 ]; then
                failures+=("$session: timed out after $limit s")
            elif [ "$code" != 0 ]; then
                failures+=("$session: sta exited with $code ($(grep -m1 -i error "$report"))")
            elif ! grep -q '^flat: end' "$report"; then
                failures+=("$session: the report ends early")
            else
                [ $placed = 1 ] && failures+=("$session: dry run on placed netlists, no parasitics")
                [ $ideal = 1 ] && failures+=("$session: clocks ideal")
                if [ $placed = 0 ]; then
                    unannotated=$(figure "$report" unannotated)
                    [ "$unannotated" = 0 ] || failures+=("$session: ${unannotated:-no count of} unannotated drivers with loads")
                    warnings=$(figure "$report" spef_warnings)
                    [ "$warnings" = 0 ] || failures+=("$session: ${warnings:-no count of} warnings reading the SPEFs")
                fi
                [ -n "$(figure "$report" boundary_class)" ] || failures+=("$session: no boundary figures")
                if [ $mode = capture ]; then
                    pins=$(figure "$report" se_pins)
                    if [ -z "$pins" ] || [ "$pins" = 0 ]; then
                        failures+=("$session: ${pins:-no count of} SE pins")
                    fi
                    for side in setup hold; do
                        read -r core ring other worst <<< "$(figure "$report" se_$side)"
                        if [ -z "$ring" ] || [ "$ring" = 0 ] || [ "$other" != 0 ] \
                            || [ $(( ${core:-0} + ring )) != "${pins:-x}" ]; then
                            failures+=("$session: scan_en $side timed at ${core:-no} SE pins from clk and ${ring:-no} from clk_ring of ${pins:-no}, ${other:-no count of} on another clock pair")
                        elif awk -v s="$worst" 'BEGIN { exit !(s == "none" || s < 0) }'; then
                            failures+=("$session: scan_en $side slack at the SE pins on clk_ring $worst")
                        else
                            echo "$session: scan_en $side at $pins SE pins, each from its own clock: $core on clk, $ring on clk_ring (worst $worst ps)"
                        fi
                    done
                fi
            fi
        done
    done

    echo
    if [ $ideal = 1 ]; then
        echo "Clocks are ideal in these sessions, so no insertion delay or skew was measured."
    else
        echo "Clock arrival in ps, from the earliest early to the latest late arrival (with the count of pins):"
        echo "at the registers of each level and at its banks, at the first cells behind each partition's clk pin,"
        echo "and at the registers (banks included) on both sides of its ports. The spread over both sides and"
        echo "the offset of the inside mean from the outside mean use each pin's midpoint of early and late."
        echo
        printf '%-8s %-6s %-8s %-14s %-5s %-16s %-16s %-16s %8s %8s\n' mode corner clock place port "outside" "inside" "clk pin" spread offset
        for corner in $corners; do
            for mode in $modes; do
                report=$out/${mode}_$corner.rpt
                [ -f "$report" ] || continue
                sed -n 's/^flat: insertion //p' "$report" | while read -r clock place count early late; do
                    printf '%-8s %-6s %-8s %-14s %-5s %-16s %-16s\n' $mode $corner $clock "$place" regs "" "$early..$late ($count)"
                done
                sed -n 's/^flat: clock_pin //p' "$report" | while read -r clock place early late; do
                    for direction in in out; do
                        line=$(sed -n "s/^flat: boundary $clock $place $direction //p" "$report")
                        set -- $line
                        if [ "${1:-}" = outside ]; then
                            printf '%-8s %-6s %-8s %-14s %-5s %-16s %-16s %-16s %8s %8s\n' $mode $corner $clock $place $direction \
                                "$3..$4 ($2)" "$7..$8 ($6)" "$early..$late" "${10}" "${12}"
                        else
                            printf '%-8s %-6s %-8s %-14s %-5s %s\n' $mode $corner $clock $place $direction "${line:-no registers}"
                        fi
                    done
                done
            done
        done
    fi

    echo
    echo "Worst paths: slack in ps, startpoint, endpoint"
    for corner in $corners; do
        for mode in $modes; do
            report=$out/${mode}_$corner.rpt
            [ -f "$report" ] || continue
            for side in setup hold; do
                sed -n "s/^flat: ${side}_path //p" "$report" | head -3 | while read -r slack start end; do
                    printf '%-8s %-6s %-5s %8s %s -> %s\n' $mode $corner $side "$slack" "$start" "$end"
                done
            done
        done
    done

    echo
    echo "Boundary minima: for each partition input pin crossed by a hold path, the earliest data arrival at its"
    echo "first cells less the capture partition's mean late clock arrival, plus the smallest reconvergence credit"
    echo "of its paths (what it could count as a -min input delay), in ps; by class and by port group. Every pin"
    echo "is in FOLDER/MODE_CORNER/boundary.txt."
    echo
    printf '%-8s %-8s %-18s %-14s %6s %10s %9s %9s\n' mode corner class group pins "worst hold" "min low" "min high"
    for kind in class group; do
        for corner in $corners; do
            for mode in $modes; do
                report=$out/${mode}_$corner.rpt
                [ -f "$report" ] || continue
                sed -n "s/^flat: boundary_$kind //p" "$report" | sort | while read -r class group count slack low high; do
                    printf '%-8s %-8s %-18s %-14s %6s %10s %9s %9s\n' $mode $corner $class "$group" $count $slack $low $high
                done
            done
        done
        echo
    done

    for failure in "${failures[@]}"; do
        echo "FAIL $failure"
    done
    if [ ${#failures[@]} = 0 ]; then
        echo "flat timing: PASS"
    else
        echo "flat timing: FAIL"
    fi
} > "$summary"

cat "$summary"
[ ${#failures[@]} = 0 ]
