# Spare groups for metal-only changes, before the chains are stitched
#
# Each group of scripts/spare_group.tcl takes six stacked rows of free
# sites. The next group goes to the free place nearest the row site that is
# farthest from every group so far, and then each group moves, ten times, to
# the free place nearest the middle of the row sites that it serves. Spares
# are fixed, so that legalization works round them. Gates and ties are
# marked untouchable here. The flops wait for the tree and for the hold
# repairs of their scan links, and the global routing stage marks them.

source [file join [file dirname [info script]] .. .. scripts spare_group.tcl]
source [file join [file dirname [info script]] .. .. scripts clock_root.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set groups $::env(TXF_SPARE_GROUPS)

# Masters, the flop as the level's most common scan flop
set counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} { dict incr counts $name }
}
if {![dict size $counts]} {
    utl::error FLW 891 "spares: no scan flop in [$block getName]"
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set rows_of_masters {}
set width 0
foreach row $spare_rows {
    set masters {}
    set row_width 0
    foreach name $row {
        if {$name eq "FLOP"} { set name $flop_master }
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 892 "spares: no cell $name"
        }
        lappend masters $master
        incr row_width [$master getWidth]
    }
    lappend rows_of_masters $masters
    set width [expr {max($width, $row_width)}]
}
set height [[lindex $rows_of_masters 0 0] getHeight]
set stack [llength $rows_of_masters]

# Free intervals of each row: rows less fixed cells (taps, end caps,
# macros) and hard blockages
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] >= 100} { lappend obstacles [$blockage getBBox] }
}
set free {}
set site_width {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set intervals [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        if {[$obstacle yMax] <= $y || [$obstacle yMin] >= [$box yMax]} continue
        set cut {}
        foreach interval $intervals {
            lassign $interval low high
            if {[$obstacle xMax] <= $low || [$obstacle xMin] >= $high} {
                lappend cut $interval
                continue
            }
            if {[$obstacle xMin] > $low} { lappend cut [list $low [$obstacle xMin]] }
            if {[$obstacle xMax] < $high} { lappend cut [list [$obstacle xMax] $high] }
        }
        set intervals $cut
    }
    foreach interval $intervals {
        dict lappend free $y [concat $interval [list [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]]
    }
}

proc overlap {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} { lappend result [lreplace $a 0 1 $low $high] }
        }
    }
    return $result
}

# Candidate places: every sixth row, about every 2 um along it, where the
# stack of rows above has room for the whole group
set candidates {}
set ys [lsort -integer [dict keys $free]]
for {set index 0} {$index + $stack <= [llength $ys]} {incr index $stack} {
    set y [lindex $ys $index]
    set room [dict get $free $y]
    for {set level 1} {$level < $stack} {incr level} {
        set above [expr {$y + $level * $height}]
        set room [expr {[dict exists $free $above] ? [overlap $room [dict get $free $above]] : {}}]
    }
    foreach interval $room {
        lassign $interval low high site origin
        set step [expr {$site * round(2.0 * $unit / $site)}]
        set x [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
        for {} {$x + $width <= $high} {incr x $step} {
            lappend candidates [list $x $y]
        }
    }
}
if {[llength $candidates] < $groups} {
    utl::error FLW 893 "spares: room for [llength $candidates] groups, not $groups"
}

# Row sites to serve: every row, every 2 um, measured to a group's centre
set sites {}
set offset_x [expr {$width / 2}]
set offset_y [expr {$stack * $height / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {2 * $unit}]} {
        lappend sites [list [expr {$x - $offset_x}] [expr {[$box yMin] - $offset_y}]]
    }
}

# Index of the point nearest x y, the first of equals, and its distance
proc nearest {points x y} {
    set best ""
    set index 0
    foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set found $index
        }
        incr index
    }
    return [list $found $best]
}

# Nearest place to each site, and its distance
proc owners {sites places} {
    lmap site $sites { nearest $places {*}$site }
}

proc nearest_candidate {candidates x y} {
    lindex $candidates [lindex [nearest $candidates $x $y] 0]
}

# Farthest site first, from the core's centre: the next group goes to the
# free place nearest the site that is farthest from every group so far.
set core [$block getCoreArea]
set chosen [list [nearest_candidate $candidates \
    [expr {([$core xMin] + [$core xMax]) / 2 - $offset_x}] [expr {([$core yMin] + [$core yMax]) / 2 - $offset_y}]]]
