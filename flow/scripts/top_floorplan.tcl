# Top pins
#
# Requests spread along the whole west edge and results along the whole east
# edge, both on M6, which crosses the slices: the 10 um channel mouths could
# not hold them on M4. Fills and the core clock and reset enter at the north
# over the central column, the ring, ring clock and reset and the test port
# at the south.

source [file dirname [info script]]/pins.tcl

lassign [die_size] width height
set margin 2.0

proc centred {names edge layer middle step} {
    place_pin_row $names $edge $layer [expr {$middle - $step * ([llength $names] - 1) / 2.0}] $step
}

# The handshake pins stand level with the logic they meet, since their
# paths close in the same cycle: requests at the middle of the front end's
# rows above the combine, results at the combine's own result pins.
proc spread_around {names handshake edge layer length margin target} {
    set step [expr {($length - 2 * $margin) / ([llength $names] + [llength $handshake] - 1)}]
    set index [expr {max(0, min([llength $names], round(($target - $margin) / $step)))}]
    place_pin_row [linsert $names $index {*}$handshake] $edge $layer $margin $step
}

set combine [[ord::get_db] findMaster txf_combine]
set core [[ord::get_db_block] getCoreArea]
set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set column_bottom [expr {[$core yMin] / $unit}]
set front_end [expr {($column_bottom + [$combine getHeight] / $unit + [$core yMax] / $unit) / 2}]
set result_pin [[lindex [[$combine findMTerm res_valid] getMPins] 0] getBBox]
set results [expr {$column_bottom + [$result_pin yMin] / $unit}]

set request_fields [lsearch -all -inline -not -regexp [ports_matching req_*] {^req_(valid|ready)$}]
spread_around $request_fields {req_valid req_ready} west M6 $height $margin $front_end
set result_fields [lsearch -all -inline -not -regexp [ports_matching res_*] {^res_(valid|ready)$}]
spread_around $result_fields {res_valid res_ready} east M6 $height $margin $results

set north [ports_matching fill_valid fill_ready fill_slot* fill_row* fill_data*]
set half [expr {[llength $north] / 2}]
set north [linsert $north $half clk rst_n]
centred $north north M5 [expr {$width / 2}] 0.384

set south [ports_matching ring_* scan_en test_mode scan_in* scan_out*]
set half [expr {[llength $south] / 2}]
set south [linsert $south $half clk_ring rst_ring_n]
centred $south south M5 [expr {$width / 2}] 0.384
