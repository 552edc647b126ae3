# Hold-off mode bit (ring bit 3) on the fill ECO's routed top, from spare cells alone

foreach helper {eco_register eco_pin_net eco_new_net eco_driver_of eco_spare eco_rename eco_spare_unused eco_center eco_distance clock_root} {
    if {[info procs $helper] eq ""} {
        utl::error FLW 950 "hold off: $helper is missing, so source this script from the ECO stage"
    }
}
set block [ord::get_db_block]
namespace eval hold_off {
    variable functions
    variable logic
    variable leaves {}
    variable all 0
    variable planned {}
}

# Liberty function of an output as a Tcl expression, or nothing for a
# register, a clock gate or a macro
proc cell_function {iterm} {
    set master [[$iterm getInst] getMaster]
    set key "[$master getName]/[[$iterm getMTerm] getName]"
    if {[info exists hold_off::functions($key)]} { return $hold_off::functions($key) }
    set expression ""
    set port [lindex [get_lib_pins -quiet */$key] 0]
    if {$port ne ""} {
        set function [$port function]
        set known [expr {$function ne ""}]
        foreach name [regexp -all -inline {[A-Za-z_]\w*} $function] {
            set mterm [$master findMTerm $name]
            if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} { set known 0 }
        }
        if {$known} {
            regsub -all {[A-Za-z_]\w*} [string map {! ~ * & + |} $function] {$value(&)} expression
            regsub -all {\m1\M} $expression {$hold_off::all} expression
        }
    }
    set hold_off::functions($key) $expression
    return $expression
}

# Fan-in nets of a pin by level, down to registers and ports
proc fan_in {iterm} {
    set depths {}
    set level [list [$iterm getNet]]
    for {set depth 0} {[llength $level]} {incr depth} {
        set next {}
        foreach net $level {
            if {$net eq "NULL" || [dict exists $depths [$net getName]]} continue
            dict set depths [$net getName] $depth
            set driver [eco_driver_of $net]
            if {$driver eq "" || [cell_function $driver] eq ""} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} { lappend next [$input getNet] }
            }
        }
        set level $next
    }
    return $depths
}

# Truth table of a net over the leaves, as a mask with one bit for each
# assignment of them, or nothing if it reads any other register or port
proc logic_of {net} {
    set name [$net getName]
    if {[dict exists $hold_off::leaves $name]} { return [dict get $hold_off::leaves $name] }
    if {[info exists hold_off::logic($name)]} { return $hold_off::logic($name) }
    set hold_off::logic($name) ""
    set driver [eco_driver_of $net]
    if {$driver eq ""} { return "" }
    set expression [cell_function $driver]
    if {$expression eq ""} { return "" }
    foreach input [[$driver getInst] getITerms] {
        if {![$input isInputSignal]} continue
        set pin [[$input getMTerm] getName]
        if {[$input getNet] eq "NULL"} { return "" }
        set value($pin) [logic_of [$input getNet]]
        if {$value($pin) eq ""} { return "" }
    }
    set hold_off::logic($name) [expr "($expression) & \$hold_off::all"]
    return $hold_off::logic($name)
}

# Shared net of the registers' D logic that computes the given logic
proc common_net {what registers logic} {
    set common ""
    foreach register $registers {
        set depths [fan_in [$register findITerm D]]
        if {$common eq ""} {
            set common $depths
            continue
        }
        dict for {name depth} $common {
            if {![dict exists $depths $name]} {
                dict unset common $name
            } elseif {[dict get $depths $name] > $depth} {
                dict set common $name [dict get $depths $name]
            }
        }
    }
    set found {}
    foreach {name depth} [lsort -stride 2 -index 1 -integer $common] {
        if {[llength $found] && $depth > [lindex $found 0 1]} break
        if {[logic_of [[ord::get_db_block] findNet $name]] eq $logic} { lappend found [list $name $depth] }
    }
    if {[llength $found] == 0} {
        utl::error FLW 954 "hold off: no net that the registers share computes $what"
    } elseif {[llength $found] > 1} {
        utl::error FLW 954 "hold off: [llength $found] nets compute $what at one level: [join [lmap item $found {lindex $item 0}] {, }]"
    }
    lassign [lindex $found 0] name depth
    set net [[ord::get_db_block] findNet $name]
    set driver [[eco_driver_of $net] getInst]
    utl::info FLW 955 "hold off: $what is $name, from [$driver getName] ([[$driver getMaster] getName]), level $depth of the D logic"
    return $net
}

