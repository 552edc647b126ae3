# The flow's two corners, slow and fast, with the platform's standard cells,
# the bank macro's only view in both, and the partitions' views by corner
# (files named *_slow.lib and *_fast.lib), for a session that times a layout
# as the flow's repair does.
proc read_corner_libraries {views} {
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    define_corners slow fast
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach {corner process} {slow SS fast FF} {
                set file [glob $libraries/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
                read_liberty -corner $corner [lindex $file 0]
            }
        }
    }
    foreach corner {slow fast} {
        read_liberty -corner $corner $libraries/fakeram7_256x32.lib
    }
    foreach view [split $views] {
        if {[string match *_slow.lib $view]} { read_liberty -corner slow $view }
        if {[string match *_fast.lib $view]} { read_liberty -corner fast $view }
    }
}
