# Partition grid: M1 and M2 rails, M5 straps that are the block's supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Banks: the core's M5 straps run over them and join their M4 rails
# A grid of the banks' own straps stood apart from the core's, which it never
# meets below M6, so the block's supply fell in pieces until the top joined
# them (PSM-0069 in run route-2).
if {[llength [get_cells -quiet -filter "ref_name == fakeram7_256x32" *]]} {
    set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
        $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
    define_pdn_grid -name banks -macro -cells fakeram7_256x32 -voltage_domains CORE -halo $halo
    add_pdn_connect -grid banks -layers {M4 M5}
}