while {[llength $chosen] < $groups} {
    set farthest ""
    foreach site $sites owner [owners $sites $chosen] {
        if {$farthest eq "" || [lindex $owner 1] > [lindex $farthest 1]} {
            set farthest [list $site [lindex $owner 1]]
        }
    }
    lappend chosen [nearest_candidate $candidates {*}[lindex $farthest 0]]
}

# That starts from the corners, so each group then moves to the free place
# nearest the centre of the sites that it serves, ten times.
for {set round 0} {$round < 10} {incr round} {
    set served {}
    foreach site $sites owner [owners $sites $chosen] {
        dict lappend served [lindex $owner 0] $site
    }
    set moved {}
    for {set index 0} {$index < [llength $chosen]} {incr index} {
        if {![dict exists $served $index]} {
            lappend moved [lindex $chosen $index]
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach site [dict get $served $index] {
            incr sum_x [lindex $site 0]
            incr sum_y [lindex $site 1]
        }
        set count [llength [dict get $served $index]]
        lappend moved [nearest_candidate $candidates [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set chosen $moved
}
foreach first $chosen {
    foreach second $chosen {
        if {$first ne $second && abs([lindex $first 0] - [lindex $second 0]) < $width
            && abs([lindex $first 1] - [lindex $second 1]) < $stack * $height} {
            utl::error FLW 896 "spares: two groups overlap at $first and $second"
        }
    }
}
set reach 0
foreach owner [owners $sites $chosen] {
    set reach [expr {max($reach, [lindex $owner 1])}]
}
set reach [expr {double($reach) / $unit}]

# Registers by clock, for each group's flops
set registers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne ""} { dict lappend registers $root [$inst getLocation] }
}

# Groups in order from south-west to north-east
set scan_enable [[$block findBTerm scan_en] getNet]
set chosen [lsort -integer -index 0 $chosen]
set chosen [lsort -integer -index 1 $chosen]
set group 0
set area 0
set untouchable {}
set by_clock {}
foreach place $chosen {
    lassign $place x0 y0
    set tag [format %02d $group]

    # The first flop on the nearest register's clock, the second on another
    # clock whose registers lie within 20 um, if there is one
    set ranked {}
    dict for {root points} $registers {
        lappend ranked [list $root [lindex [nearest $points $x0 $y0] 1]]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set clocks [list [lindex $ranked 0 0] [lindex $ranked 0 0]]
    if {[llength $ranked] > 1 && [lindex $ranked 1 1] <= 20 * $unit} {
        lset clocks 1 [lindex $ranked 1 0]
    }

    set index 0
    set inputs {}
    set ties {}
    set flops 0
    for {set level 0} {$level < $stack} {incr level} {
        set x $x0
        set y [expr {$y0 + $level * $height}]
        foreach master [lindex $rows_of_masters $level] {
            set inst [odb::dbInst_create $block $master [format spare_%s_%02d $tag $index]]
            incr index
            set row [lindex [$block getRows] 0]
            foreach candidate_row [$block getRows] {
                if {[[$candidate_row getBBox] yMin] == $y && [[$candidate_row getBBox] xMin] <= $x
                    && [[$candidate_row getBBox] xMax] >= $x} {
                    set row $candidate_row
                }
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]

            set name [$master getName]
            if {[string match TIE* $name]} {
                set net [odb::dbNet_create $block "[$inst getName]_L"]
                [$inst findITerm L] connect $net
                lappend ties $net
                lappend untouchable $inst
            } elseif {$name eq $flop_master} {
                set clock [lindex $clocks $flops]
                incr flops
                dict incr by_clock $clock
                [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
                [$inst findITerm SE] connect $scan_enable
                lappend inputs [$inst findITerm D]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend inputs $iterm }
                }
                lappend untouchable $inst
            }
        }
    }

    # Inputs shared out over the group's ties
    set share [expr {([llength $inputs] + [llength $ties] - 1) / [llength $ties]}]
    set position 0
    foreach iterm $inputs {
        $iterm connect [lindex $ties [expr {$position / $share}]]
        incr position
    }
    incr group
}

# Supplies first: global_connect passes over a dont_touch instance
# (ODB-0383), and every later one in the flow runs after the mark.
global_connect
foreach inst $untouchable { $inst setDoNotTouch 1 }

set core_area [expr {double([$core dx]) * [$core dy]}]
utl::info FLW 894 [format "spares: %d groups of %d cells, %.1f um2 (%.2f%% of the core), every sampled row site within %.1f um of a group" \
    $groups $index [expr {$area / $unit / $unit}] [expr {100.0 * $area / $core_area}] $reach]
dict for {clock count} $by_clock {
    utl::info FLW 895 "spares: $count flops on $clock"
}
