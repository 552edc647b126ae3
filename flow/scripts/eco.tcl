# Routed-database ECO: design-rule, setup and hold repair on extracted wires
#
# Reads 5_route.odb, repairs what the extracted wires show, legalizes only the
# cells that repair added or resized, reroutes the nets they touch and writes
# 5_route.odb again, so that the flow's finish stages follow. The database
# before the ECO is kept as 5_route_pre_eco.odb. Nothing is written when
# repair changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(TXF_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]

# Extracted wires, and the timing and design rules on them
define_process_corner -ext_model_index 0 X
proc extracted_timing {} {
    set spef $::env(RESULTS_DIR)/5_route_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}
extracted_timing

# Cells before repair
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}
set before [cell_states $block]

remove_fillers
global_route -start_incremental
repair_design -slew_margin $margin -cap_margin $margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move in legalization
set repaired [cell_states $block]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $repaired $name]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "eco: $changed cells added or resized"

# Reroute the nets of changed cells, and of any cell that legalization moved
set after [cell_states $block]
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
puts "eco: [dict size $nets] nets rerouted"
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

if {[dict size $nets] == 0} {
    puts "eco: nothing to change"
    exit
}

file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set markers [detailed_route_num_drvs]
if {$markers > 0} {
    utl::error FLW 841 "eco: $markers routing violations left"
}
if {![design_is_routed]} {
    utl::error FLW 842 "eco: nets left unrouted"
}

# Timing on the new wires
extracted_timing

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
