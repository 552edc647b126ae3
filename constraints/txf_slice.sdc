# txf_slice constraints, in ps and fF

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

# On-chip variation, and more on the banks, whose only view is typical
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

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
# Every input meets the slice's port buffer (BUFx2) next to its pin, whose
# Liberty limit is 320 ps at every corner, so a partition pin is held to the
# same limit as any cell input at the top. The views carry it on their input
# pins. The views' arcs are written for an ideal input edge, so at 320 ps
# the port buffer is up to 30 ps slower at SS than the views count: the
# views are that much optimistic for setup, which only flat timing sees, and
# pessimistic for hold.
set_max_transition 320 $inputs

# Port budgets
# Every port but the row sums meets a top register. The top needs its
# clock-to-output (about 60 ps at SS), the 10 um channel and about 100 um of
# repeated wire (about 60 ps) and its own fanout to the four slices, so it
# gets 250 ps and the slice the rest of the cycle. The row sums meet a
# combine register instead: 200 ps of flight from the slice's pins to the
# combine's, and the remaining 713 ps after uncertainty shared equally, so
# each side keeps 358 ps and the far side counts 555 ps.
set outside [at_mean_arrival clk]
set row_sums [get_ports {rsum_valid rsum_data[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode in {shift capture}} {
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 4000 $outputs
} else {
    set_input_delay {*}$outside -max 250 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 555 $row_sums
    set_output_delay {*}$outside -max 250 $scan_outputs
}
set_output_delay {*}$outside -min 0 $scan_outputs

# Command and fill hold credits
# The top drives these ports from its registers in every mode, and flat
# timing of the routed hierarchy (run rel13-w1) finds no change at any of
# the four slices before these figures plus 15 ps, after the mean arrival,
# at SS, TT and FF in each mode. The slice's views carry the hold
# requirement that follows, and the top's sign-off checks it. rst_n,
# scan_in and the test controls keep -min 0.
set hold_credits {
    cmd_valid       75
    cmd_read[*]     15
    cmd_addr[*]     45
    cmd_tap_bank[*] 65
    cmd_weight[*]   45
    cmd_format      70
    cmd_carry       75
    cmd_gates_on    80
    fill_valid      65
    fill_slot[*]    30
    fill_data[*]    30
}
foreach {ports credit} $hold_credits {
    set_input_delay {*}$outside -min $credit [get_ports $ports]
}

# Row-sum hold floor
# The row-sum registers are clocked after the mean arrival (the flow's clock
# offsets stage), so no row sum changes before the mean arrival plus the
# hold uncertainty plus this floor, which the slice's own sign-off checks
# and the combine counts, less its margin, as its -min input delay. The
# registers drive the ports in every mode, so the floor holds in each.
# Sign-off of run slice-1.3b measured at least 55.8 ps at FF, 77.9 at TT
# and 114.3 at SS in every mode, and 40 ps keeps 15 ps of that back.
set row_sum_floor 40
set_output_delay {*}$outside -min [expr {-$row_sum_floor}] $row_sums
