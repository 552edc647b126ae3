# Hold endpoints of a tree-stage database before its hold repair
#
#   HOLD_DB=4_cts.odb HOLD_SDC=constraints/LEVEL.sdc HOLD_FOLDER=DIR \
#   [HOLD_VIEWS="partition views"] [HOLD_CLOCK_WIRE_RC="kohm fF"] [SIGNOFF_MODE=func] \
#     openroad -no_init -exit scripts/hold_endpoints.tcl
#
# Figures go out as lines "hold endpoints: KEY VALUE", and "hold endpoints:
# end" marks a session that ran to its end.
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111

foreach name {HOLD_DB HOLD_SDC HOLD_FOLDER} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "hold_endpoints: $name is unset or unreadable"
    }
}
set scripts [file dirname [file normalize [info script]]]
set folder [file normalize $::env(HOLD_FOLDER)]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 15}]
set views [expr {[info exists ::env(HOLD_VIEWS)] ? $::env(HOLD_VIEWS) : ""}]
set corners {slow typical fast}

proc figure {key args} {
    puts "hold endpoints: $key [join $args]"
}

foreach view $views {
    if {![file readable $view]} { error "hold_endpoints: no view $view" }
}
source $scripts/corner_libraries.tcl
read_corner_libraries $views $corners
read_db $::env(HOLD_DB)
set design [current_design]
figure design $design
figure database $::env(HOLD_DB)
figure mode $mode

# Every partition needs its view at every corner, or it would time as a black box
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {$master ni {txf_slice txf_combine}} continue
    if {[$instance liberty_cell] eq "NULL"} {
        error "hold_endpoints: [get_full_name $instance] ($master) has no Liberty view"
    }
    dict set partitions $master 1
}
foreach master [dict keys [expr {[info exists partitions] ? $partitions : {}}]] {
    foreach corner $corners {
        if {![llength [lsearch -all -glob $views *${master}_$corner.lib]]} {
            error "hold_endpoints: no $corner view of $master in HOLD_VIEWS"
        }
    }
}

# Wires as the flow estimated them at the tree stage
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(HOLD_CLOCK_WIRE_RC)] && $::env(HOLD_CLOCK_WIRE_RC) ne ""} {
    lassign $::env(HOLD_CLOCK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    figure clock_wire_rc $resistance $capacitance
}

# The SDC, twice as in the flow: once for the clocks, then against the
# built tree, whose mean arrival its port budgets count from
if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
} else {
    set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 0
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(HOLD_SDC)
estimate_parasitics -placement
if {![llength [all_clocks]]} { error "hold_endpoints: the SDC made no clock" }
figure crpr [sta::crpr_enabled] [sta::crpr_mode]

source $scripts/hold_classes_common.tcl
::hold_classes::find_synchronisers

# The tree repair's cells, and the endpoints each one reaches
#
# A remove_buffers given no instance takes out every buffer, the clock tree's
# too, so the list is checked before and the design counted after.
set block [ord::get_db_block]
set hold_cells [get_cells -quiet hold*]
set masters {}
foreach cell $hold_cells {
    set master [get_property $cell ref_name]
    if {![regexp {^(HB\dxp67|BUFx)} $master]} {
        error "hold_endpoints: [get_full_name $cell] is a $master, not a buffer or delay cell"
    }
    dict incr masters $master
}
figure hold_cells [llength $hold_cells] $masters
set reach [dict create]
foreach cell $hold_cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    dict set reach [get_full_name $cell] [lmap pin [get_fanout -from $output -endpoints_only -flat] {get_full_name $pin}]
}

# Hold classes of the cells as they stand (the tree stage's report, with
# every cell classified from its paths now)
if {$mode eq "flow" && [info exists ::env(HOLD_CLASS_REPORT)]} {
    set ::env(HOLD_CLASS_FINAL) 1
    set ::env(HOLD_SLACK_MARGIN) $margin
    source $scripts/hold_classes.tcl
    figure hold_class_report $::env(HOLD_CLASS_REPORT)
}

proc clock_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { incr count }
    }
    return $count
}
set instances_before [llength [$block getInsts]]
set clock_nets_before [clock_nets $block]
if {[llength $hold_cells]} {
    remove_buffers {*}[lmap cell $hold_cells {get_full_name $cell}]
}
set instances_after [llength [$block getInsts]]
set clock_nets_after [clock_nets $block]
set left [llength [get_cells -quiet hold*]]
figure removed [expr {$instances_before - $instances_after}] of [llength $hold_cells] left $left \
    clock_nets $clock_nets_before $clock_nets_after
if {$instances_before - $instances_after != [llength $hold_cells] || $left || $clock_nets_after != $clock_nets_before} {
    error "hold_endpoints: removing the hold cells changed more than them"
}
estimate_parasitics -placement

# Endpoints under the margin at any corner
set endpoints [::hold_classes::scan $margin]
figure endpoints [dict size $endpoints]

