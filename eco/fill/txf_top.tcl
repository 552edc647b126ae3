# Fill arbitration on the routed top: a 2-bit hold count and a waiting flag
# beside the fill port's ready register, and new next states for ready and
# the claim
#
# Synthesis is flat, so the script finds its cells through the registers
# that the change reads and writes, which keep their names across builds.
# New registers take the names that synthesis of the changed RTL gives them.
# Their clock is the leaf that already clocks the claim register, and the
# ECO stage (flow/scripts/eco.tcl), which sources this script, splices them
# into the scan chain after the nearest register of that clock that can take
# a splice.

foreach helper {eco_register eco_pin_net eco_new_net eco_connect_clock eco_splice_scan eco_scan_next eco_delay_pin} {
    if {[info procs $helper] eq ""} {
        utl::error FLW 900 "eco fill: $helper is missing, so source this script from the ECO stage"
    }
}
set block [ord::get_db_block]

# A new cell with its pins on the given nets, placed later by the stage
proc new_cell {name master connections} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 904 "eco fill: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    if {$inst eq "NULL"} {
        utl::error FLW 905 "eco fill: instance $name exists already"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Registers of the change
set ready [eco_register {u_fill.ready$*}]
set claim [eco_register {u_fill.claim$*}]
set issued [eco_register {u_issue.cmd_valid$*}]
set last [eco_register {u_issue.pass_last$*}]
set x_pass [eco_register {u_issue.x_pass_q$*}]
set y_pass [eco_register {u_issue.y_pass_q$*}]
set gates_mode [eco_register {u_ring.u_core.mode\[0\]$*}]
foreach name {hold_count_q waiting_q} {
    foreach inst [$block getInsts] {
        if {[string match "u_fill.$name*" [string map {\\ ""} [$inst getName]]]} {
            utl::error FLW 906 "eco fill: [$inst getName] exists, so the change is in already"
        }
    }
}

# Nets that the change reads. In the unchanged design the ready register
# loads the synchronised reset, the claim register the accepted beat, the
# command valid register the issue decision with the reset, and the pass
# field register whether the pass is its level's last. The other registers
# give their inverted outputs.
set reset [eco_pin_net $ready D]
set accept [eco_pin_net $claim D]
set issue [eco_pin_net $issued D]
set last_pass [eco_pin_net $last D]
set x_pass_n [eco_pin_net $x_pass QN]
set y_pass_n [eco_pin_net $y_pass QN]
set gates_mode_n [eco_pin_net $gates_mode QN]

# New registers
set count0_n [eco_new_net u_fill.hold_count_q_0_n]
set count1_n [eco_new_net u_fill.hold_count_q_1_n]
set waiting_n [eco_new_net u_fill.waiting_q_n]
set count0_d [eco_new_net u_fill.hold_count_q_0_d]
set count1_d [eco_new_net u_fill.hold_count_q_1_d]
set waiting_d [eco_new_net u_fill.waiting_q_d]
set flop SDFHx1_ASAP7_75t_R
set count0 [new_cell {u_fill.hold_count_q\[0\]$_SDFF_PN0_} $flop [list D $count0_d QN $count0_n]]
set count1 [new_cell {u_fill.hold_count_q\[1\]$_SDFF_PN0_} $flop [list D $count1_d QN $count1_n]]
set waiting [new_cell {u_fill.waiting_q$_SDFF_PN0_} $flop [list D $waiting_d QN $waiting_n]]

# Hold request: the next cycle issues a later pass of a level under way,
# and the mode does not force the gates on
set last_n [eco_new_net u_fill.eco_last_n]
set issue_n [eco_new_net u_fill.eco_issue_n]
set under_way [eco_new_net u_fill.eco_under_way]
set next_under_way [eco_new_net u_fill.eco_next_under_way]
new_cell u_fill.eco_last_inv INVx1_ASAP7_75t_R [list A $last_pass Y $last_n]
new_cell u_fill.eco_issue_inv INVx1_ASAP7_75t_R [list A $issue Y $issue_n]
# The sub-pass registers drive the command selects, so their new load
# stands beside them. The stage places the other new cells at the middle of
# their connections, which spreads them out.
set under_way_nand [new_cell u_fill.eco_under_way_nand NAND2x1_ASAP7_75t_R [list A $x_pass_n B $y_pass_n Y $under_way]]
$under_way_nand setLocation {*}[$y_pass getLocation]
$under_way_nand setPlacementStatus PLACED
new_cell u_fill.eco_next_under_way_ao AO22x1_ASAP7_75t_R \
    [list A1 $issue A2 $last_n B1 $issue_n B2 $under_way Y $next_under_way]

