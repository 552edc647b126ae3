# Port registers and banks clocked apart from the mean arrival
#
# The builder ignores set_clock_latency and sign-off times the built tree,
# so the tree itself is changed: gates and leaves climb to earlier nets, and
# late registers get delay stages. Delay chains left without a load are
# removed only after the hold repair, since destroying them earlier crashed
# the later repair_design.

namespace eval ::clock_offsets {
    variable log {}
    variable unloaded {}
}

proc ::clock_offsets::note {text} {
    variable log
    lappend log $text
    utl::info FLW 881 "clock offsets: $text"
}

# {pin {corner ps}} of every register and bank clock pin, and {corner mean}
# over the registers alone, as the SDC counts it; the same mean for each
# clock apart, since each clock's port budgets count from its own
proc ::clock_offsets::measure {{estimate 1}} {
    variable latency
    variable mean
    variable clock_mean
    variable clock_of
    if {$estimate} { estimate_parasitics -placement }
    set latency {}
    set clock_of {}
    set sums {}
    set counts {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set macro [[$inst getMaster] isBlock]
            set name "[$inst getName]/[get_property $pin lib_pin_name]"
            dict set clock_of $name $clock
            dict for {corner time} $corners {
                set time [expr {$time * 1e12}]
                dict set latency $name $corner $time
                if {$macro} continue
                foreach key [list all $clock] {
                    dict set sums $key $corner [expr {[dict exists $sums $key $corner] ? [dict get $sums $key $corner] + $time : $time}]
                    dict incr counts $key,$corner
                }
            }
        }
    }
    set clock_mean {}
    dict for {key corners} $sums {
        dict for {corner sum} $corners { dict set clock_mean $key $corner [expr {$sum / [dict get $counts $key,$corner]}] }
    }
    set mean [dict get $clock_mean all]
}

# Mean arrival of the clock of a group's first pin
proc ::clock_offsets::group_mean {pins corner} {
    variable clock_mean
    variable clock_of
    dict get $clock_mean [dict get $clock_of [lindex $pins 0]] $corner
}

proc ::clock_offsets::group_arrival {pins corner} {
    variable latency
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [dict get $latency $pin $corner]}] }
    expr {$sum / [llength $pins]}
}

# Rising arrival of a clock at an instance pin, ps at the corner
proc ::clock_offsets::pin_arrival {iterm corner} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach {clock corners} $found {
        if {[dict exists $corners $corner]} { return [expr {[dict get $corners $corner] * 1e12}] }
    }
    error "clock_offsets: no clock reaches [$iterm getInst] [[$iterm getMTerm] getName]"
}

proc ::clock_offsets::register_pin {iterm} {
    expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : ""}
}

# Clock pins of the registers below a clock gate, through buffers
proc ::clock_offsets::gate_registers {inst} {
    set pins {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[set pin [register_pin $iterm]] ne ""} {
                lappend pins $pin
            } elseif {[string match BUF* [[$sink getMaster] getName]] && [[$sink findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$sink findITerm Y] getNet]
            }
        }
    }
    return $pins
}

