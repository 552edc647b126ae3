# Slack of one level and mode in a fresh sta session, from its netlist, Liberty and SPEF and one SDC
#
#   HANDOFF_LEVEL=txf_top HANDOFF_MODE=func HANDOFF_NETLIST=FILE HANDOFF_SPEF_{SS,TT,FF}=FILE \
#   HANDOFF_VIEWS_{SS,TT,FF}="PARTITION.lib ..." HANDOFF_FOLDER=DIR HANDOFF_SDC=FILE \
#   [HANDOFF_PROJECT=1] HANDOFF_WRITTEN=FILE sta -no_init -exit scripts/handoff_sdc_check.tcl
#
# HANDOFF_PROJECT=1 reads the project's SDC with sign-off's SDC procedures,
# as sign-off does; otherwise HANDOFF_SDC must stand alone. Figures go out as
# lines "handoff check: KEY VALUE", and "handoff check: end" closes a session
# that ran to its end.
suppress_msg 1212 1140 1111

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/handoff_libraries.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set sdc [file normalize $::env(HANDOFF_SDC)]
set project [expr {[info exists ::env(HANDOFF_PROJECT)] && $::env(HANDOFF_PROJECT) eq "1"}]

proc figure {key args} {
    puts "handoff check: $key [join $args]"
}

read_corner_libraries $::env(HANDOFF_FOLDER)
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_corner_parasitics

# Constraints
# In openroad, sign-off's procedures leave the banks and partitions out of
# the registers whose mean clock arrival they take, because their LEF
# masters are blocks. sta has no database, so the libraries of those macros
# are named to them here, once, and the SDC's own load of them is skipped.
if {$project} {
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    unset -nocomplain ::env(TXF_VIEWS)
    set procedures /opt/signoff/sdc.tcl
    source $procedures
    set macro_cells {}
    foreach library $::handoff_macro_libraries {
        foreach cell [get_lib_cells $library/*] { lappend macro_cells [get_name $cell] }
    }
    proc ::clock_arrival::macros {} [list return [lsort -unique $macro_cells]]
    rename ::source ::handoff_source
    proc ::source {file args} {
        if {[file normalize $file] eq [file normalize $::procedures]} return
        uplevel 1 [list ::handoff_source $file {*}$args]
    }
    set here [pwd]
    cd $root
    source $sdc
    cd $here
    rename ::source {}
    rename ::handoff_source ::source
} else {
    read_sdc $sdc
}
figure sdc $sdc
figure project $project

# The SPEF again, since a load set after the first arrival query is only
# seen once the parasitics are read anew
read_corner_parasitics
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Slack in ps
proc ps {value} {
    format %.4f $value
}

foreach corner $handoff_corners {
    foreach {side word} {max setup min hold} {
        figure ${word}_worst $corner [ps [worst_slack -corner $corner -$side]]
        figure ${word}_tns $corner [ps [total_negative_slack -corner $corner -$side]]
    }
}

# Port slack, worst over the corners: each port's worst and a sum over all
# ports, so that a port delay with another reference or value shows. Clock
# ports, and ports held by case analysis, which have no required time, are
# left out.
set ports {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_sim_logic_value $pin] in {0 1} || [sta::is_clock $pin]} continue
    dict lappend ports [sta::pin_direction $pin] $pin
}
$iterator finish
foreach {side word} {max setup min hold} {
    foreach direction {input output} {
        set worst ""
        set sum 0.0
        set counted 0
        foreach pin [expr {[dict exists $ports $direction] ? [dict get $ports $direction] : {}}] {
            set slack [get_property $pin slack_$side]
            if {$slack eq "" || abs($slack) > 1e6} continue
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
            set sum [expr {$sum + $slack}]
            incr counted
        }
        if {$worst ne ""} { set worst [ps $worst] }
        figure ${word}_${direction}_ports $counted $worst [ps $sum]
    }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
figure unconstrained $unconstrained

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_WRITTEN)
figure end
