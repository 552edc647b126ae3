# Before global routing: the legalizer's reach, and the hold repair's delay cells
#
# The repairs in this stage legalize with the default reach (27 um), and a
# buffer that repair_design puts on a wire across a slice can lie 60 um from
# the nearest row (DPL-0036 in run route-4). Every detailed_placement of the
# session may move a cell across the whole die, as in the placement stage.
# The stage's variables are erased by now, so the reach is the die's size.

source [file join [file dirname [info script]] pins.tcl]
set ::txf_reach [lmap size [die_size] {expr {int(ceil($size))}}]
if {[info commands ::txf_detailed_placement] eq ""} {
    rename ::detailed_placement ::txf_detailed_placement
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement $::txf_reach
        }
        ::txf_detailed_placement {*}$args
    }
}

# repair_design legalizes its buffers inside its own run, with the default
# reach and not through the wrapper above, and stops on DPL-0036 when a wire
# buffer lands over a slice (three cells in rel13-w4's first global route;
# six in rel13-w3's first placement). Its buffers then stand where it put
# them, so the stage legalizes them with the die's reach and runs the
# repair again on the legal placement.
if {[info commands ::txf_repair_design_helper] eq ""} {
    rename ::repair_design_helper ::txf_repair_design_helper
    proc ::repair_design_helper {args} {
        for {set round 1} {1} {incr round} {
            if {![catch {::txf_repair_design_helper {*}$args} message options]} { return }
            if {$message ne "DPL-0036" || $round == 3} {
                return -options $options $message
            }
            utl::warn FLW 987 "grt: repair_design's own legalization stopped on $message (round $round);\
                legalizing with the die's reach and repairing again"
            ::detailed_placement
        }
    }
}

# Hold repair with the delay cells
# The stage sets the platform's dont-use list again just before its repair,
# which bars the delay cells that the tree stage frees (214 BUFx2 on the
# internal class of run rel13-w1), so the repair frees them first.
set ::txf_hold_classes [file join [file dirname [info script]] .. .. scripts hold_classes.tcl]
set ::txf_clock_trunk [file join [file dirname [info script]] clock_trunk.tcl]
if {[info exists ::env(TXF_HOLD_CELLS)] && [info commands ::txf_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::txf_repair_timing_helper
    proc ::repair_timing_helper {args} {
        unset_dont_use [get_lib_cells $::env(TXF_HOLD_CELLS)]

        # Endpoints by class before the repair, and its own cells after
        set ::env(HOLD_CLASS_REPORT) $::env(REPORTS_DIR)/5_hold_classes.rpt
        namespace eval ::hold_classes {}
        set ::hold_classes::kept [dict create]
        foreach cell [get_cells -quiet hold*] { dict set ::hold_classes::kept [get_full_name $cell] 1 }
        uplevel #0 [list source $::txf_hold_classes]

        # Trunk sinks on this stage's wires
        if {[info exists ::env(TXF_CLOCK_TRUNK)] && $::env(TXF_CLOCK_TRUNK) ne ""} {
            source /opt/signoff/sdc.tcl
            source $::txf_clock_trunk
            ::clock_trunk::survey $::env(TXF_CLOCK_TRUNK) $::env(REPORTS_DIR)/5_clock_trunk.rpt
        }
        ::txf_repair_timing_helper {*}$args
        uplevel #0 [list source $::txf_hold_classes]
    }
}
