# Migration stream engine: synthesis, layout, views and sign-off

# The kit: ASAP7 as the installed flow scripts lay it out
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

FLOW_COMMON := flow/common.tcl

# Synthesis of a level
define synthesis
DESIGN_$(1) ?= designs/$(1).json
FILES_$(1) := $$(call design_files,$$(DESIGN_$(1)))

$(BUILD)/$(1)/files.f: $(BUILD)/$(1)/files.hash
	@printf '%s\n' $$(FILES_$(1)) > $$@

$(BUILD)/$(1)/files.hash: FORCE
	$$(call stamp,$$(DESIGN_$(1)) $$(FILES_$(1)),)

$(BUILD)/$(1)/synth.hash: $(BUILD)/$(1)/files.hash FORCE
	$$(call stamp,$(BUILD)/$(1)/files.hash tools/synth.tcl tools/tools.mk constraints/$(1).sdc,$$(RAM_LIBS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash $(BUILD)/$(1)/files.f
	$$(call synth,$(1)) $(1) $(BUILD)/$(1)/files.f constraints/$(1).sdc $(BUILD)/$(1) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/synth.log
	tclsh scripts/vt_share.tcl $$@

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth.v
endef

# Layout of a level: floorplan, scan, placement, clock tree. Each stage saves a database and a DEF, and
# reruns only when the hash of its inputs changes.
define layout_stages
SETUP_$(1) := flow/$(1)/setup.tcl $(FLOW_COMMON) constraints/$(1).sdc

$(BUILD)/$(1)/1_floorplan.hash: $(BUILD)/$(1)/synth.v $$(FLOORPLAN_INPUTS_$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/synth.v $$(FLOORPLAN_INPUTS_$(1)) $$(SETUP_$(1)) flow/$(1)/floorplan.tcl,$$(STRIP_CELL_AREA))

$(BUILD)/$(1)/2_scan.hash: $(BUILD)/$(1)/1_floorplan.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/1_floorplan.odb $$(SETUP_$(1)) flow/scan.tcl,)

$(BUILD)/$(1)/3_place.hash: $(BUILD)/$(1)/2_scan.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/2_scan.odb $$(SETUP_$(1)) flow/place.tcl flow/chains.tcl,)

$(BUILD)/$(1)/4_cts.hash: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/3_place.odb $$(SETUP_$(1)) flow/$(1)/clock.tcl,)

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.hash
	$$(call layout,$(1),1_floorplan,flow/$(1)/floorplan.tcl,$$(FLOORPLAN_ENV_$(1)))

$(BUILD)/$(1)/2_scan.odb: $(BUILD)/$(1)/2_scan.hash
	$$(call layout,$(1),2_scan,flow/scan.tcl)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.hash
	$$(call layout,$(1),3_place,flow/place.tcl)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.hash
	$$(call layout,$(1),4_cts,flow/$(1)/clock.tcl)

.PHONY: $(1)-floorplan $(1)-scan $(1)-place $(1)-cts
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-scan: $(BUILD)/$(1)/2_scan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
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

.PHONY: synth place cts early versions FORCE
synth: mse_core-synth mse_top-synth
place: mse_core-place
cts: mse_core-cts

# Constraints and taps before routing: the partition on its placed layout, the top on its netlist
early: $(BUILD)/mse_core/3_place.odb $(BUILD)/mse_top/synth.v
	$(PIN) signoff run signoff/mse_core.toml --early $(BUILD)/mse_core/3_place.def
	$(PIN) signoff run signoff/mse_top.toml --early $(BUILD)/mse_top/synth.v

versions:
	@$(TOOL_VERSIONS)

FORCE:
