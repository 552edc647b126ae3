# Closing edit on the routed top (route-10)
#
# Not a functional change: the netlist stays equal to the top's synthesis.
# It mends the three classes that route-10 left open, at their causes as the
# sign-off STA sessions on route-10's extraction read them:
#
# - Data slew at SS: three BUFx3 drivers take nets across the central column
#   (four pins over 320 ps, worst 372 ps at u_front.u_level.slots_d[58]/D).
#   Upsized in place to BUFx12f, BUFx12f and BUFx6f, they gave 309, 285 and
#   283 ps in that session.
# - Clock slew at TT: the leaf net clknet_3_4__leaf_u_front.u_level.decode_clk
#   (a BUFx24, the largest) reaches three registers of slots_d in the west
#   channel, up to 100 um of wire away (63.5 ps at slots_d[30]/CLK). A new
#   buffer on that leaf net, placed among the three, takes them over, so the
#   long branch carries one pin in place of three.
# - Flat functional setup at SS (own check, -1.5 ps): the last stage of the
#   path from u_issue.credits_q[3] to u_front.head_q[139] is a BUFx2 that
#   drives 18.7 fF of wire with a 126 ps edge. It becomes a BUFx4f.
#
# Each change first checks that the database is the one that it was written
# for, and stops otherwise.

set block [ord::get_db_block]

proc closure_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 941 "closure: no cell $name"
    }
    return $master
}

# Upsizing in place: instance, its master in route-10, its new master, and
# a pin that it drives
set resizes {
    place4064 BUFx3_ASAP7_75t_L BUFx12f_ASAP7_75t_L {}
    place4682 BUFx3_ASAP7_75t_L BUFx12f_ASAP7_75t_L {}
    place4677 BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L {}
    place3581 BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L {{u_front.head_q\[139\]$_DFFE_PP_} D}
}
foreach {name was new load} $resizes {
    set inst [eco_instance $name]
    set master [[$inst getMaster] getName]
    if {$master ne $was} {
        utl::error FLW 942 "closure: $name is $master, not $was"
    }
    if {$load ne {}} {
        lassign $load load_inst load_pin
        set net [[[eco_instance $load_inst] findITerm $load_pin] getNet]
        if {$net ne [[$inst findITerm Y] getNet]} {
            utl::error FLW 943 "closure: $name does not drive $load_inst/$load_pin"
        }
    }
    $inst swapMaster [closure_master $new]
    utl::info FLW 944 "closure: $name $was to $new"
}

# The leaf net's far registers move to a new buffer among them
set leaf_name clknet_3_4__leaf_u_front.u_level.decode_clk
set leaf [$block findNet $leaf_name]
if {$leaf eq "NULL"} {
    utl::error FLW 945 "closure: no net $leaf_name"
}
set driver [$leaf getFirstOutput]
if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "BUFx24_ASAP7_75t_L"} {
    utl::error FLW 946 "closure: $leaf_name is not driven by a BUFx24"
}
set here [eco_center [$driver getInst]]

# Registers more than 30 um of Manhattan distance from the leaf buffer
set far {}
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set distance [expr {double([eco_distance $here [eco_center $inst]]) / $::units}]
    if {$distance > 30} {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match {u_front.u_level.slots_d*} [$inst getName]]} {
            utl::error FLW 947 "closure: far pin [$inst getName]/[[$iterm getMTerm] getName] is not a slots_d register's clock"
        }
        lappend far $iterm
        utl::info FLW 948 "closure: [$inst getName] [format %.1f $distance] um from the leaf buffer"
    }
}
if {[llength $far] != 3} {
    utl::error FLW 949 "closure: [llength $far] far registers on $leaf_name, not 3"
}

set buffer [odb::dbInst_create $block [closure_master BUFx4f_ASAP7_75t_L] closure_leaf_buffer]
set branch [odb::dbNet_create $block closure_leaf_branch]
$branch setSigType CLOCK
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $branch
set sum_x 0
set sum_y 0
foreach iterm $far {
    lassign [eco_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $branch
}
set master [$buffer getMaster]
$buffer setLocation [expr {$sum_x / 3 - [$master getWidth] / 2}] [expr {$sum_y / 3 - [$master getHeight] / 2}]
$buffer setPlacementStatus PLACED
utl::info FLW 950 "closure: closure_leaf_buffer on $leaf_name drives the three far registers"
