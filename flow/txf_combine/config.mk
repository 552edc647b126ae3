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
