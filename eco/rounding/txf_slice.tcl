# Rounding ECO on the routed slice
#
# Bit 3 of each channel's residual row register (residual_in_q) now loads
# ~carry | next instead of carry & next, which puts half an LSB into the first
# pass of a row. The AND gate in front of each of the four registers becomes
# an OR gate of the same size, and its carry input moves from the inverter of
# the carry register's QN to a buffer of QN: the hold buffer on QN where the
# base has one (its scan link needed it in release 1.1's slice), else a
# BUFx2 delay cell of the ECO's own (eco_delay_pin), which then drives the
# four gates alone. QN straight into the OR gates left only 9 ps of hold at
# the fast corner before derating.

foreach helper {eco_find eco_pin_net eco_driver_of} {
    if {[info procs $helper] eq ""} {
        utl::error FLW 920 "rounding: $helper is missing, so source this script from the ECO stage"
    }
}
set block [ord::get_db_block]

# Carry of the pass in stage 6, inverted at the register, and its buffer
set carry [eco_find {s5_carry$*}]
if {[llength $carry] != 1} {
    utl::error FLW 923 "rounding: [llength $carry] carry registers found, not 1"
}
set carry_low [eco_pin_net [lindex $carry 0] QN]

set buffers {}
foreach iterm [$carry_low getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
    }
}
if {[llength $buffers] > 1} {
    utl::error FLW 927 "rounding: [llength $buffers] buffers on the carry's QN, not 1 or none"
}
# Empty until the first gate gets the ECO's own delay cell
set carry_low_late [expr {[llength $buffers] ? [eco_pin_net [lindex $buffers 0] Y] : ""}]

# Gate in front of each register's D pin
set registers [eco_find {g_channel\[?\].u_channel.residual_in_q\[3\]$*}]
if {[llength $registers] != 4} {
    utl::error FLW 924 "rounding: [llength $registers] residual registers of bit 3 found, not 4"
}

foreach register $registers {
    set driver [eco_driver_of [eco_pin_net $register D]]
    if {$driver eq ""} {
        utl::error FLW 921 "rounding: [$register getName]/D has no driver"
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {![regexp {^AND2(x\d+_ASAP7_75t_\w+)$} $master -> size]} {
        utl::error FLW 925 "rounding: [$register getName] is driven by $master, not by an AND2"
    }

    # The input that carries the carry, through an inverter of QN
    set carry_pin {}
    foreach pin {A B} {
        set driver [eco_driver_of [eco_pin_net $gate $pin]]
        if {$driver eq ""} {
            utl::error FLW 922 "rounding: [$gate getName]/$pin has no driver"
        }
        set source [$driver getInst]
        if {[string match INV* [[$source getMaster] getName]] && [eco_pin_net $source A] eq $carry_low} {
            set carry_pin $pin
        }
    }
    if {$carry_pin eq {}} {
        utl::error FLW 926 "rounding: no input of [$gate getName] takes the inverted carry"
    }

    $gate swapMaster [[ord::get_db] findMaster OR2$size]
    set iterm [$gate findITerm $carry_pin]
    $iterm disconnect
    if {$carry_low_late eq ""} {
        $iterm connect $carry_low
        set delay [eco_delay_pin [$gate getName] $carry_pin BUFx2_ASAP7_75t_R]
        set carry_low_late [eco_pin_net $delay Y]
    } else {
        $iterm connect $carry_low_late
    }
    puts "rounding: [$gate getName] now OR2$size, $carry_pin on [$carry_low_late getName], for [$register getName]"
}
