# Setup and hold of a level's database with placement parasitics, at the slow
# and fast corners of the flow, and its cell count by threshold voltage.
#
#   TIMING_DB=3_place.odb TIMING_SDC=3_place.sdc TIMING_VIEWS="slow.lib fast.lib ..." \
#     openroad -exit scripts/placed_timing.tcl
suppress_message STA 1212
suppress_message STA 1140

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach {corner process} {slow SS fast FF} {
            set file [glob $libraries/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
            read_liberty -corner $corner [lindex $file 0]
        }
    }
}
foreach corner {slow fast} {
    read_liberty -corner $corner $libraries/fakeram7_256x32.lib
}

# Partition views, by corner
foreach view [split $::env(TIMING_VIEWS)] {
    if {[string match *_slow.lib $view]} { read_liberty -corner slow $view }
    if {[string match *_fast.lib $view]} { read_liberty -corner fast $view }
}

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
