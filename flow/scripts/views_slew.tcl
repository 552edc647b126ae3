# Input slew limits of a level's SDC written into its timing views
#
#   tclsh views_slew.tcl LIMITS VIEW...
#
# LIMITS has a line "port limit" for each input port that the SDC limits,
# in ps (views_sdc.tcl writes it). Every such port must have an input pin in
# every view, or the views are refused.

lassign $argv limits_file
set views [lrange $argv 1 end]
if {![llength $views]} { error "views_slew: no view given" }

set channel [open $limits_file]
set limits {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "views_slew: $limits_file: unreadable line '$line'"
    }
    dict set limits {*}$line
}
close $channel

foreach view $views {
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { error "views_slew: $view: no time unit of 1ps or 1ns" }
    set scale [expr {$unit eq "ps" ? 1.0 : 0.001}]

    # The limit goes right after the direction of each limited input pin;
    # one written by an earlier run is dropped first.
    set lines {}
    set pin ""
    set written {}
    foreach line [split $text \n] {
        if {$pin ne "" && [regexp {^\s*max_transition\s*:} $line]} continue
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin [expr {[dict exists $limits $name] ? $name : ""}]
            lappend lines $line
            continue
        }
        if {[regexp {^\s*(bus|cell|timing|internal_power)\s*\(} $line]} { set pin "" }
        lappend lines $line
        if {$pin ne "" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
            lappend lines "${indent}max_transition : [format %.4f [expr {[dict get $limits $pin] * $scale}]];"
            dict incr written $pin
        }
    }
    set missing {}
    dict for {port limit} $limits {
        if {![dict exists $written $port] || [dict get $written $port] != 1} { lappend missing $port }
    }
    if {[llength $missing]} {
        error "views_slew: $view: no single input pin for [llength $missing] limited ports: [lrange $missing 0 9]"
    }
    set channel [open $view w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "views_slew: $view: max_transition on [dict size $written] input pins"
}
