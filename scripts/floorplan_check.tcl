# Floorplan and scan check on a placed level
#
#   CHECK_DB=placed.odb CHECK_MAX_LAYER=M5 CHECK_HALO=2 openroad -exit scripts/floorplan_check.tcl
#
# Prints each miss and "floorplan check: FAIL" (exit 1), or PASS. The level is
# the database's top block.

foreach name {CHECK_DB CHECK_MAX_LAYER CHECK_HALO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "floorplan check: FAIL ($name not set)"
        exit 1
    }
}
if {[catch { read_db $::env(CHECK_DB) } message]} {
    puts "floorplan check: FAIL (cannot read $::env(CHECK_DB): $message)"
    exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc miss {text} {
    global misses
    incr misses
    puts "miss: $text"
}

proc um {value} {
    return [expr {$value / $::unit}]
}

# Targets by level: utilization (%, on the core), routing and supply layer,
# spare groups and the largest distance (um) from a row to the nearest one
set targets {
    txf_slice   {utilization 48 layer M5 spares 16 reach 25}
    txf_combine {utilization 54 layer M5 spares 12 reach 30}
    txf_top     {utilization {} layer M7 spares 24 reach 30}
}
if {![dict exists $targets $level]} {
    puts "floorplan check: FAIL (unknown level $level)"
    exit 1
}
set target [dict get $targets $level]

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization: cells and taps (not fill or decap) and macros over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {![$inst isPlaced]} { miss "[$inst getName] is not placed" }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% of a %.1f x %.1f um core" $utilization [um [$core dx]] [um [$core dy]]]
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spares %.1f um2, utilization %.1f%% without them" $spare_area [expr {100.0 * ($used - $spare_area) / $core_area}]]
set goal [dict get $target utilization]
# Placement comes before the tree, hold repair and routing repair, which add
# several points, so a placed level may stand up to 8 points under its goal.
# Once the tree is built the goal holds to 2 points either way.
set routed [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
if {$goal ne ""} {
    if {$routed} {
        if {abs($utilization - $goal) > 2.0} {
            miss [format "utilization %.1f%% is not within 2 points of %d%%" $utilization $goal]
        }
    } elseif {$utilization > $goal + 1.0 || $utilization < $goal - 8.0} {
        miss [format "utilization %.1f%% is not within 8 points under %d%%" $utilization $goal]
    }
}

# SLVT share of the standard cells, at most 25% at every level
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "slvt %d of %d cells (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > 25.0} {
    miss [format "SLVT share %.1f%% is over 25%%" $slvt_share]
}

# Routing layers of the flow and the supply pins
set layer [dict get $target layer]
if {$::env(CHECK_MAX_LAYER) ne $layer} {
    miss "MAX_ROUTING_LAYER is $::env(CHECK_MAX_LAYER), not $layer"
}
set limit [[$tech findLayer $layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set pin_layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$pin_layer getName] ne $layer} {
                    miss "supply pin [$bterm getName] on [$pin_layer getName], not $layer"
                }
            } elseif {[$pin_layer getRoutingLevel] > $limit} {
                miss "pin [$bterm getName] on [$pin_layer getName], above $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set wire_layer [$decoder getLayer]
        if {$wire_layer ne "NULL" && [$wire_layer getRoutingLevel] > $limit} {
            miss "net [$net getName] routed on [$wire_layer getName]"
            break
        }
    }
}

