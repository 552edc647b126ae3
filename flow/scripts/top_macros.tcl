# Partitions: a cross of slices around a central column
#
# The slices fill the four quadrants inside the ports' strips of rows at the
# west and east edges, mirrored so that each one's pin corner meets the
# centre of the cross: u_slice0 north-west R0, u_slice1 north-east
# MY, u_slice2 south-west MX and u_slice3 south-east R180, all stacked from
# the north edge. The combine stands at the south of the central column,
# between the slices' pin edges, and the front end's rows fill the column
# above it. place_macro puts each copy's pins on the routing tracks, which
# moves it by under one track pitch, so the channels are aimed a little under
# their 10 um limit.

source [file dirname [info script]]/pins.tcl

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set bottom [expr {[$core yMin] / $unit}]
set top [expr {[$core yMax] / $unit}]
set channel $::env(TXF_CHANNEL)

proc partition {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

set combine [partition $block txf_combine]
set slices {}
foreach inst [partition $block txf_slice] {
    if {![regexp {u_slice(\d)$} [$inst getName] -> index]} {
        utl::error FLW 831 "top: slice [$inst getName] has no index"
    }
    dict set slices $index $inst
}
if {[llength $combine] != 1 || [dict size $slices] != 4} {
    utl::error FLW 832 "top: expected 4 slices and a combine"
}

set slice_master [[dict get $slices 0] getMaster]
set slice_height [expr {[$slice_master getHeight] / $unit}]

lassign [partition_columns] west middle east
set north [expr {$top - $slice_height}]
set south [expr {$north - $channel - $slice_height}]

foreach {index x y orientation} [list \
    0 $west $north R0 \
    1 $east $north MY \
    2 $west $south MX \
    3 $east $south R180] {
    set inst [dict get $slices $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
place_macro -macro_name [$combine getName] -location [list $middle $bottom] -orientation R0
$combine setPlacementStatus FIRM

# Channels: half their rows kept free for repeaters and hold buffers, since
# the placer would otherwise fill them with the front end's registers
proc channel_blockage {block unit x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] \
        [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}]]
    $blockage setMaxDensity 50
}
set boxes {}
foreach inst [concat [dict values $slices] $combine] {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
        [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}
lassign [dict get $boxes u_slice0] x0 y0 X0 Y0
lassign [dict get $boxes u_slice2] x2 y2 X2 Y2
lassign [dict get $boxes u_slice1] x1 y1 X1 Y1
lassign [dict get $boxes u_slice3] x3 y3 X3 Y3
lassign [dict get $boxes [$combine getName]] xc yc Xc Yc
channel_blockage $block $unit $x0 $Y2 $X0 $y0
channel_blockage $block $unit $x1 $Y3 $X1 $y1
channel_blockage $block $unit $X2 $bottom $xc $top
channel_blockage $block $unit $Xc $bottom $x1 $top
