# Flat timing of txf_top and both partitions from their own netlists, one mode and corner a session
#
#   FLAT_MODE=func FLAT_CORNER=slow FLAT_FOLDER=DIR FLAT_{TOP,SLICE,COMBINE}_NETLIST=FILE \
#   FLAT_{TOP,SLICE,COMBINE}_SPEF=FILE sta -no_init -exit scripts/flat_timing.tcl
#
# FLAT_DRY_RUN=1 reads no SPEF and FLAT_CLOCKS=ideal keeps the clocks ideal,
# for netlists that have no wires or tree yet. Figures go out as lines
# "flat: KEY VALUE", and "flat: end" marks a session that ran to its end.
suppress_msg 1212 1140

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set folder [file normalize $::env(FLAT_FOLDER)]
set dry [expr {[info exists ::env(FLAT_DRY_RUN)] && $::env(FLAT_DRY_RUN) eq "1"}]
set propagated [expr {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$root/constraints/txf_top.sdc"}]
set partitions {u_slice0 txf_slice u_slice1 txf_slice u_slice2 txf_slice u_slice3 txf_slice u_combine txf_combine}
file mkdir $folder

proc figure {key args} {
    puts "flat: $key [join $args]"
}

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

figure mode $mode
figure corner $corner
figure sdc $sdc
figure clocks [expr {$propagated ? "propagated" : "ideal"}]

# Libraries of the corner, as the flow lists them
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views {}
foreach vt {L R SL} {
    lappend views $libraries/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    lappend views $libraries/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    lappend views $libraries/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    lappend views $libraries/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    lappend views $libraries/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
lappend views $libraries/fakeram7_256x32.lib

# An ICG held open by SE or ENA passes no rising edge in OpenSTA, because
# the condition on its falling-only arc disables the default arc. The
# condition is dropped from a copy of each library that has it, as sign-off
# does, so that registers behind gates stay timed in shift mode.
foreach view $views {
    if {[string match *.gz $view]} {
        read_liberty $view
        continue
    }
    set file [open $view]
    set text [read $file]
    close $file
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count} {
        set view $folder/[file tail $view]
        set file [open $view w]
        puts -nonewline $file $text
        close $file
    }
    read_liberty $view
}

# Netlists
foreach name {SLICE COMBINE TOP} {
    set netlist $::env(FLAT_${name}_NETLIST)
    if {![file readable $netlist]} { error "no netlist $netlist" }
    figure netlist [string tolower $name] $netlist
    read_verilog $netlist
}
link_design txf_top

# A partition that failed to link would stand as an empty black box and time nothing.
foreach {instance module} $partitions {
    set cell [get_cells $instance]
    if {[get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
        error "$instance is not linked to the netlist of $module"
    }
    set children [llength [get_cells $instance/*]]
    if {!$children} { error "$instance holds no cells" }
    figure cells $instance $children
}

# Any other cell without a view would stand as a black box too
set boxes {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [$instance liberty_cell] ne "NULL"} continue
    lappend boxes [get_full_name $instance]
}
figure black_boxes [llength $boxes]
if {[llength $boxes]} { error "cells without a Liberty view: [lrange $boxes 0 9]" }

# Parasitics, the top's first and then each copy of a partition under its path
set spef_warnings 0
proc read_parasitics {spef {path ""}} {
    global spef_warnings
    if {![file readable $spef]} { error "no parasitics $spef" }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    sta::redirect_string_begin
    if {$path eq ""} { read_spef $spef } else { read_spef -path $path $spef }
    set text [sta::redirect_string_end]
    sta::set_path_divider /
    set warnings [lsearch -all -inline [split $text \n] *Warning*]
    incr spef_warnings [llength $warnings]
    puts [join [lrange $warnings 0 9] \n]
    figure spef [expr {$path eq "" ? "txf_top" : $path}] $spef [llength $warnings]
}

if {$dry} {
    figure dry_run "no parasitics read, wires unestimated"
} else {
    read_parasitics $::env(FLAT_TOP_SPEF)
    foreach {instance module} $partitions {
        read_parasitics $::env(FLAT_[string toupper [string range $module 4 end]]_SPEF) $instance
    }
    figure spef_warnings $spef_warnings
}

# Constraints of the top, read as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built $propagated

# Port budgets count from the mean clock arrival at the top's own registers,
# as in sign-off's run of the top, where the partitions are macros. Sign-off's
# helpers are loaded once here with their register list held to the top's
# cells, and the SDC's own load of them is skipped.
set helpers /opt/signoff/sdc.tcl
source $helpers
rename ::clock_arrival::latencies ::clock_arrival::every_latency
proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::every_latency $skip] {
        dict for {pin corners} $pins {
            if {[string first / [sta::get_full_name [$pin instance]]] < 0} {
                dict set found $clock $pin $corners
            }
        }
    }
    return $found
}
rename ::source ::flat_source
proc ::source {file args} {
    if {[file normalize $file] eq [file normalize $::helpers]} return
    uplevel 1 [list ::flat_source $file {*}$args]
}
set here [pwd]
cd $root
source $sdc
cd $here
rename ::source {}
rename ::flat_source ::source
if {$propagated} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
}
sta::set_analysis_type_cmd on_chip_variation
# Only the clock path that launch and capture truly share is credited back
sta::set_crpr_enabled 1
figure crpr [sta::crpr_enabled] [sta::crpr_mode]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The banks have a typical view only, so the slice's own constraints derate
# them by 10% on top of the 5% of every cell. The top's do not, since no bank
# stands at the top, so the flat run adds it here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Parasitic annotation
#
# The tree builder's dummy loads (clkload*) drive no net, so only drivers
# with a load somewhere behind them count. A name that cannot be found
# counts too.
proc loaded {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { return 1 }
    set pins [$pin connected_pin_iterator]
    set loads 0
    while {[$pins has_next]} {
        set other [$pins next]
        if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} { incr loads }
    }
    $pins finish
    return [expr {$loads > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} { error "cannot read report_parasitic_annotation" }
set unannotated {}
set unloaded 0
if {$dry} {
    figure unannotated all
} else {
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[loaded $name]} { lappend unannotated $name } else { incr unloaded }
    }
    figure unannotated [llength $unannotated]
    figure unannotated_unloaded $unloaded
    if {[llength $unannotated]} {
        puts "Unannotated drivers with loads, first 50:"
        puts [join [lrange $unannotated 0 49] \n]
    }
}

# Slack
foreach {side word} {max setup min hold} {
    figure ${word}_wns [format %.1f [worst_slack -$side]]
    figure ${word}_tns [format %.1f [total_negative_slack -$side]]
    figure ${word}_endpoints [sta::endpoint_violation_count $side]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
if {![regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained] && [string match *unconstrained* $text]} {
    error "cannot read check_setup"
}
figure unconstrained $unconstrained
if {$unconstrained} {
    puts "Unconstrained endpoints, first 40:"
    puts [join [lrange [split [string trim $text] \n] 0 40] \n]
}

# Worst paths
foreach {side word} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 9] {
        set path [$end path]
        set start [$path start_path]
        figure ${word}_path [ps [$end slack]] [get_full_name [$start pin]] [get_full_name [$end pin]]
    }
}

# scan_en at every SE pin in capture. The SDC times each SE pin against its
# own clock's test budget and cuts the port's two cross pairs, which
# sign-off's constrained check does not accept; this stands in for it. Every
# SE pin (scan flops and clock gates, the partitions', the ring's and the
# spares' alike) must have its worst setup and hold path from scan_en
# launched by the clock that captures it, and the pins on clk_ring must be
# among them. Figures: se_pins COUNT, and se_setup and se_hold with the pins
# timed on clk, on clk_ring, on another pair, and the worst slack on
# clk_ring. The pins are gathered before any path is searched, since a
# search's results are freed by the next timing query.
if {$mode eq "capture"} {
    set se_pins [get_pins -hierarchical */SE]
    set count [llength $se_pins]
    figure se_pins $count
    foreach {side word} {max setup min hold} {
        set timed [dict create clk 0 clk_ring 0]
        set other 0
        set worst ""
        if {$count} {
            set ends [find_timing_paths -through [get_ports scan_en] -to $se_pins -path_delay $side \
                -group_path_count [expr {4 * $count}] -endpoint_path_count 1 -sort_by_slack]
            foreach end $ends {
                set launch [get_property $end startpoint_clock]
                set capture [get_property $end endpoint_clock]
                set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
                set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
                if {$launch eq $capture && [dict exists $timed $capture]} {
                    dict incr timed $capture
                    if {$capture eq "clk_ring"} {
                        set slack [ps [$end slack]]
                        if {$worst eq "" || $slack < $worst} { set worst $slack }
                    }
                } else {
                    incr other
                }
            }
        }
        figure se_$word [dict get $timed clk] [dict get $timed clk_ring] $other \
            [expr {$worst eq "" ? "none" : $worst}]
    }
}

# Clock arrival at a pin for each clock: {clock {early late}} in ps
#
# An ideal clock's path still carries the delay of the unbuffered network,
# which the checks do not use, so it counts as its ideal latency of zero.
proc arrivals {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
                set time 0.0
                if {$kind eq "prop"} {
                    set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
                }
                set index [expr {$side eq "min" ? 0 : 1}]
                if {![dict exists $found $clock]} { dict set found $clock [list $time $time] }
                set pair [dict get $found $clock]
                set old [lindex $pair $index]
                lset pair $index [expr {$side eq "min" ? min($old, $time) : max($old, $time)}]
                dict set found $clock $pair
            }
            $paths finish
        }
    }
    return $found
}

proc level_of {name} {
    foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_combine} {
        if {[string match $instance/* $name]} { return $instance }
    }
    return top
}

# Register clock pins by instance, with the banks apart from the registers
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}

# Span of arrivals over pins: {clock {count early late mid_sum mid_low mid_high}},
# where mid is the midpoint of a pin's early and late arrival
proc span {pins} {
    set spans {}
    foreach pin $pins {
        dict for {clock pair} [arrivals $pin] {
            lassign $pair early late
            set mid [expr {($early + $late) / 2}]
            if {![dict exists $spans $clock]} {
                dict set spans $clock [list 1 $early $late $mid $mid $mid]
                continue
            }
            lassign [dict get $spans $clock] count low high sum mid_low mid_high
            dict set spans $clock [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}] \
                [expr {$sum + $mid}] [expr {min($mid_low, $mid)}] [expr {max($mid_high, $mid)}]]
        }
    }
    return $spans
}

# Insertion delay at every register, by level, and at the banks
set groups {}
dict for {name pin} $clock_pins {
    set group [level_of $name]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} { set group $group/banks }
    dict lappend groups $group $pin
}
set whole {}
foreach group [lsort [dict keys $groups]] {
    dict for {clock numbers} [span [dict get $groups $group]] {
        lassign $numbers count low high sum
        figure insertion $clock $group $count [format %.1f $low] [format %.1f $high]
        if {![string match */banks $group]} {
            if {[dict exists $whole $clock]} {
                lassign [dict get $whole $clock] count0 low0 high0
                incr count $count0
                set low [expr {min($low, $low0)}]
                set high [expr {max($high, $high0)}]
            }
            dict set whole $clock [list $count $low $high]
        }
    }
}
dict for {clock numbers} $whole {
    lassign $numbers count low high
    figure insertion $clock all $count [format %.1f $low] [format %.1f $high]
}

