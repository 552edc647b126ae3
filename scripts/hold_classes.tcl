# Hold endpoints and the tree's hold repair cells by class

source [file join [file dirname [info script]] hold_classes_common.tcl]

# Report
if {[info exists ::env(HOLD_CLASS_REPORT)]} {
    set hold_class_report $::env(HOLD_CLASS_REPORT)
} elseif {[info exists ::env(REPORTS_DIR)]} {
    set hold_class_report $::env(REPORTS_DIR)/4_hold_classes.rpt
} else {
    error "hold_classes: set HOLD_CLASS_REPORT to the report's path"
}

# The post-tree hook sources this file twice in one session, just before and
# just after the timing repair. The first call keeps each endpoint's class,
# so the second knows it comes after the repair and appends to the report.
#
# On a final layout (HOLD_CLASS_FINAL=1, scripts/hold_classes_final.tcl) it
# runs once: every delay cell of the layout, the tree repair's and the
# closing stage's alike (hold* from either repair, eco_delay* from the
# closing edit), is classified from the paths through it as they are now.
set hold_class_final [expr {[info exists ::env(HOLD_CLASS_FINAL)] && $::env(HOLD_CLASS_FINAL)}]
set hold_class_after [expr {[info exists ::hold_classes::before] || $hold_class_final}]
set hold_class_cells [get_cells -quiet hold*]
# At global route the tree's cells are already in place; only the new ones
# are classified.
if {[info exists ::hold_classes::kept]} {
    set hold_class_new {}
    foreach cell $hold_class_cells {
        if {![dict exists $::hold_classes::kept [get_full_name $cell]]} {
            lappend hold_class_new $cell
        }
    }
    set hold_class_cells $hold_class_new
}
if {$hold_class_final} {
    set ::hold_classes::before [dict create]
    # The closing edit also names the repeaters that it puts on far clock
    # branches eco_delay*; those drive clock nets and are no hold cells.
    foreach cell [get_cells -quiet eco_delay*] {
        set output [[sta::sta_to_db_inst $cell] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
        lappend hold_class_cells $cell
    }
}
if {!$hold_class_after && [llength $hold_class_cells]} {
    error "hold_classes: [llength $hold_class_cells] hold* cells before the repair; source this just before it"
}
if {[catch {open $hold_class_report [expr {$hold_class_after && !$hold_class_final ? "a" : "w"}]} hold_class_channel]} {
    error "hold_classes: cannot write $hold_class_report: $hold_class_channel"
}

# The SDC's own choice of mode, and the repair's margin and scenes
set hold_class_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set hold_class_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set hold_class_scenes [get_scenes *]
if {![llength [all_clocks]] || ![llength $hold_class_scenes]} {
    close $hold_class_channel
    error "hold_classes: no clocks or no scenes, so hold can't be timed"
}

::hold_classes::find_synchronisers

set hold_class_endpoints [::hold_classes::scan $hold_class_margin]

if {!$hold_class_after} {
    # Before the repair
    set ::hold_classes::before [dict create]
    set hold_class_rows [dict create]
    dict for {name endpoint} $hold_class_endpoints {
        set class [::hold_classes::classify [dict get $endpoint start] [dict get $endpoint pin]]
        dict set ::hold_classes::before $name [list [dict get $endpoint slack] $class]
        dict lappend hold_class_rows $class [list [dict get $endpoint slack] $name \
            [get_full_name [dict get $endpoint start]] [dict get $endpoint scenes]]
    }

    puts $hold_class_channel "Hold endpoints before repair ([current_design], mode $hold_class_mode)"
    puts $hold_class_channel "Endpoints under the repair's margin of $hold_class_margin ps at any of the scenes\
        $hold_class_scenes; slack in ps.\n"
    puts $hold_class_channel [format "%-14s %9s %9s %s" class endpoints "below 0" \
        [join [lmap scene $hold_class_scenes {format "%11s" "worst $scene"}]]]
    set hold_class_total 0
    foreach class $::hold_classes::classes {
        set rows [expr {[dict exists $hold_class_rows $class] ? [dict get $hold_class_rows $class] : {}}]
        set negative 0
        foreach row $rows {
            if {[lindex $row 0] < 0} {
                incr negative
            }
        }
        set worst {}
        foreach scene $hold_class_scenes {
            set values {}
            foreach row $rows {
                if {[dict exists [lindex $row 3] $scene]} {
                    lappend values [dict get [lindex $row 3] $scene]
                }
            }
            lappend worst [format "%11s" [::hold_classes::worst $values]]
        }
        puts $hold_class_channel [format "%-14s %9d %9d %s" $class [llength $rows] $negative [join $worst]]
        incr hold_class_total [llength $rows]
    }
    puts $hold_class_channel [format "%-14s %9d" total $hold_class_total]

    # Worst endpoints of each class, and every unclassified one
    foreach class $::hold_classes::classes {
        if {![dict exists $hold_class_rows $class]} {
            continue
        }
        set rows [lsort -real -index 0 [dict get $hold_class_rows $class]]
        if {$class ne "unclassified"} {
            set rows [lrange $rows 0 4]
        }
        puts $hold_class_channel "\n$class, worst first (slack, endpoint, start):"
        foreach row $rows {
            puts $hold_class_channel [format "  %8.1f  %s  from %s" {*}[lrange $row 0 2]]
        }
    }
} else {
    # After the repair
    # Each cell follows its output through other hold cells and any logic to
    # the endpoints, and goes to the class of the worst of them before the
    # repair, because the repair works from the worst endpoint and one cell can
    # delay the loads of several. Setup repair runs first in the same command
    # and can push an endpoint under the margin that the first call did not
    # list, so a cell that reaches only such endpoints is classified from their
    # paths as they are now.
    set hold_class_counts [dict create]
    set hold_class_mixed [dict create]
    set hold_class_masters [dict create]
    set hold_class_later 0
    set hold_class_lost {}
    foreach cell $hold_class_cells {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set reached {}
        set unlisted {}
        foreach pin [get_fanout -from $output -endpoints_only -flat] {
            set name [get_full_name $pin]
            if {[dict exists $::hold_classes::before $name]} {
                lappend reached [dict get $::hold_classes::before $name]
            } else {
                lappend unlisted $pin
            }
        }
        if {![llength $reached] && [llength $unlisted]} {
            incr hold_class_later
            foreach pin $unlisted {
                set path_end [lindex [find_timing_paths -path_delay min -to $pin] 0]
                if {$path_end ne ""} {
                    set slack [get_property $path_end slack]
                    set start [get_property $path_end startpoint]
                    lappend reached [list $slack [::hold_classes::classify $start $pin]]
                }
            }
        }
        if {[llength $reached]} {
            set class [lindex [lsort -real -index 0 $reached] 0 1]
        } else {
            set class unclassified
            lappend hold_class_lost [get_full_name $cell]
        }
        dict incr hold_class_counts $class
        if {[llength [lsort -unique [lmap item $reached {lindex $item 1}]]] > 1} {
            dict incr hold_class_mixed $class
        }
        dict incr hold_class_masters "$class [get_property $cell ref_name]"
    }

    # Endpoints still under the margin, by their class from the first call
    set hold_class_left [dict create]
    dict for {name endpoint} $hold_class_endpoints {
        if {[dict exists $::hold_classes::before $name]} {
            set class [lindex [dict get $::hold_classes::before $name] 1]
        } else {
            set class [::hold_classes::classify [dict get $endpoint start] [dict get $endpoint pin]]
        }
        dict lappend hold_class_left $class [dict get $endpoint slack]
    }

    if {$hold_class_final} {
        puts $hold_class_channel "Hold delay cells of the layout ([current_design], mode $hold_class_mode):\
            hold* and eco_delay*, [llength $hold_class_cells] in the design, each classified from its paths as they\
            are now (the tree repair's and the closing stage's alike)"
    } else {
        puts $hold_class_channel "\nHold cells after repair (hold*, [llength $hold_class_cells] placed by it)"
    }
    puts $hold_class_channel "Mixed cells also feed endpoints of another class. Endpoints still under the\
        margin of $hold_class_margin ps, and their worst slack in ps.\n"
    puts $hold_class_channel [format "%-14s %7s %7s %10s %8s  %s" class cells mixed endpoints worst masters]
    foreach class $::hold_classes::classes {
        set count [expr {[dict exists $hold_class_counts $class] ? [dict get $hold_class_counts $class] : 0}]
        set mixed [expr {[dict exists $hold_class_mixed $class] ? [dict get $hold_class_mixed $class] : 0}]
        set left [expr {[dict exists $hold_class_left $class] ? [dict get $hold_class_left $class] : {}}]
        set masters {}
        dict for {key number} $hold_class_masters {
            if {[lindex $key 0] eq $class} {
                lappend masters "[lindex $key 1] $number"
            }
        }
        puts $hold_class_channel [format "%-14s %7d %7d %10d %8s  %s" $class $count $mixed [llength $left] \
            [::hold_classes::worst $left] [join $masters ", "]]
    }
    puts $hold_class_channel [format "%-14s %7d" total [llength $hold_class_cells]]
    if {!$hold_class_final} {
        puts $hold_class_channel "\n$hold_class_later cells reach only endpoints that were not under the margin before\
            the repair, and are classified from their paths after it."
    }
    if {[llength $hold_class_lost]} {
        puts $hold_class_channel "Cells that reach no timed endpoint: [join $hold_class_lost {, }]"
    }
}

close $hold_class_channel
