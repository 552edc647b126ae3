# Writes the die, core, every instance and every signal pin of a database as
# text for scripts/layout_picture.py, and with PICTURE_BASE_DB or
# PICTURE_NETS also what an ECO changed against its base.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ECO inputs, checked before anything is written
proc setting {name} {
    if {[info exists ::env($name)]} { return [string trim $::env($name)] }
    return ""
}

set base_path [setting PICTURE_BASE_DB]
if {$base_path ne "" && (![file isfile $base_path] || ![file readable $base_path])} {
    error "picture: no base database $base_path"
}

set nets_path [setting PICTURE_NETS]
set nets {}
if {$nets_path ne ""} {
    if {![file isfile $nets_path] || ![file readable $nets_path]} {
        error "picture: no net list $nets_path"
    }
    set stream [open $nets_path]
    set missing {}
    foreach name [split [read $stream] \n] {
        set name [string trim $name]
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend missing $name
        } else {
            lappend nets $net
        }
    }
    close $stream
    if {[llength $missing]} {
        error "picture: $nets_path names nets that are not in $::env(PICTURE_DB): [lrange $missing 0 9]"
    }
    if {![llength $nets]} { error "picture: $nets_path names no net" }
}

set window [setting PICTURE_WINDOW]
if {$window ne "" && $window ne "die"} {
    set numbers 0
    foreach value $window {
        if {[string is double -strict $value]} { incr numbers }
    }
    if {$numbers != 4 || [llength $window] != 4 ||
        [lindex $window 0] >= [lindex $window 2] || [lindex $window 1] >= [lindex $window 3]} {
        error "picture: PICTURE_WINDOW '$window' is not x0 y0 x1 y1 in um"
    }
}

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

# Changed cells
# Fill and decap cells are placed afresh after every ECO, and taps never
# change, so both are left out of the comparison.
proc compared {inst} {
    return [expr {![string match FILLER* [$inst getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]}]
}

set changed {}
set counts [dict create added 0 removed 0 resized 0 moved 0]
if {$base_path ne ""} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $base_path
    if {[$base_db getChip] eq "NULL" || [[$base_db getChip] getBlock] eq "NULL"} {
        error "picture: $base_path holds no block"
    }
    set base_block [[$base_db getChip] getBlock]
    if {[$base_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
        error "picture: $base_path has another database unit"
    }
    set before {}
    foreach inst [$base_block getInsts] {
        if {![compared $inst]} continue
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    odb::dbDatabase_destroy $base_db

    set present {}
    foreach inst [$block getInsts] {
        if {![compared $inst]} continue
        set name [$inst getName]
        dict set present $name 1
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            set change added
        } elseif {[lindex [dict get $before $name] 0] ne $master} {
            set change resized
        } elseif {[lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
            set change moved
        } else {
            continue
        }
        dict incr counts $change
        lappend changed $inst
        puts $out "changed [box [$inst getBBox]] $name $change $master"
    }
    foreach name [dict keys $before] {
        if {![dict exists $present $name]} { dict incr counts removed }
    }
}

# Routed wires of the changed nets
set routed_count 0
set segment_count 0
set via_count 0
foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_count
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set rect [odb::dbWirePathShape_shape_get $shape]
            if {[$rect isVia]} {
                puts $out "via [box $rect] [$net getName]"
                incr via_count
            } else {
                puts $out "wire [box $rect] [[odb::dbWirePathShape_layer_get $shape] getName] [$net getName]"
                incr segment_count
            }
        }
    }
}

# Window
# An explicit PICTURE_WINDOW (x0 y0 x1 y1 in um, or die) wins. Otherwise
# each changed cell's box is grown by the margin and overlapping boxes are
# joined into groups. One group gives a window around it, at most as high as
# it is wide and at least half as high. Groups that lie apart leave the
# whole die, and the picture marks each changed cell instead.
set margin 15.0
set die [box [$block getDieArea]]
set groups {}
foreach inst $changed {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set group [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set merged 1
    while {$merged} {
        set merged 0
        set others {}
        foreach other $groups {
            lassign $other u0 v0 u1 v1
            lassign $group x0 y0 x1 y1
            if {$u0 <= $x1 && $x0 <= $u1 && $v0 <= $y1 && $y0 <= $v1} {
                set group [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
                set merged 1
            } else {
                lappend others $other
            }
        }
        set groups $others
    }
    lappend groups $group
}

if {$window eq "" && [llength $groups] == 1} {
    lassign $die die_x0 die_y0 die_x1 die_y1
    lassign [lindex $groups 0] x0 y0 x1 y1
    set x0 [expr {max($x0, $die_x0)}]
    set y0 [expr {max($y0, $die_y0)}]
    set x1 [expr {min($x1, $die_x1)}]
    set y1 [expr {min($y1, $die_y1)}]
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width < $height} {
        set grow [expr {($height - $width) / 2.0}]
        set x0 [expr {$x0 - $grow}]
        set x1 [expr {$x1 + $grow}]
    } elseif {$height < $width / 2.0} {
        set grow [expr {($width / 2.0 - $height) / 2.0}]
        set y0 [expr {$y0 - $grow}]
        set y1 [expr {$y1 + $grow}]
    }

    # Back inside the die where the growth crossed its edge
    set shift [expr {max(0.0, $die_x0 - $x0) - max(0.0, $x1 - $die_x1)}]
    set x0 [expr {max($x0 + $shift, $die_x0)}]
    set x1 [expr {min($x1 + $shift, $die_x1)}]
    set shift [expr {max(0.0, $die_y0 - $y0) - max(0.0, $y1 - $die_y1)}]
    set y0 [expr {max($y0 + $shift, $die_y0)}]
    set y1 [expr {min($y1 + $shift, $die_y1)}]
    set window [format {%.3f %.3f %.3f %.3f} $x0 $y0 $x1 $y1]
}
if {$window eq "die"} {
    set window $die
}
if {$window ne ""} {
    puts $out "window $window"
}
close $out

if {$base_path ne "" || $nets_path ne ""} {
    puts "picture: cells added [dict get $counts added], removed [dict get $counts removed],\
        resized [dict get $counts resized], moved [dict get $counts moved];\
        [llength $changed] changed cells drawn in [llength $groups] groups"
    puts "picture: [llength $nets] nets, $routed_count of them routed, $segment_count wire segments and $via_count via shapes drawn"
    puts "picture: window [expr {$window eq "" ? "whole die $die" : $window}]"
}