# Registers of the change
set segment0 [eco_register {u_ring.u_segment.segment\[0\]$*}]
set segment1 [eco_register {u_ring.u_segment.segment\[1\]$*}]
set segment2 [eco_register {u_ring.u_segment.segment\[2\]$*}]
set segment3 [eco_register {u_ring.u_segment.segment\[3\]$*}]
set staged0 [eco_register {u_ring.u_segment.mode_request\[0\]$*}]
set staged1 [eco_register {u_ring.u_segment.mode_request\[1\]$*}]
set staged2 [eco_register {u_ring.u_segment.mode_request\[2\]$*}]
set mode0 [eco_register {u_ring.u_core.mode\[0\]$*}]
set mode1 [eco_register {u_ring.u_core.mode\[1\]$*}]
set mode2 [eco_register {u_ring.u_core.mode\[2\]$*}]
set new_registers [list {u_ring.u_segment.segment_hold_off$*} {u_ring.u_segment.mode_request\[3\]$*} {u_ring.u_core.mode\[3\]$*}]
foreach pattern $new_registers {
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            utl::error FLW 956 "hold off: [$inst getName] exists, so the change is in already"
        }
    }
}

# Selects and resets
# Synthesis splits these into different gates on each build, and repair
# buffers them, so each is found by the logic that it computes over the
# ports and registers below, among the nets that the three registers' D
# logic shares, and it must be the only one at the level nearest the D pins.
set leaf_names {
    ring_shift port ring_shift
    ring_capture port ring_capture
    ring_update port ring_update
    test_mode port test_mode
    ring_pin port rst_ring_n
    core_pin port rst_n
    ring_sync_n register u_ring_reset.sync_second$*
    core_sync_n register u_core_reset.sync_second$*
    core_in_ring_n register u_ring.u_core_reset_sync.sync_second$*
    ring_in_core_n register u_ring.u_ring_reset_sync.sync_second$*
    request_n register u_ring.u_segment.request$*
    seen_n register u_ring.u_segment.acknowledge_seen$*
    capture_n register u_ring.u_segment.request_capture$*
    request_sync_n register u_ring.u_core.u_request_sync.q$*
    acknowledge_n register u_ring.u_core.acknowledge$*
}
set assignments [expr {1 << ([llength $leaf_names] / 3)}]
set all [expr {(1 << $assignments) - 1}]
set hold_off::all $all
set period 1
foreach {leaf kind name} $leaf_names {
    set mask [expr {((1 << $period) - 1) << $period}]
    for {set width [expr {2 * $period}]} {$width < $assignments} {incr width $width} {
        set mask [expr {$mask | ($mask << $width)}]
    }
    if {$kind eq "port"} {
        set term [$block findBTerm $name]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            utl::error FLW 957 "hold off: no port $name"
        }
        set net [$term getNet]
    } else {
        set net [eco_pin_net [eco_register $name] QN]
    }
    dict set hold_off::leaves [$net getName] $mask
    set $leaf $mask
    incr period $period
}

# In the test modes each synchroniser passes its own domain's reset pin.
set ring_reset_logic [expr {(($test_mode & $ring_pin) | (~$test_mode & ~$ring_sync_n)) & $all}]
set core_reset_logic [expr {(($test_mode & $core_pin) | (~$test_mode & ~$core_sync_n)) & $all}]
set ring_clear [expr {$ring_reset_logic & (($test_mode & $ring_pin) | (~$test_mode & ~$core_in_ring_n))}]
set core_clear [expr {$core_reset_logic & (($test_mode & $core_pin) | (~$test_mode & ~$ring_in_core_n))}]
set accept [expr {$ring_clear & ~($request_n ^ $seen_n)}]
set take_logic [expr {$accept & ($ring_capture | $ring_update)}]
set shift_logic [expr {$accept & $ring_shift & ~$ring_capture & ~$ring_update}]
set apply_logic [expr {$core_clear & ($request_sync_n ^ $acknowledge_n) & $capture_n}]

# Nets by their logic
set shift [common_net shift [list $segment0 $segment1 $segment2] $shift_logic]
set ring_reset [common_net "the ring reset" [list $segment0 $segment1 $segment2] $ring_reset_logic]
set take [common_net take [list $staged0 $staged1 $staged2] $take_logic]
set apply [common_net apply [list $mode0 $mode1 $mode2] $apply_logic]
set core_reset [common_net "the core reset" [list $mode0 $mode1 $mode2] $core_reset_logic]

# Register outputs
set segment2_n [eco_pin_net $segment2 QN]
set staged0_n [eco_pin_net $staged0 QN]
set gates_on_n [eco_pin_net $mode0 QN]
foreach {label net} [list "segment\[2\] QN" $segment2_n "mode_request\[0\] QN" $staged0_n "mode\[0\] QN" $gates_on_n] {
    utl::info FLW 958 "hold off: $label is [$net getName]"
}

