# Clock trunks: each gate, partition branch and ungated group tapped from one delay chain
#
# The builder gets only the nets below the gates and the two ungated
# groups' buffers (-clk_nets), since with the port's own net it would buffer
# that again and part every gated domain near the root.

namespace eval ::clock_trunk {
    variable plan {}
}

proc ::clock_trunk::location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::clock_trunk::iterm_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::clock_trunk::centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# The net takes a name of its own: a SPEF whose name map holds an instance
# and a net of one name reads the net's nodes as that instance's pins and
# drops them (STA-1652 on trunk-4's routed top).
proc ::clock_trunk::new_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { utl::error FLW 880 "trunk: cannot create $name of $master" }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc ::clock_trunk::move_pin {iterm net} {
    if {[$iterm getNet] eq $net} return
    $iterm disconnect
    $iterm connect $net
}

# Before the tree

proc ::clock_trunk::prepare {clocks} {
    variable plan
    set block [ord::get_db_block]
    set clock_nets {}
    foreach clock $clocks {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 881 "trunk: no port $clock" }
        set net [$bterm getNet]
        set gates {}
        set partitions {}
        set registers {}
        set spares {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend partitions [list [$inst getName] [[$iterm getMTerm] getName]]
            } elseif {[string match ICG* [$master getName]]} {
                lappend gates [$inst getName]
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                utl::error FLW 882 "trunk: $clock already has a buffer, [$inst getName]"
            } elseif {[string match $::env(TXF_TRUNK_SPARES) [$inst getName]]} {
                lappend spares $iterm
            } else {
                lappend registers $iterm
            }
        }
        if {![llength $gates]} { utl::error FLW 883 "trunk: $clock reaches no clock gate" }
        set centre [centroid [lmap name $gates { location [$block findInst $name] }]]

        # Ungated registers behind buffers of their own, at the centre
        set groups {}
        foreach {kind members} [list registers $registers spares $spares] {
            if {![llength $members]} continue
            set root [new_buffer ${clock}_$kind $::env(TXF_TRUNK_DRIVER) {*}$centre]
            [$root findITerm A] connect $net
            foreach iterm $members { move_pin $iterm [[$root findITerm Y] getNet] }
            lappend groups [$root getName]
            lappend clock_nets ${clock}_${kind}_net
            utl::info FLW 884 "trunk: [llength $members] ungated $kind of $clock behind ${clock}_$kind"
        }
        foreach gate $gates { lappend clock_nets [[[[$block findInst $gate] findITerm GCLK] getNet] getName] }
        dict set plan $clock [dict create centre $centre gates [lsort $gates] groups $groups \
            partitions [lsort -index 0 $partitions]]
        utl::info FLW 885 "trunk: $clock has [llength $gates] clock gates and [llength $partitions] partition pins"
    }
    # The builder makes trees below these nets only
    set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [lsort $clock_nets]]
    utl::info FLW 886 "trunk: tree builder limited to [llength $clock_nets] nets"
}

# After the tree

# Points every reach along the path from one point to another, the first leg
# in the given direction (y or x); the end point is not included.
proc ::clock_trunk::path_points {from to first reach} {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$first eq "y"} {
        set corner [list $x0 $y1]
    } else {
        set corner [list $x1 $y0]
    }
    lassign $corner xc yc
    set first_leg [expr {abs($xc - $x0) + abs($yc - $y0)}]
    set length [expr {$first_leg + abs($x1 - $xc) + abs($y1 - $yc)}]
    set count [expr {int(ceil(double($length) / $reach)) - 1}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / ($count + 1)}]
        if {$along <= $first_leg} {
            set f [expr {$first_leg ? double($along) / $first_leg : 0}]
            lappend points [list [expr {round($x0 + $f * ($xc - $x0))}] [expr {round($y0 + $f * ($yc - $y0))}]]
        } else {
            set rest [expr {$length - $first_leg}]
            set f [expr {double($along - $first_leg) / $rest}]
            lappend points [list [expr {round($xc + $f * ($x1 - $xc))}] [expr {round($yc + $f * ($y1 - $yc))}]]
        }
    }
    return $points
}

