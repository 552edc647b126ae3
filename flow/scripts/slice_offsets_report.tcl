# Port registers, banks and row-sum outputs of a slice layout at one corner
#
#   OFFSETS_DB=6_final.odb OFFSETS_SPEF=6_final.spef OFFSETS_CORNER=SS|TT|FF \
#   SIGNOFF_MODE=func|capture|shift openroad -no_init -exit slice_offsets_report.tcl
#
# One corner is loaded, as sign-off loads it. Without OFFSETS_SPEF the
# placement's estimated wires are used. The row sums' floor is the least
# hold slack at TXF_LATE_PORTS with their -min output delay at zero: the time
# after the mean arrival (beyond the hold uncertainty) before which no
# row-sum output changes.
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
foreach name {OFFSETS_DB OFFSETS_CORNER SIGNOFF_MODE TXF_OFFSET_SKIP TXF_LATE_PORTS TXF_SDC} {
    if {![info exists ::env($name)]} { error "slice_offsets_report: $name is unset" }
}
set corner $::env(OFFSETS_CORNER)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The platform's own releases of each group
foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set files [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
        if {[llength $files] != 1} { error "slice_offsets_report: no single $group ${vt}VT library at $corner" }
        read_liberty [lindex $files 0]
    }
}
read_liberty $libraries/fakeram7_256x32.lib
read_db $::env(OFFSETS_DB)
set ::clock_tree_built 1
source $::env(TXF_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set estimate [expr {![info exists ::env(OFFSETS_SPEF)]}]
if {!$estimate} { read_spef $::env(OFFSETS_SPEF) }

source [file join [file dirname [info script]] slice_clock_offsets.tcl]
::clock_offsets::measure $estimate
set mean [dict get $::clock_offsets::mean default]
set latency $::clock_offsets::latency

proc group_line {label pins} {
    global latency mean
    set values {}
    foreach pin $pins { lappend values [expr {[dict get $latency $pin default] - $mean}] }
    if {![llength $values]} { error "slice_offsets_report: group $label is empty" }
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "offsets %-3s %-8s %-16s %5d %+8.1f %+8.1f %+8.1f" $::corner $::env(SIGNOFF_MODE) $label \
        [llength $values] $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set banks {}
dict for {pin _} $latency {
    if {[[[[ord::get_db_block] findInst [file dirname $pin]] getMaster] isBlock]} { lappend banks $pin }
}
set late [dict keys [::clock_offsets::row_sum_registers]]
set ports [concat [dict keys [::clock_offsets::input_registers]] $late]
puts [format "offsets %-3s %-8s %-16s %5s %8s %8s %8s" corner mode group pins mean low high]
puts [format "offsets %-3s %-8s mean arrival %.1f ps" $corner $::env(SIGNOFF_MODE) $mean]
group_line inputs [dict keys [::clock_offsets::input_registers]]
group_line row_sums $late
group_line banks $banks

# Row-sum floor with the -min output delay at zero
set row_sum_ports [get_ports $::env(TXF_LATE_PORTS)]
set_output_delay {*}$outside -min 0 $row_sum_ports
set floor 1e9
set where ""
foreach end [find_timing_paths -to $row_sum_ports -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack < $floor} {
        set floor $slack
        set where [get_full_name [$end pin]]
    }
}
if {$where eq ""} { error "slice_offsets_report: no hold path to $::env(TXF_LATE_PORTS)" }
puts [format "offsets %-3s %-8s row-sum floor %.1f ps at %s" $corner $::env(SIGNOFF_MODE) $floor $where]
