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


# Scan chains stay in the placement's order here. Stitched again after the
# tree in clock order (working run tree-p1), the combine's scan-link hold
# cells fell from 1,551 to 117 at the tree stage, but its routed layout
# missed setup by 40.8 ps at SS on a port input (rsum_data[71], behind six
# hold buffers) and the slew limit on 24 pins by up to 7.8 ps, so the
# change waits for a closing stage of its own (README, Open items).
