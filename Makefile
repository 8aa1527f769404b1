# Migration stream engine: synthesis, layout, views and sign-off

# The kit: ASAP7 as the installed flow scripts lay it out
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

BUILD := build
SHELL := /bin/bash
.DELETE_ON_ERROR:

# A stage reruns when the hash of its inputs changes, not when a file is newer: the checkout is laid
# anew every session. The stamp file is rewritten only when its content changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Sources of a level, from its design description (DESIGN_mse_core may name another one)
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

FLOW_COMMON := flow/common.tcl $(LAYOUT_INPUTS)

# A speed grade builds these stages in a folder of its own, with the core period (MSE_CORE_PERIOD, in ps) that
# the constraints read and a file of settings for each level (flow/GRADE/LEVEL.tcl): fast/fast.mk
GRADE_SETUP_mse_core := $(if $(GRADE),flow/$(GRADE)/mse_core.tcl)
GRADE_SETUP_mse_top := $(if $(GRADE),flow/$(GRADE)/mse_top.tcl)
GRADE_STAMP := $(if $(MSE_CORE_PERIOD), period $(MSE_CORE_PERIOD))$(if $(GRADE), grade $(GRADE))$(if $(SYNTH_BY_UNIT), by unit)

# Synthesis of a level
define synthesis
DESIGN_$(1) ?= designs/$(1).json
FILES_$(1) := $$(call design_files,$$(DESIGN_$(1)))

$(BUILD)/$(1)/files.f: $(BUILD)/$(1)/files.hash
	@printf '%s\n' $$(FILES_$(1)) > $$@

$(BUILD)/$(1)/files.hash: FORCE
	$$(call stamp,$$(DESIGN_$(1)) $$(FILES_$(1)),)

$(BUILD)/$(1)/synth.hash: $(BUILD)/$(1)/files.hash FORCE
	$$(call stamp,$(BUILD)/$(1)/files.hash tools/synth.tcl tools/tools.mk constraints/$(1).sdc,$$(RAM_LIBS)$$(GRADE_STAMP))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash $(BUILD)/$(1)/files.f
	$$(call synth,$(1)) $(1) $(BUILD)/$(1)/files.f constraints/$(1).sdc $(BUILD)/$(1) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/synth.log
	tclsh scripts/vt_share.tcl $$@

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth.v
endef

# A level's floorplan script, which a derivative may replace
FLOORPLAN_SCRIPT_mse_core ?= flow/mse_core/floorplan.tcl
FLOORPLAN_SCRIPT_mse_top ?= flow/mse_top/floorplan.tcl

# Layout of a level: floorplan, scan, placement, clock tree, global and detailed route, ECO and the final
# files. Each stage saves a database and a DEF, and reruns only when the hash of its inputs changes.
define layout_stages
SETUP_$(1) := flow/$(1)/setup.tcl $(GRADE_SETUP_$(1)) $(FLOW_COMMON) constraints/$(1).sdc

$(BUILD)/$(1)/1_floorplan.hash: $(BUILD)/$(1)/synth.v $$(FLOORPLAN_INPUTS_$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/synth.v $$(FLOORPLAN_INPUTS_$(1)) $$(SETUP_$(1)) $$(FLOORPLAN_SCRIPT_$(1)),$$(STRIP_CELL_AREA)$$(GRADE_STAMP))

$(BUILD)/$(1)/2_scan.hash: $(BUILD)/$(1)/1_floorplan.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/1_floorplan.odb $$(SETUP_$(1)) flow/scan.tcl,)

$(BUILD)/$(1)/3_place.hash: $(BUILD)/$(1)/2_scan.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/2_scan.odb $$(SETUP_$(1)) flow/place.tcl flow/chains.tcl,)

$(BUILD)/$(1)/4_cts.hash: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/3_place.odb $$(SETUP_$(1)) flow/$(1)/clock.tcl flow/restitch.tcl,)

$(BUILD)/$(1)/5_grt.hash: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/4_cts.odb $$(SETUP_$(1)) flow/global_route.tcl,)

$(BUILD)/$(1)/6_route.hash: $(BUILD)/$(1)/5_grt.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/5_grt.odb $$(SETUP_$(1)) flow/detail_route.tcl,)

$(BUILD)/$(1)/7_eco.hash: $(BUILD)/$(1)/6_route.rcx.hash FORCE
	$$(call stamp,$(BUILD)/$(1)/6_route.rcx.hash $$(SETUP_$(1)) flow/$(1)/eco.tcl,)

