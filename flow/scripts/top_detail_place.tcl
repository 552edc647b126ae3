# Before legalization: drop the channels' partial blockages
#
# They only steer the global placement. The legalizer takes them for full
# blockages and stalls moving cells out of the channels.

foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}
