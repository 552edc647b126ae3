# Replace every plain flop by its scan twin, SE on scan_en and SI open
#
# ASAP7 has scan twins only for DFFHQN and DFFLQN (SDFH, SDFL), so synthesis
# must not use DFFHQx4. Flops with an asynchronous set or reset (the reset
# synchronisers) have no twin and stay out of scan.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    utl::error FLW 801 "scan_en port missing on [$block getName]"
}
set scan_enable_net [$scan_enable getNet]

set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQx4* $master] || [string match DFFLQx4* $master]} {
        utl::error FLW 802 "[$inst getName] is $master, which has no scan twin: keep it in DONT_USE_CELLS"
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size flavour]} {
        if {[regexp {^DFF|^SDF|^DHL|^DLL} $master]} { lappend kept "[$inst getName] ($master)" }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 803 "no SDF${edge}x${size}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable_net
    if {[$inst isDoNotTouch]} { $twin setDoNotTouch 1 }
    odb::dbInst_destroy $inst
    $twin rename $name
    incr replaced
}

utl::info FLW 804 "scan: $replaced flops replaced by scan flops"
foreach entry $kept {
    utl::info FLW 805 "scan: kept out of scan: $entry"
}
