# Routed-database ECO on a level's final layout, written as a variant of its own

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. scripts clock_root.tcl]

set edit [env_var_or_empty ECO_EDIT]
if {$edit ne "" && ![file readable $edit]} {
    utl::error FLW 860 "eco: edit script $edit not found"
}

set base [expr {[env_var_exists_and_non_empty ECO_BASE] ? $::env(ECO_BASE) : "base"}]

# A metal-only change keeps every cell, fill included, where it stands.
set metal [env_var_equals ECO_METAL 1]
load_design ../$base/6_final.odb ../$base/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set started [clock seconds]

proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

# Chains of the base, each with its clock and flops in order, and the top's
# entries for a partition's chain as they stand
set chain_file $::env(RESULTS_DIR)/../$base/scan_chains.txt
if {![file exists $chain_file]} {
    utl::error FLW 844 "eco: $chain_file missing"
}
set eco_chains {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length \d+ inverts [01]$} $line -> chain clock]} {
        dict set eco_chains $chain [dict create clock $clock flops {}]
        set current $chain
    } elseif {[regexp {^chain (\d+) block } $line -> chain]} {
        dict set eco_chains $chain [dict create line $line]
        set current ""
    } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
        dict with eco_chains $current { lappend flops $name }
    } else {
        utl::error FLW 843 "eco: $chain_file: line '$line' is not a chain entry"
    }
}
close $stream

# State of every cell and net before the change
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
# Pins by the names that the cells had before the edit, so that a spare
# renamed after its register does not make its nets look changed
set eco_old_names {}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $::eco_old_names $name]} { set name [dict get $::eco_old_names $name] }
        lappend pins "$name/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port [$bterm getName]"
    }
    return [lsort $pins]
}
proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_pins $net]
    }
    return $nets
}

if {!$metal} { remove_fillers }
set cells_before [cell_states $block]
set nets_before [signal_nets $block]
set wires_before {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set wires_before [$net getName] [list [$wire length] [$wire count]] }
}

# Helpers for edit scripts
#
# An edit script creates and connects cells with odb or dbSta commands. New
# flops keep the clock tree as built and join an existing chain:
#   eco_place_near INSTANCE              place a new cell at its connections
#   eco_connect_clock FLOP ROOT          clock pin to the nearest leaf net below
#                                        ROOT, a clock port or a clock gate's
#                                        output net (clk, clk_stage5)
#   eco_splice_scan FLOP ?AFTER?         into AFTER's chain, between AFTER and its
#                                        successor; AFTER defaults to the nearest
#                                        chain flop on the same clock that can
#                                        take a splice, and is returned
#   eco_delay_pin INSTANCE PIN MASTER    a delay cell of MASTER in front of PIN,
#                                        for hold on a new scan link, or a
#                                        repeater; the new net takes the
#                                        old one's type, and the cell is
#                                        returned
#   eco_flavour INSTANCE FLAVOUR         the cell's master in another Vt flavour
#                                        (SL, L or R), which keeps its size and
#                                        pins, so its nets keep their wires
# A metal-only change takes spare cells (flow/scripts/spare_cells.tcl):
#   eco_spare PATTERN NEAR               the unused spare whose master matches
#                                        PATTERN nearest instance NEAR, with its
#                                        inputs off their ties (a flop's D only)
#   eco_rename SPARE NAME                a used spare flop under the name of the
#                                        register that it stands for
# Connect a flop's data pins before these, since they place it.
# Netlist queries, each of which stops the stage on a missing object:
#   eco_find PATTERN                     instances whose name, without the
#                                        database's escapes, matches PATTERN
#   eco_register PATTERN                 the one register (with a QN pin) whose
#                                        name matches PATTERN
#   eco_pin_net INSTANCE PIN             the net on a connected pin
#   eco_new_net NAME                     a new net of a name not yet taken
#   eco_driver_of NET                    the net's driving pin, or nothing