$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/7_eco.rcx.hash FORCE
	$$(call stamp,$(BUILD)/$(1)/7_eco.rcx.hash $$(SETUP_$(1)) flow/final.tcl,)

# OpenROAD's extraction of a routed stage, which the next stage reads
$(BUILD)/$(1)/%.rcx.hash: $(BUILD)/$(1)/%.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/$$*.odb flow/extract.tcl,)

$(BUILD)/$(1)/%.rcx.spef: $(BUILD)/$(1)/%.rcx.hash
	$$(call extract,$(1),$$*)

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.hash
	$$(call layout,$(1),1_floorplan,$$(FLOORPLAN_SCRIPT_$(1)),$$(FLOORPLAN_ENV_$(1)))

$(BUILD)/$(1)/2_scan.odb: $(BUILD)/$(1)/2_scan.hash
	$$(call layout,$(1),2_scan,flow/scan.tcl)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.hash
	$$(call layout,$(1),3_place,flow/place.tcl)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.hash
	$$(call layout,$(1),4_cts,flow/$(1)/clock.tcl)

$(BUILD)/$(1)/5_grt.odb: $(BUILD)/$(1)/5_grt.hash
	$$(call layout,$(1),5_grt,flow/global_route.tcl)

$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.hash
	$$(call layout,$(1),6_route,flow/detail_route.tcl)

$(BUILD)/$(1)/7_eco.odb: $(BUILD)/$(1)/7_eco.hash $(BUILD)/$(1)/6_route.rcx.spef
	$$(call layout,$(1),7_eco,flow/$(1)/eco.tcl)

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/final.hash $(BUILD)/$(1)/7_eco.rcx.spef
	$$(call layout,$(1),8_final,flow/final.tcl)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/merge_gds.py
	$$(call merge_gds,$(1))

.PHONY: $(1)-floorplan $(1)-scan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-scan: $(BUILD)/$(1)/2_scan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-grt: $(BUILD)/$(1)/5_grt.odb
$(1)-route: $(BUILD)/$(1)/6_route.odb
$(1)-eco: $(BUILD)/$(1)/7_eco.odb
$(1)-final: $(BUILD)/$(1)/final.def
$(1)-gds: $(BUILD)/$(1)/final.gds
endef

# Views of a hardened level for the one above: the abstract and a Liberty model for each corner, each corner
# in a session of its own. The early set comes from the clock tree's database, the final one from the ECO's.
define partition_views
$(BUILD)/$(1)/model.sdc: constraints/$(1).sdc
	grep -v '^set_driving_cell' $$< > $$@

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final.def flow/abstract.tcl
	$$(call layout,$(1),views_lef,flow/abstract.tcl,SOURCE_STAGE=final LEF=$$@)

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/model.sdc flow/timing_model.tcl
	$$(call layout,$(1),views_$$*,flow/timing_model.tcl,SOURCE_STAGE=final CORNER=$$* SDC=$(BUILD)/$(1)/model.sdc LIB=$$@ $$(VIEWS_ENV_$(1)))

$(BUILD)/$(1)/views/early/$(1).lef: $(BUILD)/$(1)/4_cts.odb flow/abstract.tcl
	$$(call layout,$(1),views_early_lef,flow/abstract.tcl,SOURCE_STAGE=4_cts LEF=$$@)

$(BUILD)/$(1)/views/early/$(1)_%.lib: $(BUILD)/$(1)/4_cts.odb $(BUILD)/$(1)/model.sdc flow/timing_model.tcl
	$$(call layout,$(1),views_early_$$*,flow/timing_model.tcl,SOURCE_STAGE=4_cts CORNER=$$* SDC=$(BUILD)/$(1)/model.sdc LIB=$$@ $$(VIEWS_ENV_$(1)))

