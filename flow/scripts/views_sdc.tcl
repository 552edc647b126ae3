# Constraints for a partition's timing views, without port drivers
#
# write_timing_model counts the clock port's driving cell into every arc, and
# before the tree that cell drives the whole clock net, so the views are
# written from the level's SDC read afresh with TXF_VIEWS set, which leaves
# the drivers out. The result is a copy of the source stage under a stem of
# its own, which generate_abstract then reads, with the stage's parasitics
# when it has them.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE)
read_db $source.odb
set ::env(TXF_VIEWS) 1
if {[string index $::env(ABSTRACT_SOURCE) 0] >= 4} {
    set ::clock_tree_built 1
}

# Slew limits that the SDC sets on ports, recorded as it is read: the views
# carry them on their input pins (views_slew.tcl), since write_timing_model
# leaves them out.
set ::port_slew {}
rename set_max_transition ::views_set_max_transition
proc set_max_transition {args} {
    foreach object [lindex $args end] {
        if {[sta::object_type $object] eq "Port"} {
            dict set ::port_slew [get_full_name $object] [lindex $args end-1]
        }
    }
    uplevel 1 [list ::views_set_max_transition {*}$args]
}
source $::env(TXF_SDC)

set stem $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE)_views
set channel [open $stem.slew w]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $::port_slew $name]} { puts $channel "$name [dict get $::port_slew $name]" }
}
close $channel
write_sdc -no_timestamp $stem.sdc
file copy -force $source.odb $stem.odb
if {[file exists $source.spef]} {
    file copy -force $source.spef $stem.spef
}
