# Top level: the always-on strip around the hardened partition, from floorplan to GDS. Each stage saves
# a database and a DEF, and reruns only when the hash of its inputs changes.

TOP_BUILD := $(BUILD)/mse_top
PARTITION_VIEWS ?= $(BUILD)/mse_core/views
PARTITION_LEF = $(PARTITION_VIEWS)/mse_core.lef
PARTITION_VIEW_FILES = $(PARTITION_LEF) $(PARTITION_VIEWS)/mse_core_SS.lib $(PARTITION_VIEWS)/mse_core_FF.lib
PARTITION_GDS ?= $(BUILD)/mse_core/final.gds
SETUP_TOP := flow/mse_top/setup.tcl $(GRADE_SETUP_mse_top) flow/mse_top/views.tcl $(FLOW_COMMON) constraints/mse_top.sdc
TOP_ENV = PARTITION_VIEWS=$(PARTITION_VIEWS)

# The partition's views are read, never made here: build them first (mse_core-views)
$(TOP_BUILD)/1_floorplan.hash: $(TOP_BUILD)/synth.v FORCE
	@for view in $(PARTITION_VIEW_FILES); do \
	  test -f $$view || { echo "$$view is missing: make mse_core-views first"; exit 1; }; \
	done
	$(call stamp,$(TOP_BUILD)/synth.v $(PARTITION_VIEW_FILES) flow/mse_core/setup.tcl rtl/mse_top.sv $(SETUP_TOP) $(FLOORPLAN_SCRIPT_mse_top),$(GRADE_STAMP))

$(TOP_BUILD)/2_scan.hash: $(TOP_BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(TOP_BUILD)/1_floorplan.odb $(SETUP_TOP) flow/scan.tcl,)

$(TOP_BUILD)/3_place.hash: $(TOP_BUILD)/2_scan.odb FORCE
	$(call stamp,$(TOP_BUILD)/2_scan.odb $(PARTITION_VIEW_FILES) $(SETUP_TOP) flow/mse_top/place.tcl flow/mse_top/chains.tcl,)

$(TOP_BUILD)/4_cts.hash: $(TOP_BUILD)/3_place.odb FORCE
	$(call stamp,$(TOP_BUILD)/3_place.odb $(PARTITION_VIEW_FILES) $(SETUP_TOP) flow/mse_top/clock.tcl flow/mse_top/restitch.tcl flow/mse_top/scan_clamp.tcl,)

$(TOP_BUILD)/5_route.hash: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_cts.odb $(PARTITION_VIEW_FILES) $(SETUP_TOP) flow/mse_top/route.tcl,)

$(TOP_BUILD)/6_eco.hash: $(TOP_BUILD)/5_route.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_route.odb $(PARTITION_VIEW_FILES) $(SETUP_TOP) flow/mse_top/eco.tcl,)

$(TOP_BUILD)/6_shift.hash: $(TOP_BUILD)/6_eco.odb FORCE
	$(call stamp,$(TOP_BUILD)/6_eco.odb $(PARTITION_VIEW_FILES) $(SETUP_TOP) flow/mse_top/shift_hold.tcl,)

$(TOP_BUILD)/7_boundary.hash: $(TOP_BUILD)/6_shift.odb FORCE
	$(call stamp,$(TOP_BUILD)/6_shift.odb $(PARTITION_VIEW_FILES) $(SETUP_TOP) flow/mse_top/boundary.tcl,)

$(TOP_BUILD)/final.hash: $(TOP_BUILD)/7_boundary.odb FORCE
	$(call stamp,$(TOP_BUILD)/7_boundary.odb $(SETUP_TOP) flow/mse_top/final.tcl,)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.hash
	$(call layout,mse_top,1_floorplan,$(FLOORPLAN_SCRIPT_mse_top),$(TOP_ENV))

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_scan.hash
	$(call layout,mse_top,2_scan,flow/scan.tcl,$(TOP_ENV))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.hash
	$(call layout,mse_top,3_place,flow/mse_top/place.tcl,$(TOP_ENV))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.hash
	$(call layout,mse_top,4_cts,flow/mse_top/clock.tcl,$(TOP_ENV))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.hash
	$(call layout,mse_top,5_route,flow/mse_top/route.tcl,$(TOP_ENV))

$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/6_eco.hash
	$(call layout,mse_top,6_eco,flow/mse_top/eco.tcl,$(TOP_ENV))

$(TOP_BUILD)/6_shift.odb: $(TOP_BUILD)/6_shift.hash
	$(call layout,mse_top,6_shift,flow/mse_top/shift_hold.tcl,$(TOP_ENV))

$(TOP_BUILD)/7_boundary.odb: $(TOP_BUILD)/7_boundary.hash
	$(call layout,mse_top,7_boundary,flow/mse_top/boundary.tcl,$(TOP_ENV))

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.hash
	$(call layout,mse_top,final,flow/mse_top/final.tcl,$(TOP_ENV))

