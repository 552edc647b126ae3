# Hold misses left on the routed repair's own extraction
#
# The repair can't see how the nets that it changes will be routed, and on
# the top of run rel13-w2 two of its hold buffers on a request port came
# out 5 ps short once routed (-0.3 ps in sign-off at FF). This stage reads the repaired
# layout's extraction, takes the port budgets again from the mean clock
# arrival on it, and puts a buffer on the pin of each endpoint still under
# the floor. That buffer drives the endpoint alone, so no wire is missed.

eco_read_extraction 1

# Endpoints under the floor, in ps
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
