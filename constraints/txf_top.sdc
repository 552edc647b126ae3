# txf_top constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Mode: func, shift or capture from sign-off. The flow runs "flow", which is
# func with scan_en left free, so that the shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set test [expr {$mode in {shift capture}}]

# Clocks
if {$test} {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name clk_ring -period 10000 [get_ports clk_ring]
} else {
    create_clock -name clk -period 943 [get_ports clk]
    create_clock -name clk_ring -period 5000 [get_ports clk_ring]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
switch $mode {
    func {
        # Functional mode: scan and the reset bypass off
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Scan shift: reset bypass on, shift path selected
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Scan capture: reset bypass on. scan_en is left free, so that its
        # own paths to the scan flops and clock gates are timed against the
        # test budget in this mode; the shift paths that this also times
        # meet the same checks as in shift.
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
        # Functional reset path; scan_en stays free for hold repair on shift paths
        set_case_analysis 0 [get_ports test_mode]
    }
    default {
        error "unknown mode $mode"
    }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
# The hand-off timing views are written without the drivers (TXF_VIEWS), since
# the model would count the clock port's driver into every arc.
if {![info exists ::env(TXF_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port groups
set resets [get_ports {rst_n rst_ring_n}]
set ring [get_ports {ring_*}]
set ring_scan [get_ports {scan_in[24] scan_out[24]}]
set core_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    if {$name in {rst_n rst_ring_n scan_in[24] scan_out[24]} || [string match ring_* $name]} continue
    lappend core_ports $port
}

# Budgets from the mean clock arrival, the same figure each way
proc port_budget {ports reference late} {
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $late $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $late $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

set core_side [at_mean_arrival clk]
set ring_side [at_mean_arrival clk_ring]
if {$test} {
    port_budget $core_ports $core_side 4000
    port_budget [concat $ring $ring_scan] $ring_side 4000
} else {
    set requests {}
    set fills {}
    set results {}
    set others {}
    foreach port $core_ports {
        switch -glob [get_name $port] {
            req_* { lappend requests $port }
            fill_* { lappend fills $port }
            res_* { lappend results $port }
            default { lappend others $port }
        }
    }
    port_budget $requests $core_side 425
    port_budget $fills $core_side 515
    port_budget $results $core_side 375
    port_budget $others $core_side 500
    port_budget $ring $ring_side 2000
    port_budget $ring_scan $ring_side 500
}

# Scan enable
# scan_en reaches the SE pin of every scan flop and clock gate, and changes
# only between test cycles. In capture it is free and has the test budget
# from each clock's mean arrival: from clk's for the core's registers and
# gates, from clk_ring's for the ring's registers (chain 24), so that every
# SE pin is timed against its own clock's 4 ns. The two cross pairs are cut:
# the tester sets scan_en once for both clocks, and the other clock's edges,
# asynchronous to the capturing one, set no budget at an SE pin. In the flow
# the ring's SE pins get the same ring-side input for hold repair, and the
# setup of every SE path is left to capture rather than buffered for the
# functional period.
set scan_enable [get_ports scan_en]
if {$mode eq "capture"} {
    set_input_delay {*}$ring_side -max 4000 -add_delay $scan_enable
    set_input_delay {*}$ring_side -min 0 -add_delay $scan_enable
    # Each SE pin against its own clock's budget only
    set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks clk_ring]
    set_false_path -from [get_clocks clk_ring] -through $scan_enable -to [get_clocks clk]
}
if {$mode eq "flow"} {
    set_input_delay {*}$ring_side -max 500 -add_delay $scan_enable
    set_input_delay {*}$ring_side -min 0 -add_delay $scan_enable
    # Setup is timed in capture, at the test period
    set_false_path -setup -from $scan_enable
}

# Clock crossings
# clk and clk_ring are asynchronous. Every crossing enters a two-stage
# synchroniser or is held steady by a toggle handshake that one qualifies,
# so each is bounded to under one core period instead of being cut, and its
# hold check, which has no meaning between unrelated edges, is dropped.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# Asynchronous resets
# Both assert asynchronously and are released through synchronisers in each
# domain. Each is bounded like a crossing, and its hold check dropped because
# no clock edge launches it. The zero input delay only gives each port a
# clock, and it counts from the clock's source, not from the tree. In the
# test modes the synchronisers are bypassed and the tester drives both pins
# like any other input, at the test period.
# The flow keeps the test modes' early arrival, so that hold repair covers
# the synchronisers' removal checks and the bypass (run route-5 missed
# removal by 63 ps in shift).
if {$test} {
    port_budget [get_ports rst_n] $core_side 4000
    port_budget [get_ports rst_ring_n] $ring_side 4000
} else {
    set_input_delay -max 0 -clock clk [get_ports rst_n]
    set_input_delay -max 0 -clock clk_ring [get_ports rst_ring_n]
    set_max_delay 900 -ignore_clock_latency -from $resets
    if {$mode eq "flow"} {
        set_input_delay -min 0 {*}$core_side [get_ports rst_n]
        set_input_delay -min 0 {*}$ring_side [get_ports rst_ring_n]
    } else {
        set_input_delay -min 0 -clock clk [get_ports rst_n]
        set_input_delay -min 0 -clock clk_ring [get_ports rst_ring_n]
        set_false_path -hold -from $resets
    }
}

# Scan ports outside the test modes
# They carry no function there: the RTL leaves scan_in unread and ties
# scan_out low, and sign-off's equivalence and RTL checks prove the final
# netlists equal to it with scan_en low. A scan flop's SI setup and hold are
# checked whatever its SE holds, so in the functional mode every path from
# scan_in and to scan_out is cut. The flow keeps the top's own chains timed
# for hold repair and cuts only the partitions' feed-throughs, which their
# views time against the core period; shift mode times all of them at the
# test period.
if {$mode eq "func"} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
} elseif {$mode eq "flow"} {
    set_false_path -from [get_ports {scan_in[*]}] \
        -to [get_pins {u_slice*/scan_in[*] u_combine/scan_in[*]}]
    set_false_path -from [get_pins {u_slice*/scan_out[*] u_combine/scan_out[*]}] \
        -to [get_ports {scan_out[*]}]
}