.PHONY: $(1)-views $(1)-views-early
$(1)-views: $(foreach view,$(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib,$(BUILD)/$(1)/views/$(view))
$(1)-views-early: $(foreach view,$(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib,$(BUILD)/$(1)/views/early/$(view))
endef

# Census of the hold repair in each level's final database: hold cells by endpoint class, stage and cell,
# scan stitches by clock relation, and the scan flops' clock-to-QN and SI hold time at FF from the Liberty
HOLD_CENSUS_LIB = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_*.lib*)
HOLD_CENSUS_STAGES_mse_core := 4_cts 5_grt 7_eco
HOLD_CENSUS_STAGES_mse_top := 4_cts 5_route 6_eco 6_shift 7_boundary
HOLD_CENSUS_CELLS_mse_top := hold* eco_hold* shift_hold* boundary_hold*
define hold_census
$(BUILD)/$(1)/hold_census/report.txt: $(BUILD)/$(1)/final.def scripts/hold_census.tcl scripts/hold_census.py
	$$(call layout,$(1),hold_census,scripts/hold_census.tcl,SOURCE_STAGE=final OUT=$$(@D) HOLD_PATTERN="$$(or $$(HOLD_CENSUS_CELLS_$(1)),hold*)")
	python3 scripts/hold_census.py $$(@D) $$(HOLD_CENSUS_LIB) $$(foreach stage,$$(HOLD_CENSUS_STAGES_$(1)),$$(stage)=$(BUILD)/$(1)/$$(stage).def) > $$@
endef
$(eval $(call hold_census,mse_core))
$(eval $(call hold_census,mse_top))
.PHONY: hold-census
hold-census: $(BUILD)/mse_core/hold_census/report.txt $(BUILD)/mse_top/hold_census/report.txt

# The GDS: the final DEF streamed by KLayout with the kit's cell layouts; the fakeram macros have none
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
define merge_gds
	$(PIN) klayout -zz -rd design=$(BUILD)/$(1)/final.def -rd out=$(BUILD)/$(1)/final.gds \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd empty='fakeram_.*' \
	  -r flow/merge_gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/gds.log
endef

# $(call extract,LEVEL,STAGE): OpenROAD extracts the stage's DEF as sign-off does; the layout tool's own
# extraction put 14% more capacitance on the partition's nets (tools/README.rst)
define extract
	@echo "$(1) extract $(2)"
	@DEF=$(BUILD)/$(1)/$(2).def SPEF=$(BUILD)/$(1)/$(2).rcx.spef LEFS="$(KIT_LEFS)" \
	  $(PIN) openroad -no_splash -exit -threads $(THREADS) -log $(BUILD)/$(1)/logs/$(2)_extract.log flow/extract.tcl \
	  > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2)_extract.log; exit 1; }
endef

# LAYOUT's log and run time go beside the database that the stage writes
define layout
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	BLOCK=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) $(4) $(LAYOUT) -log $(BUILD)/$(1)/logs/$(2).log $(3) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1) $(2) took $$(( $$(date +%s) - start )) s"
endef

# The partition's floorplan is sized by the cells of both levels, so it follows the strip's synthesis
# (STRIP_CELL_AREA on the command line overrides it)
FLOORPLAN_INPUTS_mse_core := $(BUILD)/mse_top/cell_area.txt
FLOORPLAN_ENV_mse_core = STRIP_CELL_AREA=$${STRIP_CELL_AREA:-$$(cat $(BUILD)/mse_top/cell_area.txt)}

$(BUILD)/mse_top/cell_area.txt: $(BUILD)/mse_top/synth.v

$(eval $(call synthesis,mse_core))
$(eval $(call synthesis,mse_top))
$(eval $(call layout_stages,mse_core))
$(eval $(call partition_views,mse_core))

.PHONY: synth place cts route final gds views views-early image versions FORCE
synth: mse_core-synth mse_top-synth
place: mse_core-place
cts: mse_core-cts
route: mse_core-route
final: mse_core-final
gds: mse_core-gds
views: mse_core-views
views-early: mse_core-views-early
image: doc/images/mse_core.png doc/images/mse_top_block.png

# Layout picture for the README, from the final DEF
CORE_PICTURE_DEF ?= $(BUILD)/eco4/spares/mse_core/final.def
doc/images/mse_core.png: $(CORE_PICTURE_DEF) flow/image.tcl
	@mkdir -p $(@D) $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(BUILD)/pictures/mse_core.png $(PIN) openroad -no_splash -exit flow/image.tcl \
	  > $(BUILD)/pictures/mse_core.log 2>&1 || { tail -20 $(BUILD)/pictures/mse_core.log; exit 1; }
	magick $(BUILD)/pictures/mse_core.png -resize 900x -colors 64 $@