# Skew at the partition boundaries
#
# The clock pin of a partition is a hierarchical pin, which has no arrival of
# its own, so it is read at the first cells behind it. The registers (banks
# included) that meet a partition's ports are found from the ports' fan-in
# and fan-out, and clock gates are left out. Each side's span runs from the
# earliest early arrival to the latest late one. The spread and the offset
# between the sides' means use each pin's midpoint, so that the derates do
# not count as skew.
foreach {instance module} $partitions {
    set inside {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
        if {[get_property $pin is_hierarchical]} continue
        lappend inside $pin
    }
    dict for {clock numbers} [span $inside] {
        lassign $numbers count low high
        figure clock_pin $clock $instance [format %.1f $low] [format %.1f $high]
    }

    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
        if {[$pin port_name] eq "clk"} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    foreach {direction pins} [list in $inputs out $outputs] {
        set near {}
        set far {}
        set starts [get_fanin -to $pins -startpoints_only -flat]
        set ends [get_fanout -from $pins -endpoints_only -flat]
        foreach pin [concat $starts $ends] {
            if {[$pin is_top_level_port]} continue
            set name [get_full_name [$pin instance]]
            if {![dict exists $clock_pins $name]} continue
            set register [dict get $clock_pins $name]
            set name [get_full_name $register]
            if {[level_of $name] eq $instance} { dict set near $name $register } else { dict set far $name $register }
        }
        set near_span [span [dict values $near]]
        set far_span [span [dict values $far]]
        foreach clock [lsort -unique [concat [dict keys $near_span] [dict keys $far_span]]] {
            if {![dict exists $near_span $clock] || ![dict exists $far_span $clock]} {
                figure boundary $clock $instance $direction "one side only"
                continue
            }
            lassign [dict get $near_span $clock] near_count near_low near_high near_sum near_mid_low near_mid_high
            lassign [dict get $far_span $clock] far_count far_low far_high far_sum far_mid_low far_mid_high
            set spread [expr {max($near_mid_high, $far_mid_high) - min($near_mid_low, $far_mid_low)}]
            set offset [expr {$near_sum / $near_count - $far_sum / $far_count}]
            figure boundary $clock $instance $direction \
                outside $far_count [format %.1f $far_low] [format %.1f $far_high] \
                inside $near_count [format %.1f $near_low] [format %.1f $near_high] \
                spread [format %.1f $spread] offset [format %.1f $offset]
        }
    }
}