# Whether a register's data pin is driven by an input register through
# buffers or inverters alone
proc ::clock_offsets::copies_early {inst early} {
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL"} { return 0 }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return [dict exists $early "[$source getName]/CLK"] }
        if {![regexp {^(BUF|INV)} $master]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# Whether a clock gate lies above a buffer of the tree
proc ::clock_offsets::behind_gate {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    }
    return 0
}

proc ::clock_offsets::new_buffer {name master location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc ::clock_offsets::buffer_master {reference size} {
    set master [[ord::get_db] findMaster [regsub {^BUFx[0-9]+f?} [$reference getName] $size]]
    if {$master eq "NULL"} { error "clock_offsets: no $size like [$reference getName]" }
    return $master
}

# The buffer that drives a net, if it is a plain buffer with its input on a
# clock net; "" at a gate, an inverter or the port
proc ::clock_offsets::upper_buffer {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL"} { return "" }
    return $inst
}

# One climb of a handle's input pin to the net above; the gain in ps at
# the corner, or "" where there is no net above. The gain is the delay of
# the buffer passed over: the wire to the pin stays much as it was, since
# a trunk's stages stand together (the wire to a gate across the top is
# up to 50 ps at SS).
proc ::clock_offsets::climb_gain {input {corner slow}} {
    set upper [upper_buffer [$input getNet]]
    if {$upper eq ""} { return "" }
    expr {[pin_arrival [$upper findITerm Y] $corner] - [pin_arrival [$upper findITerm A] $corner]}
}

# Whether a group can be clocked earlier by the gain (ps at FF). On the
# paths that its registers launch it may take under the hold repair's
# margin (TXF_OFFSET_HOLD) at most a tenth as many endpoints as it has
# registers, counting those already under it that would fall past what one
# delay cell mends (30 ps below zero): a few cells moved to the next stage
# buy one off every input. Scan links and registers that move early
# themselves are left out, since the chains are stitched again after this
# stage. Without the setting every move is taken. The SDC read at this stage
# counts the output budgets from the clock's source, not yet from the mean
# arrival, so a path to a port is corrected by the early arrival of the
# register that the SDC will take as reference. Setup is not judged here:
# the repair that follows mends most of what this stage's estimate shows
# (the queue gate's enable read -262 ps before it in trial ports-3).
proc ::clock_offsets::room {pins fast_gain moving} {
    variable reason
    set reason ""
    if {![info exists ::env(TXF_OFFSET_HOLD)]} { return 1 }
    set cells [lmap pin $pins { get_cells [file dirname $pin] }]
    set clocks [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
    set clock [dict get $::clock_offsets::clock_of [lindex $pins 0]]
    set reference [lindex [at_mean_arrival $clock] end]
    set vertex [lindex [$reference vertices] 0]
    set fast_reference [expr {[dict get [::clock_arrival::edges $vertex rise min] [list $clock fast rise]] * 1e12}]
    set margin $::env(TXF_OFFSET_HOLD)
    set pushed {}
    foreach path [find_timing_paths -from $clocks -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [expr {$margin + $fast_gain + $fast_reference}]] {
        set end [get_property $path endpoint]
        set hold [get_property $path slack]
        if {[$end is_top_level_port]} {
            set hold [expr {$hold - $fast_reference}]
        } elseif {[get_property $end lib_pin_name] eq "SI" || [dict exists $moving "[get_full_name [$end instance]]/CLK"]} {
            continue
        }
        set after [expr {$hold - $fast_gain}]
        if {($hold >= $margin && $after < $margin) || ($hold < $margin && $after < -30)} {
            lappend pushed [list $hold [get_full_name $end]]
        }
    }
    if {[llength $pushed]} {
        lassign [lindex [lsort -real -index 0 $pushed] 0] hold end
        set reason "[llength $pushed] endpoints pushed at FF, worst [format %.1f $hold] ps at $end"
    }
    expr {[llength $pushed] <= [llength $pins] / 10}
}

proc ::clock_offsets::climb {input} {
    variable left
    set upper [upper_buffer [$input getNet]]
    set above [[$upper findITerm A] getNet]
    lappend left [[$input getNet] getName]
    $input disconnect
    $input connect $above
    return [$above getName]
}

# Buffers of the tree left without a load, up the chain: each is cut from
# its input net at once and destroyed, with its output net, by
# remove_unloaded once the stage's repair is done. Destroyed here, a driver
# that the tree's own repair had seen crashed the later repair_design.
proc ::clock_offsets::cut_unloaded {net} {
    variable unloaded
    set cut 0
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads || [llength [$net getBTerms]]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        set above [$input getNet]
        $input disconnect
        lappend unloaded [$inst getName]
        incr cut
        set net $above
    }
    return $cut
}

proc ::clock_offsets::remove_unloaded {} {
    variable unloaded
    set block [ord::get_db_block]
    set removed 0
    foreach name $unloaded {
        # The design repair may have removed it already.
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        odb::dbInst_destroy $inst
        incr removed
    }
    utl::info FLW 883 "clock offsets: $removed of [llength $unloaded] tree buffers without a load removed here"
    set unloaded {}
}

# Input registers: every register whose data pin a port reaches through
# logic alone, the ports of TXF_OFFSET_SKIP left out; {CLK-pin 1}
proc ::clock_offsets::input_registers {} {
    set inputs {}
    foreach port [get_ports -quiet [all_inputs -no_clocks]] {
        set name [get_full_name $port]
        set skip 0
        foreach pattern $::env(TXF_OFFSET_SKIP) {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {!$skip} { lappend inputs $port }
    }
    set early {}
    foreach end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
        set inst [sta::sta_to_db_inst [[$end pin] instance]]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        dict set early "[$inst getName]/CLK" 1
    }
    return $early
}

# Row-sum registers: the registers behind TXF_LATE_PORTS through logic alone
proc ::clock_offsets::row_sum_registers {} {
    set block [ord::get_db_block]
    set late {}
    set nets {}
    if {![info exists ::env(TXF_LATE_PORTS)] || $::env(TXF_LATE_PORTS) eq ""} { return {} }
    foreach port [get_ports $::env(TXF_LATE_PORTS)] {
        lappend nets [[$block findBTerm [get_full_name $port]] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            dict set late "[$inst getName]/CLK" 1
            continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    return $late
}

proc ::clock_offsets::run {report} {
    variable latency
    variable mean
    variable clock_mean
    variable log
    variable left
    variable reason
    set log {}
    set left {}
    set block [ord::get_db_block]
    set advance $::env(TXF_PORT_ADVANCE)
    set window $::env(TXF_PORT_WINDOW)
    set delay [expr {[info exists ::env(TXF_ROW_SUM_DELAY)] ? $::env(TXF_ROW_SUM_DELAY) : 0}]
    set banks [expr {[info exists ::env(TXF_BANK_ADVANCE)] && $::env(TXF_BANK_ADVANCE) ne ""}]
    set bank_advance [expr {$banks ? $::env(TXF_BANK_ADVANCE) : 0}]
    set rounds 8
    measure
    set first_mean $clock_mean
    set first_latency $latency

    set early [input_registers]
    set late [row_sum_registers]
    note "[dict size $early] input registers, [dict size $late] row-sum registers"

    # Handles: {name kind input-iterm pins}
    set handles {}

    # Clock gates whose registers all take a port input, or all but the
    # share TXF_OFFSET_OTHERS of them
    set share [expr {[info exists ::env(TXF_OFFSET_OTHERS)] ? $::env(TXF_OFFSET_OTHERS) : 0}]
    set gated {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pins [gate_registers $inst]
        if {![llength $pins]} continue
        set others 0
        foreach pin $pins {
            if {![dict exists $early $pin]} { incr others }
        }
        if {$others > $share * [llength $pins]} continue
        if {$others} { note "[$inst getName] moves [llength $pins] registers, $others of them no port reaches" }
        lappend handles [list [$inst getName] early [$inst findITerm CLK] $pins]
        foreach pin $pins { dict set gated $pin 1 }
    }

    # Clock gates whose registers all copy an input register through
    # buffers or inverters alone (the command's second stage) follow the
    # input registers, or every copy would need a hold cell.
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pins [gate_registers $inst]
        if {![llength $pins] || [dict exists $gated [lindex $pins 0]]} continue
        set others 0
        foreach pin $pins {
            if {![copies_early [$block findInst [file dirname $pin]] $early]} { incr others }
        }
        if {$others} continue
        lappend handles [list [$inst getName] follow [$inst findITerm CLK] $pins]
        note "[$inst getName] follows the input registers ([llength $pins] copies)"
    }

    # Ungated input registers, by leaf, onto a buffer of their own
    set leaves {}
    dict for {pin _} $early {
        if {[dict exists $gated $pin]} continue
        set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
        set net [$iterm getNet]
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]] || [behind_gate $driver]} continue
        dict lappend leaves [$driver getName] $iterm
    }
    set count 0
    dict for {leaf iterms} $leaves {
        set leaf [$block findInst $leaf]
        set input [[$leaf findITerm A] getNet]
        set buffer [new_buffer port_leaf_$count [$leaf getMaster] [::leaf_centre $iterms]]
        [$buffer findITerm A] connect $input
        set pins {}
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect [[$buffer findITerm Y] getNet]
            lappend pins [register_pin $iterm]
        }
        lappend handles [list [$buffer getName] early [$buffer findITerm A] $pins]
        note "[llength $iterms] input registers of [$leaf getName] moved to [$buffer getName]"
        incr count
    }

    # Row-sum registers, by leaf, behind a delay stage of their own
    set leaves {}
    dict for {pin _} $late {
        set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
        dict lappend leaves [[[[$iterm getNet] getFirstOutput] getInst] getName] $iterm
    }
    dict for {leaf iterms} $leaves {
        set leaf [$block findInst $leaf]
        set pins {}
        foreach iterm $iterms { lappend pins [register_pin $iterm] }
        lappend handles [list [$leaf getName] late [lindex $iterms 0] $pins]
    }

    # Banks, each behind a buffer beside its clock pin
    set count 0
    foreach inst [$block getInsts] {
        if {!$banks} break
        if {![[$inst getMaster] isBlock]} continue
        set clock ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} { set clock $iterm }
        }
        if {$clock eq ""} continue
        set net [$clock getNet]
        set reference [[[$net getFirstOutput] getInst] getMaster]
        set box [$clock getBBox]
        set buffer [new_buffer bank_clock_$count [buffer_master $reference BUFx8] [list [$box xMin] [$box yMin]]]
        [$buffer findITerm A] connect $net
        $clock disconnect
        $clock connect [[$buffer findITerm Y] getNet]
        lappend handles [list [$buffer getName] bank [$buffer findITerm A] [list "[$inst getName]/[[$clock getMTerm] getName]"]]
        incr count
    }

    # Registers that move early, which the room for each move leaves out
    set moving {}
    foreach handle $handles {
        lassign $handle name kind input pins
        if {$kind in {early follow}} {
            foreach pin $pins { dict set moving [get_full_name [get_pins $pin]] 1 }
        }
    }

    # Rounds: each handle takes at most one step, then all are measured again
    measure
    set stages {}
    set trimmed {}
    set climbed {}
    set held {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        foreach handle $handles {
            lassign $handle name kind input pins
            set at [expr {[group_arrival $pins slow] - [group_mean $pins slow]}]
            switch $kind {
                early - follow - bank {
                    set target [expr {$kind eq "bank" ? -$bank_advance : -$advance}]
                    set floor [expr {$kind eq "bank" ? -1e9 : -$window}]
                    # Past the window after a climb: one small delay stage
                    # in front of the input brings the group back.
                    if {$at < $floor && ![dict exists $trimmed $name]} {
                        set net [$input getNet]
                        set trim [new_buffer ${name}_trim [buffer_master [[[$net getFirstOutput] getInst] getMaster] BUFx2] \
                            [[$input getInst] getLocation]]
                        [$trim findITerm A] connect $net
                        $input disconnect
                        $input connect [[$trim findITerm Y] getNet]
                        dict set trimmed $name 1
                        note "round $round: $name at [format %+.1f $at] ps, behind a delay stage"
                        incr changed
                        continue
                    }
                    if {$at - $target <= 0 || [dict exists $trimmed $name]} continue
                    set gain [climb_gain $input]
                    if {$gain eq "" || abs($at - $gain - $target) >= abs($at - $target)} continue
                    if {[dict exists $held $name]} continue
                    if {![room $pins [climb_gain $input fast] $moving]} {
                        dict set held $name 1
                        note "round $round: $name stays at [format %+.1f $at] ps, $reason"
                        continue
                    }
                    set net [climb $input]
                    note "round $round: $name at [format %+.1f $at] ps, fed from $net ([format %.1f $gain] ps earlier[expr {$reason eq "" ? "" : "; $reason"}])"
                    incr changed
                }
                late {
                    set stage [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
                    # Past the window on an ungated leaf (rsum_valid's, with
                    # the other ungated registers late of the mean): the
                    # whole leaf climbs once, and the row-sum registers come
                    # back by delay stages of their own.
                    set leaf [$block findInst $name]
                    if {$at > $window && !$stage && ![dict exists $climbed $name] && ![behind_gate $leaf]} {
                        set gain [climb_gain [$leaf findITerm A]]
                        if {$gain ne ""} {
                            set net [climb [$leaf findITerm A]]
                            dict set climbed $name 1
                            note "round $round: $name at [format %+.1f $at] ps, fed from $net ([format %.1f $gain] ps earlier)"
                            incr changed
                            continue
                        }
                    }
                    if {$at >= $delay - $::env(TXF_LEAF_STAGE) / 2.0 || $at + $::env(TXF_LEAF_STAGE) > $window || $stage >= 3} continue
                    set leaf [$block findInst $name]
                    set iterms {}
                    foreach pin $pins { lappend iterms [[$block findInst [file dirname $pin]] findITerm CLK] }
                    # A new stage goes in ahead of the stages made before it
                    set net [[lindex $iterms 0] getNet]
                    set buffer [new_buffer "${name}_late$stage" \
                        [buffer_master [$leaf getMaster] BUFx4] [::leaf_centre $iterms]]
                    set driver [[$net getFirstOutput] getInst]
                    if {$driver eq $leaf} {
                        [$buffer findITerm A] connect $net
                        foreach iterm $iterms {
                            $iterm disconnect
                            $iterm connect [[$buffer findITerm Y] getNet]
                        }
                    } else {
                        set above [[$driver findITerm A] getNet]
                        [$driver findITerm A] disconnect
                        [$driver findITerm A] connect [[$buffer findITerm Y] getNet]
                        [$buffer findITerm A] connect $above
                    }
                    dict set stages $name [incr stage]
                    note "round $round: row-sum registers of $name at [format %+.1f $at] ps, delay stage $stage"
                    incr changed
                }
            }
        }
        if {!$changed} break
        measure
    }

    # Delay chains of the tree left without a load
    set removed 0
    foreach name $left {
        set net [$block findNet $name]
        if {$net ne "NULL"} { set removed [expr {$removed + [cut_unloaded $net]}] }
    }
    note "$removed tree buffers without a load cut off"
    measure

    # Report
    if {[catch {open $report w} channel]} { error "clock_offsets: cannot write $report: $channel" }
    puts $channel "Clock arrival of port registers and banks against the mean arrival of the registers,\
        in ps on the placement's estimated wires\n"
    puts $channel [format "%-12s %-12s %9s %9s" clock corner "mean was" "mean now"]
    dict for {clock corners} $clock_mean {
        if {$clock eq "all"} continue
        dict for {corner value} $corners {
            puts $channel [format "%-12s %-12s %9.1f %9.1f" $clock $corner [dict get $first_mean $clock $corner] $value]
        }
    }
    puts $channel "\n[format "%-34s %-6s %5s %8s %8s %8s %8s %8s %8s" group kind pins "slow was" "now" low high "fast was" now]"
    set worst 0.0
    foreach handle $handles {
        lassign $handle name kind input pins
        set line [format "%-34s %-6s %5d" $name $kind [llength $pins]]
        foreach corner {slow fast} {
            set was 0.0
            set low 1e9
            set high -1e9
            set clock_now [group_mean $pins $corner]
            set clock_was [dict get $first_mean [dict get $::clock_offsets::clock_of [lindex $pins 0]] $corner]
            foreach pin $pins {
                set was [expr {$was + [dict get $first_latency $pin $corner]}]
                set off [expr {[dict get $latency $pin $corner] - $clock_now}]
                set low [expr {min($low, $off)}]
                set high [expr {max($high, $off)}]
                if {$kind in {early late}} { set worst [expr {max($worst, abs($off))}] }
            }
            set was [expr {$was / [llength $pins] - $clock_was}]
            set now [expr {[group_arrival $pins $corner] - $clock_now}]
            if {$corner eq "slow"} {
                append line [format " %+8.1f %+8.1f %+8.1f %+8.1f" $was $now $low $high]
            } else {
                append line [format " %+8.1f %+8.1f" $was $now]
            }
        }
        puts $channel $line
    }
    puts $channel "\nFarthest port register from the mean: [format %.1f $worst] ps (window $window ps)\n"
    foreach line $log { puts $channel $line }
    close $channel
    utl::info FLW 882 "clock offsets: [llength $handles] groups, farthest port register [format %.1f $worst] ps from the mean"
}
