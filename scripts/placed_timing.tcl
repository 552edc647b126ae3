# Setup and hold of a level's database with placement parasitics, at the slow
# and fast corners of the flow, and its cell count by threshold voltage.
#
#   TIMING_DB=3_place.odb TIMING_SDC=3_place.sdc TIMING_VIEWS="slow.lib fast.lib ..." \
#     openroad -exit scripts/placed_timing.tcl
suppress_message STA 1212
suppress_message STA 1140

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $::env(TIMING_VIEWS)

read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2

set cells 0
set slvt 0
set lvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt } elseif {[string match *_L $master]} { incr lvt }
}
puts [format "cells %d, SLVT %d (%.1f%%), LVT %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $lvt]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew}
