# Slice pins: all on the inner (east) short edge, clustered at the south end
#
# The slice LEF is drawn as u_slice0 (north-west, R0), whose south end lies
# on the die's horizontal centre line. The mirrored copies keep the cluster
# at that line. Row sums leave nearest the corner, towards the combine; the
# clock enters at the corner itself, next to the top's tree.

source [file dirname [info script]]/pins.tcl

set pins [ports_matching clk rst_n scan_en test_mode scan_in* scan_out* \
    rsum_valid rsum_data* cmd_* fill_*]
place_pin_row $pins east M4 1.0 0.096
