export DESIGN_NAME = txf_combine
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Floorplan
# The first placement held 3,830 um2 of cells and taps, and the tree and the
# hold buffers add about 300 more, so 54% wants about 7,650 um2 of square
# core: 324 rows of 0.27 um by 1,620 sites inside a 0.54 um margin.
export DIE_AREA = 0 0 88.56 88.56
export CORE_AREA = 0.54 0.54 88.02 88.02
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/combine_floorplan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
export MAX_ROUTING_LAYER = M5

# Spare groups for metal-only changes (specification, Spare cells)
export TXF_SPARE_GROUPS = 12

# Design rules
# Repair aims 15% inside the slew and capacitance limits. Placement and
# global-route wire estimates ran short of the extracted ones: run route-3
# left one 52-load net at 337 ps against the 320 ps limit at FF.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15


# Scan chains are stitched again after the tree, in clock order, before
# the hold repair (scripts/scan_stitch.tcl, "Chains in clock order"): scan
# links were a class of this level's hold cells.
export TXF_SCAN_ORDER = tree
