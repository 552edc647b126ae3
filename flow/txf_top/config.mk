export DESIGN_NAME = txf_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Partitions, as placed views from their own builds
BUILD_ROOT ?= $(PROJECT_DIR)/build
# The ECO revision holds the slices of the rounding ECO. The combine's
# final layout is its closing stage, which the project's Makefile names.
TXF_SLICE_VARIANT ?= base
TXF_COMBINE_VARIANT ?= base
SLICE_VIEWS := $(BUILD_ROOT)/txf_slice/results/asap7/txf_slice/$(TXF_SLICE_VARIANT)
COMBINE_VIEWS := $(BUILD_ROOT)/txf_combine/results/asap7/txf_combine/$(TXF_COMBINE_VARIANT)
export SYNTH_BLACKBOXES = txf_slice txf_combine
# Every register keeps its own flip-flop and name (flow/scripts/keep_registers.tcl)
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/keep_registers.tcl
export ADDITIONAL_LEFS := $(wildcard $(SLICE_VIEWS)/txf_slice.lef $(COMBINE_VIEWS)/txf_combine.lef)
export ADDITIONAL_SLOW_LIBS := $(wildcard $(SLICE_VIEWS)/txf_slice_slow.lib $(COMBINE_VIEWS)/txf_combine_slow.lib)
export ADDITIONAL_FAST_LIBS := $(wildcard $(SLICE_VIEWS)/txf_slice_fast.lib $(COMBINE_VIEWS)/txf_combine_fast.lib)
export ADDITIONAL_TYPICAL_LIBS := $(wildcard $(SLICE_VIEWS)/txf_slice_typical.lib $(COMBINE_VIEWS)/txf_combine_typical.lib)
export ADDITIONAL_GDS := $(wildcard $(SLICE_VIEWS)/6_final.gds $(COMBINE_VIEWS)/6_final.gds)

# With both views present the partitions' ports come from their Liberty and
# their sources stay out: the black box that the front end makes of a module
# keeps its generate loop names as parameters, which a view then lacks.
# Without both, synthesis alone can run, with black boxes of their RTL; the
# project's Makefile builds the views before any later stage.
ifeq ($(words $(ADDITIONAL_SLOW_LIBS)),2)
export VERILOG_FILES = $(filter-out %/txf_slice.sv %/txf_combine.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
else
export ADDITIONAL_LEFS :=
export ADDITIONAL_SLOW_LIBS :=
export ADDITIONAL_FAST_LIBS :=
export ADDITIONAL_TYPICAL_LIBS :=
endif
# The SRAM wrapper is among the sources, so its macro must be known to
# synthesis, though only the slices instantiate it.
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS) $(SRAM_LIB)

# Floorplan
# Two slices, the combine and two channels wide, and two slices and a channel
# high, inside a margin that keeps the top's own straps off the pins. The
# slices stand flush with the north edge and the combine with the south edge,
# so that a band of rows can be added under the south slices if the top's own
# logic outgrows the central column and the channels. At its latest placement
# it held 2,600 um2 in about 6,100 um2 of rows, so no band is needed. The
# channels are aimed a little under their 10 um limit, since the copies snap
# to the tracks, and the core has 0.1 um to spare for that.
#
# A strip of rows along the west and east edges takes the ports' buffers. The
# request and result pins stand there, and the slices beside them have no
# rows, so without the strip each port's net crossed a slice from a buffer in
# the central column, and the specification's BUFx2 driver gave up to 372 ps
# of slew at SS (run route-5). 4 um leaves 2 um of rows beside the halo.
export TXF_CHANNEL = 9.9
export TXF_BAND = 0
export TXF_STRIP = 4.0
OUTLINES := $(shell awk '$$1 == "SIZE" { print $$2, $$4; nextfile }' $(ADDITIONAL_LEFS) /dev/null)
CORE_SIZE := $(shell echo $(OUTLINES) | awk -v channel=$(TXF_CHANNEL) -v band=$(TXF_BAND) -v strip=$(TXF_STRIP) \
	'NF == 4 { printf "%.3f %.3f", 2 * $$1 + $$3 + 2 * channel + 2 * strip + 0.1, 2 * $$2 + channel + band + 0.1 }')
export CORE_AREA := $(shell echo $(CORE_SIZE) | awk -v margin=2.16 \
	'NF == 2 { printf "%.3f %.3f %.3f %.3f", margin, margin, $$1 + margin, $$2 + margin }')
