# Synthesis by unit, shown on one term changed in the completion receiver (fast/cpl_rx_term.patch). The
# copy is built with the port times of the grade's run (SYNTH_BORDERS), as a later ECO would be.

UNITS := $(FAST)/units
UNITS_TERM := $(UNITS)/term
UNITS_FLAT := $(UNITS)/flat
COMPARE_UNITS := python3 scripts/compare_units.py --changed u_cpl_rx

# $(call units_sources,FOLDER): a copy of the RTL that the grade's file list names, with the patch, and a
# file list that names the copy
define units_sources
	rm -rf $(1)/src
	mkdir -p $(1)/src $(1)/mse_core
	rtl=$$(dirname $$(grep '/mse_cpl_rx\.sv$$' $(FAST)/mse_core/files.f)) && cp -r $$rtl $(1)/src/rtl
	patch -s -d $(1)/src -p1 < fast/cpl_rx_term.patch
	sed 's|^.*/|$(1)/src/rtl/|' $(FAST)/mse_core/files.f > $(1)/mse_core/files.f
	grep -q '^$(1)/src/rtl/mse_cpl_rx\.sv$$' $(1)/mse_core/files.f
endef

# $(call units_synth,FILE_LIST,OUT_DIR,SETTINGS): the partition at the grade's period
define units_synth
	mkdir -p $(2)
	MSE_CORE_PERIOD=$(FAST_PERIOD) $(3) $(call synth,mse_core) mse_core $(1) constraints/mse_core.sdc $(2) \
		> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(2)/synth.log
endef

.PHONY: fast-synth-units fast-synth-units-fails
fast-synth-units: fast-sources
	$(FAST_MAKE) mse_core-synth
	test -s $(FAST)/mse_core/borders.txt
	$(call units_sources,$(UNITS_TERM))
	$(call units_synth,$(UNITS_TERM)/mse_core/files.f,$(UNITS_TERM)/mse_core,SYNTH_BY_UNIT=1 SYNTH_BORDERS=$(FAST)/mse_core/borders.txt)
	$(COMPARE_UNITS) $(FAST)/mse_core/synth.v $(UNITS_TERM)/mse_core/synth.v

# The same comparison on flat builds of the same two texts must find other units changed
fast-synth-units-fails: fast-sources
	$(FAST_MAKE) $(FAST)/mse_core/files.f
	$(call units_sources,$(UNITS_FLAT)/term)
	$(call units_synth,$(FAST)/mse_core/files.f,$(UNITS_FLAT)/base/mse_core,SYNTH_BY_UNIT= SYNTH_BORDERS=)
	$(call units_synth,$(UNITS_FLAT)/term/mse_core/files.f,$(UNITS_FLAT)/term/mse_core,SYNTH_BY_UNIT= SYNTH_BORDERS=)
	$(COMPARE_UNITS) $(UNITS_FLAT)/base/mse_core/synth.v $(UNITS_FLAT)/term/mse_core/synth.v; \
		status=$$?; test $$status -eq 1 || { echo "fast-synth-units-fails: expected exit 1, got $$status"; exit 1; }
	@echo "fast-synth-units-fails: the flat builds differ outside u_cpl_rx, as expected"
