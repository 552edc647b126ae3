# Stand-alone SDC of one level and mode, written from the project's constraints on the routed database
#
#   HANDOFF_LEVEL=txf_top HANDOFF_MODE=func HANDOFF_DB=6_final.odb HANDOFF_SPEF_{SS,TT,FF}=FILE \
#   HANDOFF_VIEWS_{SS,TT,FF}="PARTITION.lib ..." HANDOFF_FOLDER=DIR HANDOFF_OUT=FILE \
#     openroad -no_init -exit scripts/handoff_sdc.tcl
suppress_message STA 1212
suppress_message STA 1140

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/handoff_libraries.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set sdc $root/constraints/$level.sdc
set out $::env(HANDOFF_OUT)

read_corner_libraries $::env(HANDOFF_FOLDER)
read_db $::env(HANDOFF_DB)
read_corner_parasitics

# Constraint commands
# Each call that the project SDC makes is recorded with its arguments and
# the comment block that heads it in the file, and then carried out.
namespace eval ::handoff {
    variable calls {}
    variable sdc $::sdc
    variable self [file normalize [info script]]
    set file [open $sdc]
    variable lines [split [read $file] \n]
    close $file
}

# The comment block over a line: upwards through code to the first comment
# lines, and no further than a blank line.
proc ::handoff::comment {line} {
    variable lines
    set found {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {$text eq ""} break
        if {[string match #* $text]} {
            set found [linsert $found 0 $text]
        } elseif {[llength $found]} {
            break
        }
    }
    return [join $found \n]
}

# Whether the SDC itself makes the call, rather than one of sign-off's
# procedures, and the comment of the innermost line there that has one
proc ::handoff::site {} {
    variable sdc
    variable self
    set inside 0
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] eq $self} continue
        if {[file normalize [dict get $frame file]] ne $sdc} {
            if {!$inside} { return {0 {}} }
            continue
        }
        set inside 1
        set text [comment [dict get $frame line]]
        if {$text ne ""} { return [list 1 $text] }
    }
    return [list $inside ""]
}

proc ::handoff::called {command real args} {
    variable calls
    lassign [site] inside text
    if {$inside} { lappend calls [list $command $text $args] }
    # The timer reads the line of an exception from the frames above it, so
    # this frame gives way to the real command.
    tailcall $real {*}$args
}

proc ::handoff::wrap {command} {
    if {[info commands ::$command] eq ""} return
    set origin [namespace origin ::$command]
    if {$origin ne "::$command"} {
        rename ::$command {}
        interp alias {} ::$command {} $origin
    }
    set real [namespace qualifiers $origin]::handoff_real_[namespace tail $origin]
    rename $origin $real
    interp alias {} $origin {} ::handoff::called $command $real
}

foreach command {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_gating_check set_clock_sense set_sense
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
    set_timing_derate set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
    set_max_transition set_max_capacitance set_max_fanout set_ideal_network set_ideal_latency
    set_ideal_transition set_data_check set_max_time_borrow set_min_pulse_width group_path
    set_resistance set_wire_load_model set_operating_conditions
} {
    ::handoff::wrap $command
}

# The project's constraints, as sign-off reads them after the tree
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
unset -nocomplain ::env(TXF_VIEWS)
set here [pwd]
cd $root
source $sdc
cd $here

# Arguments as text
# Objects become one query by name for each kind, in their order.
proc ::handoff::query {objects} {
    set groups {}
    foreach object $objects {
        regexp {_p_(\w+)$} $object -> kind
        switch $kind {
            Port { set name [get_full_name $object]; set query get_ports }
            Pin { set name [get_full_name $object]; set query get_pins }
            Net { set name [get_full_name $object]; set query get_nets }
            Instance { set name [get_full_name $object]; set query get_cells }
            Clock { set name [get_name $object]; set query get_clocks }
            LibertyCell { set name [[$object liberty_library] name]/[$object name]; set query get_lib_cells }
            default { error "no query for $object" }
        }
        if {[regexp {[\s{}\\]} $name]} { error "a name that the SDC cannot carry: $name" }
        if {![dict exists $groups $query] || $name ni [dict get $groups $query]} { dict lappend groups $query $name }
    }
    set words {}
    dict for {query names} $groups {
        set lines {}
        set line {}
        foreach name $names {
            if {[llength $line] && [string length [join $line]] + [string length $name] > 100} {
                lappend lines [join $line]
                set line {}
            }
            lappend line $name
        }
        lappend lines [join $line]
        lappend words "\[$query {[join $lines " \\\n    "]}\]"
    }
    if {[llength $words] == 1} { return [lindex $words 0] }
    return "\[list [join $words { }]\]"
}

proc ::handoff::word {word} {
    if {[llength $word] && ![llength [lsearch -all -not -regexp $word {^_[0-9a-f]+_p_\w+$}]]} {
        return [query $word]
    }
    if {[regexp {^[-\w.*:/]+$} $word]} { return $word }
    return [list $word]
}

# Stand-alone SDC
# Sign-off's procedures set every clock propagated once the tree is built.
# That is written out after the paragraph of the last clock definition.
set propagated {}
foreach clock [all_clocks] {
    if {[$clock is_propagated]} { lappend propagated $clock }
}
set calls $::handoff::calls
set clocks_end [lindex [lsearch -all -index 0 $calls create_clock] end]
if {$clocks_end eq ""} { error "$sdc creates no clock in mode $mode" }
while {$clocks_end + 1 < [llength $calls]
       && [lindex $calls $clocks_end+1 1] eq [lindex $calls $clocks_end 1]} {
    incr clocks_end
}

set file [open $out w]
set variant [expr {[info exists ::env(HANDOFF_VARIANT)] && $::env(HANDOFF_VARIANT) ne "base" ? " ($::env(HANDOFF_VARIANT))" : ""}]
puts $file "# Generated by scripts/handoff_sdc.tcl from constraints/$level.sdc, mode $mode, on the routed $level$variant; do not edit."
puts $file "# Times in ps, capacitances in fF. Port delays count from the clock pin of the register nearest the"
puts $file "# mean clock arrival at SS, TT and FF (-reference_pin), as measured on this layout."
puts $file "set_units -time ps -capacitance fF"
set heading ""
set index 0
foreach call $calls {
    lassign $call command text arguments
    if {$text ne $heading} {
        puts $file ""
        puts $file $text
        set heading $text
    }
    puts $file [join [concat $command [lmap argument $arguments { ::handoff::word $argument }]] " "]
    if {$index == $clocks_end && [llength $propagated]} {
        set heading "# The tree is built, so the clocks are propagated"
        puts $file ""
        puts $file $heading
        puts $file "set_propagated_clock [::handoff::query $propagated]"
    }
    incr index
}
close $file
puts "handoff sdc: [llength $calls] commands from $sdc, mode $mode, to $out"
