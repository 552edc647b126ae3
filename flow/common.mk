# Settings shared by every level

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Sources
export SYNTH_HDL_FRONTEND = slang
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc

# Synthesis
# Adders are left to ABC instead of the stock full-adder cells, and yosys's
# own ABC pass is skipped, since the flow's script maps the logic afterwards.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl

# Corners for repair, each with the SRAM's only (typical) view, and the
# typical corner for the partitions' views
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYPICAL_LIBS)
export HOLD_SLACK_MARGIN = 15
# The platform bars its delay cells (HB*xp67) with every fractional-drive
# cell. Every level's hold repair frees them (flow/scripts/post_cts.tcl,
# and the top's global route), since one does the work of up to four BUFx2.
export TXF_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Floorplan
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl

# Placement
# Chains are stitched on the first placement, then placed with the rest.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl
export PLACE_DENSITY = 0.60

# Clock tree
# Registers over 30 um from their leaf buffer get a buffer of their own
# (flow/scripts/post_cts.tcl). Route-10's top reached three registers 44 to
# 99 um away, and the slice's spare flops hang on the register tree's trunk
# beside the clock gates, whose nets spread 50 um: 63.9 ps of clock slew at
# TT against 60 on the farthest, before this.
export TXF_LEAF_REACH = 30
export TXF_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Global routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
