export DESIGN_NAME = txf_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB)
export ADDITIONAL_TYPICAL_LIBS = $(SRAM_LIB)

# Floorplan
# The first placement held 3,150 um2 of cells, taps and banks (the banks are
# 1,376 um2), and the tree and the hold buffers on the bank inputs add about
# 200 more, so 48% wants about 6,980 um2 of core at 2:1. The core is 216 rows
# of 0.27 um by 2,180 sites inside a 0.54 um margin, 48.8% when finished.
# A row count that is a multiple of eight makes the outline's height an odd
# number of half M4 pitches, so the mirrored copies' pins land on the top's
# tracks too.
export DIE_AREA = 0 0 118.8 59.4
export CORE_AREA = 0.54 0.54 118.26 58.86
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/slice_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
export MAX_ROUTING_LAYER = M5

# Spare groups for metal-only changes (specification, Spare cells)
export TXF_SPARE_GROUPS = 16

# Scan chains are stitched again after the tree, in clock order, before
# the hold repair (scripts/scan_stitch.tcl, "Chains in clock order"): scan
# links were a class of this level's hold cells.
export TXF_SCAN_ORDER = tree

# Port registers and banks apart from the mean clock arrival
# (flow/scripts/slice_clock_offsets.tcl), in ps at SS. Input registers aim
# at 35 ps before the mean and row-sum registers at 30 after it, inside the
# specification's port-skew window of 47.2 ps with room for the mean to
# move at routing. The banks hold their inputs 55 ps after their clock and
# read out 218 ps after it, so they are clocked well ahead of the stage-1
# registers that write them. A BUFx4 delay stage on a leaf gives about
# 30 ps at SS.
export TXF_CLOCK_OFFSETS = 1
export TXF_PORT_ADVANCE = 35
export TXF_PORT_WINDOW = 40
export TXF_ROW_SUM_DELAY = 30
export TXF_BANK_ADVANCE = 110
export TXF_LEAF_STAGE = 30
export TXF_OFFSET_SKIP = scan_en test_mode scan_in*
export TXF_LATE_PORTS = rsum_valid rsum_data*
