# Writes the die, core, every instance and every signal pin of a database as
# text for scripts/layout_picture.py.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_DUMP) w]

proc box {rect} {
    global micron
    return [format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $micron}] [expr {[$rect yMin] / $micron}] \
        [expr {[$rect xMax] / $micron}] [expr {[$rect yMax] / $micron}]]
}

puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# Instances by kind
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match TAP* $master]} {
        set kind tap
    } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
        set kind register
    } elseif {[regexp {^(BUF|HB|INVx[0-9]+f)} $master]} {
        set kind buffer
    } else {
        set kind logic
    }
    puts $out "$kind [box [$inst getBBox]] [$inst getName] [$inst getOrient]"
}

# Signal pins
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        puts $out "pin [box [$pin getBBox]] [$term getName]"
    }
}
close $out