# Latency of a pin's rising clock at a corner, in ps
proc ::clock_trunk::arrival {pin corner} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    dict for {clock corners} $times { return [expr {[dict get $corners $corner] * 1e12}] }
    utl::error FLW 887 "trunk: no clock arrives at $pin"
}

# Insertion of a partition's clock pin at a corner, from its view: the mean of
# the rise and fall max_clock_tree_path
proc ::clock_trunk::insertion {master pin corner} {
    set variable [dict get {slow ADDITIONAL_SLOW_LIBS fast ADDITIONAL_FAST_LIBS typical ADDITIONAL_TYPICAL_LIBS} $corner]
    foreach file $::env($variable) {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[string first "cell (\"$master\")" $text] < 0} continue
        set start [string first "max_clock_tree_path" $text [string first "pin(\"$pin\")" $text]]
        set values {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)}
        if {$start >= 0 && [regexp -start $start $values $text -> rise fall]} { return [expr {($rise + $fall) / 2.0}] }
    }
    utl::error FLW 888 "trunk: no max_clock_tree_path for $master/$pin in $variable"
}

# Register latencies at a corner, summed by the trunk sink above them
proc ::clock_trunk::below {owners corner} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set name [[$driver getInst] getName]
                if {[dict exists $owners $name]} {
                    dict lappend found [dict get $owners $name] [expr {[dict get $corners $corner] * 1e12}]
                    break
                }
                set input [[$driver getInst] findITerm A]
                if {$input eq "NULL"} break
                set net [$input getNet]
            }
        }
    }
    return $found
}

proc ::clock_trunk::mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ::clock_trunk::add_stage {clock} {
    variable stages
    variable centres
    set block [ord::get_db_block]
    set last [lindex [dict get $stages $clock] end]
    set stage [new_buffer ${clock}_trunk_[llength [dict get $stages $clock]] $::env(TXF_TRUNK_STAGE) \
        {*}[dict get $centres $clock]]
    [$stage findITerm A] connect [[$last findITerm Y] getNet]
    dict lappend stages $clock $stage
}

