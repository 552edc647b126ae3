# After legalization: setup repair, then legalize what it changed
#
# The stock flow repairs timing only from the tree on. Placed timing is the
# first figure that counts wires, so setup is repaired here already, on the
# legal placement, which the top's channel blockages move noticeably; hold
# waits for the tree.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
