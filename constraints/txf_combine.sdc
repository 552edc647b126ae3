# txf_combine constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Mode: func, shift or capture from sign-off. The flow runs "flow", which is
# func with scan_en left free, so that the shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# Clock
if {$mode in {shift capture}} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 943 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Port environment: a repeater of the top's on every port, the clock's too
# The timing views are written without the drivers (TXF_VIEWS), since the
# model would count the clock port's driver into every arc.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::env(TXF_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $outputs

# Input slew
# The views time every input pin with the edge of the BUFx2 above, about
# 25 ps at SS, and give the top only scalar setup and hold values. An edge of
# 100 ps slows the port buffer behind the pin by about 22 ps at SS, and the
# library's own limit there is 320 ps, so the top is held to 100 ps at
# every input pin.
set_max_transition 100 $inputs

# Port budgets
# Ports that meet a top register give the top 250 ps: its clock-to-output
# (about 60 ps at SS), the 10 um channel and about 100 um of repeated wire.
# The row sums come from slice registers: 200 ps of flight between the two
# blocks' pins and the remaining 713 ps after uncertainty shared equally, so
# the far side counts 555 ps. The result port runs to the top's east edge,
# about 200 um on M6 over the east slices, and the top's own budget of 375 ps
# lies beyond it, so it counts 575 ps.
set outside [at_mean_arrival clk]
if {$mode in {shift capture}} {
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 4000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
} else {
    set top_inputs {}
    foreach port $inputs {
        if {![string match rsum_* [get_name $port]] && [get_name $port] ne "res_ready"} {
            lappend top_inputs $port
        }
    }
    set_input_delay {*}$outside -max 250 $top_inputs
    set row_sums [get_ports {rsum_valid[*] rsum_data[*]}]
    set_input_delay {*}$outside -max 555 $row_sums
    set_input_delay {*}$outside -max 575 [get_ports res_ready]
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 575 [get_ports {res_valid res_data[*]}]
    set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]
    set top_outputs [get_ports {credit_return scan_out[*]}]
    set_output_delay {*}$outside -max 250 $top_outputs
    set_output_delay {*}$outside -min 0 $top_outputs
}

# Pass hold credits
# The top drives the pass fields from its registers in every mode, and flat
# timing of the routed hierarchy (run rel13-w1) finds no change before these
# figures plus 15 ps, after the mean arrival, at SS, TT and FF in each mode.
# The views carry the hold requirement that follows, and the top's sign-off
# checks it. The row sums keep -min 0, since the east slices are clocked up
# to 30 ps before the combine at FF and their least arrival there is -9 ps.
# res_ready comes from a top port with the specification's -min 0, and
# rst_n, scan_in and the test controls keep -min 0 too.
set hold_credits {
    pass_weight[*]  20
    pass_level      40
    pass_last       45
    pass_blend[*]   30
    pass_gates_on   40
}
foreach {ports credit} $hold_credits {
    set_input_delay {*}$outside -min $credit [get_ports $ports]
}
