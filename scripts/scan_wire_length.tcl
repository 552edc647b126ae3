# Scan link length of a layout: the sum, over every link of the chains
# listed beside it (scan_chains.txt), of the Manhattan distance between the
# two flops' origins, in um, by clock. It measures the order, not the
# routed wire, and so compares orders on one placement or across runs.
#
#   SCAN_DB=4_cts.odb SCAN_LIST=scan_chains.txt openroad -no_init -exit scripts/scan_wire_length.tcl
foreach name {SCAN_DB SCAN_LIST} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "scan_wire_length: $name is unset or unreadable"
    }
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set totals {}
set links {}
set clock ""
set previous ""
set file [open $::env(SCAN_LIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain \d+ clock (\S+)} $line -> clock]} {
        set previous ""
        continue
    }
    if {[regexp {^chain } $line]} {
        set clock ""
        continue
    }
    if {$clock eq "" || ![regexp {^\s+(\S+)$} $line -> name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan_wire_length: $name of the list is not in the layout" }
    if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        dict set totals $clock [expr {[expr {[dict exists $totals $clock] ? [dict get $totals $clock] : 0}] + abs($x1 - $x0) + abs($y1 - $y0)}]
        dict incr links $clock
    }
    set previous $inst
}
close $file
if {![dict size $totals]} { error "scan_wire_length: no chain in $::env(SCAN_LIST)" }
set sum 0
dict for {clock length} $totals {
    puts [format "scan links on %-9s %5d links %9.0f um" $clock [dict get $links $clock] [expr {$length / double($unit)}]]
    incr sum $length
}
puts [format "scan links total %9.0f um" [expr {$sum / double($unit)}]]
