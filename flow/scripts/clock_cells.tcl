# The clock tree's cells kept out of timing repair
#
# Setup repair swaps the threshold voltage of any cell on a path it works
# on, clock buffers included, and so moves whole branches of the tree after
# it was balanced. Route-12's top left the tree's repair with twenty clock
# buffers in SLVT, six of them in one delay chain, and routed with the
# request queue's registers 41 ps before the mean clock arrival of the top's
# registers: 178 of 655 port registers missed the specification's port skew
# at SS. While the mark is set, repair leaves every buffer and inverter that
# drives a clock net alone. Clock gates stay free, since hold repair may
# buffer their enable, and a marked cell's pins can't be connected
# (RSZ-3009). The mark is cleared again at once, for the same reason
# (global_connect, fill, the ECO stage).
proc clock_cells_untouchable {on} {
    if {!$on} {
        foreach inst $::clock_cells_marked { $inst setDoNotTouch 0 }
        utl::info FLW 838 "clock cells: [llength $::clock_cells_marked] free again"
        set ::clock_cells_marked {}
        return
    }
    # Only cells that were free get the mark, so that clearing it leaves any
    # earlier mark in place.
    set ::clock_cells_marked {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend ::clock_cells_marked $inst
    }
    utl::info FLW 838 "clock cells: [llength $::clock_cells_marked] marked untouchable"
}
