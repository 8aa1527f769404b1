# Functional ECO 2 on the spare-cell layouts, in metal alone. Its RTL and bench changes are patches applied
# after ECO 1's to copies under $(ECO2); the ECO's design descriptions (designs/*_eco2.json) name the copies.

ECO2 := $(BUILD)/eco2
ECO2_PATCHES := $(ECO1_PATCHES) $(wildcard eco/rtl2.patch eco/tb2.patch)

$(ECO2)/sources.hash: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/cells/*.v) $(ECO2_PATCHES),)

$(ECO2)/sources.done: $(ECO2)/sources.hash
	rm -rf $(ECO2)/rtl $(ECO2)/tb
	cp -r rtl tb $(ECO2)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2) -p1 < $$patch || exit 1; done
	@find $(ECO2)/rtl $(ECO2)/tb -name '*.orig' -delete
	@touch $@

.PHONY: eco2-sources eco2-synth
eco2-sources: $(ECO2)/sources.done

# Both levels synthesized from the patched copies as release 1.1's were, and built like release 1.1's
# synthesis wherever the patches leave the logic alone, so that sign-off can prove the new netlist against
# the layout that keeps 1.1's logic: files.synth of the ECO's sign-off
ECO2_CORE := $(ECO2)/mse_core
ECO2_TOP := $(ECO2)/mse_top

$(BUILD)/%/choices.txt: $(BUILD)/%/synth.v
	@test -f $@ || { echo "$@ is missing: synthesize $* again"; exit 1; }

# $(call eco2_synthesis,LEVEL)
define eco2_synthesis
$(ECO2)/$(1)/files.f: $(ECO2)/sources.done designs/$(1)_eco2.json
	@mkdir -p $$(@D)
	@printf '%s\n' $$(call design_files,designs/$(1)_eco2.json) > $$@

$(ECO2)/$(1)/synth.hash: $(ECO2)/$(1)/files.f $(BUILD)/$(1)/choices.txt FORCE
	$$(call stamp,$(ECO2)/$(1)/files.f $$(call design_files,designs/$(1)_eco2.json) tools/synth.tcl tools/tools.mk constraints/$(1).sdc $(BUILD)/$(1)/choices.txt,$(RAM_LIBS))

$(ECO2)/$(1)/synth.v: $(ECO2)/$(1)/synth.hash
	LIKE=$(BUILD)/$(1)/choices.txt $$(call synth,$(1)) $(1) $(ECO2)/$(1)/files.f constraints/$(1).sdc $(ECO2)/$(1) > $(ECO2)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(ECO2)/$(1)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO2)/$(1)/synth.log

eco2-synth: $(ECO2)/$(1)/synth.v
endef
$(eval $(call eco2_synthesis,mse_core))
$(eval $(call eco2_synthesis,mse_top))

# The fifth attempt on the partition's equivalence (run record Functional ECO 2): the same synthesis built like
# ECO 1's synthesis, whose netlist sign-off proved against the layout that ECO 2 keeps, and sign-off's equiv
# on it alone, in a folder of its own. eco2-cones then shows how each netlist groups the two CRC registers'
# XOR trees against the routed partition's.
ECO2_LIKE_ECO1 := $(ECO2)/like-eco1

$(ECO2_LIKE_ECO1)/synth.hash: $(ECO2)/mse_core/files.f $(ECO1)/mse_core/choices.txt FORCE
	$(call stamp,$(ECO2)/mse_core/files.f $(call design_files,designs/mse_core_eco2.json) tools/synth.tcl tools/tools.mk constraints/mse_core.sdc $(ECO1)/mse_core/choices.txt,$(RAM_LIBS))

$(ECO2_LIKE_ECO1)/synth.v: $(ECO2_LIKE_ECO1)/synth.hash
	LIKE=$(ECO1)/mse_core/choices.txt $(call synth,mse_core) mse_core $(ECO2)/mse_core/files.f constraints/mse_core.sdc $(ECO2_LIKE_ECO1) \
	  > $(ECO2_LIKE_ECO1)/synth.log 2>&1 || { tail -20 $(ECO2_LIKE_ECO1)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO2_LIKE_ECO1)/synth.log

$(ECO2_LIKE_ECO1)/mse_core_eco2.toml: signoff/mse_core_eco2.toml
	sed 's#"build/eco2/mse_core/synth.v"#"$(ECO2_LIKE_ECO1)/synth.v"#' $< > $@
	grep -q '^synth = "$(ECO2_LIKE_ECO1)/synth.v"' $@

.PHONY: eco2-equiv-like-eco1 eco2-cones
eco2-equiv-like-eco1: $(ECO2_LIKE_ECO1)/synth.v $(ECO2_LIKE_ECO1)/mse_core_eco2.toml $(ECO2_CORE)/final.gds
	signoff run $(ECO2_LIKE_ECO1)/mse_core_eco2.toml --only equiv --out $(BUILD)/signoff/eco2-like-eco1 -j 4

CRC_UNDECIDED := u_realign.u_crc.low_term[4] u_realign.u_crc.low_term[5] u_realign.u_crc.low_term[18] u_realign.u_crc.low_term[6]
eco2-cones: $(ECO2_CORE)/final.def $(BUILD)/mse_core/synth.v $(ECO1)/mse_core/synth.v $(ECO2)/mse_core/synth.v $(ECO2_LIKE_ECO1)/synth.v scripts/compare_cones.py
	python3 scripts/compare_cones.py --registers $(CRC_UNDECIDED) \
	  --netlists $(ECO2_CORE)/final.v $(BUILD)/mse_core/synth.v $(ECO1)/mse_core/synth.v $(ECO2)/mse_core/synth.v $(ECO2_LIKE_ECO1)/synth.v

# The partition: the hand-made change on the spares, routed in metal alone, then checked without repair
ECO2_SCRIPTS := flow/eco1/common.tcl flow/eco2/edit.tcl flow/eco2/check.tcl
$(eval $(call routed_level,$(ECO2_CORE),mse_core,$(SPARES_CORE)/final.def $(SPARES_CORE)/final.odb $(ECO2_SCRIPTS) flow/eco2/core_edits.tcl,\
	$$(call eco_layout,mse_core,$(ECO2_CORE),6_route,flow/eco2/edit.tcl,BASE_DB=$(SPARES_CORE)/final.odb EDITS=flow/eco2/core_edits.tcl),,,flow/eco2/check.tcl))
$(eval $(call level_views,$(ECO2_CORE)))

$(ECO2_CORE)/final.gds: $(ECO2_CORE)/final.def flow/merge_gds.py
	$(call merge_gds,eco2/mse_core)

.PHONY: eco2-core eco2-core-views eco2-top eco2
eco2-core: $(ECO2_CORE)/final.gds
eco2-core-views: $(call view_files,$(ECO2_CORE))

# The top: no edit of its own; it reads the ECO'd partition's views, and is routed and checked again
ECO2_TOP_ENV := PARTITION_VIEWS=$(ECO2_CORE)/views
$(eval $(call routed_level,$(ECO2_TOP),mse_top,$(SPARES_TOP)/final.def $(SPARES_TOP)/final.odb $(ECO2_SCRIPTS) $(call view_files,$(ECO2_CORE)),\
	$$(call eco_layout,mse_top,$(ECO2_TOP),6_route,flow/eco2/edit.tcl,BASE_DB=$(SPARES_TOP)/final.odb $(ECO2_TOP_ENV)),\
	$(ECO2_TOP_ENV),$(ECO2_CORE)/views/mse_core.lef,flow/eco2/check.tcl))
$(eval $(call top_gds,$(ECO2_TOP),$(ECO2_CORE)))

eco2-top: $(ECO2_TOP)/final.gds
eco2: eco2-core eco2-core-views eco2-top eco2-synth

# The ECO'd top's timing models for the hand-off, one corner a session
$(ECO2_TOP)/model.sdc: constraints/mse_top.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO2_TOP)/views/mse_top_%.lib: $(ECO2_TOP)/final.def $(ECO2_TOP)/model.sdc flow/timing_model.tcl
	$(call eco_layout,mse_top,$(ECO2_TOP),views_$*,flow/timing_model.tcl,SOURCE_STAGE=final CORNER=$* SDC=$(ECO2_TOP)/model.sdc LIB=$@ $(ECO2_TOP_ENV))
