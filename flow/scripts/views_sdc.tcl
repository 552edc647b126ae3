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
source $::env(TXF_SDC)

set stem $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE)_views
write_sdc -no_timestamp $stem.sdc
file copy -force $source.odb $stem.odb
if {[file exists $source.spef]} {
    file copy -force $source.spef $stem.spef
}