proc ::clock_trunk::build {report} {
    variable plan
    variable stages
    variable centres
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set reach [expr {$::env(TXF_TRUNK_REACH) * $unit}]
    set core [$block getCoreArea]
    set stages {}
    set centres {}
    # sinks: {clock name} -> {pin <tap pin> loads <pins to time> insertion <ps> kind <kind>}
    set sinks {}
    set owners {}
    set first {}
    set old {}
    dict for {clock entry} $plan {
        set centre [dict get $entry centre]
        dict set centres $clock $centre
        set port [$block findBTerm $clock]
        set port_net [$port getNet]

        # Repeaters that the tree step put on the port's net
        set queue [list $port_net]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]] && [$inst getName] ni [dict get $entry groups]} {
                    lappend old $inst
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }

        # Root at the port, repeaters on the way to the centre
        set box [[lindex [$port getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $unit)}]
        set points [concat [list [list $x $y]] [path_points [list $x $y] $centre y $reach] [list $centre]]
        set chain {}
        foreach point $points {
            set stage [new_buffer ${clock}_trunk_[llength $chain] \
                [expr {[llength $chain] < [llength $points] - 1 ? $::env(TXF_TRUNK_DRIVER) : $::env(TXF_TRUNK_STAGE)}] {*}$point]
            if {[llength $chain]} {
                [$stage findITerm A] connect [[[lindex $chain end] findITerm Y] getNet]
            } else {
                [$stage findITerm A] connect $port_net
            }
            lappend chain $stage
        }
        dict set stages $clock $chain
        dict set first $clock [expr {[llength $chain] - 1}]
        set tap [[[lindex $chain end] findITerm Y] getNet]

        foreach gate [dict get $entry gates] {
            set pin [[$block findInst $gate] findITerm CLK]
            move_pin $pin $tap
            dict set sinks [list $clock $gate] [dict create kind gate pin $pin]
            dict set owners $gate [list $clock $gate]
        }
        foreach group [dict get $entry groups] {
            set pin [[$block findInst $group] findITerm A]
            move_pin $pin $tap
            dict set sinks [list $clock $group] [dict create kind group pin $pin]
            dict set owners $group [list $clock $group]
        }

        # Partition pins: one branch for each group of pins of one master
        # within reach of each other, with repeaters from the centre
        set branches {}
        foreach pair [dict get $entry partitions] {
            lassign $pair name pin_name
            set iterm [[$block findInst $name] findITerm $pin_name]
            set master [[[$block findInst $name] getMaster] getName]
            set at [iterm_location $iterm]
            set joined 0
            for {set i 0} {$i < [llength $branches]} {incr i} {
                lassign [lindex $branches $i] other_master other_at members
                if {$other_master eq $master && \
                    abs([lindex $at 0] - [lindex $other_at 0]) + abs([lindex $at 1] - [lindex $other_at 1]) <= $reach} {
                    lset branches $i 2 [concat $members [list $pair]]
                    set joined 1
                    break
                }
            }
            if {!$joined} { lappend branches [list $master $at [list $pair]] }
        }
        set index 0
        foreach branch $branches {
            lassign $branch master at members
            set pins [lmap pair $members { [$block findInst [lindex $pair 0]] findITerm [lindex $pair 1] }]
            set end [centroid [lmap iterm $pins { iterm_location $iterm }]]
            set name ${clock}_branch_$index
            set chain {}
            foreach point [concat [path_points $centre $end x $reach] [list $end]] {
                set repeater [new_buffer ${name}_[llength $chain] $::env(TXF_TRUNK_DRIVER) {*}$point]
                if {[llength $chain]} {
                    [$repeater findITerm A] connect [[[lindex $chain end] findITerm Y] getNet]
                } else {
                    [$repeater findITerm A] connect $tap
                }
                lappend chain $repeater
            }
            foreach iterm $pins { move_pin $iterm [[[lindex $chain end] findITerm Y] getNet] }
            dict set sinks [list $clock $name] [dict create kind partitions pin [[lindex $chain 0] findITerm A] \
                loads [lmap pair $members { join $pair / }] \
                insertion [dict create slow [insertion $master [[[lindex $pins 0] getMTerm] getName] slow] \
                    fast [insertion $master [[[lindex $pins 0] getMTerm] getName] fast]] \
                members [lmap pair $members { lindex $pair 0 }] repeaters [llength $chain]]
            incr index
        }
    }

    # The tree step's repeaters on the port nets now drive nothing
    set nets [lmap inst $old { [$inst findITerm Y] getNet }]
    foreach inst $old { odb::dbInst_destroy $inst }
    foreach net $nets {
        if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
    if {[llength $old]} { utl::info FLW 889 "trunk: [llength $old] repeaters of the tree step removed from the port nets" }

    # Taps, until no sink moves. The target at the slow corner is set by the
    # sink that needs the earliest tap. A sink's cost at a stage is its
    # registers' distance from the slow target plus their distance from the
    # fast one, scaled to the slow corner, so that neither corner is
    # balanced at the other's expense. A sink moves only for a clear gain,
    # since each move changes the load and delay of two stages.
    set round 0
    foreach pass {placed legalized} {
        for {set pass_round 1} {$pass_round <= $::env(TXF_TRUNK_ROUNDS)} {incr pass_round} {
            incr round
            estimate_parasitics -placement
            set measured {}
            foreach corner {slow fast} {
                set latencies [below $owners $corner]
                dict for {key sink} $sinks {
                    set pin [dict get $sink pin]
                    set at [arrival "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $corner]
                    set driver [[$pin getNet] getFirstOutput]
                    set wire [expr {$at - [arrival "[[$driver getInst] getName]/Y" $corner]}]
                    if {[dict get $sink kind] eq "partitions"} {
                        set pin_times [lmap load [dict get $sink loads] { arrival $load $corner }]
                        set delay [expr {[mean $pin_times] - $at + [dict get $sink insertion $corner]}]
                    } else {
                        if {![dict exists $latencies $key]} { utl::error FLW 890 "trunk: no register below [lindex $key 1]" }
                        set delay [expr {[mean [dict get $latencies $key]] - $at}]
                    }
                    dict set measured $key $corner [expr {$wire + $delay}]
                }
            }
            set moved 0
            dict for {clock chain} $stages {
                set m [dict get $first $clock]
                foreach corner {slow fast} {
                    set times($corner) [lmap stage $chain { arrival "[$stage getName]/Y" $corner }]
                }
                set target(slow) -1e9
                dict for {key below} $measured {
                    if {[lindex $key 0] ne $clock} continue
                    set reach_at [expr {[lindex $times(slow) $m] + [dict get $below slow]}]
                    if {$reach_at > $target(slow)} {
                        set target(slow) $reach_at
                        set binding $key
                    }
                }
                # At the fast corner the top's own sinks are brought to one
                # arrival, at the ratio of the fast to the slow corner that they
                # show at their best slow stages. The partitions' views scale
                # otherwise, and release 1.2 was signed off with its registers
                # about 30 ps before the slices' at the fast corner.
                set ratios {}
                dict for {key below} $measured {
                    if {[lindex $key 0] ne $clock || [dict get $sinks $key kind] eq "partitions"} continue
                    set best $m
                    for {set k $m} {$k < [llength $chain]} {incr k} {
                        if {abs([lindex $times(slow) $k] + [dict get $below slow] - $target(slow)) < \
                            abs([lindex $times(slow) $best] + [dict get $below slow] - $target(slow))} { set best $k }
                    }
                    lappend ratios [expr {([lindex $times(fast) $best] + [dict get $below fast]) / \
                        ([lindex $times(slow) $best] + [dict get $below slow])}]
                }
                set ratios [lsort -real $ratios]
                set target(fast) [expr {$target(slow) * [lindex $ratios [expr {[llength $ratios] / 2}]]}]
                set scale [expr {$target(slow) / $target(fast)}]
                dict set plan $clock target [list $target(slow) $target(fast)]

                # Stages to the latest tap
                foreach corner {slow fast} {
                    set count [expr {[llength $times($corner)] - 1 - $m}]
                    set step($corner) [expr {$count > 0 ? ([lindex $times($corner) end] - [lindex $times($corner) $m]) / $count : 15.0}]
                }
                set latest [lindex $times(slow) $m]
                dict for {key below} $measured {
                    if {[lindex $key 0] ne $clock} continue
                    set latest [expr {max($latest, $target(slow) - [dict get $below slow])}]
                }
                set missing [expr {int(ceil(($latest - [lindex $times(slow) end]) / $step(slow) - 0.5))}]
                for {set i 0} {$i < $missing} {incr i} {
                    add_stage $clock
                    foreach corner {slow fast} { lappend times($corner) [expr {[lindex $times($corner) end] + $step($corner)}] }
                    incr moved
                }
                set chain [dict get $stages $clock]

                set used $m
                dict for {key below} $measured {
                    if {[lindex $key 0] ne $clock} continue
                    set pin [dict get $sinks $key pin]
                    set current [lsearch -exact [lmap stage $chain { $stage getName }] [[[[$pin getNet] getFirstOutput] getInst] getName]]
                    set costs {}
                    for {set k 0} {$k < [llength $chain]} {incr k} {
                        lappend costs [expr {abs([lindex $times(slow) $k] + [dict get $below slow] - $target(slow)) \
                            + $scale * abs([lindex $times(fast) $k] + [dict get $below fast] - $target(fast))}]
                    }
                    set best $m
                    for {set k $m} {$k < [llength $chain]} {incr k} {
                        if {[lindex $costs $k] < [lindex $costs $best]} { set best $k }
                    }
                    if {$current >= $m && [lindex $costs $current] - [lindex $costs $best] < 0.3 * $step(slow)} {
                        set best $current
                    }
                    set used [expr {max($used, $best)}]
                    if {$best != $current} {
                        move_pin $pin [[[lindex $chain $best] findITerm Y] getNet]
                        incr moved
                        utl::info FLW 894 "trunk: [lindex $key 1] from stage $current to $best,\
                            [format "%+.1f / %+.1f" [expr {[lindex $times(slow) $best] + [dict get $below slow] - $target(slow)}] \
                            [expr {[lindex $times(fast) $best] + [dict get $below fast] - $target(fast)}]] ps off at slow / fast"
                    }
                    dict set sinks $key stage $best
                }
                # Stages past the latest tap go
                while {[llength $chain] - 1 > $used} {
                    set stage [lindex $chain end]
                    set net [[$stage findITerm Y] getNet]
                    odb::dbInst_destroy $stage
                    odb::dbNet_destroy $net
                    set chain [lrange $chain 0 end-1]
                    incr moved
                }
                dict set stages $clock $chain
            }
            utl::info FLW 891 "trunk: round $round, $moved taps and stages changed"
            if {!$moved} break
        }
        # The stages were placed one on another: the taps are chosen again once
        # they are legalized.
        detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    }
    estimate_parasitics -placement
    write_report $sinks $owners $report
}

proc ::clock_trunk::write_report {sinks owners report} {
    variable plan
    variable stages
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    if {[catch {open $report w} channel]} { utl::error FLW 892 "trunk: cannot write $report: $channel" }
    puts $channel "Clock trunks: latencies in ps on the placement's estimated wires, rising edge\n"
    set latency {}
    foreach corner {slow fast} { dict set latency $corner [below $owners $corner] }
    dict for {clock chain} $stages {
        lassign [dict get $plan $clock target] target_slow target_fast
        puts $channel "$clock: target register arrival [format %.1f $target_slow] ps at slow,\
            [format %.1f $target_fast] ps at fast\n"
        puts $channel [format "%-22s %-22s %16s %8s %8s" stage master location slow fast]
        foreach stage $chain {
            lassign [location $stage] x y
            set at [format "(%.1f, %.1f)" [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
            puts $channel [format "%-22s %-22s %16s %8.1f %8.1f" [$stage getName] [[$stage getMaster] getName] $at \
                [arrival [$stage getName]/Y slow] [arrival [$stage getName]/Y fast]]
        }
        puts $channel "\n[format "%-46s %-10s %5s %8s %8s %9s %8s %8s %9s" sink kind stage "pin ss" "pin ff" registers "mean ss" "mean ff" "count"]"
        dict for {key sink} $sinks {
            if {[lindex $key 0] ne $clock} continue
            set pin [dict get $sink pin]
            set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            set stage [dict get $sink stage]
            if {[dict get $sink kind] eq "partitions"} {
                foreach load [dict get $sink loads] {
                    set slow [arrival $load slow]
                    set fast [arrival $load fast]
                    lassign [split $load /] inst pin_name
                    set master [[[$block findInst $inst] getMaster] getName]
                    puts $channel [format "%-46s %-10s %5d %8.1f %8.1f %9s %8.1f %8.1f %9s" $load partition $stage $slow $fast \
                        "+ view" [expr {$slow + [insertion $master $pin_name slow]}] [expr {$fast + [insertion $master $pin_name fast]}] \
                        "[dict get $sink repeaters] rep"]
                }
                continue
            }
            set slow [dict get $latency slow $key]
            set fast [dict get $latency fast $key]
            puts $channel [format "%-46s %-10s %5d %8.1f %8.1f %9s %8.1f %8.1f %9d" $name [dict get $sink kind] $stage \
                [arrival $name slow] [arrival $name fast] \
                [format "%.0f-%.0f" [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]] [mean $slow] [mean $fast] [llength $slow]]
        }
        puts $channel ""
        utl::info FLW 893 "trunk: $clock on [llength $chain] trunk buffers, target [format %.1f $target_slow] ps at slow,\
            [format %.1f $target_fast] ps at fast"
    }
    close $channel
}

# Where each sink stands on the wires of a later stage, without the plan:
# every clock gate and ungated group, and each partition's clock pin, with
# the mean latency of the registers below it at both corners
proc ::clock_trunk::survey {clocks report} {
    set block [ord::get_db_block]
    set owners {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]]} { dict set owners $name $name }
        foreach clock $clocks {
            if {$name in [list ${clock}_registers ${clock}_spares]} { dict set owners $name $name }
        }
    }
    if {[catch {open $report w} channel]} { utl::error FLW 973 "trunk: cannot write $report: $channel" }
    puts $channel "Clock trunk sinks: latencies in ps on this stage's wires, rising edge\n"
    puts $channel [format "%-52s %8s %8s %9s %8s %8s %6s" sink "pin ss" "pin ff" "range ss" "mean ss" "mean ff" count]
    set slow [below $owners slow]
    set fast [below $owners fast]
    foreach name [lsort [dict keys $slow]] {
        set inst [$block findInst $name]
        set pin "$name/[expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]"
        set values [dict get $slow $name]
        puts $channel [format "%-52s %8.1f %8.1f %9s %8.1f %8.1f %6d" $pin [arrival $pin slow] [arrival $pin fast] \
            [format "%.0f-%.0f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] \
            [mean $values] [mean [dict get $fast $name]] [llength $values]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            puts $channel [format "%-52s %8.1f %8.1f" $pin [arrival $pin slow] [arrival $pin fast]]
        }
    }
    close $channel
}

# Sinks moved a whole number of stages earlier on their trunk, after the
# leaf balance, which would otherwise pull their leaves back to the mean:
# {sink stages ...}, a sink being a clock gate or an ungated group
proc ::clock_trunk::advance {moves} {
    set block [ord::get_db_block]
    foreach {name count} $moves {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { utl::error FLW 974 "trunk: no sink $name to clock early" }
        set tap [tap_of $inst]
        if {![llength $tap]} { utl::error FLW 975 "trunk: $name is on no trunk stage" }
        lassign $tap clock index pin
        set earlier [$block findInst ${clock}_trunk_[expr {$index - $count}]]
        if {$index - $count < 0 || $earlier eq "NULL"} {
            utl::error FLW 975 "trunk: $name can't move $count stages before stage $index"
        }
        set sink_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        sta::find_timing -full_update
        set before [arrival $sink_pin slow]
        move_pin $pin [[$earlier findITerm Y] getNet]
        estimate_parasitics -placement
        sta::find_timing -full_update
        utl::info FLW 976 "trunk: $name from stage $index to [expr {$index - $count}], its pin from\
            [format %.1f $before] to [format %.1f [arrival $sink_pin slow]] ps at slow"
    }
}

# The trunk stage that a sink hangs on, as {clock index pin}, the pin being
# the one on the stage's net: the sink's own, or that of the first buffer
# above it
proc ::clock_trunk::tap_of {inst} {
    set pin [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    while {1} {
        set net [$pin getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} { return {} }
        set stage [$driver getInst]
        if {[regexp {^(.+)_trunk_([0-9]+)$} [$stage getName] -> clock index]} { return [list $clock $index $pin] }
        set pin [$stage findITerm A]
        if {$pin eq "NULL"} { return {} }
    }
}
