# Functional ECO 3 in mse_cdc: both reset corners of the crossings closed. Its RTL and bench changes are
# patches applied after ECO 1's and ECO 2's to copies under $(ECO3); the ECO's design descriptions
# (designs/*_eco3.json) name the copies.

ECO3 := $(BUILD)/eco3
ECO3_PATCHES := $(ECO2_PATCHES) $(wildcard eco/rtl3.patch eco/tb3.patch)

$(ECO3)/sources.hash: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/cells/*.v) $(ECO3_PATCHES),)

$(ECO3)/sources.done: $(ECO3)/sources.hash
	rm -rf $(ECO3)/rtl $(ECO3)/tb
	cp -r rtl tb $(ECO3)/
	for patch in $(ECO3_PATCHES); do patch -s -d $(ECO3) -p1 < $$patch || exit 1; done
	@find $(ECO3)/rtl $(ECO3)/tb -name '*.orig' -delete
	@touch $@

.PHONY: eco3-sources
eco3-sources: $(ECO3)/sources.done

# Both levels synthesized from the patched copies as ECO 2's were (release 1.1's operator choices), so that the
# partition, whose RTL the change leaves alone, comes out as ECO 2's netlist and the top's differs in mse_cdc
ECO3_CORE := $(ECO3)/mse_core
ECO3_TOP := $(ECO3)/mse_top

# $(call eco3_synthesis,LEVEL)
define eco3_synthesis
$(ECO3)/$(1)/files.f: $(ECO3)/sources.done designs/$(1)_eco3.json
	@mkdir -p $$(@D)
	@printf '%s\n' $$(call design_files,designs/$(1)_eco3.json) > $$@

$(ECO3)/$(1)/synth.hash: $(ECO3)/$(1)/files.f $(BUILD)/$(1)/choices.txt FORCE
	$$(call stamp,$(ECO3)/$(1)/files.f $$(call design_files,designs/$(1)_eco3.json) tools/synth.tcl tools/tools.mk constraints/$(1).sdc $(BUILD)/$(1)/choices.txt,$(RAM_LIBS))

$(ECO3)/$(1)/synth.v: $(ECO3)/$(1)/synth.hash
	LIKE=$(BUILD)/$(1)/choices.txt $$(call synth,$(1)) $(1) $(ECO3)/$(1)/files.f constraints/$(1).sdc $(ECO3)/$(1) > $(ECO3)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(ECO3)/$(1)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO3)/$(1)/synth.log

eco3-synth: $(ECO3)/$(1)/synth.v
endef
$(eval $(call eco3_synthesis,mse_core))
$(eval $(call eco3_synthesis,mse_top))

.PHONY: eco3-synth