# Pin sides: the edge that each port's pin touches
proc pin_edge {bterm} {
    global block
    set die [$block getDieArea]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { return none }
    set box [[lindex $bpins 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc pin_layer {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [[$box getTechLayer] getName]
}

# Rules: port pattern, edge, layer ("" for any), and for the first match only
set rules {}
switch $level {
    txf_slice {
        set rules {{* east M4}}
    }
    txf_combine {
        set rules {
            {rsum_valid?0? west M4} {rsum_valid?2? west M4}
            {rsum_valid?1? east M4} {rsum_valid?3? east M4}
            {res_* east M4} {pass_* north M5} {credit_* north M5}
            {clk north M5} {rst_n north M5} {scan_* north M5} {test_mode north M5}
        }
        for {set bit 0} {$bit < 288} {incr bit} {
            set slice [expr {$bit / 72}]
            lappend rules [list "rsum_data\\\[$bit\\\]" [expr {$slice % 2 ? "east" : "west"}] M4]
        }
    }
    txf_top {
        set rules {
            {req_* west M6} {res_* east M6} {fill_* north {}} {clk north {}} {rst_n north {}}
            {clk_ring south {}} {rst_ring_n south {}} {ring_* south {}} {scan_* south {}}
            {test_mode south {}}
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set matched 0
    foreach rule $rules {
        lassign $rule pattern edge pin_layer_wanted
        if {![string match $pattern $name]} continue
        set matched 1
        set found [pin_edge $bterm]
        if {$found ne $edge} {
            miss "pin $name on the $found edge, not $edge"
        } elseif {$pin_layer_wanted ne "" && [pin_layer $bterm] ne $pin_layer_wanted} {
            miss "pin $name on [pin_layer $bterm], not $pin_layer_wanted"
        }
        break
    }
    if {!$matched} { miss "pin $name has no placement rule" }
}

# Slice clock and row sums at the south end of the inner edge, on the die's
# centre line next to the combine; the rest may spread up the edge
if {$level eq "txf_slice"} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match rsum_* $name] && $name ne "clk"} continue
        set reach [um [expr {[[[lindex [$bterm getBPins] 0] getBBox] yMax] - [$die yMin]}]]
        if {$reach > 0.25 * [um [$die dy]]} {
            miss [format "slice pin %s stands %.1f um up the %.1f um edge, beyond its south quarter" \
                $name $reach [um [$die dy]]]
        }
    }
}

# Request and result pins spread along the top's whole west and east edges
proc span {pattern} {
    global block
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || ![llength [$bterm getBPins]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
    return [expr {$low eq "" ? 0 : [um [expr {$high - $low}]]}]
}
if {$level eq "txf_top"} {
    foreach pattern {req_* res_*} {
        if {[span $pattern] < 0.9 * [um [$die dy]]} {
            miss [format "%s pins span %.1f um of the %.1f um edge" $pattern [span $pattern] [um [$die dy]]]
        }
    }
}

# Macros: orientation and place
proc box {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set halo $::env(CHECK_HALO)
switch $level {
    txf_slice {
        set banks {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
                miss "unexpected macro [$inst getName]"
                continue
            }
            if {[$inst getOrient] ne "MY"} { miss "bank [$inst getName] is [$inst getOrient], not MY" }
            lappend banks [concat [box $inst] [list [$inst getName]]]
        }
        if {[llength $banks] != 4} { miss "[llength $banks] banks, not 4" }
        set banks [lsort -real -index 0 $banks]
        if {[llength $banks] && abs([lindex $banks 0 0] - [um [$core xMin]]) > 0.01} {
            miss "first bank is not at the outer (west) edge of the core"
        }
        for {set index 0} {$index < [llength $banks]} {incr index} {
            lassign [lindex $banks $index] left bottom right top name
            if {abs($bottom - [lindex $banks 0 1]) > 0.01} { miss "bank $name is out of the row" }
            # Pins face east in MY: the space east of the bank must be open
            set next [expr {$index + 1 < [llength $banks] ? [lindex $banks $index+1 0] : [um [$core xMax]]}]
            if {$next - $right < 2 * $halo} {
                miss [format "bank %s faces %.2f um of channel, under two halos" $name [expr {$next - $right}]]
            }
        }
    }
    txf_combine {
        foreach inst $macros { miss "unexpected macro [$inst getName]" }
    }
    txf_top {
        set parts {}
        foreach inst $macros { dict set parts [$inst getName] $inst }
        set wanted {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180 u_combine R0}
        set boxes {}
        dict for {name orientation} $wanted {
            if {![dict exists $parts $name]} {
                miss "partition $name missing"
                continue
            }
            set inst [dict get $parts $name]
            if {[$inst getOrient] ne $orientation} { miss "$name is [$inst getOrient], not $orientation" }
            dict set boxes $name [box $inst]
        }
        if {[dict size $boxes] == 5} {
            lassign [dict get $boxes u_slice0] x0 y0 X0 Y0
            lassign [dict get $boxes u_slice1] x1 y1 X1 Y1
            lassign [dict get $boxes u_slice2] x2 y2 X2 Y2
            lassign [dict get $boxes u_slice3] x3 y3 X3 Y3
            lassign [dict get $boxes u_combine] xc yc Xc Yc
            set channels [list \
                "u_slice0 to the column" [expr {$xc - $X0}] \
                "the column to u_slice1" [expr {$x1 - $Xc}] \
                "u_slice2 to the column" [expr {$xc - $X2}] \
                "the column to u_slice3" [expr {$x3 - $Xc}] \
                "u_slice2 to u_slice0" [expr {$y0 - $Y2}] \
                "u_slice3 to u_slice1" [expr {$y1 - $Y3}]]
            foreach {label width} $channels {
                if {$width > 10.0 || $width <= 2 * $halo} {
                    miss [format "channel from %s is %.2f um, not above two halos and at most 10" $label $width]
                }
            }
            if {!($x0 < $xc && $x2 < $xc && $x1 > $Xc && $x3 > $Xc && $y0 > $Y2 && $y1 > $Y3)} {
                miss "slices are not in the quadrants around the central column"
            }
            if {$yc > $y2 + 0.1} { miss "u_combine is not at the south of the central column" }
        }
    }
}

# Keep-outs: no row within the halo of a macro
foreach inst $macros {
    lassign [box $inst] left bottom right top
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box xMax]] > $left - $halo + 0.01 && [um [$row_box xMin]] < $right + $halo - 0.01 &&
            [um [$row_box yMax]] > $bottom - $halo + 0.01 && [um [$row_box yMin]] < $top + $halo - 0.01} {
            miss "row [$row getName] lies within the halo of [$inst getName]"
            break
        }
    }
}

