# After global routing: spare flops untouchable from here on
#
# The tree clocks them, and the repairs after the tree and after global
# routing have buffered their scan links for hold. Marked any earlier, a
# spare's link stops hold repair (RSZ-3009 on the slice).
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