# Worst hold at the partitions' input pins, under the margin or not
set partition_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ txf_*"] -filter "direction == input"]
if {[llength $partition_inputs]} {
    foreach corner $corners {
        set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to $partition_inputs] 0]
        if {$path_end eq ""} {
            figure boundary_worst $corner none
            continue
        }
        set start [get_property $path_end startpoint]
        set pin [get_property $path_end endpoint]
        figure boundary_worst $corner [format %.1f [get_property $path_end slack]] [get_full_name $pin] \
            [get_full_name $start] [::hold_classes::classify $start $pin]
    }
}

# Class, port and worst slack of each endpoint. At a partition the port is
# the input that starts the path or the output that ends it, and at the top
# a boundary endpoint's port is the partition pin itself.
set rows [dict create]
dict for {name endpoint} $endpoints {
    set start [dict get $endpoint start]
    set pin [dict get $endpoint pin]
    set class [::hold_classes::classify $start $pin]
    set port -
    if {$class eq "unclassified" && [$pin is_top_level_port]} {
        set class port_output
        set port $name
    } elseif {$class eq "port_input"} {
        set port [get_full_name $start]
    } elseif {$class eq "boundary"} {
        set port $name
    }
    dict set rows $name [list $class $port [dict get $endpoint slack] [dict get $endpoint scenes] \
        [expr {$start eq "" || $start eq "NULL" ? "-" : [get_full_name $start]}] 0]
}

# Each cell goes to the worst endpoint that it reaches, as in the hold-class report
set cells_unlisted 0
dict for {cell names} [dict get $reach] {
    set worst {}
    foreach name $names {
        if {![dict exists $rows $name]} continue
        set slack [lindex [dict get $rows $name] 2]
        if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $name $slack] }
    }
    if {$worst eq ""} {
        incr cells_unlisted
        continue
    }
    set row [dict get $rows [lindex $worst 0]]
    lset row 5 [expr {[lindex $row 5] + 1}]
    dict set rows [lindex $worst 0] $row
}
figure cells_without_endpoint $cells_unlisted

# Per-pin table
proc slack_at {scenes corner} {
    expr {[dict exists $scenes $corner] ? [format %.1f [dict get $scenes $corner]] : "-"}
}
file mkdir $folder
set table [open $folder/${design}_${mode}_endpoints.txt w]
puts $table "# $design, mode $mode, tree stage less its [llength $hold_cells] hold cells ($::env(HOLD_DB))"
puts $table "# endpoints under $margin ps at any corner; slack in ps, - where over the margin"
puts $table [format "%-12s %8s %8s %8s %5s  %-40s %-40s %s" class slow typical fast cells port endpoint start]
foreach name [lsort [dict keys $rows]] {
    lassign [dict get $rows $name] class port slack scenes start cells
    puts $table [format "%-12s %8s %8s %8s %5d  %-40s %-40s %s" $class [slack_at $scenes slow] \
        [slack_at $scenes typical] [slack_at $scenes fast] $cells $port $name $start]
}
close $table

# Summary by class and corner
set classes {port_input port_output scan_link boundary synchroniser internal unclassified}
foreach class $classes {
    set count 0
    set cells 0
    foreach corner $corners {
        set under($corner) 0
        set negative($corner) 0
        set lowest($corner) {}
    }
    dict for {name row} $rows {
        lassign $row row_class port slack scenes start row_cells
        if {$row_class ne $class} continue
        incr count
        incr cells $row_cells
        foreach corner $corners {
            if {![dict exists $scenes $corner]} continue
            set value [dict get $scenes $corner]
            incr under($corner)
            if {$value < 0} { incr negative($corner) }
            if {$lowest($corner) eq "" || $value < $lowest($corner)} { set lowest($corner) $value }
        }
    }
    set line [list $count $cells]
    foreach corner $corners {
        lappend line $under($corner) $negative($corner) \
            [expr {$lowest($corner) eq "" ? "-" : [format %.1f $lowest($corner)]}]
    }
    figure class $class {*}$line
}

# Summary by port group (bits and slice copies together)
set groups [dict create]
dict for {name row} $rows {
    lassign $row class port slack scenes start cells
    if {$port eq "-"} continue
    regsub {\[\d+\]$} $port {} group
    regsub {^u_slice\d/} $group {u_slice*/} group
    set key [list $class $group]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0 {} {} {}]
    }
    lassign [dict get $groups $key] count total worst_slow worst_typical worst_fast
    incr count
    incr total $cells
    foreach corner $corners {
        if {![dict exists $scenes $corner]} continue
        set value [dict get $scenes $corner]
        set variable worst_$corner
        if {[set $variable] eq "" || $value < [set $variable]} { set $variable $value }
    }
    dict set groups $key [list $count $total $worst_slow $worst_typical $worst_fast]
}
dict for {key numbers} $groups {
    lassign $numbers count total worst_slow worst_typical worst_fast
    set worst {}
    foreach value [list $worst_slow $worst_typical $worst_fast] {
        lappend worst [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }
    figure port {*}$key $count $total {*}$worst
}

figure end