proc eco_find {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc eco_register {pattern} {
    set found {}
    foreach inst [eco_find $pattern] {
        if {[$inst findITerm QN] ne "NULL"} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        utl::error FLW 833 "eco: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 834 "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        utl::error FLW 835 "eco: net $name exists already"
    }
    return $net
}

proc eco_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc eco_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 845 "eco: no instance $name"
    }
    return $inst
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A new cell that meets only other new cells waits for them. Clock, scan
# enable and other wide nets would pull a cell to their middle, so only nets
# of a few pins count.
proc eco_place_near {name} {
    set inst [eco_instance $name]
    set unplaced {}
    foreach other [[ord::get_db_block] getInsts] {
        if {![$other isPlaced]} { lappend unplaced $other }
    }
    while 1 {
        set waiting {}
        foreach other $unplaced {
            if {![eco_try_place $other]} { lappend waiting $other }
        }
        if {[llength $waiting] == [llength $unplaced]} break
        set unplaced $waiting
    }
    if {![$inst isPlaced]} {
        utl::error FLW 846 "eco: $name has no placed neighbour, so the edit script must place it"
    }
}

proc eco_try_place {inst} {
    if {[$inst isPlaced]} { return 1 }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [eco_center $neighbour] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return 0 }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return 1
}

proc eco_is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc eco_clock_leaves {root} {
    set leaves {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[eco_is_buffer $inst]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                dict set leaves [$net getName] $net
            }
        }
    }
    return [dict values $leaves]
}

proc eco_connect_clock {name root} {
    set inst [eco_instance $name]
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        utl::error FLW 847 "eco: $name has no CLK pin"
    }
    set root_net [[ord::get_db_block] findNet $root]
    if {$root_net eq "NULL"} {
        utl::error FLW 848 "eco: no clock net $root"
    }
    eco_place_near $name
    set here [eco_center $inst]
    set best ""
    foreach leaf [eco_clock_leaves $root_net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        set distance [eco_distance $here [eco_center [$driver getInst]]]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 849 "eco: no leaf net below $root"
    }
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $best
    utl::info FLW 850 "eco: $name clocked from [$best getName], [format %.1f [expr {double($best_distance) / $::units}]] um from its buffer"
}

# The pin or port that takes the chain on from a flop's output net, and the
# flop or port that it leads to through buffers. A splice moves that pin, so
# it is the first one beyond which the link carries nothing but the chain.
# A buffer that also drives logic keeps its input where it is, and a buffer
# that feeds the chain alone moves along with its delay.
proc eco_scan_next {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list $bterm port "port [$bterm getName]"]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list $iterm pin [$inst getName]]
        } elseif {[eco_is_buffer $inst]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} continue
            set loads [llength [$output getBTerms]]
            foreach load [$output getITerms] {
                if {[$load getIoType] eq "INPUT"} { incr loads }
            }
            foreach next [eco_scan_next $output] {
                lassign $next pin kind target
                if {$loads == 1 && [$pin getNet] eq $output} { set pin $iterm }
                lappend found [list $pin $kind $target]
            }
        }
    }
    return $found
}

proc eco_chain_of {name} {
    dict for {chain entry} $::eco_chains {
        if {[dict exists $entry flops] && $name in [dict get $entry flops]} { return $chain }
    }
    return ""
}

# Why a new flop cannot join the chain right after a register, or nothing.
# A synchroniser's first stage keeps its own second stage next in the
# chain, so that it feeds nothing else.
proc eco_splice_problem {after} {
    if {[string match *sync_first* $after]} {
        return "is a synchroniser's first stage, so splice after its second stage"
    }
    set output [[[eco_instance $after] findITerm QN] getNet]
    if {$output eq "NULL"} {
        return "has no QN net"
    }
    set next [eco_scan_next $output]
    if {[llength $next] != 1} {
        return "leads the chain to [llength $next] places"
    }
    if {[lindex $next 0 1] eq "port"} {
        return "ends its chain at [lindex $next 0 2], so splice before it"
    }
    return ""
}

