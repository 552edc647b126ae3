# After global placement: each west and east port's buffer into the strip
#
# The placer leaves a port's buffer near the middle of its net, which for a
# request or result lies in the central column, so the port's own wire still
# crossed a slice (route-8: 372 ps of slew on three request ports). Each
# buffer goes to the strip beside its pin; legalization follows.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set inset [expr {round(0.5 * $unit)}]

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} continue
    set box [[lindex $bpins 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$side eq "west"} {
        set x [expr {[$core xMin] + $inset}]
    } else {
        set x [expr {[$core xMax] - $inset - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x $y
    incr moved
}
puts "port buffers moved into the strips: $moved"
if {$moved == 0} {
    utl::error FLW 851 "no port buffer found on the west or east edge"
}