# Hold, unless the count stands at two
set count1_q [eco_new_net u_fill.eco_count1]
set below_two [eco_new_net u_fill.eco_below_two]
set hold [eco_new_net u_fill.eco_hold]
set hold_n [eco_new_net u_fill.eco_hold_n]
new_cell u_fill.eco_count1_inv INVx1_ASAP7_75t_R [list A $count1_n Y $count1_q]
new_cell u_fill.eco_below_two_nand NAND2x1_ASAP7_75t_R [list A $count1_q B $count0_n Y $below_two]
new_cell u_fill.eco_hold_and AND3x1_ASAP7_75t_R \
    [list A $next_under_way B $gates_mode_n C $below_two Y $hold]
new_cell u_fill.eco_hold_inv INVx1_ASAP7_75t_R [list A $hold Y $hold_n]

# Next states: a beat in the port register next cycle claims unless held,
# and waits if held. The accepted beat arrives late from the port, so it
# meets only the last gate, and it already carries the reset.
set waiting_q [eco_new_net u_fill.eco_waiting]
set waiting_free [eco_new_net u_fill.eco_waiting_free]
set waiting_held [eco_new_net u_fill.eco_waiting_held]
set ready_d [eco_new_net u_fill.eco_ready_d]
set claim_d [eco_new_net u_fill.eco_claim_d]
set count_step [eco_new_net u_fill.eco_count_step]
new_cell u_fill.eco_waiting_inv INVx1_ASAP7_75t_R [list A $waiting_n Y $waiting_q]
new_cell u_fill.eco_waiting_free_and AND3x1_ASAP7_75t_R [list A $waiting_q B $reset C $hold_n Y $waiting_free]
new_cell u_fill.eco_waiting_held_and AND3x1_ASAP7_75t_R [list A $waiting_q B $reset C $hold Y $waiting_held]
new_cell u_fill.eco_ready_and AND2x2_ASAP7_75t_R [list A $reset B $hold_n Y $ready_d]
set claim_ao [new_cell u_fill.eco_claim_ao AO21x1_ASAP7_75t_R [list A1 $accept A2 $hold_n B $waiting_free Y $claim_d]]
new_cell u_fill.eco_waiting_ao AO21x1_ASAP7_75t_R [list A1 $accept A2 $hold B $waiting_held Y $waiting_d]
new_cell u_fill.eco_count0_and AND3x1_ASAP7_75t_R [list A $reset B $hold C $count0_n Y $count0_d]
new_cell u_fill.eco_count_step_xor XOR2x1_ASAP7_75t_R [list A $count1_n B $count0_n Y $count_step]
new_cell u_fill.eco_count1_and AND3x1_ASAP7_75t_R [list A $reset B $hold C $count_step Y $count1_d]

[$ready findITerm D] disconnect
[$ready findITerm D] connect $ready_d
[$claim findITerm D] disconnect
[$claim findITerm D] connect $claim_d

# The accepted beat has little time left when it reaches the claim register,
# so its gate stands beside the register.
$claim_ao setLocation {*}[$claim getLocation]
$claim_ao setPlacementStatus PLACED

# Clock leaf of the claim register, given as the root so that it is the only
# one to choose from. The new registers stand at the claim register, so
# that the leaf's net stays short, and the stage places their gates between
# them and the rest of their logic: left to the middle of their
# connections, they stood 64 to 91 um from the leaf's buffer, and the clock
# slew at their pins reached 70.5 ps at TT against the limit of 60 (run
# rel13-w4). The stage splices the first new register after the nearest
# register of that clock that can take it, and the others follow.
foreach register [list $count0 $count1 $waiting] {
    $register setLocation {*}[$claim getLocation]
    $register setPlacementStatus PLACED
}
set leaf [[eco_pin_net $claim CLK] getName]
foreach register [list $count0 $count1 $waiting] {
    eco_connect_clock [$register getName] $leaf
}
set after [eco_splice_scan [$count0 getName]]
eco_splice_scan [$count1 getName] [$count0 getName]
eco_splice_scan [$waiting getName] [$count1 getName]

# Hold on the two links into and out of the new registers
# Their far ends can hang on other leaves of the tree. With the splice after
# u_weights_x.weight0[5], sign-off read -6.8 ps at FF into hold_count_q[0]
# and -0.4 ps at TT into the successor without these cells.
set next [eco_scan_next [eco_pin_net $waiting QN]]
if {[llength $next] != 1 || [lindex $next 0 1] ne "pin"} {
    utl::error FLW 909 "eco fill: the chain after [$waiting getName] does not lead to one register"
}
eco_delay_pin [$count0 getName] SI HB4xp67_ASAP7_75t_R
eco_delay_pin [lindex $next 0 2] SI HB4xp67_ASAP7_75t_R

utl::info FLW 908 "eco fill: 3 registers, 17 gates and 2 delay cells added beside [$claim getName], in the chain after $after"
