# Closing edit on the routed top: buffers upsized in place and reset pins
# delayed for the test modes, found by query
#
# Not a functional change: the netlist stays equal to the top's synthesis.
# The flow repairs slew and setup on estimated wires, and a few long nets
# come out worse once routed. Run route-10 left three BUFx3 drivers of nets
# across the central column at up to 372 ps of slew at SS against 320, and
# a BUFx2 with a 126 ps edge as the last stage of a path that flat timing
# read at -1.5 ps. The edit reads the flow's own extraction of the routed
# base, which gave the same four slew misses as sign-off on route-10, and
# upsizes one drive step per round every buffer that drives
#   - a cell pin over 90% of the cells' slew limit (at partition pins the
#     buffer's own output counts), or
#   - the endpoint of a setup path with under 20 ps of slack, with an edge
#     over 100 ps at that pin.
# It stops after three rounds, and it stops the stage if more than 20
# buffers would change, since the flow itself would then need mending.
# Then it puts a repeater halfway in front of each pin still over the slew
# limit behind the largest buffer, and a delay cell in front of each reset
# pin that misses removal in the test modes, which the flow does not time
# (see below). The stage then runs the flow's repair once more on the same
# extraction (Makefile, ROUTED_REPAIR).

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/../$::env(ECO_BASE)/6_final.spef
if {![file readable $spef]} {
    utl::error FLW 941 "closure: no extraction $spef"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc upsized {master} {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} $master -> size flavour]} { return "" }
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
    return "[lindex $sizes $index+1]_$flavour"
}

proc buffer_driver {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [eco_driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[upsized [[$inst getMaster] getName]] eq ""} { return "" }
    return $inst
}

# Every cell of the kit has a 320 ps slew limit (Liberty max_transition)
# at every corner. A partition pin's limit comes from its view, and the
# repair after this edit holds those pins to it: the design's tightest
# limit, which sta::max_slew_check_limit gives, is the combine's 100 ps and
# would flag every buffer over 90 ps.
set limit 320
set changed {}
set rounds 0
while {$rounds < 3} {
    set drivers {}

    # Slew within 10% of the limit
    foreach pin [get_pins -filter "direction == input" *] {
        set slew [get_property $pin slew_max]
        if {$slew <= 0.9 * $limit || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set inst [buffer_driver $pin]
        if {$inst ne ""} {
            dict set drivers [$inst getName] [format "slew %.0f ps at %s" $slew [get_full_name $pin]]
        }
    }
    # and at a buffer's own output, where its loads are partition pins
    # (route-13: place4042/Y at 323.6 ps at SS on the fill_data[15] pins of
    # two slices, before the views carried a limit)
    foreach pin [get_pins -filter "direction == output" *] {
        set slew [get_property $pin slew_max]
        if {$slew <= 0.9 * $limit} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[upsized [[$inst getMaster] getName]] ne ""} {
            dict set drivers [$inst getName] [format "slew %.0f ps at %s" $slew [get_full_name $pin]]
        }
    }

    # Slow last stages of near-critical paths
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 20] {
        set pin [get_property $path endpoint]
        set slew [get_property $pin slew_max]
        if {$slew <= 100} continue
        set inst [buffer_driver $pin]
        if {$inst ne ""} {
            dict set drivers [$inst getName] [format "slack %.1f ps, edge %.0f ps at %s" \
                [get_property $path slack] $slew [get_full_name $pin]]
        }
    }

    if {![dict size $drivers]} break
    incr rounds
    dict for {name reason} $drivers {
        set inst [$block findInst $name]
        set was [[$inst getMaster] getName]
        set new [upsized $was]
        # The test_mode buffer is untouchable through the flow (see
        # top_floorplan.tcl), so its mark is lifted for the swap alone.
        set untouchable [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $new]
        $inst setDoNotTouch $untouchable
        dict set changed $name $new
        utl::info FLW 942 "closure: $name $was to $new ($reason)"
    }
    if {[dict size $changed] > 20} {
        utl::error FLW 943 "closure: [dict size $changed] buffers to upsize, more than a closing edit should take"
    }
}
utl::info FLW 944 "closure: [dict size $changed] buffers upsized in $rounds rounds"

