# Lucuma-TXF build: the OpenROAD flow for each level, checks and CI
#
#   make place LEVEL=txf_slice          synthesis to global placement
#   make views LEVEL=txf_combine        placed partition's LEF and timing views
#   make floorplan-check LEVEL=txf_top  floorplan and scan targets on the placed level

LEVEL ?= txf_slice
PARTITIONS = txf_slice txf_combine
LEVELS = $(PARTITIONS) txf_top
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# Threads of each flow run. A run repeats exactly only at the thread count
# that made it, so each level and ECO stage is pinned to the count of its
# signed-off run; NUM_CORES on the command line overrides them all.
THREADS_txf_slice = 4
THREADS_txf_combine = 4
THREADS_txf_top = 12
THREADS_txf_slice_eco_rounding = 4
THREADS_txf_combine_eco_closure = 4
THREADS_txf_top_eco_closure_edit = 12
THREADS_txf_top_eco_closure_repair = 12
THREADS_txf_top_eco_closure = 12
THREADS_txf_top_eco_fill_edit = 12
THREADS_txf_top_eco_fill_repair = 12
THREADS_txf_top_eco_fill = 12
THREADS_txf_top_eco_hold_off = 12
cores = $(or $(NUM_CORES),$(THREADS_$(1)),6)
# Cores of each sign-off run
SIGNOFF_JOBS ?= 6
# Further options of the sign-off runs that make signoff starts: with
# SIGNOFF_FLAGS=--release the same runs apply the release bars
SIGNOFF_FLAGS ?=

# DFFHQx4 has no scan twin, so synthesis must not use it; the platform
# overwrites DONT_USE_CELLS, so it goes on the flow's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

BUILD_ROOT = $(abspath $(BUILD))
# The flow's own makefile makes some files as side effects of others, so it
# runs serially even under make -j.
flow = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_ROOT)/$(1) BUILD_ROOT=$(BUILD_ROOT) \
	NUM_CORES=$(call cores,$(1)) DONT_USE_CELLS='$(DONT_USE)'
results = $(BUILD_ROOT)/$(1)/results/asap7/$(1)/base

# Final layout of each level: the base, or its closing stage (see below)
FINAL_txf_slice = base
FINAL_txf_combine = eco_closure
FINAL_txf_top = eco_closure
final = $(BUILD_ROOT)/$(1)/results/asap7/$(1)/$(FINAL_$(1))
# The top reads the combine's final views; CI's early check, its placed ones
export TXF_COMBINE_VARIANT ?= $(FINAL_txf_combine)

.PHONY: synth floorplan place cts grt route eco finish views netlist floorplan-check timing-report picture clean
.PHONY: hold-classes hold-endpoints
.PHONY: ci ci-deps model-test signoff handoff own-checks flat-timing eco-tree eco-checks handoff-eco
.PHONY: eco-hold-off hold-off-checks handoff-hold-off

# Stages
# The top reads each partition through its placed views.
ifeq ($(LEVEL),txf_top)
TOP_VIEWS = $(call results,txf_slice)/txf_slice.lef $(call final,txf_combine)/txf_combine.lef
endif

synth floorplan place cts grt route finish: $(TOP_VIEWS)
	$(call flow,$(LEVEL)) $@