export DIE_AREA := $(shell echo $(CORE_SIZE) | awk -v margin=2.16 \
	'NF == 2 { printf "0 0 %.3f %.3f", $$1 + 2 * margin, $$2 + 2 * margin }')
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_detail_place.tcl
# A repeater that repair puts on a wire across a slice can lie 60 um from the
# nearest row, beyond the legalizer's default reach, so its bound (in um) is
# opened to the whole die.
export DETAIL_PLACEMENT_ARGS = -max_displacement {360 140}
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_global_route.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_port_buffers.tcl
# The global placer repairs the design in one timing-driven round, early at
# an overflow of 0.64, and keeps its buffers. Its default second round, at
# 0.19, swapped about 1,870 buffers for 1,330 in a placement that had nearly
# spread, and the placer diverged: in run rel13-w1 its check reverted the
# placement, in rel13-w2 it did not, and the wire grew from 221k to 263k um,
# the placement stage buffered 343 slew violations and a repeater over a
# slice could not be legalized at global route. With no buffers kept at all,
# the placement stage chained 28 buffers on one enable net and setup missed
# by 100 ps at global route.
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow 64
# No routability rounds. In run rel13-w3 the placer's congestion estimate
# flagged 2.8% of its tiles, each of its inflation rounds read more
# congestion than the first, and after four of them it went back to its
# snapshot at 0.60 overflow; without them it ends at iteration 415 with
# the same wire (254.7k against 253.7k um). Global route uses at most 38%
# of any layer, with no overflow.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl
export MAX_ROUTING_LAYER = M7

# Spare groups for metal-only changes (specification, Spare cells)
export TXF_SPARE_GROUPS = 24

# Clock tree
# The tree is built on the clock wires that the routed top extracts
# (flow/scripts/top_cts.tcl). Its leaves and leaf copies are then brought
# to one arrival at the slow corner (flow/scripts/leaf_balance.tcl), and the
# chains stitched again in clock order before the hold repair
# (scripts/scan_stitch.tcl, "Chains in clock order").
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export TXF_CLOCK_WIRE_RC = 0.04253 0.1781
export TXF_BALANCE_LEAVES = 1
export TXF_LEAF_TOLERANCE = 5
export TXF_LEAF_STAGE = 24
export TXF_LEAF_ROUNDS = 8
export TXF_LEAF_LEVELS = 3
export TXF_LEAF_REPEAT = 70
export TXF_SCAN_ORDER = tree

# The clock gates, partition pins and ungated register groups of each clock
# hang on one delay chain from its port (flow/scripts/clock_trunk.tcl), so
# that two gated domains part only at their gates. Release 1.2's builder
# hung the 20 gates of clk behind 45 delay buffers whose chains parted at
# the root's first or second buffer, and sign-off's 5% OCV on the unshared
# parts cost its worst internal hold paths 33 to 36 ps (703 hold cells).
export TXF_CLOCK_TRUNK = clk clk_ring
export TXF_TRUNK_SPARES = spare_*
export TXF_TRUNK_DRIVER = BUFx24_ASAP7_75t_L
export TXF_TRUNK_STAGE = BUFx24_ASAP7_75t_L
export TXF_TRUNK_REACH = 60
export TXF_TRUNK_ROUNDS = 8

# The fill slot and command gates hang one stage before the tap that the
# trunk chose for them, once the leaves are balanced. Their registers take
# plain copies from those of the fill beat and words gates, so on one
# arrival a copy had only clock-to-output against the OCV of the two trees:
# these two pairs of gates held 139 of the 183 internal endpoints under the
# repair's margin at the tree stage of run rel13-w1, where every path into
# the two gates' registers had 127 ps of setup slack or more.
export TXF_TRUNK_EARLY = u_issue.u_command_gate.u_icg 1 u_fill.u_slot_gate.u_icg 1

# Timing repair
# Repair leaves 30 ps of setup wherever it can, and hold repair keeps that
# much on the paths it buffers. Run route-5 routed at -23.8 ps, on a control
# path (fill claim to the queue's selects) that hold repair had buffered at
# the launching register while the estimated wires still showed slack.
export SETUP_SLACK_MARGIN = 30

# Hold repair after the tree buffers every port input and many scan links.
# Route-8 kept 4,329 hold buffers, and route-9 stopped at the default cap of
# 20% of the instances (RSZ-0060 after 4,385). With the cap raised, route-10
# inserted 4,354 and could no longer legalize them (DPL-0036), since the
# top's rows stand at 85% before the repair. The delay cells (flow/common.mk)
# took their place.
export TXF_HOLD_BUFFER_PERCENT = 40

# The routed-database repairs time the port budgets from the mean clock
# arrival on the layout's own extraction (flow/scripts/eco.tcl), not from
# the reference register that the tree stage took, which no longer stands
# at the mean once the trunk's taps are wired: in run rel13-w2 the closing
# repair read +10.6 ps of setup where sign-off read -77.1 ps, on request
# ports into the queue's registers.
export TXF_ECO_MEAN = 1

# Design rules
# Repair aims 35% inside the slew and capacitance limits. The broadcast nets
# from the front end to all four slices routed well over their estimates:
# up to 447 ps against 320 at SS in run route-5, and still eleven nets over
# at a 20% margin in route-8 (up to 368 ps, on command nets to four slices).
export SLEW_MARGIN = 35
export CAP_MARGIN = 35