# Constraints and taps before routing: the partition on its placed layout, the top on its netlist
early: $(BUILD)/mse_core/3_place.odb $(BUILD)/mse_top/synth.v
	$(PIN) signoff run signoff/mse_core.toml --early $(BUILD)/mse_core/3_place.def
	$(PIN) signoff run signoff/mse_top.toml --early $(BUILD)/mse_top/synth.v

# CI: synthesis and the partition's flow through placement, which fails on the faults that the tools report
# (their patterns are in tools/tools.mk) and on supply pins left off their nets
CI_SYNTH_LOGS = $(BUILD)/mse_core/synth.log $(BUILD)/mse_top/synth.log
CI_LAYOUT_LOGS = $(foreach stage,1_floorplan 2_scan 3_place,$(BUILD)/mse_core/logs/$(stage).log) $(BUILD)/mse_core/reports/3_place.checks.txt
define find_faults
	@if grep -H -E '$(2)' $(1); then echo "CI: the lines above are faults"; exit 1; fi
endef

# The faults that the planted floorplan must show; a derivative's floorplan may plant more
FLOORPLAN_FAULTS_EXPECTED ?= tests/cases/floorplan_faults.expected

.PHONY: ci ci-flow ci-equivalence check-floorplan check-floorplan-fails
ci: ci-flow ci-equivalence check-floorplan check-floorplan-fails early

ci-flow: $(BUILD)/mse_core/3_place.odb
	$(call find_faults,$(CI_SYNTH_LOGS),$(SYNTH_FAULTS))
	$(call find_faults,$(CI_LAYOUT_LOGS),$(LAYOUT_FAULTS)|unconnected supply pin)
	@echo "ci-flow: no faults in synthesis, floorplan, scan or placement"

# Equivalence of the placed netlist (scan stitched, repaired) with the RTL, in functional mode
ci-equivalence: $(BUILD)/mse_core/3_place.odb
	$(call layout,mse_core,netlist,flow/netlist.tcl,SOURCE_STAGE=3_place NETLIST=$(BUILD)/mse_core/3_place.v)
	$(call equivalence,mse_core,$(BUILD)/mse_core/3_place.v,$(BUILD)/mse_core/equivalence)

# The placed partition against its floorplan and scan targets, and a broken copy that must fail
check-floorplan: $(BUILD)/mse_core/3_place.odb
	$(call layout,mse_core,check_floorplan,scripts/check_floorplan.tcl,DEF=$(BUILD)/mse_core/3_place.def)
	@tail -1 $(BUILD)/mse_core/logs/check_floorplan.log

check-floorplan-fails: $(BUILD)/mse_core/3_place.odb tests/cases/floorplan_faults.tcl
	$(call layout,mse_core,floorplan_faults,tests/cases/floorplan_faults.tcl,DEF=$(BUILD)/mse_core/3_place.def OUT=$(BUILD)/mse_core/tests/faulty_place.def)
	@if BLOCK=mse_core STAGE=check_faulty BUILD_DIR=$(BUILD)/mse_core DEF=$(BUILD)/mse_core/tests/faulty_place.def \
	    $(LAYOUT) -log $(BUILD)/mse_core/logs/check_faulty.log scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	  echo "check-floorplan-fails: the faulty floorplan passed"; exit 1; fi
	@for item in $$(cat $(FLOORPLAN_FAULTS_EXPECTED)); do \
	  grep -q -- "FAIL $$item" $(BUILD)/mse_core/logs/check_faulty.log || { echo "check-floorplan-fails: $$item not reported"; exit 1; }; \
	done
	@echo "check-floorplan-fails: every planted fault was reported"

versions:
	@$(TOOL_VERSIONS)

# The top level's stages and the project's test command, where present
-include flow/mse_top/top.mk
include flow/handoff.mk
include tests/ci.mk
include tests/scan/scan.mk
include tests/timing/timing.mk
include tests/netlist/netlist.mk
include tests/power_on/power_on.mk
include model/model.mk
include eco/eco.mk
include tests/eco1.mk
include flow/spares/spares.mk
include eco/eco2.mk
include eco/eco3.mk
include tests/eco3_bench.mk
include tests/eco3_split.mk
include eco/eco4.mk
include fast/fast.mk
include fast/units.mk
include deep/deep.mk
include tests/spares.mk
include tests/fast_bench.mk
include tests/deep_ci.mk
include tests/deep_bench.mk
include tests/eco4_bench.mk

FORCE:
