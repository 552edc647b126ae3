# Slice pins: all on the inner (east) short edge, from its south end up
#
# The slice LEF is drawn as u_slice0 (north-west, R0), whose south end lies
# on the die's horizontal centre line; the mirrored copies keep that end at
# the line. The clock enters at the corner, next to the top's tree, and the
# row sums leave beside it, towards the combine, with resets and scan after
# them; the command follows, and the fill beat, the widest field, takes the
# north part of the edge.
#
# Run route-1 clustered all 320 signal pins on every other M4 track over the
# south half of the edge, and global routing overflowed there (2,697, all
# within 22 um of the corner, at 28% average use). The pins now take every
# third track for the row sums and every fourth for the rest, so that they
# spread over 55 of the edge's 59.4 um. Every step is a multiple of the M4
# pitch (0.048 um), so the mirrored copies' pins stay on the top's tracks.

source [file dirname [info script]]/pins.tcl

set near [ports_matching clk rsum_valid rsum_data* rst_n scan_en test_mode scan_in* scan_out*]
place_pin_row $near east M4 1.0 0.144
set start [expr {1.0 + 0.144 * [llength $near] + 0.192}]
set far [ports_matching cmd_* fill_*]
place_pin_row $far east M4 $start 0.192
