# Release 1.6: the RTL with the four functional ECOs' patches, laid out afresh at 1.0 GHz. ECO 4's RTL and bench
# changes are patches applied after ECO 3's to copies under $(ECO4)/src; the levels are built by this Makefile's
# own stages in $(ECO4), synthesized unit by unit, with the settings of flow/eco4/ and the spare step.

ECO4 := $(BUILD)/eco4
ECO4_PATCHES := $(ECO3_PATCHES) $(wildcard eco/rtl4.patch eco/tb4.patch eco/tb5.patch)

$(ECO4)/src/sources.hash: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/cells/*.v) $(ECO4_PATCHES),)

$(ECO4)/src/sources.done: $(ECO4)/src/sources.hash
	rm -rf $(ECO4)/src/rtl $(ECO4)/src/tb
	cp -r rtl tb $(ECO4)/src/
	for patch in $(ECO4_PATCHES); do patch -s -d $(ECO4)/src -p1 < $$patch || exit 1; done
	@find $(ECO4)/src/rtl $(ECO4)/src/tb -name '*.orig' -delete
	@touch $@

.PHONY: eco4-sources
eco4-sources: $(ECO4)/src/sources.done

ECO4_SETTINGS = GRADE=eco4 SYNTH_BY_UNIT=1 \
	DESIGN_mse_core=designs/mse_core_eco4.json DESIGN_mse_top=designs/mse_top_eco4.json \
	SPARES_FROM_CORE=$(ECO4)/mse_core SPARES_FROM_TOP=$(ECO4)/mse_top
ECO4_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO4) $(ECO4_SETTINGS)
ECO4_SPARES := $(ECO4)/spares

.PHONY: eco4 eco4-synth eco4-core eco4-top
eco4-synth: eco4-sources
	$(ECO4_MAKE) mse_core-synth mse_top-synth

eco4-core: eco4-sources
	$(ECO4_MAKE) mse_core-gds mse_core-views

eco4-top: eco4-core
	$(ECO4_MAKE) mse_top-gds

eco4: eco4-sources
	$(ECO4_MAKE) mse_core-gds mse_core-views mse_top-gds spares-core spares-core-views spares-top

# Sign-off: the partition, then the top, which reads the partition's report
.PHONY: signoff-core-eco4 signoff-top-eco4
signoff-core-eco4: eco4
	signoff run signoff/mse_core_eco4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mse_core_eco4

signoff-top-eco4: signoff-core-eco4
	signoff run signoff/mse_top_eco4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mse_top_eco4

# The project's own checks on the release's levels: the spare check on the spare step, then the checks of
# functional ECO 1's and ECO 3's levels in a mirror folder whose levels are links to the signed-off spare-step
# levels, with sign-off's runs under the names that the flat checks read. The strip's scan clamps carry the
# fresh layout's names.
ECO4_OWN := $(ECO4)/own
ECO4_OWN_READ := $(foreach level,mse_core mse_top,$(foreach file,final.def final.v final.spef,$(ECO4_OWN)/$(level)/$(file))) \
	$(foreach view,mse_core.lef mse_core_SS.lib mse_core_TT.lib mse_core_FF.lib,$(ECO4_OWN)/mse_core/views/$(view))
ECO4_OWN_TAKEN := $(ECO4_OWN_READ) $(foreach level,mse_core mse_top,$(ECO4_OWN)/$(level)/final.odb $(ECO4_OWN)/$(level)/final.gds)
ECO4_SIGNOFF_RUNS := mse_core:mse_core_eco4 mse_top:mse_top_eco4
ECO4_OWN_CHECKS = $(ECO1_OWN_CHECKS) $(POWER_ON_CHECKS)

.PHONY: own-checks-eco4 eco4-own-mirror eco4-floor-checks
eco4-own-mirror:
	@for file in $(patsubst $(ECO4_OWN)/%,$(ECO4_SPARES)/%,$(ECO4_OWN_READ)); do \
	  test -f $$file || { echo "$$file is missing: make eco4 first"; exit 1; }; \
	done
	@mkdir -p $(ECO4_OWN)/signoff
	@for level in mse_core mse_top; do ln -sfn ../spares/$$level $(ECO4_OWN)/$$level; done
	@for run in $(ECO4_SIGNOFF_RUNS); do ln -sfn ../../../signoff/$${run#*:} $(ECO4_OWN)/signoff/$${run%:*}; done

# The floor checks of both levels and their planted faults, where the placed databases are
eco4-floor-checks: eco4-sources
	$(ECO4_MAKE) check-floorplan check-floorplan-fails check-top check-top-fails

own-checks-eco4: FLAT_SIGNOFF_DIR = $(ECO4_OWN)/signoff
own-checks-eco4: eco4-own-mirror eco4-sources eco4-floor-checks
	@for run in $(ECO4_SIGNOFF_RUNS); do \
	  for corner in SS FF; do \
	    test -f $(FLAT_SIGNOFF_DIR)/$${run%:*}/parasitics/$$corner.spef || { \
	      echo "$(FLAT_SIGNOFF_DIR)/$${run%:*}/parasitics/$$corner.spef is missing: sign off $${run#*:} first"; exit 1; }; \
	  done; \
	done
	$(ECO4_MAKE) check-spares check-spares-fails
	@echo "own-checks-eco4: $(words $(ECO4_OWN_CHECKS)) checks in $(ECO4_OWN), parasitics from $(FLAT_SIGNOFF_DIR)"
	$(MAKE) --no-print-directory -k own-checks BUILD=$(ECO4_OWN) $(ECO4_SETTINGS) OWN_CHECKS="$(ECO4_OWN_CHECKS)" \
	  FLAT_SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) NETLIST_DESIGN=designs/mse_top_eco4.json NETLIST_SCAN_GATE=scan_clamp1 \
	  MIXED_RAILS_LOGS=$(ECO4_OWN)/mixed_rails \
	  $(foreach file,$(ECO4_OWN_TAKEN),-o $(file))

# The spare-step top's timing models for the hand-off (flow/handoff.mk), one corner a session
$(ECO4_SPARES)/mse_top/model.sdc: constraints/mse_top.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO4_SPARES)/mse_top/views/mse_top_%.lib: $(ECO4_SPARES)/mse_top/final.def $(ECO4_SPARES)/mse_top/model.sdc flow/timing_model.tcl
	$(call eco_layout,mse_top,$(ECO4_SPARES)/mse_top,views_$*,flow/timing_model.tcl,SOURCE_STAGE=final CORNER=$* SDC=$(ECO4_SPARES)/mse_top/model.sdc LIB=$@ PARTITION_VIEWS=$(ECO4_SPARES)/mse_core/views)

# The top's early views, from its clock-tree database, for the hand-off's planted model fault
$(ECO4)/mse_top/views/early/mse_top_%.lib: eco4-sources
	$(ECO4_MAKE) $@
