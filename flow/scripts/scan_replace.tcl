# After the floorplan: scan flops in place of plain ones
source [file dirname [info script]]/../../scripts/scan_replace.tcl