proc eco_splice_scan {name {after ""}} {
    set block [ord::get_db_block]
    set inst [eco_instance $name]
    foreach pin {SI SE QN CLK} {
        if {[$inst findITerm $pin] eq "NULL"} {
            utl::error FLW 851 "eco: $name has no $pin pin, so it cannot join a chain"
        }
    }
    if {[eco_chain_of $name] ne ""} {
        utl::error FLW 852 "eco: $name is in chain [eco_chain_of $name] already"
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        utl::error FLW 853 "eco: $name has no clock from a port, so connect its clock first"
    }
    eco_place_near $name

    # Nearest register of the same clock
    if {$after eq ""} {
        set here [eco_center $inst]
        set candidates {}
        dict for {chain entry} $::eco_chains {
            if {![dict exists $entry flops] || [dict get $entry clock] ne $clock} continue
            foreach candidate [dict get $entry flops] {
                set other [$block findInst $candidate]
                if {$other eq "NULL"} continue
                lappend candidates [list [eco_distance $here [eco_center $other]] $candidate]
            }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            if {[eco_splice_problem [lindex $candidate 1]] eq ""} {
                set after [lindex $candidate 1]
                break
            }
        }
        if {$after eq ""} {
            utl::error FLW 854 "eco: no chain on $clock can take $name"
        }
    }
    set chain [eco_chain_of $after]
    if {$chain eq ""} {
        utl::error FLW 855 "eco: $after is in no chain"
    }
    set problem [eco_splice_problem $after]
    if {$problem ne ""} {
        utl::error FLW 886 "eco: $after $problem"
    }
    if {[dict get $::eco_chains $chain clock] ne $clock} {
        utl::error FLW 856 "eco: $name is clocked from $clock and chain $chain from [dict get $::eco_chains $chain clock]"
    }

    # The output net of AFTER keeps its own loads and gains the new SI; the
    # pin that took the chain on moves to the new flop's output.
    set previous [eco_instance $after]
    set output [[$previous findITerm QN] getNet]
    lassign [lindex [eco_scan_next $output] 0] sink - target
    [$inst findITerm SI] connect $output
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    set own [[$inst findITerm QN] getNet]
    if {$own eq "NULL"} {
        set own [odb::dbNet_create $block "${name}_QN"]
        [$inst findITerm QN] connect $own
    }
    $sink disconnect
    $sink connect $own

    set flops [dict get $::eco_chains $chain flops]
    set flops [linsert $flops [expr {[lsearch -exact $flops $after] + 1}] $name]
    dict set ::eco_chains $chain flops $flops
    utl::info FLW 859 "eco: $name in chain $chain after $after, before $target, with [[$sink getInst] getName]/[[$sink getMTerm] getName] moved to its QN"
    return $after
}

# The new links of a splice have no hold cells of their own, while the
# flops at either end can sit on other leaves of the tree.
proc eco_delay_pin {name pin master} {
    set block [ord::get_db_block]
    set inst [eco_instance $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 887 "eco: $name/$pin is not a connected pin"
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 888 "eco: no cell $master"
    }
    # A base made by an earlier stage can hold eco_delay cells of its own
    # (the top's closing edit adds its repeaters here): take the next number
    # whose cell and net are both free.
    while {1} {
        set index [incr ::eco_delay_count]
        if {[$block findInst eco_delay$index] eq "NULL" && [$block findNet eco_delay${index}_out] eq "NULL"} {
            break
        }
    }
    set delay [odb::dbInst_create $block $cell eco_delay$index]
    set net [odb::dbNet_create $block eco_delay${index}_out]
    if {$delay eq "NULL" || $net eq "NULL"} {
        utl::error FLW 893 "eco: eco_delay$index could not be created"
    }
    $net setSigType [[$iterm getNet] getSigType]
    [$delay findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$delay findITerm Y] connect $net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    utl::info FLW 889 "eco: eco_delay$index ($master) in front of $name/$pin"
    return $delay
}
set eco_delay_count 0

# Masters of one size whose pins have the same shapes, such as a cell's Vt
# flavours: a swap between them needs no new wire
proc eco_pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} { set layer [$layer getName] }
            lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
proc eco_same_pins {old new} {
    set old [[ord::get_db] findMaster $old]
    set new [[ord::get_db] findMaster $new]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
        || [llength [$old getMTerms]] != [llength [$new getMTerms]]} {
        return 0
    }
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL" || [eco_pin_shapes $mterm] ne [eco_pin_shapes $other]} { return 0 }
    }
    return 1
}

