# Functional ECO 1 on release 1.1. The RTL and bench changes are patches in eco/, applied to copies under
# $(ECO1) and never to rtl/ or tb/; the ECO's design descriptions (designs/*_eco1.json) name the copies.

ECO1 := $(BUILD)/eco1
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

# The copies are remade whenever the sources or a patch change
$(ECO1)/sources.hash: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/cells/*.v) $(ECO1_PATCHES),)

$(ECO1)/sources.done: $(ECO1)/sources.hash
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	cp -r rtl tb $(ECO1)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1) -p1 < $$patch || exit 1; done
	@find $(ECO1)/rtl $(ECO1)/tb -name '*.orig' -delete
	@touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1)/sources.done

# The patched partition, synthesized as release 1.1's was: its netlist is the ECO's reference for the cones
# to copy, and files.synth of the ECO's sign-off
ECO1_CORE_FILES = $(call design_files,designs/mse_core_eco1.json)

$(ECO1)/mse_core/files.f: $(ECO1)/sources.done designs/mse_core_eco1.json
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO1_CORE_FILES) > $@

$(ECO1)/mse_core/synth.hash: $(ECO1)/mse_core/files.f FORCE
	$(call stamp,$(ECO1)/mse_core/files.f $(ECO1_CORE_FILES) tools/synth.tcl tools/tools.mk constraints/mse_core.sdc,$(RAM_LIBS))

$(ECO1)/mse_core/synth.v: $(ECO1)/mse_core/synth.hash
	$(call synth,mse_core) mse_core $(ECO1)/mse_core/files.f constraints/mse_core.sdc $(ECO1)/mse_core > $(ECO1)/mse_core/synth.log 2>&1 \
	  || { tail -20 $(ECO1)/mse_core/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO1)/mse_core/synth.log

.PHONY: eco1-synth
eco1-synth: $(ECO1)/mse_core/synth.v

# The partition's ECO. Each step saves a database and reruns only when the hash of its inputs changes.
ECO1_CORE := $(ECO1)/mse_core
BASE_CORE := $(BUILD)/mse_core
ECO1_LIBS = $(foreach flavor,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))) $(RAM_LIBS)

# $(call eco_layout,BLOCK,DIR,STAGE,SCRIPT,ENV)
define eco_layout
	@mkdir -p $(2)/logs $(2)/reports
	@echo "$(2) $(3)"
	@start=$$(date +%s); \
	BLOCK=$(1) STAGE=$(3) BUILD_DIR=$(2) $(5) $(LAYOUT) -log $(2)/logs/$(3).log $(4) > /dev/null 2>&1 \
	  || { tail -30 $(2)/logs/$(3).log; exit 1; }; \
	echo "$(2) $(3) took $$(( $$(date +%s) - start )) s"
endef

# Cones of the changed registers, from the resynthesized netlist into the routed one
$(ECO1_CORE)/edits.hash: $(ECO1_CORE)/synth.v $(BASE_CORE)/final.def FORCE
	$(call stamp,$(ECO1_CORE)/synth.v $(BASE_CORE)/final.v flow/eco1/cones.py,)

$(ECO1_CORE)/edits.tcl: $(ECO1_CORE)/edits.hash
	$(PIN) python3 flow/eco1/cones.py --routed $(BASE_CORE)/final.v --new $(ECO1_CORE)/synth.v --liberty $(ECO1_LIBS) \
	  --hold scan_en=0 test_mode=0 --tcl $@ --report $(ECO1_CORE)/cones.txt --removed $(ECO1_CORE)/removed.txt

$(ECO1_CORE)/6_route.hash: $(ECO1_CORE)/edits.tcl FORCE
	$(call stamp,$(ECO1_CORE)/edits.tcl $(BASE_CORE)/final.odb $(SETUP_mse_core) flow/eco1/common.tcl flow/eco1/edit.tcl,)

$(ECO1_CORE)/6_route.odb: $(ECO1_CORE)/6_route.hash
	$(call eco_layout,mse_core,$(ECO1_CORE),6_route,flow/eco1/edit.tcl,BASE_DB=$(BASE_CORE)/final.odb EDITS=$(ECO1_CORE)/edits.tcl)

.PHONY: eco1-core-edit
eco1-core-edit: $(ECO1_CORE)/6_route.odb

# OpenROAD's extraction of a routed step, which the next step reads
$(ECO1_CORE)/%.rcx.hash: $(ECO1_CORE)/%.odb FORCE
	$(call stamp,$(ECO1_CORE)/$*.odb flow/extract.tcl,)

$(ECO1_CORE)/%.rcx.spef: $(ECO1_CORE)/%.rcx.hash
	$(call extract,eco1/mse_core,$*)

$(ECO1_CORE)/7_eco.hash: $(ECO1_CORE)/6_route.rcx.hash FORCE
	$(call stamp,$(ECO1_CORE)/6_route.rcx.hash $(SETUP_mse_core) flow/eco1/common.tcl flow/eco1/repair.tcl,)

$(ECO1_CORE)/7_eco.odb: $(ECO1_CORE)/7_eco.hash $(ECO1_CORE)/6_route.rcx.spef
	$(call eco_layout,mse_core,$(ECO1_CORE),7_eco,flow/eco1/repair.tcl)

$(ECO1_CORE)/final.hash: $(ECO1_CORE)/7_eco.rcx.hash FORCE
	$(call stamp,$(ECO1_CORE)/7_eco.rcx.hash $(SETUP_mse_core) flow/eco1/common.tcl flow/eco1/final.tcl,)

$(ECO1_CORE)/final.def: $(ECO1_CORE)/final.hash $(ECO1_CORE)/7_eco.rcx.spef
	$(call eco_layout,mse_core,$(ECO1_CORE),8_final,flow/eco1/final.tcl)

$(ECO1_CORE)/final.gds: $(ECO1_CORE)/final.def flow/merge_gds.py
	$(call merge_gds,eco1/mse_core)

.PHONY: eco1-core
eco1-core: $(ECO1_CORE)/final.gds

# $(call extract_with,DIR,STEP,LEFS): OpenROAD's extraction, as $(call extract) makes it, with the LEFs given
define extract_with
	@echo "$(1) extract $(2)"
	@DEF=$(BUILD)/$(1)/$(2).def SPEF=$(BUILD)/$(1)/$(2).rcx.spef LEFS="$(3)" \
	  $(PIN) openroad -no_splash -exit -threads $(THREADS) -log $(BUILD)/$(1)/logs/$(2)_extract.log flow/extract.tcl \
	  > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2)_extract.log; exit 1; }
endef

# Views of the ECO'd partition for the top, each corner in a session of its own
ECO1_CORE_VIEWS := $(ECO1_CORE)/views
$(ECO1_CORE_VIEWS)/mse_core.lef: $(ECO1_CORE)/final.def flow/abstract.tcl
	$(call eco_layout,mse_core,$(ECO1_CORE),views_lef,flow/abstract.tcl,SOURCE_STAGE=final LEF=$@)

$(ECO1_CORE_VIEWS)/mse_core_%.lib: $(ECO1_CORE)/final.def $(BASE_CORE)/model.sdc flow/timing_model.tcl
	$(call eco_layout,mse_core,$(ECO1_CORE),views_$*,flow/timing_model.tcl,SOURCE_STAGE=final CORNER=$* SDC=$(BASE_CORE)/model.sdc LIB=$@)

ECO1_CORE_VIEW_FILES := $(foreach view,mse_core.lef mse_core_SS.lib mse_core_TT.lib mse_core_FF.lib,$(ECO1_CORE_VIEWS)/$(view))
.PHONY: eco1-core-views
eco1-core-views: $(ECO1_CORE_VIEW_FILES)

# The top's ECO: three gates on the 1.1 top, which reads the ECO'd partition's views
ECO1_TOP := $(ECO1)/mse_top
BASE_TOP := $(BUILD)/mse_top
ECO1_TOP_ENV := PARTITION_VIEWS=$(ECO1_CORE_VIEWS)
ECO1_TOP_INPUTS := $(ECO1_CORE_VIEW_FILES) $(SETUP_TOP) flow/eco1/common.tcl

$(ECO1_TOP)/6_route.hash: $(BASE_TOP)/final.def $(ECO1_CORE_VIEW_FILES) FORCE
	$(call stamp,$(BASE_TOP)/final.odb $(ECO1_TOP_INPUTS) flow/eco1/edit.tcl flow/eco1/top_edits.tcl,)

$(ECO1_TOP)/6_route.odb: $(ECO1_TOP)/6_route.hash
	$(call eco_layout,mse_top,$(ECO1_TOP),6_route,flow/eco1/edit.tcl,BASE_DB=$(BASE_TOP)/final.odb EDITS=flow/eco1/top_edits.tcl $(ECO1_TOP_ENV))

$(ECO1_TOP)/%.rcx.hash: $(ECO1_TOP)/%.odb FORCE
	$(call stamp,$(ECO1_TOP)/$*.odb $(ECO1_CORE_VIEWS)/mse_core.lef flow/extract.tcl,)

$(ECO1_TOP)/%.rcx.spef: $(ECO1_TOP)/%.rcx.hash
	$(call extract_with,eco1/mse_top,$*,$(KIT_LEFS) $(ECO1_CORE_VIEWS)/mse_core.lef)

$(ECO1_TOP)/7_eco.hash: $(ECO1_TOP)/6_route.rcx.hash FORCE
	$(call stamp,$(ECO1_TOP)/6_route.rcx.hash $(ECO1_TOP_INPUTS) flow/eco1/repair.tcl,)

$(ECO1_TOP)/7_eco.odb: $(ECO1_TOP)/7_eco.hash $(ECO1_TOP)/6_route.rcx.spef
	$(call eco_layout,mse_top,$(ECO1_TOP),7_eco,flow/eco1/repair.tcl,$(ECO1_TOP_ENV))

$(ECO1_TOP)/final.hash: $(ECO1_TOP)/7_eco.rcx.hash FORCE
	$(call stamp,$(ECO1_TOP)/7_eco.rcx.hash $(ECO1_TOP_INPUTS) flow/eco1/final.tcl,)

$(ECO1_TOP)/final.def: $(ECO1_TOP)/final.hash $(ECO1_TOP)/7_eco.rcx.spef
	$(call eco_layout,mse_top,$(ECO1_TOP),8_final,flow/eco1/final.tcl,$(ECO1_TOP_ENV))

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def $(ECO1_CORE)/final.gds flow/merge_gds.py
	$(PIN) klayout -zz -rd design=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(ECO1_CORE_VIEWS)/mse_core.lef" -rd cells="$(KIT_GDS) $(ECO1_CORE)/final.gds" -rd empty='fakeram_.*' \
	  -r flow/merge_gds.py > $(ECO1_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO1_TOP)/logs/gds.log; exit 1; }
	@tail -1 $(ECO1_TOP)/logs/gds.log

.PHONY: eco1-top
eco1-top: $(ECO1_TOP)/final.gds

# The top, synthesized from the patched copies as release 1.1's was (the partition stays a black box)
ECO1_TOP_FILES = $(call design_files,designs/mse_top_eco1.json)

$(ECO1_TOP)/files.f: $(ECO1)/sources.done designs/mse_top_eco1.json
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO1_TOP_FILES) > $@

$(ECO1_TOP)/synth.hash: $(ECO1_TOP)/files.f FORCE
	$(call stamp,$(ECO1_TOP)/files.f $(ECO1_TOP_FILES) tools/synth.tcl tools/tools.mk constraints/mse_top.sdc,$(RAM_LIBS))

$(ECO1_TOP)/synth.v: $(ECO1_TOP)/synth.hash
	$(call synth,mse_top) mse_top $(ECO1_TOP)/files.f constraints/mse_top.sdc $(ECO1_TOP) > $(ECO1_TOP)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO1_TOP)/synth.log

eco1-synth: $(ECO1_TOP)/synth.v

# The ECO'd top's timing models for the hand-off, one corner a session
$(ECO1_TOP)/model.sdc: constraints/mse_top.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO1_TOP)/views/mse_top_%.lib: $(ECO1_TOP)/final.def $(ECO1_TOP)/model.sdc flow/timing_model.tcl
	$(call eco_layout,mse_top,$(ECO1_TOP),views_$*,flow/timing_model.tcl,SOURCE_STAGE=final CORNER=$* SDC=$(ECO1_TOP)/model.sdc LIB=$@ $(ECO1_TOP_ENV))