# Shift input of segment[3]
# The pin moves to segment_hold_off's QN, so its gate must lead to
# segment[3] alone.
set readers {}
foreach name [dict keys [fan_in [$segment3 findITerm D]]] {
    set driver [eco_driver_of [$block findNet $name]]
    if {$driver eq "" || [cell_function $driver] eq ""} continue
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $segment2_n} { lappend readers $iterm }
    }
}
if {[llength $readers] != 1} {
    utl::error FLW 959 "hold off: [llength $readers] pins of segment\[3\]'s D logic read segment\[2\]'s QN"
}
set shift_in [lindex $readers 0]
set reached {}
set queue [list [[[$shift_in getInst] getFirstOutput] getNet]]
for {set step 0} {[llength $queue] && $step < 50} {incr step} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [[$iterm getInst] getFirstOutput]
        if {[[$iterm getInst] findITerm QN] ne "NULL" || $output eq "NULL" || [cell_function $output] eq ""} {
            lappend reached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } elseif {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
}
if {[llength $queue] || $reached ne [list "[$segment3 getName]/D"]} {
    utl::error FLW 960 "hold off: [[$shift_in getInst] getName] leads to [join $reached {, }], not to segment\[3\]/D alone"
}
utl::info FLW 961 "hold off: segment\[3\] reads segment\[2\] at [[$shift_in getInst] getName]/[[$shift_in getMTerm] getName] ([[[$shift_in getInst] getMaster] getName])"

# Fill hold gate
set hold_and [$block findInst u_fill.eco_hold_and]
if {$hold_and eq "NULL" || ![string match AND3* [[$hold_and getMaster] getName]]
    || [[$hold_and findITerm B] getNet] ne $gates_on_n} {
    utl::error FLW 962 "hold off: no AND3 u_fill.eco_hold_and with pin B on mode\[0\]'s QN"
}
utl::info FLW 963 "hold off: fill hold gate [$hold_and getName] ([[$hold_and getMaster] getName]), pin B on [$gates_on_n getName]"

# Register names from synthesis
set synthesis $::env(RESULTS_DIR)/1_2_yosys.v
if {![file readable $synthesis]} {
    utl::error FLW 969 "hold off: no synthesis netlist $synthesis"
}
set names {}
set stream [open $synthesis]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*[A-Za-z]\w*\s+\\(u_ring\.\S+)\s+\($} $line -> name]} { lappend names $name }
}
close $stream
set synthesised {}
foreach pattern $new_registers {
    set found [lsearch -all -inline -glob $names $pattern]
    if {[llength $found] != 1} {
        utl::error FLW 970 "hold off: [llength $found] cells in $synthesis match $pattern"
    }
    lappend synthesised [string map {[ \\[ ] \\]} [lindex $found 0]]
}

# Spares within reach
# Every spare is chosen before any is taken, so that a shortage stops the
# edit with the database untouched, and eco_spare must then give the same
# cells in the same order. The change fills two groups, so the reach
# allows for the second nearest, beyond the 30 um that the spread keeps to
# the nearest: in run rel13-w4's layout the ring's segment and staged mode
# registers have one spare flop on clk_ring within 20 um, and the next one
# stands 45 um from the staged mode register.
set reach [expr {50 * [$block getDbUnitsPerMicron]}]
proc nearest_spare {pattern near clock} {
    set here [eco_center $near]
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || $inst in $::eco_spares || $inst in $hold_off::planned
            || ![string match $pattern [[$inst getMaster] getName]] || ![eco_spare_unused $inst]} continue
        if {$clock ne "" && [clock_root [$inst findITerm CLK]] ne $clock} continue
        set distance [eco_distance $here [eco_center $inst]]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    return $best
}

