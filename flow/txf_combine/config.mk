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
# Repair aims 25% inside the slew limit and 15% inside the capacitance
# limit. Placement and global-route wire estimates ran short of the
# extracted ones: run route-3 left one 52-load net at 337 ps against the
# 320 ps limit at FF, and run tree-p1 the 78-load select net of the output
# buffer's read pointer at 328 ps at SS, where global routing had read no
# pin over 271 ps.
export SLEW_MARGIN = 25
export CAP_MARGIN = 15

# Scan order
# Chains are stitched again after the tree, in clock order, before the hold
# repair (scripts/scan_stitch.tcl, "Chains in clock order"). Stitched in
# the placement's order, the scan links took 1,612 of release 1.2's 3,459
# hold cells.
export TXF_SCAN_ORDER = tree

# Hold repair
# The row sums enter at the north ends of the west and east edges, and their
# registers sit beside the pins; at -min 0 each needs about 60 ps of delay
# at FF. Run tree-p1 gave them four to six BUFx2 each, which filled the
# corner rows, and legalization carried cells up to 15.5 um away:
# rsum_data[71] lost 98 ps of setup from the tree stage to global routing.
# With the delay cells (flow/common.mk) one or two cells do it. Repair keeps
# 20 ps of setup where it can.
export SETUP_SLACK_MARGIN = 20
