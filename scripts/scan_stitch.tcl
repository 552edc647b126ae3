# Stitch the scan flops into chains by location, one clock per chain
#
# SDFH has only QN, and QN feeds the next flop's SI, so every stage inverts:
# the QN of flop k (counting from 0 at scan_in) carries the shifted bit
# complemented when k is even, and scan_out returns it complemented when the
# chain holds an odd number of flops. The chain list written beside the
# database (scan_chains.txt) gives each chain's order and length for the
# shift test.
#
# A synchroniser's first stage (sync_first) is always followed by its own
# second stage, so that it feeds nothing but that flop and never ends a
# chain.
#
# The chains are first stitched by location, after the first placement.
# With ::scan_order set to "tree", after the clock tree is built and before
# the hold repair, they are stitched again in clock order (scan_order_tree
# below) and the listing is written again.

set block [ord::get_db_block]
set design [$block getName]

# Chains by level and clock: scan port bits, in the top's numbering
set chain_plan {
    txf_slice   {clk {0 1 2 3}}
    txf_combine {clk {0 1 2 3}}
    txf_top     {clk {20 21 22 23} clk_ring {24}}
}
if {![dict exists $chain_plan $design]} {
    utl::error FLW 811 "scan: no chain plan for $design"
}

source [file join [file dirname [info script]] clock_root.tcl]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 812 "scan: port $name missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drop a net that feeds nothing, and the tie cells and buffers that drove it.
# With gentle set (when the chains are stitched again after the tree), the
# buffers that the placement's repair put on an old scan link go with it,
# and a net that a flop or a marked cell drives stays.
proc remove_dead {net {gentle 0}} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers {}
    foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
    foreach inst $drivers {
        if {$gentle} {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
        } elseif {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            utl::error FLW 814 "scan: [$net getName] was driven by [$inst getName], not a tie or buffer"
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dead $input $gentle }
    }
}

# Drive an output port from a net, in place of the constant that held it low
# (or, when the chains are stitched again, the chain's old last flop)
proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 813 "scan: port $name missing" }
    set old [$bterm getNet]
    if {$old eq $net} return
    if {[scan_order] eq "tree" && $old ne "NULL"} {
        # The port keeps its buffers: the first of them takes the new net
        set first [port_buffer_chain $old]
        if {$first ne ""} {
            set input [$first findITerm A]
            set previous [$input getNet]
            if {$previous eq $net} return
            $input disconnect
            $input connect $net
            if {$previous ne "NULL"} { remove_dead $previous 1 }
            return
        }
    }
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead $old [expr {[scan_order] eq "tree"}]
    }
    $bterm connect $net
}

# The first of the buffers that drive a port's net one after another, each
# the only load of the one before; "" if a buffer does not drive it
proc port_buffer_chain {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
    set inst [$driver getInst]
    while 1 {
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} break
        set before [$input getFirstOutput]
        if {$before eq "NULL" || ![string match BUF* [[[$before getInst] getMaster] getName]]} break
        set loads 0
        foreach iterm [$input getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads != 1 || [llength [$input getBTerms]]} break
        set inst [$before getInst]
    }
    return $inst
}

