# After the tree: port budgets against the built tree, then setup and hold repair
#
# The SDC measures each clock's mean arrival at the registers once the tree
# exists, so it is read again here, and the flow's own repair after the tree
# is skipped in favour of this one.

# Far registers of a leaf get a copy of the leaf's buffer
#
# The placer can pull a few registers of a leaf far from the rest, towards
# their data, and the tree builder leaves them on their cluster's leaf. At
# the top the gated clocks' registers lie in four channels and the spare
# flops all over the die, and leaves reached registers up to 190 um from
# their buffer (run route-11: 200 ps of clock slew at TT against 60). Every
# register farther than TXF_LEAF_REACH from its leaf buffer is grouped with
# the other far registers of that leaf that lie within the same reach, and
# each group gets a copy of the leaf buffer, at the group's centre, driven
# from the leaf buffer's own input net. The copy stands at the same depth
# of the tree as the leaf, so a port register keeps its arrival near the
# mean that the specification holds it to (port skew). A register on a
# trunk net, which also reaches far tree buffers or clock gates, leaves it
# for a copy as well, near or far, since a long net's slew reaches even its
# nearest pin (on route-11's top placement, a clk_ring spare flop within
# the reach of its trunk buffer read 94 ps on estimated wires). A leaf
# whose registers all form one far group moves to them instead. The tree's
# clock gates stay where the builder put them. This comes before the SDC,
# which reads the registers' mean clock arrival.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set reach [expr {$::env(TXF_LEAF_REACH) * $unit}]

proc leaf_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Groups of far register pins: each pin joins the first group whose first
# pin lies within the reach, farthest pins first.
proc leaf_groups {far driver_at reach} {
    set order {}
    foreach iterm $far {
        lappend order [list [leaf_distance [[$iterm getInst] getLocation] $driver_at] $iterm]
    }
    set groups {}
    foreach pair [lsort -integer -decreasing -index 0 $order] {
        set iterm [lindex $pair 1]
        set at [[$iterm getInst] getLocation]
        set joined 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            if {[leaf_distance [lindex $groups $i 0] $at] <= $reach} {
                lset groups $i 1 [concat [lindex $groups $i 1] [list $iterm]]
                set joined 1
                break
            }
        }
        if {!$joined} { lappend groups [list $at [list $iterm]] }
    }
    set result {}
    foreach group $groups { lappend result [lindex $group 1] }
    return $result
}

proc leaf_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

set copies 0
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set input [[$leaf findITerm A] getNet]
    if {$input eq "NULL"} continue
    set driver_at [$leaf getLocation]
    set registers {}
    set far {}
    set trunk 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set far {}
            break
        }
        incr sinks
        set beyond [expr {[leaf_distance [$inst getLocation] $driver_at] > $reach}]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            if {$beyond} { set trunk 1 }
            continue
        }
        lappend registers $iterm
        if {$beyond} { lappend far $iterm }
    }
    if {![llength $far] && !($trunk && [llength $registers])} continue
    # A net that also reaches far buffers or gates is a trunk: its registers
    # all leave it, the near ones for a copy beside the driver.
    if {$trunk} { set far $registers }
    set groups [leaf_groups $far $driver_at $reach]
    if {[llength $groups] == 1 && [llength $far] == $sinks} {
        $leaf setLocation {*}[leaf_centre $far]
        $leaf setPlacementStatus PLACED
        utl::info FLW 873 "tree: [$leaf getName] moved to its $sinks sinks"
        incr moved
        continue
    }
    foreach group $groups {
        set copy [odb::dbInst_create $block [$leaf getMaster] leaf_copy_$copies]
        set branch [odb::dbNet_create $block leaf_copy_${copies}_net]
        $branch setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $branch
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $branch
        }
        $copy setLocation {*}[leaf_centre $group]
        $copy setPlacementStatus PLACED
        utl::info FLW 871 "tree: [llength $group] of $sinks sinks of [$net getName] moved to leaf_copy_$copies"
        incr copies
    }
}
utl::info FLW 872 "tree: $copies leaf copies, $moved leaves moved"

# Where the level asks for it (its config.mk), the leaves and copies are
# balanced to one arrival (leaf_balance.tcl) and the chains stitched again in
# clock order (scripts/scan_stitch.tcl), both on the tree's propagated
# latencies, before the SDC measures the mean arrival and before the hold
# repair. The SDC is read only once, after them, since its port budgets
# refer to a register by -reference_pin and OpenSTA can't replace those.
set balance_leaves [expr {[info exists ::env(TXF_BALANCE_LEAVES)] && $::env(TXF_BALANCE_LEAVES)}]
set tree_order [expr {[info exists ::env(TXF_SCAN_ORDER)] && $::env(TXF_SCAN_ORDER) eq "tree"}]
set clock_offsets [expr {[info exists ::env(TXF_CLOCK_OFFSETS)] && $::env(TXF_CLOCK_OFFSETS)}]
if {$balance_leaves || $tree_order || $clock_offsets} {
    source /opt/signoff/sdc.tcl
    set_propagated_clock [all_clocks]
}
if {$balance_leaves} {
    source [file join [file dirname [info script]] leaf_balance.tcl]
    ::leaf_balance::run slow $::env(TXF_LEAF_TOLERANCE) $::env(TXF_LEAF_ROUNDS) $::env(TXF_LEAF_LEVELS) \
        $::env(REPORTS_DIR)/4_leaf_balance.rpt
}
# Clock trunk sinks clocked early, where the level asks for it
if {[info exists ::env(TXF_TRUNK_EARLY)] && $::env(TXF_TRUNK_EARLY) ne ""} {
    ::clock_trunk::advance $::env(TXF_TRUNK_EARLY)
}
# Port registers and banks clocked apart from the mean, where the level
# asks for it (slice_clock_offsets.tcl), ahead of the stitch in clock order
if {$clock_offsets} {
    source [file join [file dirname [info script]] slice_clock_offsets.tcl]
    ::clock_offsets::run $::env(REPORTS_DIR)/4_clock_offsets.rpt
}
if {$tree_order} {
    estimate_parasitics -placement
    set ::scan_order tree
    source [file join [file dirname [info script]] .. .. scripts scan_stitch.tcl]
    # The new links are longer than the placement's: repair their slew and
    # capacitance before the hold repair times them.
    estimate_parasitics -placement
    repair_design_helper
}

set ::clock_tree_built 1
source $::env(TXF_SDC)
estimate_parasitics -placement
if {[info exists ::env(TXF_HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(TXF_HOLD_CELLS)]
}

# Hold endpoints by class before the repair, and its cells by class after
set hold_classes [file join [file dirname [info script]] .. .. scripts hold_classes.tcl]
source $hold_classes
source [file join [file dirname [info script]] clock_cells.tcl]
clock_cells_untouchable 1
if {[info exists ::env(TXF_HOLD_BUFFER_PERCENT)]} {
    repair_timing_helper -max_buffer_percent $::env(TXF_HOLD_BUFFER_PERCENT)
} else {
    repair_timing_helper
}
clock_cells_untouchable 0
source $hold_classes
if {$clock_offsets} {
    ::clock_offsets::remove_unloaded
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