# Routed-database ECO on the level's final layout: the edit script
# eco/ECO/LEVEL.tcl if there is one, and repair on the extracted wires with
# ECO_REPAIR=1. It is written as the variant eco_ECO of the level, whose
# final report and GDS the flow then makes as for the base. ECO_METAL=1
# makes it metal-only: no cell may be added, removed, resized or moved.
ECO ?= repair
ECO_EDIT ?= $(wildcard $(CURDIR)/eco/$(ECO)/$(LEVEL).tcl)
ECO_REPAIR ?= 0
ECO_METAL ?= 0
ECO_BASE ?= base
# A stage that stops on pins without an access point (DRT-1231) lists their
# nets in 6_eco_reroute.txt, and runs again with them, at most three times.
eco_results = $(BUILD_ROOT)/$(LEVEL)/results/asap7/$(LEVEL)/eco_$(ECO)
eco:
	rm -f $(eco_results)/6_eco_reroute.txt
	reroute='$(ECO_REROUTE)'; \
	for attempt in 1 2 3; do \
		$(call flow,$(LEVEL)) run FLOW_VARIANT=eco_$(ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
			RUN_LOG_NAME_STEM=6_eco ECO_EDIT='$(if $(ECO_EDIT),$(abspath $(ECO_EDIT)))' ECO_REPAIR=$(ECO_REPAIR) \
			ECO_METAL=$(ECO_METAL) ECO_REROUTE="$$reroute" ECO_BASE=$(ECO_BASE) \
			NUM_CORES=$(call cores,$(LEVEL)_eco_$(ECO)) && break; \
		[ -s $(eco_results)/6_eco_reroute.txt ] && [ $$attempt -lt 3 ] || exit 1; \
		reroute=$$(cat $(eco_results)/6_eco_reroute.txt); \
		rm $(eco_results)/6_eco_reroute.txt; \
	done
	$(call flow,$(LEVEL)) FLOW_VARIANT=eco_$(ECO) do-6_report do-gds NUM_CORES=$(call cores,$(LEVEL)_eco_$(ECO))

# Partition views
# The views are written from the SDC without port drivers (see the script),
# and each corner's Liberty in a session of its own: with both loaded, the
# fast view takes the slow clock-to-output and hides hold at the top. The
# SDC's input slew limits then go onto the views' input pins.
ABSTRACT_SOURCE ?= 3_place
views_results = $(BUILD_ROOT)/$(LEVEL)/results/asap7/$(LEVEL)/$(or $(FLOW_VARIANT),base)
views:
	$(call flow,$(LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl \
		ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow
	for corner in slow fast typical; do \
		$(call flow,$(LEVEL)) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)_views CORNERS=$$corner || exit 1; \
	done
	tclsh flow/scripts/views_slew.tcl $(views_results)/$(ABSTRACT_SOURCE)_views.slew \
		$(foreach corner,slow fast typical,$(views_results)/$(LEVEL)_$(corner).lib)

define partition_views
$(call results,$(1))/$(1).lef:
	$$(MAKE) --no-print-directory place views LEVEL=$(1)
endef
$(foreach p,$(PARTITIONS),$(eval $(call partition_views,$(p))))

# ECO tree
# A copy of the committed tree with each ECO's patch applied in order, which
# the ECOs' synthesis and sign-off read. The copy is a git repository of its
# own, because git apply run inside this checkout skips every path outside
# the current folder. Case files are generated, so they are written again
# from the patched model rather than merged, which lets two ECOs change them.
ECOS ?= rounding fill
ECO_TREE ?= $(BUILD)/eco/tree
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git archive HEAD | tar -x -C $(ECO_TREE)
	git -C $(ECO_TREE) init -q
	for name in $(ECOS); do \
		git -C $(ECO_TREE) apply --verbose --exclude='tests/cases/*.ops' --exclude='tests/cases/*.exp' \
			--exclude='tests/cases/*.pass' $(CURDIR)/eco/$$name/patch.diff || exit 1; \
	done
	cd $(ECO_TREE) && python3 model/gen_cases.py

# Checks
# The check passes only if it prints its PASS line, so a crash fails too.
setting = $(shell $(call flow,$(LEVEL)) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
CHECK_DB ?= $(call results,$(LEVEL))/3_place.odb
floorplan-check:
	CHECK_DB=$(CHECK_DB) CHECK_MAX_LAYER='$(call setting,MAX_ROUTING_LAYER)' \
		CHECK_HALO='$(call setting,MACRO_ROWS_HALO_X)' \
		$(OPENROAD) -no_init -exit scripts/floorplan_check.tcl 2>&1 | tee $(BUILD_ROOT)/$(LEVEL)/floorplan_check.log
	grep -q '^floorplan check: PASS' $(BUILD_ROOT)/$(LEVEL)/floorplan_check.log

# Synthesized netlist alone, for the early constraint check of a level that
# CI does not place
netlist:
	$(call flow,$(LEVEL)) $(call results,$(LEVEL))/1_2_yosys.v

# Setup and hold of a level's placed database, after the flow's post-place
# repair (the flow's own placement report comes before it)
STAGE ?= 3_place
timing-report:
	TIMING_DB=$(call results,$(LEVEL))/$(STAGE).odb TIMING_SDC=$(call results,$(LEVEL))/$(STAGE).sdc \
		TIMING_VIEWS='$(if $(filter txf_top,$(LEVEL)),$(foreach p,$(PARTITIONS),$(call final,$(p))/$(p)_slow.lib $(call final,$(p))/$(p)_fast.lib))' \
		$(OPENROAD) -no_init -exit scripts/placed_timing.tcl > $(BUILD_ROOT)/$(LEVEL)/$(STAGE)_timing.rpt
	grep -E "^(worst slack|tns|cells)" $(BUILD_ROOT)/$(LEVEL)/$(STAGE)_timing.rpt

# Hold delay cells of a level's final layout by class: the tree repair's,
# the global route's and the closing stage's alike, timed on the flow's own
# extraction of that layout (scripts/hold_classes_final.tcl)
HOLD_VARIANT ?= $(FINAL_$(LEVEL))
HOLD_SLICE_VARIANT ?= base
hold_results = $(BUILD_ROOT)/$(LEVEL)/results/asap7/$(LEVEL)/$(HOLD_VARIANT)
hold_views = $(if $(filter txf_top,$(LEVEL)),$(foreach corner,slow fast,\
	$(BUILD_ROOT)/txf_slice/results/asap7/txf_slice/$(HOLD_SLICE_VARIANT)/txf_slice_$(corner).lib \
	$(call final,txf_combine)/txf_combine_$(corner).lib))
HOLD_CLASS_REPORT ?= $(BUILD_ROOT)/$(LEVEL)/hold_classes_$(HOLD_VARIANT).rpt
hold-classes:
	HOLD_DB=$(hold_results)/6_final.odb HOLD_SDC=$(hold_results)/6_final.sdc HOLD_SPEF=$(hold_results)/6_final.spef \
		HOLD_VIEWS='$(hold_views)' HOLD_CLASS_REPORT=$(HOLD_CLASS_REPORT) \
		$(OPENROAD) -no_init -exit scripts/hold_classes_final.tcl
	grep -q '^total' $(HOLD_CLASS_REPORT)
	sed -n '/^class/,/^total/p' $(HOLD_CLASS_REPORT)

# Hold endpoints of a level's tree stage with its repair's cells taken out,
# by class, port and pin at SS, TT and FF in every mode
# (scripts/hold_endpoints.tcl)
HOLD_ENDPOINTS ?= $(BUILD_ROOT)/hold_endpoints
hold-endpoints:
	scripts/hold_endpoints.sh -o $(HOLD_ENDPOINTS) $(LEVEL)

# Layout picture of a level's database, for runs/. With PICTURE_VARIANT, an
# ECO variant's changed cells and rerouted nets against its base.
PICTURE_BASE ?= base
ifneq ($(PICTURE_VARIANT),)
PICTURE_DB = $(BUILD_ROOT)/$(LEVEL)/results/asap7/$(LEVEL)/$(PICTURE_VARIANT)/6_final.odb
PICTURE_BASE_DB = $(BUILD_ROOT)/$(LEVEL)/results/asap7/$(LEVEL)/$(PICTURE_BASE)/6_final.odb
PICTURE_NETS = $(BUILD_ROOT)/$(LEVEL)/reports/asap7/$(LEVEL)/$(PICTURE_VARIANT)/6_eco_nets.txt
PICTURE = $(BUILD_ROOT)/$(LEVEL)/$(PICTURE_VARIANT).png
endif
PICTURE_DB ?= $(call results,$(LEVEL))/3_place.odb
PICTURE ?= $(BUILD_ROOT)/$(LEVEL)/$(LEVEL).png
PICTURE_WIDTH ?= 1200
picture:
	mkdir -p $(BUILD_ROOT)/$(LEVEL)
	PICTURE_DB=$(PICTURE_DB) PICTURE_DUMP=$(BUILD_ROOT)/$(LEVEL)/layout.txt \
		PICTURE_BASE_DB=$(PICTURE_BASE_DB) PICTURE_NETS=$(PICTURE_NETS) PICTURE_WINDOW='$(PICTURE_WINDOW)' \
		$(OPENROAD) -no_init -exit scripts/layout_dump.tcl
	/usr/bin/python3 scripts/layout_picture.py $(BUILD_ROOT)/$(LEVEL)/layout.txt $(PICTURE) $(PICTURE_WIDTH)

clean:
	rm -rf $(BUILD_ROOT)/$(LEVEL)

# Whole build and sign-off
# Every level to GDS, the partitions first and side by side. Each partition's
# views come from its routed database, so the top is built against them, and
# each partition's whole run must pass before the top's (check levels).
# The top's final layout is the flow's routed database after the closing
# stages. The edit eco/closure/txf_top.tcl upsizes the buffers that the
# flow's own extraction finds slow and puts repeaters where slew is still
# over a limit (the variant eco_closure_edit). The flow's repair then runs
# once more on that layout's own extraction, with margins of its own:
# setup to 10 ps, hold to 5, and slew and capacitance at their limits
# (eco_closure_repair). A last stage reads the repaired layout's own
# extraction, swaps the cells of paths still under 5 ps of setup to their
# SLVT flavour, which needs no new wire, and buffers each endpoint pin
# still under 3 ps of hold (eco/closure/txf_top_hold.tcl, eco_closure),
# since the repair can't see how the nets that it changes will be routed. The repair ran in the edit's own
# stage up to run rel13-w1,
# on the base's wires, and missed what rerouting the edited nets changed:
# an upsized port buffer lost its detour and req_size_x1[4] came out at
# -14.5 ps of hold at FF. With a new net from the edit in the same session
# it also found no guides to load (FLW-0890).
# Route-11's top routed at -3.9 ps on one path, through a BUFx24 on 81 pins
# whose wire to one gate took 130 ps; the global-route estimate had met it
# by the flow's 30 ps margin, and the flow's own final extraction read it as
# sign-off did. The fill ECO gets the same repair in a stage of its own on
# the routed edit (eco_fill_repair, then the hold stage as eco_fill), with
# the same margins, since
# its slack has read from -38.8 to +11.2 ps on earlier tops. A repair
# in the edit's own stage would see the new nets without wires, so it reads
# the edit's own extraction instead. The repair stage reroutes only the
# nets of cells that the repair changed, so on an edit that meets the
# margins it changes nothing, skips detailed routing and writes the layout
# again, and its log says which. On release 1.2's top the repair stopped on
# RSZ-0074 until it read the database's guides into the global router
# before its first move (run fill-repair).
# The combine's final layout is its own closing stage, the same repair
# without an edit: its chains in clock order routed at -40.8 ps in run
# tree-p1, and although run comb-2 came out at +15.4 ps, setup, hold and
# slew are held there to the top's margins.
ROUTED_REPAIR = ECO_REPAIR=1 SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5 SLEW_MARGIN=0 CAP_MARGIN=0

final-txf_slice:
	$(MAKE) finish LEVEL=txf_slice
	$(MAKE) views LEVEL=txf_slice ABSTRACT_SOURCE=6_final

final-txf_combine:
	$(MAKE) finish LEVEL=txf_combine
	$(MAKE) eco LEVEL=txf_combine ECO=closure $(ROUTED_REPAIR)
	$(MAKE) views LEVEL=txf_combine ABSTRACT_SOURCE=6_final FLOW_VARIANT=$(FINAL_txf_combine)

final-txf_top: final-txf_slice final-txf_combine
	$(MAKE) finish LEVEL=txf_top
	$(MAKE) eco LEVEL=txf_top ECO=closure_edit ECO_EDIT=$(CURDIR)/eco/closure/txf_top.tcl
	$(MAKE) eco LEVEL=txf_top ECO=closure_repair ECO_EDIT= ECO_BASE=eco_closure_edit $(ROUTED_REPAIR)
	$(MAKE) eco LEVEL=txf_top ECO=closure ECO_EDIT=$(CURDIR)/eco/closure/txf_top_hold.tcl ECO_BASE=eco_closure_repair
	$(MAKE) views LEVEL=txf_top ABSTRACT_SOURCE=6_final FLOW_VARIANT=$(FINAL_txf_top)

signoff-txf_slice signoff-txf_combine: signoff-%: final-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-txf_top: final-txf_top signoff-txf_slice signoff-txf_combine
	signoff run signoff/txf_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The ECO revision
# Both functional ECOs on the signed-off layouts: the rounding change edits
# the routed slice, and the fill arbitration edits the routed top, which then
# holds the ECO slices. Each is proved against the synthesis of the patched
# sources that eco-tree writes, and the combine is unchanged. The fill
# edit is routed as the variant eco_fill_edit, the repair on its
# extraction as eco_fill_repair, and the hold stage on that writes eco_fill.
ECO_RTL = RTL_DIR=$(abspath $(ECO_TREE))/rtl
eco-txf_slice: final-txf_slice
	$(MAKE) eco-tree
	$(MAKE) synth LEVEL=txf_slice FLOW_VARIANT=eco_rounding $(ECO_RTL)
	$(MAKE) eco LEVEL=txf_slice ECO=rounding ECO_BASE=$(FINAL_txf_slice)
	$(MAKE) views LEVEL=txf_slice ABSTRACT_SOURCE=6_final FLOW_VARIANT=eco_rounding

eco-txf_top: final-txf_top eco-txf_slice
	$(MAKE) synth LEVEL=txf_top FLOW_VARIANT=eco_fill $(ECO_RTL) TXF_SLICE_VARIANT=eco_rounding
	$(MAKE) eco LEVEL=txf_top ECO=fill_edit ECO_EDIT=$(CURDIR)/eco/fill/txf_top.tcl ECO_BASE=$(FINAL_txf_top) \
		TXF_SLICE_VARIANT=eco_rounding
	$(MAKE) eco LEVEL=txf_top ECO=fill_repair ECO_EDIT= ECO_BASE=eco_fill_edit TXF_SLICE_VARIANT=eco_rounding $(ROUTED_REPAIR)
	$(MAKE) eco LEVEL=txf_top ECO=fill ECO_EDIT=$(CURDIR)/eco/closure/txf_top_hold.tcl ECO_BASE=eco_fill_repair \
		TXF_SLICE_VARIANT=eco_rounding
	$(MAKE) views LEVEL=txf_top ABSTRACT_SOURCE=6_final FLOW_VARIANT=eco_fill TXF_SLICE_VARIANT=eco_rounding

signoff-eco-txf_slice: eco-txf_slice signoff-txf_slice
	signoff run signoff/txf_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco-txf_top: eco-txf_top signoff-eco-txf_slice signoff-txf_combine
	signoff run signoff/txf_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The project's own checks on the routed levels: floorplan and scan targets,
# chain shift, four-state reset and flat timing of the whole hierarchy
check-txf_slice check-txf_combine check-txf_top: check-%: final-%
	$(MAKE) floorplan-check LEVEL=$* CHECK_DB=$(call final,$*)/6_final.odb
	$(MAKE) hold-classes LEVEL=$*
	scripts/scan_shift.sh $* $(foreach level,$(if $(filter txf_top,$*),$(LEVELS),$*),$(call final,$(level))/6_final.v)

own-checks: $(foreach level,$(LEVELS),check-$(level))
	$(MAKE) flat-timing
	scripts/four_state.sh

# Flat timing of the whole hierarchy: every mode at SS, TT and FF, with the
# partitions' skew and insertion delay at their boundaries and the minimum
# arrival that each partition input pin is guaranteed. It reads the
# final layouts as they stand, so own-checks runs it after the levels'
# checks, whose prerequisites build them.
flat-timing:
	FLAT_TXF_TOP_VARIANT=$(FINAL_txf_top) FLAT_TXF_COMBINE_VARIANT=$(FINAL_txf_combine) scripts/flat_timing.sh -o $(BUILD_ROOT)/flat_timing

# The ECO revision's own checks: scan shift on its netlists, flat timing of
# its hierarchy, and the four-state simulation of its patched sources
eco-checks: signoff-eco-txf_top
	FLAT_TXF_TOP_VARIANT=eco_fill FLAT_TXF_SLICE_VARIANT=eco_rounding FLAT_TXF_COMBINE_VARIANT=$(FINAL_txf_combine) scripts/flat_timing.sh -o $(BUILD_ROOT)/flat_timing_eco
	scripts/scan_shift.sh txf_slice $(BUILD_ROOT)/txf_slice/results/asap7/txf_slice/eco_rounding/6_final.v
	scripts/scan_shift.sh txf_top $(BUILD_ROOT)/txf_slice/results/asap7/txf_slice/eco_rounding/6_final.v \
		$(call final,txf_combine)/6_final.v $(BUILD_ROOT)/txf_top/results/asap7/txf_top/eco_fill/6_final.v
	cd $(ECO_TREE) && scripts/four_state.sh
	$(MAKE) hold-classes LEVEL=txf_slice HOLD_VARIANT=eco_rounding
	$(MAKE) hold-classes LEVEL=txf_top HOLD_VARIANT=eco_fill HOLD_SLICE_VARIANT=eco_rounding

# The metal-only revision
# The hold-off bit of the register ring on the ECO revision's top, made from
# its spare cells alone: eco/hold_off/patch.diff applies over the other two
# patches in a tree of its own, and the edit rewires spares on the fill
# ECO's routed top.
HOLD_OFF_TREE = $(BUILD)/eco/tree_hold_off
eco-hold-off: eco-txf_top
	$(MAKE) eco-tree ECOS="rounding fill hold_off" ECO_TREE=$(HOLD_OFF_TREE)
	$(MAKE) synth LEVEL=txf_top FLOW_VARIANT=eco_hold_off RTL_DIR=$(abspath $(HOLD_OFF_TREE))/rtl TXF_SLICE_VARIANT=eco_rounding
	$(MAKE) eco LEVEL=txf_top ECO=hold_off ECO_BASE=eco_fill ECO_METAL=1 TXF_SLICE_VARIANT=eco_rounding
	$(MAKE) views LEVEL=txf_top ABSTRACT_SOURCE=6_final FLOW_VARIANT=eco_hold_off TXF_SLICE_VARIANT=eco_rounding

signoff-hold-off: eco-hold-off signoff-eco-txf_slice signoff-txf_combine
	signoff run signoff/txf_top_hold_off.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

hold-off-checks: signoff-hold-off
	FLAT_TXF_TOP_VARIANT=eco_hold_off FLAT_TXF_SLICE_VARIANT=eco_rounding FLAT_TXF_COMBINE_VARIANT=$(FINAL_txf_combine) scripts/flat_timing.sh -o $(BUILD_ROOT)/flat_timing_hold_off
	scripts/scan_shift.sh txf_top $(BUILD_ROOT)/txf_slice/results/asap7/txf_slice/eco_rounding/6_final.v \
		$(call final,txf_combine)/6_final.v $(BUILD_ROOT)/txf_top/results/asap7/txf_top/eco_hold_off/6_final.v
	cd $(HOLD_OFF_TREE) && scripts/four_state.sh
	$(MAKE) hold-classes LEVEL=txf_top HOLD_VARIANT=eco_hold_off HOLD_SLICE_VARIANT=eco_rounding

signoff: signoff-txf_top signoff-eco-txf_top signoff-hold-off own-checks eco-checks hold-off-checks
signoff: handoff handoff-eco handoff-hold-off

# Hand-off views of every level: GDS, LEF, Liberty per corner, netlist, SPEF
# per corner from the level's sign-off extraction, and a stand-alone SDC per
# mode, checked against the project's constraints
HANDOFF = $(BUILD_ROOT)/handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))

# Views of one level's final variant: LEVEL VARIANT SIGN-OFF-NAME FOLDER
define copy_views
	rm -rf $(4)
	mkdir -p $(4)
	cd $(BUILD_ROOT)/$(1)/results/asap7/$(1)/$(2) && cp 6_final.gds $(4)/$(1).gds && cp $(1).lef $(4)/ \
		&& for corner in slow fast typical; do cp $(1)_$$corner.lib $(4)/ || exit 1; done \
		&& cp 6_final.v $(4)/$(1).v
	for spef in $(BUILD_ROOT)/signoff/$(3)/parasitics/*.spef; do \
		cp $$spef $(4)/$(1)_$$(basename $$spef) || exit 1; \
	done
endef

handoff-%: signoff-%
	$(call copy_views,$*,$(FINAL_$*),$*,$(HANDOFF)/$*)
	scripts/handoff_sdc.sh -b $(BUILD_ROOT) -v $(FINAL_$*) -p txf_combine=$(FINAL_txf_combine) $* $(HANDOFF)/$*
	ls $(HANDOFF)/$*

# The ECO revision's views: the ECO slice and top, and the final combine
handoff-eco: handoff-eco-txf_slice handoff-eco-txf_top handoff-txf_combine

handoff-eco-txf_slice: VARIANT = eco_rounding
handoff-eco-txf_top: VARIANT = eco_fill
handoff-eco-txf_slice handoff-eco-txf_top: handoff-eco-%: signoff-eco-%
	$(call copy_views,$*,$(VARIANT),$*-eco,$(HANDOFF)/eco/$*)
	scripts/handoff_sdc.sh -b $(BUILD_ROOT) -v $(VARIANT) -s $*-eco -p txf_slice=eco_rounding -p txf_combine=$(FINAL_txf_combine) $* $(HANDOFF)/eco/$*
	ls $(HANDOFF)/eco/$*

# The metal-only revision's top; its partitions are the ECO revision's
handoff-hold-off: signoff-hold-off
	$(call copy_views,txf_top,eco_hold_off,txf_top-hold-off,$(HANDOFF)/hold_off/txf_top)
	scripts/handoff_sdc.sh -b $(BUILD_ROOT) -v eco_hold_off -s txf_top-hold-off -p txf_slice=eco_rounding -p txf_combine=$(FINAL_txf_combine) \
		txf_top $(HANDOFF)/hold_off/txf_top
	ls $(HANDOFF)/hold_off/txf_top

# CI
# Model tests, sign-off's source groups on every level, both partitions
# through placement with their floorplan and scan checks, and early
# constraint checks on every level.
ci-deps:
	python3 -m pip install --quiet --root-user-action=ignore pytest
	command -v $(OPENROAD) yosys verilator iverilog signoff

model-test:
	python3 -m pytest -p no:cacheprovider tests/test_model.py

function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 2 --out $(BUILD)/signoff/ci_$*

# Each partition is placed and gives its views, so that the top is
# synthesised against them rather than against black boxes of its RTL.
early-txf_slice early-txf_combine: early-%:
	$(MAKE) place LEVEL=$* NUM_CORES=4
	$(MAKE) views floorplan-check LEVEL=$* NUM_CORES=4
	signoff run signoff/$*.toml --early $(call results,$*)/3_place.odb

early-txf_top: early-txf_slice early-txf_combine
	$(MAKE) netlist LEVEL=txf_top NUM_CORES=4 TXF_COMBINE_VARIANT=base
	signoff run signoff/txf_top.toml --early $(call results,txf_top)/1_2_yosys.v -D combine=base

ci: model-test
	$(MAKE) -k -j 6 $(foreach level,$(LEVELS),function-$(level) early-$(level))
