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

# The combine stands on the south edge of the central column, so the ring
# and test pins enter at the mouths of the two channels beside it, where
# their buffers find rows: the ring's at the west channel, the test port's
# at the east.
lassign [partition_columns] west middle east
set west_channel [expr {$middle - $::env(TXF_CHANNEL) / 2}]
set east_channel [expr {$east - $::env(TXF_CHANNEL) / 2}]
set ring [ports_matching ring_*]
set half [expr {[llength $ring] / 2}]
centred [linsert $ring $half clk_ring rst_ring_n] south M5 $west_channel 0.192
centred [ports_matching scan_en test_mode scan_in* scan_out*] south M5 $east_channel 0.192

# test_mode is held by case analysis in the flow, where neither port
# buffering nor repair takes such a net, and unbuffered it reached 656 ps of
# slew at SS (run route-5). The global placer's buffer removal took this
# buffer out again in run route-8, so it is kept untouched until the final
# report, which then ties its supply pins.
insert_buffer -net test_mode -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name test_mode_buffer
set_dont_touch [get_cells test_mode_buffer*]