# Scan chains
source [file join [file dirname [info script]] clock_root.tcl]

# The scan input, block pin or output port that a net reaches through buffers
proc scan_sinks {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list block $iterm]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[scan_sinks [$output getNet]] }
            }
        }
    }
    return $found
}

set plan {
    txf_slice   {0 clk 1 clk 2 clk 3 clk}
    txf_combine {0 clk 1 clk 2 clk 3 clk}
    txf_top     {20 clk 21 clk 22 clk 23 clk 24 clk_ring}
}
set visited {}
set lengths {}
dict for {chain clock} [dict get $plan $level] {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        miss "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set sinks [scan_sinks $net]
        set flops [lsearch -all -inline -index 0 $sinks flop]
        set ports [lsearch -all -inline -index 0 $sinks port]
        if {[llength $flops] + [llength $ports] != 1} {
            miss "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        if {[llength $ports]} {
            set end [lindex $ports 0 1]
            if {$end ne "scan_out\[$chain\]"} { miss "chain $chain ends on $end" }
            if {$last ne "" && [string match *sync_first* [$last getName]]} {
                miss "chain $chain ends on the synchroniser stage [$last getName]"
            }
            break
        }
        set flop [lindex $flops 0 1]
        if {[dict exists $visited [$flop getName]]} {
            miss "[$flop getName] is on two chains or a loop"
            break
        }
        dict set visited [$flop getName] $chain
        set root [clock_root [$flop findITerm CLK]]
        if {$root ne $clock} { miss "chain $chain ($clock) holds [$flop getName] on '$root'" }
        if {$last ne "" && [regexp {^(.*)sync_first} [$last getName] -> prefix] &&
            ([string first $prefix [$flop getName]] != 0 ||
             [string first . [string range [$flop getName] [string length $prefix] end]] >= 0)} {
            miss "[$last getName] feeds [$flop getName] on chain $chain, not its own second stage"
        }
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
    }
    dict lappend lengths $clock $length
    puts "chain $chain on $clock: $length flops"
}
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
        miss "chains on $clock are unbalanced: $counts"
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $visited [$inst getName]]} {
        miss "scan flop [$inst getName] is on no chain"
    } elseif {[regexp {^DFF[HL]QN} $master]} {
        miss "flop [$inst getName] ($master) was not replaced by a scan flop"
    } elseif {[regexp {^DFFASR} $master] && ![string match *sync* [$inst getName]]} {
        miss "asynchronous flop [$inst getName] outside the reset synchronisers"
    }
}

