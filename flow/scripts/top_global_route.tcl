# Before global routing: the legalizer's reach for repair buffers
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