# GDS: the top's cells and wires, with the partition's own GDS in place of its abstract. Until the
# partition is routed, its abstract stands in and the merge allows it no layout.
TOP_GDS_CELLS = $(KIT_GDS) $(wildcard $(PARTITION_GDS))
TOP_EMPTY = fakeram_.*$(if $(wildcard $(PARTITION_GDS)),,|mse_core)
$(TOP_BUILD)/partition/gds.hash: FORCE
	$(call stamp,$(wildcard $(PARTITION_GDS)) flow/merge_gds.py,$(PARTITION_GDS))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/partition/gds.hash flow/merge_gds.py
	$(PIN) klayout -zz -rd design=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(PARTITION_LEF)" -rd cells="$(TOP_GDS_CELLS)" -rd empty='$(TOP_EMPTY)' \
	  -r flow/merge_gds.py > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/gds.log

# Bump map and the sources that sign-off feeds each rail at, from the floorplan's straps. Both files are
# committed, so this runs only when asked, after a change of the die or the straps; check-top holds them
# to the layout.
.PHONY: mse_top-bumps
mse_top-bumps: $(TOP_BUILD)/1_floorplan.odb
	BLOCK=mse_top BUILD_DIR=$(TOP_BUILD) $(LAYOUT) -log $(TOP_BUILD)/logs/bumps.log flow/mse_top/bumps.tcl > /dev/null 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/bumps.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/bumps.log

# Views of the engine: its abstract and a Liberty model for each corner. The model reads the partition's
# view at its corner, because the scan inputs and scan_en reach registers inside the partition.
VIEWS_ENV_mse_top = $(TOP_ENV)
$(eval $(call partition_views,mse_top))

# Layout picture for the documents, from the placed or the final DEF
TOP_PICTURE_DEF ?= $(TOP_BUILD)/final.def
doc/images/mse_top.png: $(TOP_PICTURE_DEF) flow/mse_top/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< PARTITION_LEF=$(PARTITION_LEF) IMAGE=$@ \
	  $(PIN) openroad -no_splash -exit flow/mse_top/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1

# Picture of the whole block for the README, from the release's merged GDS (its spare step's since release
# 1.6): the partition's routed layout in place, the SRAM outlines drawn from their LEF and the spare groups
# from both levels' DEFs
PICTURE_LEVELS ?= $(BUILD)/eco4/spares
doc/images/mse_top_block.png: $(PICTURE_LEVELS)/mse_top/final.gds flow/mse_top/picture.py
	@mkdir -p $(@D) $(PICTURE_LEVELS)/mse_top/logs
	QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd gds=$< -rd png=$(PICTURE_LEVELS)/mse_top/block.png \
	  -rd lefs="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	  -rd spare_defs="$(PICTURE_LEVELS)/mse_top/final.def $(PICTURE_LEVELS)/mse_core/final.def" \
	  -r flow/mse_top/picture.py > $(PICTURE_LEVELS)/mse_top/logs/block_image.log 2>&1 \
	  || { tail -20 $(PICTURE_LEVELS)/mse_top/logs/block_image.log; exit 1; }
	magick $(PICTURE_LEVELS)/mse_top/block.png -resize 1000x -colors 64 $@

# The placed top against its floorplan, grid, bump and scan targets
.PHONY: check-top
check-top: $(TOP_BUILD)/3_place.odb
	$(call layout,mse_top,check_floorplan,scripts/top_check_floorplan.tcl,DEF=$(TOP_BUILD)/3_place.def $(TOP_ENV))
	@tail -1 $(TOP_BUILD)/logs/check_floorplan.log

# A faulty copy of the placed top, in which the check must report every planted fault
.PHONY: check-top-fails
check-top-fails: $(TOP_BUILD)/3_place.odb tests/cases/top_floorplan_faults.tcl
	$(call layout,mse_top,floorplan_faults,tests/cases/top_floorplan_faults.tcl,DEF=$(TOP_BUILD)/3_place.def OUT=$(TOP_BUILD)/tests/faulty_place.def $(TOP_ENV))
	@if BLOCK=mse_top STAGE=check_faulty BUILD_DIR=$(TOP_BUILD) DEF=$(TOP_BUILD)/tests/faulty_place.def $(TOP_ENV) \
	    $(LAYOUT) -log $(TOP_BUILD)/logs/check_faulty.log scripts/top_check_floorplan.tcl > /dev/null 2>&1; then \
	  echo "check-top-fails: the faulty top passed"; exit 1; fi
	@for item in $$(cat tests/cases/top_floorplan_faults.expected); do \
	  grep -q -- "FAIL $$item" $(TOP_BUILD)/logs/check_faulty.log || { echo "check-top-fails: $$item not reported"; exit 1; }; \
	done
	@echo "check-top-fails: every planted fault was reported"

.PHONY: mse_top-floorplan mse_top-scan mse_top-place mse_top-cts mse_top-route mse_top-eco mse_top-shift mse_top-boundary mse_top-final mse_top-gds mse_top-image
mse_top-floorplan: $(TOP_BUILD)/1_floorplan.odb
mse_top-scan: $(TOP_BUILD)/2_scan.odb
mse_top-place: $(TOP_BUILD)/3_place.odb
mse_top-cts: $(TOP_BUILD)/4_cts.odb
mse_top-route: $(TOP_BUILD)/5_route.odb
mse_top-eco: $(TOP_BUILD)/6_eco.odb
mse_top-shift: $(TOP_BUILD)/6_shift.odb
mse_top-boundary: $(TOP_BUILD)/7_boundary.odb
mse_top-final: $(TOP_BUILD)/final.def
mse_top-gds: $(TOP_BUILD)/final.gds
mse_top-image: doc/images/mse_top.png
