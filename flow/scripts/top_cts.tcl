# Before the tree: clock wires estimated as the routed top extracts them
#
# The platform estimates clock wires at 51.4 ohm and 0.145 fF a micron. On
# release 1.1's routed top (run clean-2) sign-off's extraction of the 418
# clock nets read 511 kohm and 2,140 fF over 12,016 um of routed wire: 42.5
# ohm and 0.178 fF a micron, vias included. The tree is built, and its leaf
# copies balanced, on those figures (TXF_CLOCK_WIRE_RC, kohm and fF a micron).
lassign $::env(TXF_CLOCK_WIRE_RC) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
utl::info FLW 876 "tree: clock wires estimated at [expr {$resistance * 1000}] ohm and $capacitance fF a micron"

# Clock trunks (clock_trunk.tcl): the builder gets only the nets below the
# clock gates and the ungated groups, and the trunks are built after it
# (top_post_cts.tcl).
if {[info exists ::env(TXF_CLOCK_TRUNK)] && $::env(TXF_CLOCK_TRUNK) ne ""} {
    source [file join [file dirname [info script]] clock_trunk.tcl]
    ::clock_trunk::prepare $::env(TXF_CLOCK_TRUNK)
}