# Spare groups: count, contents, ties, clocks and spread
source [file join [file dirname [info script]] spare_group.tcl]
set wanted_masters {}
foreach row $spare_rows {
    foreach name $row { lappend wanted_masters [expr {$name eq "FLOP" ? "SDF*" : $name}] }
}
set wanted_masters [lsort $wanted_masters]
set spare_groups {}
foreach inst [$block getInsts] {
    set group [spare_group_of [$inst getName]]
    if {$group ne ""} { dict lappend spare_groups $group $inst }
}
if {[dict size $spare_groups] != [dict get $target spares]} {
    miss "[dict size $spare_groups] spare groups, not [dict get $target spares]"
}

proc tied {iterm group} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        return [expr {[string match TIELO* [[$driver getMaster] getName]] && [spare_group_of [$driver getName]] eq $group}]
    }
    return 0
}

set centres {}
dict for {group insts} $spare_groups {
    set masters {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        lappend masters $master
        set name [$inst getName]
        if {$routed && ![$inst isDoNotTouch]} { miss "spare $name is not marked dont_touch" }
        if {[string match TIE* $master]} continue
        if {[string match SDF* $master]} {
            if {![tied [$inst findITerm D] $group]} { miss "spare flop $name has D not on its group's tie" }
            if {[clock_root [$inst findITerm CLK]] eq ""} { miss "spare flop $name is clocked from no port" }
            if {[clock_root [$inst findITerm SE]] ne "scan_en"} { miss "spare flop $name has SE off scan_en" }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![tied $iterm $group]} {
                miss "spare $name/[[$iterm getMTerm] getName] is not on its group's tie"
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
                [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                miss "spare $name drives a load"
            }
        }
    }
    set matched [expr {[llength $masters] == [llength $wanted_masters]}]
    foreach master [lsort $masters] pattern $wanted_masters {
        if {$matched && ![string match $pattern $master]} { set matched 0 }
    }
    if {!$matched} { miss "spare group $group holds [lsort $masters], not $wanted_masters" }
    set low_x ""
    foreach inst $insts {
        set box [$inst getBBox]
        if {$low_x eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low_x low_y high_x high_y
        }
        set low_x [expr {min($low_x, [$box xMin])}]
        set low_y [expr {min($low_y, [$box yMin])}]
        set high_x [expr {max($high_x, [$box xMax])}]
        set high_y [expr {max($high_y, [$box yMax])}]
    }
    lappend centres [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
}

# Largest distance from a row site, every 2 um along every row, to the
# nearest group
set reach 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    for {set x [$row_box xMin]} {$x <= [$row_box xMax]} {incr x [expr {round(2 * $unit)}]} {
        set best ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($cx - $x) + abs($cy - [$row_box yMin])}]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
        if {$best ne "" && $best > $reach} { set reach $best }
    }
}
puts [format "spare groups %d, largest distance from a row to the nearest group %.1f um" \
    [dict size $spare_groups] [um $reach]]
if {[um $reach] > [dict get $target reach]} {
    miss [format "a row stands %.1f um from the nearest spare group, beyond %s um" [um $reach] [dict get $target reach]]
}

# Partition chains through the top
if {$level eq "txf_top"} {
    foreach inst $macros {
        set first [expr {[[$inst getMaster] getName] eq "txf_combine" ? 16 : -1}]
        regexp {u_slice(\d)$} [$inst getName] -> slice
        if {[info exists slice]} { set first [expr {4 * $slice}]; unset slice }
        if {$first < 0} continue
        for {set chain 0} {$chain < 4} {incr chain} {
            set port [$block findBTerm "scan_in\[[expr {$first + $chain}]\]"]
            set sinks [scan_sinks [$port getNet]]
            set pins [lmap sink [lsearch -all -inline -index 0 $sinks block] {
                set iterm [lindex $sink 1]
                list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            }]
            if {$pins ne [list [list [$inst getName] "scan_in\[$chain\]"]]} {
                miss "scan_in\[[expr {$first + $chain}]\] reaches $pins, not [$inst getName] scan_in\[$chain\]"
            }
            set output [[$inst findITerm "scan_out\[$chain\]"] getNet]
            set ends [lsearch -all -inline -index 0 [scan_sinks $output] port]
            if {$ends ne [list [list port "scan_out\[[expr {$first + $chain}]\]"]]} {
                miss "[$inst getName] scan_out\[$chain\] reaches $ends"
            }
        }
    }
}

if {$misses} {
    puts "floorplan check: FAIL ($misses misses)"
    exit 1
}
puts "floorplan check: PASS"
