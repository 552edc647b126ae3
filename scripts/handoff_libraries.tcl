# Liberty and parasitics of the three sign-off corners, for the hand-off SDC sessions

set handoff_corners {SS TT FF}

# Platform cells and the bank at every corner, then the views named in
# HANDOFF_VIEWS_<corner> (the partitions' Liberty, for the top). The names
# of the libraries that hold macros are kept in ::handoff_macro_libraries.
#
# An ICG held open by SE or ENA passes no rising edge in OpenSTA, because the
# condition on its falling-only arc disables the default arc. The condition
# is dropped from a copy of each library that has it, as sign-off does, so
# that registers behind gates stay timed and counted in the shift mode.
proc read_corner_libraries {folder} {
    global handoff_corners handoff_macro_libraries
    set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set handoff_macro_libraries {}
    file mkdir $folder
    define_corners {*}$handoff_corners
    foreach corner $handoff_corners {
        set cells {}
        foreach vt {R L SL} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                lappend cells [lindex [lsort [glob $platform/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
            }
        }
        set macros [list $platform/fakeram7_256x32.lib]
        if {[info exists ::env(HANDOFF_VIEWS_$corner)]} {
            lappend macros {*}$::env(HANDOFF_VIEWS_$corner)
        }
        foreach view [concat $cells $macros] {
            if {![file readable $view]} { error "no Liberty $view" }
            if {[string match *.gz $view]} {
                read_liberty -corner $corner $view
                continue
            }
            set file [open $view]
            set text [read $file]
            close $file
            if {$view in $macros && [regexp {library\s*\(\s*"?([^)"\s]+)} $text -> library]} {
                lappend handoff_macro_libraries $library
            }
            if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
                set view $folder/${corner}_[file tail $view]
                set file [open $view w]
                puts -nonewline $file $text
                close $file
            }
            read_liberty -corner $corner $view
        }
    }
    set handoff_macro_libraries [lsort -unique $handoff_macro_libraries]
}

# The SPEF of each corner from HANDOFF_SPEF_<corner>
proc read_corner_parasitics {} {
    global handoff_corners
    foreach corner $handoff_corners {
        set spef $::env(HANDOFF_SPEF_$corner)
        if {![file readable $spef]} { error "no parasitics $spef" }
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }
}
