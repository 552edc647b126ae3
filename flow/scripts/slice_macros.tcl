# Slice banks: one row at the outer (west) short edge, pins facing east
#
# Each bank is mirrored (MY) so that its pin edge faces an open channel to its
# east: the first three face a channel, the last the datapath. Nothing
# crosses a bank in x below M5, so every bank signal leaves its channel
# through the mouths north and south of the row, where the align logic
# stands. The row is centred in y to give both mouths the same room.

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { lappend banks $inst }
}
if {[llength $banks] != 4} {
    utl::error FLW 821 "slice: expected 4 banks, found [llength $banks]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

set master [[lindex $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / $unit}]
set bank_height [expr {[$master getHeight] / $unit}]

# Channel: rows for the hold buffers between two row halos
set channel [expr {2 * $::env(MACRO_ROWS_HALO_X) + 2.16}]

set x [expr {[$core xMin] / $unit}]
set y [expr {([$core yMin] + [$core yMax]) / 2.0 / $unit - $bank_height / 2}]
set y [expr {round($y / 0.27) * 0.27}]
foreach bank $banks {
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation MY
    $bank setPlacementStatus FIRM
    set x [expr {$x + $bank_width + $channel}]
}
