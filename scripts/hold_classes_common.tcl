# Hold endpoints: scan under a margin, and class of an endpoint

namespace eval ::hold_classes {
    variable classes {port_input scan_link boundary synchroniser internal unclassified}
    variable partitions {txf_slice txf_combine}
}

# Endpoints under the margin at any scene, as
# {endpoint {slack SLACK start PIN pin PIN scenes {SCENE SLACK ...}}},
# with the slack and start of the worst scene
proc ::hold_classes::scan {margin} {
    set found [dict create]
    foreach scene [get_scenes *] {
        # Every path end is read before any other query, since a pin query
        # can free the paths behind them (a crash in PathExpanded otherwise).
        set rows {}
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                -group_path_count 1000000 -endpoint_path_count 1] {
            lappend rows [list [get_property $path_end startpoint] [get_property $path_end endpoint] \
                [get_property $path_end slack]]
        }
        foreach row $rows {
            lassign $row start end slack
            set name [get_full_name $end]
            if {![dict exists $found $name] || $slack < [dict get $found $name slack]} {
                dict set found $name slack $slack
                dict set found $name start $start
                dict set found $name pin $end
            }
            dict set found $name scenes $scene $slack
        }
    }
    return $found
}

# Class of an endpoint from its worst path, taken in this order: launched
# from an input port, a partition's input pin at the top (boundary), a scan
# flop's SI pin, a flop of a synchroniser, register to register. An output
# port or a path without a start stays unclassified.
proc ::hold_classes::classify {start end} {
    variable synchronisers
    variable partitions
    if {$start eq "" || $start eq "NULL" || [$end is_top_level_port]} {
        return unclassified
    }
    if {[$start is_top_level_port]} {
        return port_input
    }
    set instance [$end instance]
    if {[get_property $instance ref_name] in $partitions} {
        return boundary
    }
    if {[get_property $end lib_pin_name] eq "SI" && [string match SDFH* [get_property $instance ref_name]]} {
        return scan_link
    }
    set name [get_full_name $instance]
    foreach prefix $synchronisers {
        if {[string match "$prefix.*" $name]} {
            return synchroniser
        }
    }
    return internal
}

proc ::hold_classes::worst {values} {
    if {![llength $values]} {
        return -
    }
    return [format %.1f [tcl::mathfunc::min {*}$values]]
}

# Synchroniser instances, named after their first stage
proc ::hold_classes::find_synchronisers {} {
    variable synchronisers {}
    foreach cell [get_cells -quiet *sync_first*] {
        set name [get_full_name $cell]
        lappend synchronisers [string range $name 0 [expr {[string first .sync_first $name] - 1}]]
    }
    set synchronisers [lsort -unique $synchronisers]
}
