# Pin placement helpers for the floorplan scripts

# Port names matching any of the patterns, in pattern order, bits ascending
proc ports_matching {args} {
    set block [ord::get_db_block]
    set found {}
    set taken {}
    foreach pattern $args {
        set group {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND} || [dict exists $taken $name]} continue
            if {![string match $pattern $name]} continue
            set bit 0
            regexp {^(.*)\[(\d+)\]$} $name -> base bit
            lappend group [list $name $bit]
            dict set taken $name 1
        }
        foreach entry [lsort -integer -index 1 [lsort -index 0 $group]] {
            lappend found [lindex $entry 0]
        }
    }
    return $found
}

# Pins in a row along one edge of the die, from start (um along the edge) by step
proc place_pin_row {names edge layer start step} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set unit [$block getDbUnitsPerMicron]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($unit)}]
    set depth [expr {4 * $width}]
    foreach name $names {
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($unit)}] $start] }
            east  { set location [list [expr {[$die xMax] / double($unit)}] $start] }
            south { set location [list $start [expr {[$die yMin] / double($unit)}]] }
            north { set location [list $start [expr {[$die yMax] / double($unit)}]] }
        }
        set size [expr {$edge in {west east} ? [list $depth $width] : [list $width $depth]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        set start [expr {$start + $step}]
    }
}

proc die_size {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    return [list [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}]]
}

# Left edges (um) of the west slices, the central column and the east slices:
# the port strip, a slice, a channel, the combine and a channel from the core's
# west edge
proc partition_columns {} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set slice_width [expr {[[[ord::get_db] findMaster txf_slice] getWidth] / $unit}]
    set combine_width [expr {[[[ord::get_db] findMaster txf_combine] getWidth] / $unit}]
    set west [expr {[[$block getCoreArea] xMin] / $unit + $::env(TXF_STRIP)}]
    set middle [expr {$west + $slice_width + $::env(TXF_CHANNEL)}]
    set east [expr {$middle + $combine_width + $::env(TXF_CHANNEL)}]
    return [list $west $middle $east]
}