# Pins over the slew limit behind the largest buffer
#
# A far group of registers gets a copy of its leaf buffer on the leaf
# buffer's own input net (flow/scripts/post_cts.tcl), and where that net is a
# long trunk the wire to the copy is long too: route-12's spare flops on the
# clk_ring trunk left leaf_copy_39/A and leaf_copy_40/A at 440 and 481 ps at
# SS behind a BUFx24, which no upsizing mends. Each pin still over the limit
# whose driver is the largest buffer gets a repeater of the driver's own
# master halfway along, at most ten in all.
set repeaters 0
foreach pin [get_pins -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver [eco_driver_of [$iterm getNet]]
    if {$driver eq ""} continue
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![string match BUF* $master] || [upsized $master] ne ""} continue
    if {[incr repeaters] > 10} {
        utl::error FLW 947 "closure: more than ten pins over the slew limit behind the largest buffer"
    }
    set repeater [eco_delay_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $master]
    lassign [$source getLocation] x0 y0
    lassign [[$iterm getInst] getLocation] x1 y1
    $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    utl::info FLW 948 [format "closure: %s (%s) halfway from %s to %s (slew %.0f ps)" \
        [$repeater getName] $master [$source getName] [get_full_name $pin] $slew]
}
utl::info FLW 949 "closure: $repeaters repeaters"

# Partition pins over their views' slew limits
#
# The views carry each partition's input slew limit, which the cells' limit
# above does not cover (run rel13-w1: u_combine/test_mode at 187 ps against
# 100, behind the untouchable test_mode buffer). Each such pin gets a
# repeater beside it, at most ten in all.
set violators $::env(REPORTS_DIR)/6_closure_slew.rpt
report_check_types -max_slew -violators > $violators
set stream [open $violators]
set report [read $stream]
close $stream
set partition_repeaters 0
foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit_pin slew slack]} {
        utl::error FLW 950 "closure: unread line in $violators: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
    if {[incr partition_repeaters] > 10} {
        utl::error FLW 951 "closure: more than ten partition pins over their slew limits"
    }
    set repeater [eco_delay_pin [$inst getName] [[$iterm getMTerm] getName] BUFx4_ASAP7_75t_R]
    set box [$iterm getBBox]
    $repeater setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    utl::info FLW 952 [format "closure: %s beside %s (slew %s ps, limit %s)" [$repeater getName] $name $slew $limit_pin]
}
utl::info FLW 953 "closure: $partition_repeaters repeaters at partition pins"

# Removal of the reset bypass in the test modes
#
# The flow times its own mode, in which test_mode is 0 and each reset
# synchroniser's bypass is off, so its hold repair never sees the test
# modes' direct path from a reset pin to a synchroniser's reset (route-12:
# rst_n to u_ring.u_ring_reset_sync, -3.2 ps of removal at FF in shift and
# capture). With test_mode at 1 for this query alone, every asynchronous
# pin reached from a reset port with under 5 ps of removal slack gets a
# delay cell in front of it. In the functional mode the same cell only
# delays the reset's synchronised release, which a 900 ps bound holds.
set_case_analysis 1 [get_ports test_mode]
set delayed {}
foreach path [find_timing_paths -path_delay min -from [get_ports {rst_n rst_ring_n}] \
        -group_path_count 100 -endpoint_path_count 1 -slack_max 5] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {RESETN SETN}} continue
    utl::info FLW 945 [format "closure: removal %.1f ps at %s/%s in the test modes" [get_property $path slack] $name $pin]
    lappend delayed [list $name $pin]
}
foreach item $delayed {
    eco_delay_pin {*}$item HB2xp67_ASAP7_75t_R
}
set_case_analysis 0 [get_ports test_mode]
utl::info FLW 946 "closure: [llength $delayed] reset pins delayed for the test modes"
