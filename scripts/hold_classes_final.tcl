# Hold delay cells of a final layout by class (scripts/hold_classes.tcl)
#
#   HOLD_DB=6_final.odb HOLD_SDC=6_final.sdc HOLD_SPEF=6_final.spef \
#   HOLD_VIEWS="slow.lib fast.lib ..." HOLD_CLASS_REPORT=out.rpt \
#     openroad -no_init -exit scripts/hold_classes_final.tcl
#
# The layout is timed as the flow's repair timed it: the slow and fast
# corners, the flow's SDC (mode flow, scan_en free), and the flow's own
# extraction of the routed layout at both. A missing input stops it.
suppress_message STA 1212
suppress_message STA 1140
foreach name {HOLD_DB HOLD_SDC HOLD_SPEF HOLD_CLASS_REPORT} {
    if {![info exists ::env($name)] || ![file readable [expr {$name eq "HOLD_CLASS_REPORT" ? [file dirname $::env($name)] : $::env($name)}]]} {
        error "hold_classes_final: $name is unset or unreadable"
    }
}
set ::env(HOLD_CLASS_FINAL) 1
if {![info exists ::env(HOLD_SLACK_MARGIN)]} { set ::env(HOLD_SLACK_MARGIN) 15 }

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries [expr {[info exists ::env(HOLD_VIEWS)] ? $::env(HOLD_VIEWS) : ""}]
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_SPEF)
}
source [file join [file dirname [info script]] hold_classes.tcl]
puts "hold classes: report written to $::env(HOLD_CLASS_REPORT)"
