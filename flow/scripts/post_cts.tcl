# After the tree: port budgets against the built tree, then setup and hold repair
#
# The SDC measures each clock's mean arrival at the registers once the tree
# exists, so it is read again here, and the flow's own repair after the tree
# is skipped in favour of this one.

# Far registers of a leaf get a buffer of their own
#
# The placer can pull a few registers of a gated clock far from the rest,
# towards their data, and the tree builder leaves them on their cluster's
# leaf (run route-10 at the top: three registers of slots_d in the west
# channel, 44, 67 and 99 um from their leaf buffer, and 63.5 ps of clock
# slew at TT against 60 on the farthest). Every register farther than
# TXF_LEAF_REACH from its leaf buffer moves to a new buffer at the far
# registers' centre, so the long branch carries one input pin. The tree's
# own buffers and clock gates stay where the builder put them. This comes
# before the SDC, which reads the registers' mean clock arrival.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Port registers keep their leaf: the specification holds their clock to
# the mean arrival (port skew), and a buffer of their own adds its delay
# (run route-11: 72 ps over the mean at valid_q[7] in the slice). The scan
# enable and test mode reach every flop and are left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} { lappend inputs $port }
}
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
}

set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set far {}
            break
        }
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $port_registers [$inst getName]]} continue
        incr sinks
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(TXF_LEAF_REACH) * $unit} { lappend far $iterm }
    }
    if {![llength $far] || [llength $far] == $sinks} continue

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] leaf_split_$split]
    set branch [odb::dbNet_create $block leaf_split_${split}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 871 "tree: [llength $far] of $sinks sinks of [$net getName] moved to leaf_split_$split"
    incr split
}
utl::info FLW 872 "tree: $split leaves split"

set ::clock_tree_built 1
source $::env(TXF_SDC)
estimate_parasitics -placement
if {[info exists ::env(TXF_HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(TXF_HOLD_CELLS)]
}

# Hold endpoints by class before the repair, and its cells by class after
set hold_classes [file join [file dirname [info script]] .. .. scripts hold_classes.tcl]
source $hold_classes
if {[info exists ::env(TXF_HOLD_BUFFER_PERCENT)]} {
    repair_timing_helper -max_buffer_percent $::env(TXF_HOLD_BUFFER_PERCENT)
} else {
    repair_timing_helper
}
source $hold_classes
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