proc plan_spare {what patterns near reach {clock ""}} {
    set best ""
    foreach pattern $patterns {
        set candidate [nearest_spare $pattern $near $clock]
        if {$candidate ne "" && ($best eq "" || [lindex $candidate 1] < [lindex $best 1])} { set best $candidate }
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    if {$best eq "" || [lindex $best 1] > $reach} {
        utl::error FLW 964 [format "hold off: no unused spare %s%s within %.0f um of %s for %s" [join $patterns " or "] \
            [expr {$clock eq "" ? "" : " on $clock"}] [expr {double($reach) / $units}] [$near getName] $what]
    }
    lappend hold_off::planned [lindex $best 0]
    return [lindex $best 0]
}

set hold_off [plan_spare segment_hold_off SDF* $segment2 $reach clk_ring]
set staged3 [plan_spare "mode_request\[3\]" SDF* $staged0 $reach clk_ring]
set mode3 [plan_spare "mode\[3\]" SDF* $mode0 $reach clk]

# Gates, with the instance that each serves and the variables of their
# nets. The inverters come last and take a NAND2 with joined inputs where
# that is nearer, once the NAND2 gates have theirs. The staged bit reaches
# the mode register's group through its own group's BUFx4f: driven by the
# spare flop's QN alone, that net also carries the flop's chain link, and
# its slew reached 357 ps at SS against 320 (run rel13-w4).
set gates {
    s2 NAND2 hold_off {A ring_reset B take_n} clear_or_take
    s4 AO22 hold_off {A1 shift A2 segment2_n B1 shift_n B2 hold_off_n} hold_off_next_n
    s5 NOR2 hold_off {A clear_or_take B hold_off_next_n} hold_off_d
    r2 NOR2 staged3 {A hold_off_n B staged_gates_on} staged_hold_off
    r3 NOR2 staged3 {A take B staged3_n} kept_hold_off
    r4 AO21 staged3 {A1 take A2 staged_hold_off B kept_hold_off} staged3_next
    r5 HB1 staged3 {A staged3_next} staged3_d
    r6 BUF staged3 {A staged3_n} staged3_far
    m2 AO22 mode3 {A1 apply A2 staged3_far B1 apply_n B2 mode3_n} mode3_next_n
    m4 NOR2 mode3 {A core_reset_on B mode3_next_n} mode3_d
    h1 NAND2 hold_and {A gates_on_n B mode3_n} hold_allowed_n
    s1 INV hold_off {A take} take_n
    s3 INV hold_off {A shift} shift_n
    r1 INV staged3 {A staged0_n} staged_gates_on
    m1 INV mode3 {A apply} apply_n
    m3 INV mode3 {A core_reset} core_reset_on
    h2 INV hold_and {A hold_allowed_n} hold_allowed
}
set choices {}
foreach {name cell near inputs output} $gates {
    set patterns [expr {$cell eq "INV" ? {INVx* NAND2x*} : $cell eq "BUF" ? {BUFx4f*} : [list ${cell}x*]}]
    dict set choices $name [plan_spare $name $patterns [set $near] $reach]
}

# New nets
foreach name {take_n clear_or_take shift_n hold_off_next_n hold_off_d staged_gates_on staged_hold_off kept_hold_off staged3_next staged3_d staged3_far} {
    set $name [eco_new_net u_ring.u_segment.eco_$name]
}
foreach name {apply_n core_reset_on mode3_next_n mode3_d} {
    set $name [eco_new_net u_ring.u_core.eco_$name]
}
foreach name {hold_allowed_n hold_allowed} {
    set $name [eco_new_net u_fill.eco_$name]
}

# Flops: D takes the next value, and QN keeps its chain link
foreach {flop next} [list $hold_off $hold_off_d $staged3 $staged3_d $mode3 $mode3_d] {
    if {[eco_spare [[$flop getMaster] getName] [$flop getName]] ne $flop} {
        utl::error FLW 965 "hold off: eco_spare did not give the planned [$flop getName]"
    }
    [$flop findITerm D] connect $next
    utl::info FLW 966 "hold off: [$flop getName] ([[$flop getMaster] getName] on [clock_root [$flop findITerm CLK]]) D = [$next getName], QN = [[eco_pin_net $flop QN] getName]"
}
set hold_off_n [eco_pin_net $hold_off QN]
set staged3_n [eco_pin_net $staged3 QN]
set mode3_n [eco_pin_net $mode3 QN]

# Gates
foreach {name cell near inputs output} $gates {
    set spare [dict get $choices $name]
    set master [[$spare getMaster] getName]
    if {[eco_spare $master [[set $near] getName]] ne $spare} {
        utl::error FLW 965 "hold off: eco_spare did not give the planned [$spare getName] for $name"
    }
    if {$cell eq "INV" && [string match NAND2* $master]} {
        set inputs [list A [lindex $inputs 1] B [lindex $inputs 1]]
    }
    set wires {}
    foreach {pin variable} $inputs {
        [$spare findITerm $pin] connect [set $variable]
        lappend wires "$pin = [[set $variable] getName]"
    }
    [$spare findITerm Y] connect [set $output]
    utl::info FLW 967 "hold off: $name [$spare getName] $master [join $wires {, }], Y = [[set $output] getName]"
}

# Existing pins
$shift_in disconnect
$shift_in connect $hold_off_n
utl::info FLW 968 "hold off: [[$shift_in getInst] getName]/[[$shift_in getMTerm] getName] moved from [$segment2_n getName] to [$hold_off_n getName]"
[$hold_and findITerm B] disconnect
[$hold_and findITerm B] connect $hold_allowed
utl::info FLW 968 "hold off: [$hold_and getName]/B moved from [$gates_on_n getName] to [$hold_allowed getName]"

# Names from synthesis
foreach flop [list $hold_off $staged3 $mode3] name $synthesised {
    set old [$flop getName]
    eco_rename $flop $name
    utl::info FLW 971 "hold off: $old renamed [$flop getName]"
}

utl::info FLW 972 "hold off: 3 spare flops and [expr {[llength $gates] / 5}] spare gates wired, 2 pins moved"
