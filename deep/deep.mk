# The deep-window derivative: the released function (rtl/ with the three functional ECOs' patches, as the
# grade is built) with the derivative's RTL and bench patches, at the 1.0 GHz period. Its levels are built by
# this Makefile's own stages in a folder of their own, $(DEEP), with the derivative's settings
# (flow/deep/LEVEL.tcl). rtl/, tb/ and every released configuration build as before.

DEEP := $(BUILD)/deep
DEEP_PATCHES := $(ECO3_PATCHES) $(wildcard deep/rtl.patch deep/tb.patch)

# Sources: copies of rtl/ and tb/ with the patches applied
$(DEEP)/src/sources.hash: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/cells/*.v) $(DEEP_PATCHES),)

$(DEEP)/src/sources.done: $(DEEP)/src/sources.hash
	rm -rf $(DEEP)/src/rtl $(DEEP)/src/tb
	cp -r rtl tb $(DEEP)/src/
	for patch in $(DEEP_PATCHES); do patch -s -d $(DEEP)/src -p1 < $$patch || exit 1; done
	@find $(DEEP)/src/rtl $(DEEP)/src/tb -name '*.orig' -delete
	@touch $@

.PHONY: deep-sources
deep-sources: $(DEEP)/src/sources.done

# $(DEEP_MAKE) TARGETS: this Makefile's targets for the derivative, synthesized unit by unit as the grade is
DEEP_SETTINGS = GRADE=deep SYNTH_BY_UNIT=1 \
	DESIGN_mse_core=designs/mse_core_deep.json DESIGN_mse_top=designs/mse_top_deep.json \
	FLOORPLAN_SCRIPT_mse_core=flow/deep/mse_core_floorplan.tcl
DEEP_MAKE = $(MAKE) --no-print-directory BUILD=$(DEEP) $(DEEP_SETTINGS)

.PHONY: deep-synth
deep-synth: deep-sources
	$(DEEP_MAKE) mse_core-synth mse_top-synth

# Layout of both levels: the partition to its views, then the top
.PHONY: deep-core-place deep-core-grt deep-core deep-top deep
deep-core-place: deep-sources
	$(DEEP_MAKE) mse_core-place

deep-core-grt: deep-sources
	$(DEEP_MAKE) mse_core-grt

deep-core: deep-sources
	$(DEEP_MAKE) mse_core-gds mse_core-views

deep-top: deep-core
	$(DEEP_MAKE) mse_top-gds

deep: deep-top