proc eco_flavour {name flavour} {
    set inst [eco_instance $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
        utl::error FLW 980 "eco: $name ($master) has no Vt flavour in its name"
    }
    set other [[ord::get_db] findMaster $stem$flavour]
    if {$other eq "NULL" || ![eco_same_pins $master $stem$flavour]} {
        utl::error FLW 981 "eco: $stem$flavour is no flavour of $master with the same pins"
    }
    $inst swapMaster $other
    return $inst
}

# An unused spare: every data input on a tie and no output load but the
# scan chain's
proc eco_spare_unused {inst} {
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && (!$flop || $pin eq "D")} {
            if {$net eq "NULL"} { return 0 }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { return 0 }
        } elseif {[$iterm isOutputSignal] && !$flop && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
        }
    }
    return 1
}

set eco_spares {}
proc eco_spare {pattern near} {
    set here [eco_center [eco_instance $near]]
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || $inst in $::eco_spares
            || ![string match $pattern [[$inst getMaster] getName]] || ![eco_spare_unused $inst]} continue
        set distance [eco_distance $here [eco_center $inst]]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 897 "eco: no unused spare $pattern left"
    }
    $best setDoNotTouch 0
    set flop [string match SDF* [[$best getMaster] getName]]
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && (!$flop || [[$iterm getMTerm] getName] eq "D")} { $iterm disconnect }
    }
    lappend ::eco_spares $best
    utl::info FLW 898 [format "eco: spare %s (%s) taken, %.1f um from %s" [$best getName] \
        [[$best getMaster] getName] [expr {double($best_distance) / $::units}] $near]
    return $best
}

proc eco_rename {inst name} {
    set old [$inst getName]
    if {$inst ni $::eco_spares} {
        utl::error FLW 899 "eco: $old is not a spare taken by this edit"
    }
    $inst rename $name
    dict set ::eco_old_names $name $old
    dict for {chain entry} $::eco_chains {
        if {![dict exists $entry flops]} continue
        set index [lsearch -exact [dict get $entry flops] $old]
        if {$index >= 0} {
            dict set ::eco_chains $chain flops [lreplace [dict get $entry flops] $index $index $name]
        }
    }
}

# The base's extraction at every corner. The layout's SDC keeps the
# reference register that the tree stage took for the mean clock arrival;
# with mean set, the port budgets count from the mean on this extraction
# instead, as in sign-off, and the loads are read again under the new
# constraints. Edit scripts call this too.
proc eco_read_extraction {mean} {
    set spef $::env(RESULTS_DIR)/../$::base/6_final.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    if {$mean} {
        set ::clock_tree_built 1
        source $::env(TXF_SDC)
        set_propagated_clock [all_clocks]
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    }
}

# Parasitics and repair
set repair [env_var_equals ECO_REPAIR 1]
if {$repair} {
    eco_read_extraction [env_var_equals TXF_ECO_MEAN 1]
    report_worst_slack -max
    report_worst_slack -min
}

global_route -start_incremental

# Edit, in a scope of its own so that the script's variables stay its own
if {$edit ne ""} {
    utl::info FLW 861 "eco: edit script $edit"
    apply {{file} { source $file }} $edit
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { eco_place_near [$inst getName] }
}

# Spares that the edit took: every input connected, and marked again
foreach inst $eco_spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            utl::error FLW 881 "eco: spare [$inst getName] has [[$iterm getMTerm] getName] open"
        }
    }
    $inst setDoNotTouch 1
}

# A new flop must hang on a net of the tree as built
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $nets_before [$net getName]]} {
            utl::error FLW 862 "eco: clock pin [$inst getName]/[[$iterm getMTerm] getName] is not on a net of the built tree"
        }
    }
}

