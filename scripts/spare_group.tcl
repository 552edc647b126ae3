# Contents of one spare group, row by row from the south, each row packed
# from the west. FLOP stands for the level's own scan flop. The ties drive
# every input of the group, at most seven each. Six rows of at most 1.35 um
# fit the top's port strips, which leave 1.5 um between their end caps.
set spare_rows {
    {FLOP}
    {FLOP}
    {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R}
    {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
    {AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
    {HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
}

# Spare instances are named spare_GROUP_INDEX, with GROUP in two digits.
proc spare_group_of {name} {
    if {[regexp {^spare_(\d+)_\d+$} $name -> group]} { return $group }
    return ""
}