# Boundary minima
#
# For every input pin of a partition: the earliest data arrival at its first
# cells inside (launch clock early, 5% OCV), the hold paths through it with
# their worst slack, and the clock reconvergence credit of those paths. The
# minimum that the driving side guarantees, counted from the capture
# partition's mean late clock arrival at its registers (banks aside), is
# arrival - mean + credit, with the smallest credit of the pin's paths. It is
# what the partition could count as a -min input delay.
proc late_mean {pins clock} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set found [arrivals $pin]
        if {![dict exists $found $clock]} continue
        set sum [expr {$sum + [lindex [dict get $found $clock] 1]}]
        incr count
    }
    if {!$count} { error "no $clock registers to take a mean arrival from" }
    return [expr {$sum / $count}]
}

# Earliest data arrival of any clock at a pin, in ps from the launch edge
proc data_arrival {pin} {
    set early {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge min]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[string match "*(clock*" [$path tag]]} continue
                set time [sta::time_sta_ui [$path arrival]]
                if {$early eq "" || $time < $early} { set early $time }
            }
            $paths finish
        }
    }
    return $early
}

proc module_of {level} {
    if {$level eq "top"} { return top }
    return [string range [get_property [get_cells $level] ref_name] 4 end]
}

set boundary_pins {}
set load_port {}
set port_loads {}
set partition_mean {}
foreach {instance module} $partitions {
    set registers {}
    dict for {name pin} $clock_pins {
        if {[level_of $name] ne $instance} continue
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
        lappend registers $pin
    }
    dict set partition_mean $instance [late_mean $registers clk]
    figure partition_mean $instance [format %.1f [dict get $partition_mean $instance]]

    foreach pin [get_pins $instance/*] {
        if {[$pin port_name] eq "clk" || [get_property $pin direction] ne "input"} continue
        set name [get_full_name $pin]
        lappend boundary_pins $pin
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {![$other is_leaf] || ![$other is_load]} continue
            if {![string match $instance/* [get_full_name $other]]} continue
            dict set load_port [get_full_name $other] $name
            dict lappend port_loads $name $other
        }
        $connected finish
    }
}
figure boundary_pins [llength $boundary_pins]

# Path ends are read whole before any pin query (see the hold classes)
set rows {}
foreach end [find_timing_paths -path_delay min -through $boundary_pins -slack_max 1e6 \
        -group_path_count 1000000 -endpoint_path_count 1] {
    set path [$end path]
    set target [$end target_clk_path]
    if {$target eq "NULL"} continue
    lappend rows [list [ps [$end slack]] [sta::time_sta_ui [$end data_required_time]] [sta::time_sta_ui [$end margin]] \
        [sta::time_sta_ui [$target arrival]] [get_full_name [$end pin]] [get_full_name [[$path start_path] pin]] \
        [lmap pin [$path pins] {get_full_name $pin}]]
}
figure boundary_paths [llength $rows]
if {![llength $rows]} { error "no hold path crosses a partition pin" }

# The hold uncertainty and the credit of one path are read from its report,
# and each path's credit follows from its required time.
lassign [lindex [lsort -real -index 0 $rows] 0] slack required margin target endpoint start pins
set port {}
foreach name $pins {
    if {[dict exists $load_port $name]} { set port [dict get $load_port $name] }
}
sta::redirect_string_begin
report_checks -path_delay min -through [get_pins $port] -to [get_pins $endpoint] -format full_clock_expanded -digits 3
set text [sta::redirect_string_end]
if {![regexp {\n\s*(-?[\d.]+)\s+[-\d.]+\s+clock uncertainty} $text -> uncertainty]} {
    puts $text
    error "cannot read the hold uncertainty of the worst boundary path"
}
# A path without credit has no line for it
set reported 0
regexp {\n\s*(-?[\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> reported
set credit [expr {$target + $margin + $uncertainty - $required}]
figure crpr_check $port $endpoint reported [format %.2f [expr {-$reported}]] computed [format %.2f $credit]
if {abs($credit + $reported) > 0.05} { error "the reconvergence credit does not follow from the required time" }

set ports {}
foreach row $rows {
    lassign $row slack required margin target endpoint start pins
    set port {}
    foreach name $pins {
        if {[dict exists $load_port $name]} { set port [dict get $load_port $name] }
    }
    if {$port eq ""} continue
    set capture [level_of $port]
    if {[level_of $endpoint] ne $capture} continue
    set launch [expr {[llength [get_ports -quiet $start]] ? "pin" : [module_of [level_of $start]]}]
    set class ${launch}_to_[module_of $capture]
    set credit [expr {$target + $margin + $uncertainty - $required}]
    set delays [llength [lsort -unique [lmap name [lsearch -all -inline -regexp $pins {^(hold|eco_delay)[^/]*/}] {
        lindex [split $name /] 0
    }]]]
    if {![dict exists $ports $port]} {
        dict set ports $port [list $class $slack $credit 0 $start $delays]
    }
    lassign [dict get $ports $port] old_class old_slack old_credit count old_start old_delays
    if {$slack < $old_slack} {
        set old_class $class
        set old_slack $slack
        set old_start $start
        set old_delays $delays
    }
    dict set ports $port [list $old_class $old_slack [expr {min($credit, $old_credit)}] [incr count] $old_start $old_delays]
}