if {$repair} {
    source [file join [file dirname [info script]] clock_cells.tcl]
    clock_cells_untouchable 1

    # The global router holds no routes after read_db, and nothing in the
    # repair reads the database's guides into it. Buffer removal estimates
    # from the routes of the buffer's nets, so on release 1.2's fill ECO it
    # found an untouched net without one and stopped (RSZ-0074), and the
    # repair's own reroutes saw none of the other nets' wiring. This call
    # reads the guides of every net.
    if {![grt::have_routes]} {
        utl::error FLW 890 "eco: the database holds no global route guides"
    }

    set unrepaired [cell_states $block]
    repair_design_helper
    repair_timing_helper
    clock_cells_untouchable 0
    report_worst_slack -max
    report_worst_slack -min

    # Cells that the repair changed
    set repaired {}
    dict for {name state} [cell_states $block] {
        if {![dict exists $unrepaired $name]} {
            lappend repaired "$name [lindex $state 0] added"
        } elseif {[lindex [dict get $unrepaired $name] 0] ne [lindex $state 0]} {
            lappend repaired "$name [lindex [dict get $unrepaired $name] 0] to [lindex $state 0]"
        }
    }
    dict for {name state} $unrepaired {
        if {[$block findInst $name] eq "NULL"} { lappend repaired "$name [lindex $state 0] removed" }
    }
    if {[llength $repaired]} {
        utl::info FLW 867 "eco: repair changed [llength $repaired] cells"
        foreach change $repaired { utl::info FLW 868 "eco: repair: $change" }
    } else {
        utl::info FLW 867 "eco: repair changed no cell"
    }
}

# Legalization moves only new, resized and edited cells
if {!$metal} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

global_route -end_incremental
utl::info FLW 863 "eco: placed and globally routed at [elapsed]"

# Chains walked from each scan_in port, in the order of their lists
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set listed 0
dict for {chain entry} $::eco_chains {
    if {![dict exists $entry flops]} continue
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set walked {}
    while 1 {
        set next [eco_scan_next $net]
        if {[llength $next] != 1} {
            utl::error FLW 877 "eco: chain $chain splits or ends after [llength $walked] flops"
        }
        set name [lindex $next 0 2]
        if {$name eq "port scan_out\[$chain\]"} break
        lappend walked $name
        set net [[[$block findInst $name] findITerm QN] getNet]
    }
    if {$walked ne [dict get $entry flops]} {
        utl::error FLW 878 "eco: chain $chain in the layout differs from its list"
    }
    incr listed [llength $walked]
}
if {$listed != $scan_flops} {
    utl::error FLW 879 "eco: $scan_flops scan flops, $listed in chains"
}

# Counts, with a renamed spare under its old name
set cells_after {}
dict for {name state} [cell_states $block] {
    if {[dict exists $eco_old_names $name]} { set name [dict get $eco_old_names $name] }
    dict set cells_after $name $state
}
set added 0
set removed 0
set resized 0
set swapped 0
set moved 0
set changed_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
        lappend changed_cells $name
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[lindex $state 0] ne $master && [lrange $state 1 2] eq [list $location $orient]
        && [eco_same_pins $master [lindex $state 0]]} {
        incr swapped
    } elseif {[lindex $state 0] ne $master} {
        incr resized
        lappend changed_cells $name
    } elseif {[lrange $state 1 2] ne [list $location $orient]} {
        incr moved
        lappend changed_cells $name
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { incr removed }
}
if {$metal && $added + $removed + $resized + $swapped + $moved} {
    utl::error FLW 882 "eco: a metal-only change added $added, removed $removed, resized $resized, swapped $swapped and moved $moved cells"
}

# Nets to reroute: new pins, or a cell that is new, resized or moved
set nets_after [signal_nets $block]
set dirty {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set dirty $name 1
    }
}
foreach name $changed_cells {
    set inst [$block findInst $name]
    dict for {new old} $eco_old_names {
        if {$old eq $name} { set inst [$block findInst $new] }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $nets_after [$net getName]]} {
            dict set dirty [$net getName] 1
        }
    }
}
# Nets named in ECO_REROUTE are routed afresh as well.
foreach name [env_var_or_empty ECO_REROUTE] {
    if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 884 "eco: no net $name to reroute"
    }
    dict set dirty $name 1
}
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
        utl::error FLW 864 "eco: global routing left $name without guides"
    }
}
# A net that the stage left without wires is routed too: in run rel13-w3
# the top's hold stage swapped nine cells, had no net to reroute, skipped
# detailed routing, and the check after it then found a net without wires.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} continue
    if {[$net getWire] eq "NULL" && ![dict exists $dirty [$net getName]]} {
        utl::info FLW 886 "eco: [$net getName] has no wires, so it is routed too"
        dict set dirty [$net getName] 1
        incr unrouted
        if {[llength [$net getGuides]] == 0} {
            utl::error FLW 864 "eco: global routing left [$net getName] without guides"
        }
    }
}
utl::info FLW 866 "eco: cells added $added, removed $removed, resized $resized, swapped $swapped, moved $moved; [dict size $dirty] nets to reroute, $unrouted of them found without wires"

