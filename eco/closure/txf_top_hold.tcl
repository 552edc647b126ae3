# Setup and hold misses left on the routed repair's own extraction
#
# The repair can't see how the nets that it changes will be routed. On the
# top of run rel13-w2 two of its hold buffers on a request port came out
# 5 ps short once routed (-0.3 ps in sign-off at FF), and on the fill ECO
# built on it a port buffer that the repair had upsized was rerouted with
# four times the wire, which left a request path at -17.1 ps of setup.
# This stage reads the repaired layout's extraction, takes the port
# budgets again from the mean clock arrival on it, and swaps the cells on
# paths under the setup floor to a faster Vt flavour. It then puts a
# buffer on the pin of each endpoint still under the hold floor. That
# buffer drives the endpoint alone, so no wire is missed.

eco_read_extraction 1

# Slew: a cell pin within 5% of the cells' 320 ps limit at SS gets a BUFx4
# halfway from its driver's pin, and drives nothing else on that net. The
# closing edit upsizes buffers and repeats only behind the largest one, so
# on rel13-w4's top sign-off still found _23075_/A at 332.9 ps (a BUFx5
# 90 um away) and place3562/A at 327.2 ps (behind u_slice0/scan_out[1],
# 190 um of wire from a partition pin). Partition pins keep the closing
# edit's repeaters against their views' limits. At most ten.
set slew_limit 320
set slew_repeaters 0
foreach pin [get_pins -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew <= 0.95 * $slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set driver [eco_driver_of [$iterm getNet]]
    if {$driver eq ""} continue
    if {[incr slew_repeaters] > 10} {
        utl::error FLW 983 "closure: more than ten cell pins within 5% of the slew limit"
    }
    set from [$driver getBBox]
    set to [$iterm getBBox]
    set repeater [eco_delay_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] BUFx4_ASAP7_75t_R]
    $repeater setLocation [expr {([$from xMin] + [$to xMin]) / 2}] [expr {([$from yMin] + [$to yMin]) / 2}]
    utl::info FLW 984 [format "closure: %s halfway from %s to %s (slew %.0f ps)" \
        [$repeater getName] [[$driver getInst] getName]/[[$driver getMTerm] getName] [get_full_name $pin] $slew]
}
utl::info FLW 985 "closure: $slew_repeaters repeaters for slew"

# Setup: combinational cells on each path under the floor go to their SLVT
# flavour, which keeps every pin and wire, so the result is what sign-off
# will read. Registers, clock cells and cells with little hold slack at
# their output keep theirs; two rounds, since a swap moves the worst path.
set setup_floor 5
set hold_kept 20
set swapped {}
foreach round {1 2} {
    # Pins first, then their checks and the swaps: any other timing query
    # frees the paths that find_timing_paths gave
    set pins {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_floor] {
        foreach point [get_property $path points] {
            lappend pins [get_property $point pin]
        }
    }
    set cells {}
    foreach pin $pins {
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || ![regexp {_ASAP7_75t_(R|L)$} $master]
            || [get_property $pin slack_min] < $hold_kept} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        dict set cells [$inst getName] 1
    }
    foreach name [dict keys $cells] {
        eco_flavour $name SL
        lappend swapped $name
    }
}
utl::info FLW 982 "closure: [llength $swapped] cells on paths under $setup_floor ps of setup swapped to SLVT"
report_worst_slack -max
report_worst_slack -min

# Hold endpoints under the floor, in ps
set floor 3
set setup_needed 45
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $floor] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set delayed 0
foreach end $ends {
    lassign $end name hold
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_needed} {
        utl::warn FLW 977 [format "closure: %s left at %.1f ps of hold, with %.1f ps of setup" $name $hold $setup]
        continue
    }
    eco_delay_pin [[sta::sta_to_db_inst [$pin instance]] getName] [get_property $pin lib_pin_name] BUFx2_ASAP7_75t_R
    utl::info FLW 978 [format "closure: buffer before %s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
    incr delayed
}
utl::info FLW 979 "closure: $delayed hold endpoints given a buffer"
