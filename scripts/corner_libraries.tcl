# The flow's corners, slow and fast (and typical where asked), with the
# platform's standard cells, the bank macro's only view at each, and the
# partitions' views by corner (files named *_slow.lib, *_fast.lib and
# *_typical.lib), for a session that times a layout as the flow's repair does.
proc read_corner_libraries {views {corners {slow fast}}} {
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    define_corners {*}$corners
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach corner $corners {
                set process [dict get {slow SS fast FF typical TT} $corner]
                set file [glob $libraries/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*]
                read_liberty -corner $corner [lindex $file 0]
            }
        }
    }
    foreach corner $corners {
        read_liberty -corner $corner $libraries/fakeram7_256x32.lib
    }
    foreach view [split $views] {
        foreach corner $corners {
            if {[string match *_$corner.lib $view]} { read_liberty -corner $corner $view }
        }
    }
}
