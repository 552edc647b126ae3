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

# Drop a net that feeds nothing, and the tie cells and buffers that drove it
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers {}
    foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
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
        foreach input $inputs { remove_dead $input }
    }
}

# Drive an output port from a net, in place of the constant that held it low
proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 813 "scan: port $name missing" }
    set old [$bterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead $old
    }
    $bterm connect $net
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
    set index 0
    set done 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set target [expr {($total * ($chain + 1)) / $count}]
        set chain_units {}
        set length 0
        while {$index < [llength $order] && ($chain == $count - 1 || $done + $length < $target)} {
            lappend chain_units [lindex $order $index]
            incr length [llength [lindex $order $index]]
            incr index
        }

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
        set members [concat {*}$chain_units]
        set port [lindex $ports $chain]
        set local [expr {$design eq "txf_top" ? $port : $chain}]

        set previous [port_net $block "scan_in\[$local\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [output_net $block $inst QN]
        }
        drive_port $block "scan_out\[$local\]" $previous
        incr done [llength $members]

        lappend listing "chain $port clock $clock length [llength $members] inverts [expr {[llength $members] % 2}]"
        foreach inst $members { lappend listing "  [$inst getName]" }
        utl::info FLW 817 "scan: chain $port on $clock, [llength $members] flops"
    }
}

# Partition chains pass through the top unchanged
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