# Per-pin table, and minima by class and port group
set table [open $folder/boundary.txt w]
puts $table "# mode $mode, corner $corner; ps; minimum = arrival - capture mean + credit"
puts $table "# delays: the top's hold delay cells on the pin's worst path"
puts $table [format "%-18s %-34s %8s %8s %8s %7s %8s %5s %6s  %s" class pin slack arrival mean credit minimum paths delays \
    "worst start"]
set groups {}
dict for {port numbers} $ports {
    lassign $numbers class slack credit count start delays
    set arrival {}
    foreach load [dict get $port_loads $port] {
        set time [data_arrival $load]
        if {$time ne "" && ($arrival eq "" || $time < $arrival)} { set arrival $time }
    }
    if {$arrival eq ""} { error "no data arrival at the loads of $port" }
    set mean [dict get $partition_mean [level_of $port]]
    set minimum [expr {$arrival - $mean + $credit}]
    puts $table [format "%-18s %-34s %8.1f %8.1f %8.1f %7.1f %8.1f %5d %6d  %s" $class $port $slack $arrival $mean \
        $credit $minimum $count $delays $start]
    regsub {\[\d+\]$} [lindex [split $port /] end] {} bus
    regsub {_.*$} $bus {_*} prefix
    foreach key [list [list class $class all] [list group $class $prefix]] {
        if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack $minimum $minimum] }
        lassign [dict get $groups $key] number low_slack low high
        dict set groups $key [list [incr number] [expr {min($low_slack, $slack)}] \
            [expr {min($low, $minimum)}] [expr {max($high, $minimum)}]]
    }
}
close $table
dict for {key numbers} $groups {
    lassign $numbers number low_slack low high
    figure boundary_[lindex $key 0] [lindex $key 1] [lindex $key 2] $number [format %.1f $low_slack] \
        [format %.1f $low] [format %.1f $high]
}

# Worst paths in full
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

figure end
