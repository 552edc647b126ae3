# After the first placement: spare groups, then chains stitched by location
#
# The pins are placed in the floorplan, so the flow skips this placement;
# a quick one here gives the flops the locations that order the chains.

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source [file dirname [info script]]/spare_cells.tcl
source [file dirname [info script]]/../../scripts/scan_stitch.tcl
