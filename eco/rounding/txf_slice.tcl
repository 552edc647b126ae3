# Rounding ECO on the routed slice
#
# Bit 3 of each channel's residual row register (residual_in_q) now loads
# ~carry | next instead of carry & next, which puts half an LSB into the first
# pass of a row. The AND gate in front of each of the four registers becomes
# an OR gate of the same size, and its carry input moves from the inverter of
# the carry register's QN to the hold buffer on QN. QN straight into the OR
# gates left only 9 ps of hold at the fast corner before derating.

set block [ord::get_db_block]

# Instances by the name that synthesis gave, without the database's escapes
proc find_insts {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 921 "rounding: net [$net getName] has no driver"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 922 "rounding: [$inst getName]/$pin is unconnected"
    }
    return $net
}

# Carry of the pass in stage 6, inverted at the register, and its buffer
set carry [find_insts $block {s5_carry$*}]
if {[llength $carry] != 1} {
    utl::error FLW 923 "rounding: [llength $carry] carry registers found, not 1"
}
set carry_low [pin_net [lindex $carry 0] QN]

set buffers {}
foreach iterm [$carry_low getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
    }
}
if {[llength $buffers] != 1} {
    utl::error FLW 927 "rounding: [llength $buffers] buffers on the carry's QN, not 1"
}
set carry_low_late [pin_net [lindex $buffers 0] Y]

# Gate in front of each register's D pin
set registers [find_insts $block {g_channel\[?\].u_channel.residual_in_q\[3\]$*}]
if {[llength $registers] != 4} {
    utl::error FLW 924 "rounding: [llength $registers] residual registers of bit 3 found, not 4"
}

foreach register $registers {
    set gate [[driver_of [pin_net $register D]] getInst]
    set master [[$gate getMaster] getName]
    if {![regexp {^AND2(x\d+_ASAP7_75t_\w+)$} $master -> size]} {
        utl::error FLW 925 "rounding: [$register getName] is driven by $master, not by an AND2"
    }

    # The input that carries the carry, through an inverter of QN
    set carry_pin {}
    foreach pin {A B} {
        set source [[driver_of [pin_net $gate $pin]] getInst]
        if {[string match INV* [[$source getMaster] getName]] && [pin_net $source A] eq $carry_low} {
            set carry_pin $pin
        }
    }
    if {$carry_pin eq {}} {
        utl::error FLW 926 "rounding: no input of [$gate getName] takes the inverted carry"
    }

    $gate swapMaster [[ord::get_db] findMaster OR2$size]
    set iterm [$gate findITerm $carry_pin]
    $iterm disconnect
    $iterm connect $carry_low_late
    puts "rounding: [$gate getName] now OR2$size, $carry_pin on [$carry_low_late getName], for [$register getName]"
}