# Detailed routing
#
# Only the changed nets lose their wires, but the router rips up and
# reroutes every net in its first passes over the die, starting from the
# wires that it finds, so a round takes about as long as the first routing.
# Holding the other nets as special wiring would keep them in place, but the
# router does not keep corner spacing to special wiring. The access points
# stored by the first routing are removed, or the router can crash writing
# its own.
if {[dict size $dirty]} {
    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    set report $::env(REPORTS_DIR)/6_eco_drc.rpt

    # The router can stop on an unchanged pin that it finds no access point
    # for (DRT-1231, once in each of route-10's fill ECO and route-11's
    # rounding ECO). A second round in the same session left 74 spacing
    # markers on untouched clock nets, so the nets of the pins that it names
    # go to 6_eco_reroute.txt with those of ECO_REROUTE, and the Makefile
    # runs the stage again with them routed afresh.
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1 {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || ![llength $pins]} {
            error $message
        }
        set nets [env_var_or_empty ECO_REROUTE]
        foreach {- pin} $pins {
            set slash [string last / $pin]
            set iterm [[eco_instance [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
            lappend nets [[$iterm getNet] getName]
        }
        set stream [open $::env(RESULTS_DIR)/6_eco_reroute.txt w]
        puts $stream [lsort -unique $nets]
        close $stream
        utl::error FLW 885 "eco: [expr {[llength $pins] / 2}] pins without an access point; their nets are in 6_eco_reroute.txt for the next run"
    }
    set violations [detailed_route_num_drvs]
    utl::info FLW 869 "eco: routed at [elapsed], $violations violations"
    if {![string is integer -strict $violations] || $violations > 0} {
        utl::error FLW 870 "eco: detailed routing left '$violations' violations, see $report"
    }
} else {
    utl::info FLW 857 "eco: no net to reroute, so detailed routing is skipped"
}

set stream [open $::env(REPORTS_DIR)/6_eco_nets.txt w]
puts $stream [join [lsort [dict keys $dirty]] \n]
close $stream

set rerouted 0
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {[$net getTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 874 "eco: $name is not routed"
    }
    incr rerouted
}
if {![design_is_routed -verbose]} {
    utl::error FLW 875 "eco: nets left unrouted"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
if {$antennas > 0} {
    utl::error FLW 876 "eco: $antennas nets break the antenna rules"
}

set rewired 0
dict for {name wiring} $wires_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $dirty $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $wiring} { incr rewired }
}

foreach count {added removed resized swapped moved rerouted rewired} {
    if {![info exists $count] || ![string is integer -strict [set $count]]} {
        utl::error FLW 865 "eco: count of $count unreadable"
    }
}
utl::info FLW 883 "eco: cells added $added, removed $removed, resized $resized, swapped $swapped, moved $moved, spares taken [llength $eco_spares]; nets rerouted $rerouted, and the router changed the wires of $rewired others"

# Fill and write
if {!$metal} { filler_placement $::env(FILL_CELLS) }
global_connect
check_placement -verbose

set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain entry} $::eco_chains {
    if {[dict exists $entry line]} {
        puts $stream [dict get $entry line]
        continue
    }
    set flops [dict get $entry flops]
    puts $stream "chain $chain clock [dict get $entry clock] length [llength $flops] inverts [expr {[llength $flops] % 2}]"
    foreach name $flops { puts $stream "  $name" }
}
close $stream

write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {6_1_fill.sdc 6_final.sdc} {
    file copy -force $::env(RESULTS_DIR)/../$base/6_final.sdc $::env(RESULTS_DIR)/$sdc
}
utl::info FLW 880 "eco: written at [elapsed]"
