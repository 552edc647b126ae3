# After the tree: port budgets against the built tree, then setup and hold repair
#
# The SDC measures each clock's mean arrival at the registers once the tree
# exists, so it is read again here, and the flow's own repair after the tree
# is skipped in favour of this one.

set ::clock_tree_built 1
source $::env(TXF_SDC)
estimate_parasitics -placement
if {[info exists ::env(TXF_HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(TXF_HOLD_CELLS)]
}
if {[info exists ::env(TXF_HOLD_BUFFER_PERCENT)]} {
    repair_timing_helper -max_buffer_percent $::env(TXF_HOLD_BUFFER_PERCENT)
} else {
    repair_timing_helper
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
