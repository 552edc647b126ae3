# Leaves and leaf copies brought to one clock arrival at the slow corner
#
# The tree builder balances each clock's branches only coarsely across its
# clock gates, and the leaf copies (post_cts.tcl) are made after it and hang
# 30 um or more from the buffer that drives them. On release 1.1's top the
# registers of the tree's own leaves spread over 82 ps at SS, those on copies
# from 40 ps before the mean clock arrival to 85 ps after it, and the worst
# scan link before the hold repair (-183.9 ps) was a spare flop on a late
# copy fed from a register of another leaf.
#
# Here every buffer that clocks registers (a leaf or a copy) is tuned,
# round by round on the placement's estimated wires (with the clock wire
# figures of top_cts.tcl), towards its clock's target: the mean latency of
# all of that clock's registers, spares included, before the tuning, so
# that the registers stay where the partitions' insertion put them. A leaf
# within TXF_LEAF_TOLERANCE ps of the target is left alone. In each round
# a leaf takes one step:
#
#   - early: whole delay stages in front of it (BUFx4, about TXF_LEAF_STAGE
#     ps each at SS, at most three), then smaller steps: a smaller delay
#     stage, feeder or leaf buffer (the leaf no smaller than BUFx4 up to 8
#     registers, BUFx6f up to 16, BUFx8 above).
#   - late, a copy: a feeder, a BUFx8 beside the driver of the net one level
#     above the copy's own (the input net of the buffer that drove it),
#     which drives the copy alone, with a repeater every TXF_LEAF_REPEAT um
#     of the way; if still late, the feeder moves one more level up, which
#     skips a stage of the tree, up to TXF_LEAF_LEVELS levels and never past
#     a clock gate or an inverter. Then a larger feeder and repeaters.
#   - late, a leaf of the tree: nothing but a faster delay stage of its
#     own. Moving a leaf up or feeding it from above loads the net that
#     every other leaf below it shares (tried at the tree stage: the span
#     grew from 186 to 212 ps).
#
# A tree leaf whose steps change direction is left where it is. New cells
# are placed where they fit best and legalized by the repair's placement.
# The report REPORTS_DIR/4_leaf_balance.rpt lists each clock's target and
# span before and after, and every leaf that was changed or is still off.
# The tree builder's dummy loads (clkload*) on a leaf's net are no reason to
# leave it; a buffer that also clocks gates, buffers or partitions is a
# trunk and stays as it is.

namespace eval ::leaf_balance {
    variable sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}

# {leaf {latency ...}} in ps at the corner for the register clock pins (the
# partitions' and macros' left out), by the instance that drives their net;
# {leaf clock} in leaf_clock and {clock {latency ...}} in by_clock
proc ::leaf_balance::latencies {corner} {
    variable by_clock
    variable leaf_clock
    set by_driver {}
    set by_clock {}
    set leaf_clock {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set time [expr {[dict get $corners $corner] * 1e12}]
            dict lappend by_clock $clock $time
            set inst [sta::sta_to_db_inst [$pin instance]]
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set name [[$driver getInst] getName]
            dict lappend by_driver $name $time
            dict set leaf_clock $name $clock
        }
    }
    return $by_driver
}

proc ::leaf_balance::mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The master one size up or down, keeping the threshold voltage; "" past
# either end or the floor
proc ::leaf_balance::step {inst direction {floor BUFx2} {ceiling BUFx24}} {
    variable sizes
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\S+)$} [[$inst getMaster] getName] -> size suffix]} { return "" }
    set index [lsearch -exact $sizes $size]
    set floor_index [lsearch -exact $sizes $floor]
    set ceiling_index [lsearch -exact $sizes $ceiling]
    if {$index < 0} { return "" }
    while {1} {
        incr index $direction
        if {$index < $floor_index || $index > $ceiling_index} { return "" }
        set next [[ord::get_db] findMaster [lindex $sizes $index]$suffix]
        if {$next ne "NULL"} { return $next }
    }
}

proc ::leaf_balance::resize {inst direction {floor BUFx2} {ceiling BUFx24}} {
    set next [step $inst $direction $floor $ceiling]
    if {$next eq ""} { return "" }
    $inst swapMaster $next
    return "[$inst getName] [$next getName]"
}

proc ::leaf_balance::floor {leaf} {
    set sinks 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    expr {$sinks <= 8 ? "BUFx4" : ($sinks <= 16 ? "BUFx6f" : "BUFx8")}
}

proc ::leaf_balance::kind_of {master size} {
    [ord::get_db] findMaster [regsub {^BUFx[0-9]+f?} [$master getName] $size]
}

# The net k levels above a pin's net, through buffers only; "" if a gate,
# an inverter or a port lies in the way
proc ::leaf_balance::net_above {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return $net
}

