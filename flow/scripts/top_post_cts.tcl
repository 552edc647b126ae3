# After the tree: the clock trunks, then the steps that every level runs

if {[info exists ::env(TXF_CLOCK_TRUNK)] && $::env(TXF_CLOCK_TRUNK) ne ""} {
    source /opt/signoff/sdc.tcl
    set_propagated_clock [all_clocks]
    ::clock_trunk::build $::env(REPORTS_DIR)/4_clock_trunk.rpt
}

source [file join [file dirname [info script]] post_cts.tcl]