# The net that a scan_in port reaches past its own buffers: after the
# placement's repair, the port drives an input buffer, and the chain's
# first flop belongs behind it.
proc port_in_net {block name} {
    set net [port_net $block $name]
    if {[scan_order] ne "tree"} { return $net }
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

proc scan_order {} {
    expr {[info exists ::scan_order] ? $::scan_order : "place"}
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Scan flops by clock, each synchroniser first stage with its second
#
# A synchroniser instance holds two flops: sync_first and the second stage,
# which synthesis may name after the output it drives.
proc stage_prefix {name} {
    if {[regexp {^(.*)sync_first} $name -> prefix]} { return $prefix }
    return ""
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set firsts {}
foreach inst $scan_flops {
    set prefix [stage_prefix [$inst getName]]
    if {$prefix ne ""} { dict set firsts $prefix $inst }
}
set partners {}
set paired {}
foreach inst $scan_flops {
    set name [$inst getName]
    dict for {prefix first} $firsts {
        if {$inst ne $first && [string first $prefix $name] == 0 &&
            [string first . [string range $name [string length $prefix] end]] < 0} {
            if {[dict exists $partners [$first getName]]} {
                utl::error FLW 818 "scan: synchroniser $prefix holds more than two flops"
            }
            dict set partners [$first getName] $inst
            dict set paired $name 1
        }
    }
}
set flops {}
foreach inst $scan_flops {
    if {[dict exists $paired [$inst getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chain_plan $design $root]} {
        utl::error FLW 815 "scan: [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend flops $root $inst
}

# Units cut into count chains of balanced flop counts, in their order:
# chain k ends once the flops so far, reserve more in each chain, reach
# k+1 count-ths of total; the last takes the rest
proc balanced_cut {units total count reserve} {
    set chains {}
    set index 0
    set done 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set target [expr {($total * ($chain + 1)) / $count}]
        set cut {}
        set length $reserve
        while {$index < [llength $units] && ($chain == $count - 1 || $done + $length < $target)} {
            lappend cut [lindex $units $index]
            incr length [llength [lindex $units $index]]
            incr index
        }
        incr done $length
        lappend chains $cut
    }
    return $chains
}

# Chains in clock order, after the tree
#
# The flops are grouped by the buffer that drives their clock pin, and a
# chain visits its groups in order of non-increasing mean clock arrival at
# the slow corner, so that every link between groups launches no earlier
# than it captures and needs no hold delay; within a group, whose flops
# share one leaf and so one arrival, the serpentine by location stands.
# Both ends of a chain are its port registers (scan_in feeds the first,
# the last drives scan_out), which the specification holds near the mean
# clock arrival for their port budgets, so they are non-spare registers
# within TXF_SCAN_END_SPREAD ps (20) of that mean, the nearest first; only
# the two links next to them may then need a delay cell. The groups in
# arrival order are cut into chains at the balanced flop count, one group
# split across each cut, so that lengths keep within the floorplan check's
# two flops. A synchroniser's two stages stay together. The stitcher only
# orders: the hold repair that follows places every delay cell.
proc scan_order_tree {clock order count total} {
    set corner [expr {[info exists ::env(TXF_SCAN_CORNER)] ? $::env(TXF_SCAN_CORNER) : "slow"}]
    set spread [expr {[info exists ::env(TXF_SCAN_END_SPREAD)] ? $::env(TXF_SCAN_END_SPREAD) : 20.0}]
    set latency {}
    set everyone {}
    dict for {name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$name ne $clock} continue
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            set time [expr {[dict get $corners $corner] * 1e12}]
            dict set latency [[sta::sta_to_db_inst [$pin instance]] getName] $time
            lappend everyone $time
        }
    }
    if {![llength $everyone]} {
        utl::error FLW 819 "scan: no clock arrival on $clock at $corner; the tree must be built and timed first"
    }
    set mean [expr {[tcl::mathop::+ {*}$everyone] / double([llength $everyone])}]

    # Units by group, with each group's mean arrival
    set groups {}
    set unit_time {}
    foreach unit $order {
        set first [lindex $unit 0]
        set name [$first getName]
        if {![dict exists $latency $name]} {
            utl::error FLW 820 "scan: $name on $clock has no clock arrival at $corner"
        }
        set driver [[[$first findITerm CLK] getNet] getFirstOutput]
        set group [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
        dict lappend groups $group $unit
        dict set unit_time $name [dict get $latency $name]
    }

    # End registers: single, non-spare flops nearest the mean
    set candidates {}
    foreach unit $order {
        set first [lindex $unit 0]
        set name [$first getName]
        if {[llength $unit] > 1 || [string match spare_* $name] || [string match *sync_* $name]} continue
        lappend candidates [list [expr {abs([dict get $unit_time $name] - $mean)}] $name $unit]
    }
    set candidates [lsort -real -index 0 $candidates]
    set ends {}
    set taken {}
    foreach candidate [lrange $candidates 0 [expr {2 * $count - 1}]] {
        if {[lindex $candidate 0] > $spread} {
            utl::warn FLW 821 "scan: end register [lindex $candidate 1] lies [format %.1f [lindex $candidate 0]] ps from the mean arrival on $clock, over $spread"
        }
        lappend ends [lindex $candidate 2]
        dict set taken [lindex $candidate 1] 1
    }
    if {[llength $ends] < 2 * $count} {
        utl::error FLW 822 "scan: $clock has [llength $ends] end registers for $count chains"
    }

    # Groups in order of non-increasing mean arrival, their units in the
    # serpentine's order, the end registers left out
    set ranked {}
    dict for {group units} $groups {
        set times [lmap unit $units { dict get $unit_time [[lindex $unit 0] getName] }]
        lappend ranked [list [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] $group]
    }
    set sequence {}
    foreach pair [lsort -real -decreasing -index 0 $ranked] {
        foreach unit [dict get $groups [lindex $pair 1]] {
            if {[dict exists $taken [[lindex $unit 0] getName]]} continue
            lappend sequence $unit
        }
    }

    # Cut at the balanced count, the two ends of each chain counted in it
    set chains {}
    set chain 0
    foreach middle [balanced_cut $sequence $total $count 2] {
        set units [concat [list [lindex $ends [expr {2 * $chain}]]] $middle [list [lindex $ends [expr {2 * $chain + 1}]]]]
        set length [llength [concat {*}$units]]
        lappend chains $units
        set head [dict get $unit_time [[lindex $units 1 0] getName]]
        set tail [dict get $unit_time [[lindex $units end-1 0] getName]]
        utl::info FLW 823 "scan: $clock chain $chain, $length flops, groups from [format %.1f $head] to [format %.1f $tail] ps, ends [[lindex $units 0 0] getName] and [[lindex $units end 0] getName] (mean [format %.1f $mean] ps)"
        incr chain
    }
    return $chains
}

set listing {}
dict for {clock ports} [dict get $chain_plan $design] {
    if {![dict exists $flops $clock]} {
        utl::error FLW 816 "scan: no scan flops on $clock"
    }

    # Serpentine through bands 4 um high, then cut into equal chains
    set band [expr {4 * [$block getDbUnitsPerMicron]}]
    set units {}
    foreach inst [dict get $flops $clock] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        set unit [list $inst]
        if {[dict exists $partners [$inst getName]]} {
            lappend unit [dict get $partners [$inst getName]]
        }
        lappend units [list $row $key $unit]
    }
    set units [lsort -integer -index 1 $units]
    set units [lsort -integer -index 0 $units]
    set order {}
    foreach unit $units { lappend order [lindex $unit 2] }

    set total 0
    foreach unit $order { incr total [llength $unit] }
    set count [llength $ports]
    if {[scan_order] eq "tree"} {
        set tree_chains [scan_order_tree $clock $order $count $total]
    } else {
        set place_chains [balanced_cut $order $total $count 0]
    }
    set released {}
    for {set chain 0} {$chain < $count} {incr chain} {
        if {[scan_order] eq "tree"} {
            set chain_units [lindex $tree_chains $chain]
        } else {
            set chain_units [lindex $place_chains $chain]

            # A chain's end flops are port registers, held to the mean clock
            # arrival, and a spare flop's clock is not balanced for that, so the
            # nearest register takes its place at either end.
            set registers {}
            for {set position 0} {$position < [llength $chain_units]} {incr position} {
                if {![string match spare_* [[lindex $chain_units $position 0] getName]]} { lappend registers $position }
            }
            if {[llength $registers] > 1} {
                foreach {end position} [list 0 [lindex $registers 0] [expr {[llength $chain_units] - 1}] [lindex $registers end]] {
                    set unit [lindex $chain_units $position]
                    lset chain_units $position [lindex $chain_units $end]
                    lset chain_units $end $unit
                }
            }
        }
        set members [concat {*}$chain_units]
        set port [lindex $ports $chain]
        set local [expr {$design eq "txf_top" ? $port : $chain}]

        set previous [port_in_net $block "scan_in\[$local\]"]
        foreach inst $members {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL" && [$si getNet] ne $previous} {
                lappend released [[$si getNet] getName]
                $si disconnect
            }
            $si connect $previous
            set previous [output_net $block $inst QN]
        }
        drive_port $block "scan_out\[$local\]" $previous

        lappend listing "chain $port clock $clock length [llength $members] inverts [expr {[llength $members] % 2}]"
        foreach inst $members { lappend listing "  [$inst getName]" }
        utl::info FLW 817 "scan: chain $port on $clock, [llength $members] flops"
    }
    if {[scan_order] eq "tree"} {
        foreach name [lsort -unique $released] {
            set net [$block findNet $name]
            if {$net ne "NULL"} { remove_dead $net 1 }
        }
    }
}

# Partition chains pass through the top unchanged; after the tree, only
# their lines of the listing are written again
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "txf_slice" && [regexp {u_slice(\d)$} [$inst getName] -> slice]} {
        set first [expr {4 * $slice}]
    } elseif {$master eq "txf_combine"} {
        set first 16
    } else {
        continue
    }
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [expr {$first + $chain}]
        # Stitched by the placement already, through the port buffers since
        if {[scan_order] eq "tree"} {
            lappend listing "chain $port block [$inst getName] scan_in\[$chain\]"
            continue
        }
        set input [$inst findITerm "scan_in\[$chain\]"]
        set wanted [port_net $block "scan_in\[$port\]"]
        if {[$input getNet] ne $wanted} {
            $input disconnect
            $input connect $wanted
        }
        drive_port $block "scan_out\[$port\]" [output_net $block $inst "scan_out\[$chain\]"]
        lappend listing "chain $port block [$inst getName] scan_in\[$chain\]"
    }
}

if {[info exists ::env(RESULTS_DIR)]} {
    set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
    puts $file [join $listing \n]
    close $file
}
