# Combine pins: row sums on the sides facing the slices, results east, pass
# fields and controls north towards the front end
#
# Slice s sends rsum_data[72s+71:72s]. Slices 0 and 2 stand west of the
# central column and 1 and 3 east of it, all with their pins at the die's
# horizontal centre line, which runs just north of the combine.

source [file dirname [info script]]/pins.tcl

lassign [die_size] width height
set top_end [expr {$height - 1.0}]

proc slice_rows {slices} {
    set names {}
    foreach slice $slices {
        lappend names "rsum_valid\[$slice\]"
        for {set bit [expr {72 * $slice}]} {$bit < 72 * ($slice + 1)} {incr bit} {
            lappend names "rsum_data\[$bit\]"
        }
    }
    return $names
}

# Row sums down from the north end, the nearer slice first
set west [slice_rows {0 2}]
place_pin_row $west west M4 $top_end -0.096
set east [slice_rows {1 3}]
place_pin_row $east east M4 $top_end -0.096

# Results below the east row sums
set results [ports_matching res_*]
place_pin_row $results east M4 [expr {$top_end - 0.096 * [llength $east] - 2.0}] -0.192

# Controls and pass fields on the north edge, centred, clock in the middle
set north [ports_matching pass_* credit_* rst_n scan_en test_mode scan_in* scan_out*]
set half [expr {[llength $north] / 2}]
set north [linsert $north $half clk]
set step 0.192
place_pin_row $north north M5 [expr {($width - $step * [llength $north]) / 2}] $step