proc ::leaf_balance::new_buffer {name master} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# The net that feeds the leaf from above, past its own delay stages
proc ::leaf_balance::feed_pin {name} {
    variable state
    set block [ord::get_db_block]
    set leaf [$block findInst $name]
    set series [dict get $state $name series]
    if {[llength $series]} { return [[lindex $series 0] findITerm A] }
    return [$leaf findITerm A]
}

# Repeaters on a feeder's wire to its copy, one every TXF_LEAF_REPEAT um
# of the way: spare groups stand as far as the die's edge strips, 200 um
# from the tree, where one wire would be slower than the stages it skips.
proc ::leaf_balance::repeat {name feeder leaf} {
    variable state
    set block [ord::get_db_block]
    set pin [feed_pin $name]
    set out [[$feeder findITerm Y] getNet]
    # Old repeaters out
    foreach repeater [dict get $state $name repeaters] {
        set net [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
    }
    dict set state $name repeaters {}
    if {[$pin getNet] ne $out} {
        $pin disconnect
        $pin connect $out
    }
    lassign [$feeder getLocation] fx fy
    lassign [$leaf getLocation] lx ly
    set unit [$block getDbUnitsPerMicron]
    set distance [expr {(abs($lx - $fx) + abs($ly - $fy)) / double($unit)}]
    set count [expr {int(ceil($distance / $::env(TXF_LEAF_REPEAT))) - 1}]
    if {$count <= 0} return
    set repeaters {}
    set net $out
    for {set i 1} {$i <= $count} {incr i} {
        set repeater [new_buffer "${name}_repeat$i" [$feeder getMaster]]
        [$repeater findITerm A] connect $net
        set f [expr {double($i) / ($count + 1)}]
        $repeater setLocation [expr {int($fx + $f * ($lx - $fx))}] [expr {int($fy + $f * ($ly - $fy))}]
        $repeater setPlacementStatus PLACED
        set net [[$repeater findITerm Y] getNet]
        lappend repeaters $repeater
    }
    $pin disconnect
    $pin connect $net
    dict set state $name repeaters $repeaters
}

# One step for a leaf; the text of what was done, or ""
proc ::leaf_balance::act {name late} {
    variable state
    variable stage
    set block [ord::get_db_block]
    set leaf [$block findInst $name]
    set feeder [dict get $state $name feeder]
    set level [dict get $state $name level]
    set series [dict get $state $name series]
    if {$late > 0} {
        # Past the target after a delay stage: the stage is made faster
        if {[llength $series] && [set done [resize [lindex $series end] 1 BUFx2 BUFx8]] ne ""} { return $done }
        # Only a copy, which hangs far from the buffer that drives it, is
        # fed from higher up; a tree leaf that is late stays as it is.
        if {![string match leaf_copy_* $name] || $late < $stage / 2} { return "" }
        if {$level >= $::leaf_balance::levels} {
            # At the highest level: the feeder and its repeaters one size up
            if {$feeder eq "" || [set next [step $feeder 1 BUFx2 BUFx16f]] eq ""} { return "" }
            foreach inst [concat [list $feeder] [dict get $state $name repeaters]] { $inst swapMaster $next }
            return "feeder and repeaters [$next getName]"
        }
        set pin [feed_pin $name]
        set base [expr {$feeder ne "" ? [[$feeder findITerm A] getNet] : [$pin getNet]}]
        set above [net_above $base 1]
        if {$above eq ""} { return "" }
        if {$feeder eq ""} {
            set feeder [new_buffer "${name}_feed" [kind_of [$leaf getMaster] BUFx8]]
            $pin disconnect
            $pin connect [[$feeder findITerm Y] getNet]
            dict set state $name feeder $feeder
        } else {
            [$feeder findITerm A] disconnect
        }
        [$feeder findITerm A] connect $above
        # Beside the net's driver, so that the net gains a pin and no wire
        lassign [[[$above getFirstOutput] getInst] getLocation] x y
        $feeder setLocation $x $y
        $feeder setPlacementStatus PLACED
        repeat $name $feeder $leaf
        dict set state $name level [incr level]
        return "fed from $level level[expr {$level > 1 ? "s" : ""}] up"
    }
    # Early: whole delay stages first, then smaller steps
    set stages [expr {min(int(round(-$late / $stage)), $::leaf_balance::most - [llength $series])}]
    if {$stages > 0} {
        set added {}
        for {set i 0} {$i < $stages} {incr i} {
            set pin [feed_pin $name]
            set net [$pin getNet]
            set delay [new_buffer "${name}_delay[llength $series]" [kind_of [$leaf getMaster] BUFx4]]
            $pin disconnect
            $pin connect [[$delay findITerm Y] getNet]
            [$delay findITerm A] connect $net
            lassign [$leaf getLocation] x y
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            # The state first, so that the next stage goes in above this one
            set series [linsert $series 0 $delay]
            dict set state $name series $series
            lappend added [$delay getName]
        }
        return "delay stage[expr {$stages > 1 ? "s" : ""}] [join $added {, }]"
    }
    if {[llength $series] && [set done [resize [lindex $series 0] -1]] ne ""} { return $done }
    if {$feeder ne "" && [set done [resize $feeder -1 BUFx4]] ne ""} { return $done }
    if {[set done [resize $leaf -1 [floor $leaf]]] ne ""} { return $done }
    return ""
}

proc ::leaf_balance::run {corner tolerance rounds levels report} {
    variable state
    variable by_clock
    variable leaf_clock
    set ::leaf_balance::levels $levels
    set ::leaf_balance::stage $::env(TXF_LEAF_STAGE)
    set ::leaf_balance::most 3
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set latency [latencies $corner]
    set first $latency
    set first_clock $by_clock
    # Each clock's target: the mean latency of its registers before tuning
    set targets {}
    dict for {clock values} $by_clock { dict set targets $clock [mean $values] }

    set state {}
    set trunks 0
    dict for {name values} $latency {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
        # A buffer that also drives clock gates, buffers or partitions is a
        # trunk: changing it would move every register below it.
        set trunk 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            # The tree builder's dummy loads (clkload*) count as nothing.
            if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} { set trunk 1 }
        }
        if {$trunk} { incr trunks; continue }
        dict set state $name [dict create feeder "" level 0 series {} repeaters {} actions {} turns 0 last 0]
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        dict for {name entry} $state {
            if {![dict exists $latency $name] || [dict get $entry turns] >= 1} continue
            set late [expr {[mean [dict get $latency $name]] - [dict get $targets [dict get $leaf_clock $name]]}]
            if {abs($late) <= $tolerance} continue
            set direction [expr {$late > 0 ? 1 : -1}]
            if {[dict get $entry last] != 0 && $direction != [dict get $entry last] && ![string match leaf_copy_* $name]} {
                dict set state $name turns [expr {[dict get $entry turns] + 1}]
                continue
            }
            set done [act $name $late]
            if {$done eq ""} continue
            dict set state $name last $direction
            dict set state $name actions [concat [dict get $state $name actions] [list "$round: [format %+.1f $late] ps, $done"]]
            incr changed
        }
        utl::info FLW 877 "tree: leaf balance round $round, $changed leaves changed"
        if {!$changed} break
        estimate_parasitics -placement
        set latency [latencies $corner]
    }

    if {[catch {open $report w} channel]} { error "leaf_balance: cannot write $report: $channel" }
    puts $channel "Leaves against their clock's target, mean register latency at the $corner corner in ps\
        (placement's estimated wires); tolerance $tolerance ps\n"
    puts $channel [format "%-10s %9s %9s %9s %9s %9s %9s" clock registers target low high skew before]
    dict for {clock values} $by_clock {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set old [dict get $first_clock $clock]
        set before [expr {[tcl::mathfunc::max {*}$old] - [tcl::mathfunc::min {*}$old]}]
        puts $channel [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $values] \
            [dict get $targets $clock] $low $high [expr {$high - $low}] $before]
        utl::info FLW 875 "tree: $clock registers span [format %.1f [expr {$high - $low}]] ps at $corner\
            (before balancing [format %.1f $before]), target [format %.1f [dict get $targets $clock]]"
    }
    set feeders 0
    set stages 0
    set off 0
    puts $channel "\n[format "%-48s %8s %8s %8s %9s  %s" leaf before after off registers actions]"
    dict for {name entry} $state {
        if {![dict exists $latency $name]} continue
        set target [dict get $targets [dict get $leaf_clock $name]]
        set before [mean [dict get $first $name]]
        set after [mean [dict get $latency $name]]
        if {[dict get $entry feeder] ne ""} { incr feeders }
        incr stages [llength [dict get $entry series]]
        set miss [expr {abs($after - $target) > $tolerance}]
        incr off $miss
        if {![llength [dict get $entry actions]] && !$miss} continue
        puts $channel [format "%-48s %8.1f %8.1f %+8.1f %9d  %s" $name $before $after [expr {$after - $target}] \
            [llength [dict get $latency $name]] [join [dict get $entry actions] "; "]]
    }
    puts $channel "\n[dict size $state] leaves, $feeders feeders, $stages delay stages, $off leaves still\
        over the tolerance after [expr {min($round, $rounds)}] rounds"
    puts $channel "$trunks buffers that clock registers also drive other clock cells and were left as they are"
    close $channel
    utl::info FLW 874 "tree: [dict size $state] leaves balanced, $feeders feeders, $stages delay stages, $off still off,\
        $trunks trunks left"
}
