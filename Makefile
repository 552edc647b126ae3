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
NUM_CORES ?= 6
OPENROAD ?= openroad

# DFFHQx4 has no scan twin, so synthesis must not use it; the platform
# overwrites DONT_USE_CELLS, so it goes on the flow's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

BUILD_ROOT = $(abspath $(BUILD))
# The flow's own makefile makes some files as side effects of others, so it
# runs serially even under make -j.
flow = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_ROOT)/$(1) BUILD_ROOT=$(BUILD_ROOT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
results = $(BUILD_ROOT)/$(1)/results/asap7/$(1)/base

.PHONY: synth floorplan place cts grt route eco finish views netlist floorplan-check timing-report picture clean
.PHONY: ci ci-deps model-test signoff handoff own-checks flat-timing

# Stages
# The top reads each partition through its placed views.
ifeq ($(LEVEL),txf_top)
TOP_VIEWS = $(foreach p,$(PARTITIONS),$(call results,$(p))/$(p).lef)
endif

synth floorplan place cts grt route finish: $(TOP_VIEWS)
	$(call flow,$(LEVEL)) $@

# Routed-database ECO: repair on extracted wires, then the finish stages again.
# Its first use crashed in detailed routing (run eco-1), so no build uses it yet.
eco:
	$(call flow,$(LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl

# Partition views
# The views are written from the SDC without port drivers (see the script),
# and each corner's Liberty in a session of its own: with both loaded, the
# fast view takes the slow clock-to-output and hides hold at the top.
ABSTRACT_SOURCE ?= 3_place
views:
	$(call flow,$(LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl \
		ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow
	for corner in slow fast typical; do \
		$(call flow,$(LEVEL)) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)_views CORNERS=$$corner || exit 1; \
	done

define partition_views
$(call results,$(1))/$(1).lef:
	$$(MAKE) --no-print-directory place views LEVEL=$(1)
endef
$(foreach p,$(PARTITIONS),$(eval $(call partition_views,$(p))))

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
		TIMING_VIEWS='$(if $(filter txf_top,$(LEVEL)),$(foreach p,$(PARTITIONS),$(call results,$(p))/$(p)_slow.lib $(call results,$(p))/$(p)_fast.lib))' \
		$(OPENROAD) -no_init -exit scripts/placed_timing.tcl > $(BUILD_ROOT)/$(LEVEL)/$(STAGE)_timing.rpt
	grep -E "^(worst slack|tns|cells)" $(BUILD_ROOT)/$(LEVEL)/$(STAGE)_timing.rpt

# Layout picture of a level's database, for runs/
PICTURE_DB ?= $(call results,$(LEVEL))/3_place.odb
PICTURE ?= $(BUILD_ROOT)/$(LEVEL)/$(LEVEL).png
PICTURE_WIDTH ?= 1200
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_DUMP=$(BUILD_ROOT)/$(LEVEL)/layout.txt \
		$(OPENROAD) -no_init -exit scripts/layout_dump.tcl
	/usr/bin/python3 scripts/layout_picture.py $(BUILD_ROOT)/$(LEVEL)/layout.txt $(PICTURE) $(PICTURE_WIDTH)

clean:
	rm -rf $(BUILD_ROOT)/$(LEVEL)

# Whole build and sign-off
# Every level to GDS, the partitions first and side by side. Each partition's
# views come from its routed database, so the top is built against them, and
# each partition's whole run must pass before the top's (check levels).
final-txf_slice final-txf_combine: final-%:
	$(MAKE) finish LEVEL=$*
	$(MAKE) views LEVEL=$* ABSTRACT_SOURCE=6_final

final-txf_top: final-txf_slice final-txf_combine
	$(MAKE) finish LEVEL=txf_top
	$(MAKE) views LEVEL=txf_top ABSTRACT_SOURCE=6_final

signoff-txf_slice signoff-txf_combine: signoff-%: final-%
	signoff run signoff/$*.toml

signoff-txf_top: final-txf_top signoff-txf_slice signoff-txf_combine
	signoff run signoff/txf_top.toml

# The project's own checks on the routed levels: floorplan and scan targets,
# chain shift, four-state reset and flat timing of the whole hierarchy
check-txf_slice check-txf_combine check-txf_top: check-%: final-%
	$(MAKE) floorplan-check LEVEL=$* CHECK_DB=$(call results,$*)/6_final.odb
	scripts/scan_shift.sh $*

own-checks: $(foreach level,$(LEVELS),check-$(level)) flat-timing
	scripts/four_state.sh

# Flat timing of the whole hierarchy: every mode at both corners, with the
# partitions' skew and insertion delay at their boundaries
flat-timing:
	scripts/flat_timing.sh -o $(BUILD_ROOT)/flat_timing

signoff: signoff-txf_top own-checks handoff

# Hand-off views of every level: GDS, LEF, Liberty per corner, netlist, SDC,
# and SPEF per corner from the level's sign-off extraction
HANDOFF = $(BUILD_ROOT)/handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))

handoff-%: signoff-%
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	cd $(call results,$*) && cp 6_final.gds $(HANDOFF)/$*/$*.gds && cp $*.lef $(HANDOFF)/$*/ \
		&& for corner in slow fast typical; do cp $*_$$corner.lib $(HANDOFF)/$*/ || exit 1; done \
		&& cp 6_final.v $(HANDOFF)/$*/$*.v && cp 6_final.sdc $(HANDOFF)/$*/$*.sdc
	for spef in $(BUILD_ROOT)/signoff/$*/parasitics/*.spef; do \
		cp $$spef $(HANDOFF)/$*/$*_$$(basename $$spef) || exit 1; \
	done
	ls $(HANDOFF)/$*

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
	$(MAKE) netlist LEVEL=txf_top NUM_CORES=4
	signoff run signoff/txf_top.toml --early $(call results,txf_top)/1_2_yosys.v

ci: model-test
	$(MAKE) -k -j 6 $(foreach level,$(LEVELS),function-$(level) early-$(level))
