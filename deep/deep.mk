# The deep-window derivative: the released function (rtl/ with the three functional ECOs' patches, as the
# grade is built) with the derivative's RTL and bench patches, at the 1.0 GHz period. Its levels are built by
# this Makefile's own stages in a folder of their own, $(DEEP), with the derivative's settings
# (flow/deep/LEVEL.tcl). rtl/, tb/ and every released configuration build as before.

DEEP := $(BUILD)/deep
DEEP_PATCHES := $(ECO4_PATCHES) $(wildcard deep/rtl.patch deep/tb.patch)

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
	FLOORPLAN_SCRIPT_mse_core=flow/deep/mse_core_floorplan.tcl FLOORPLAN_FAULTS_EXPECTED=tests/cases/deep_floorplan_faults.expected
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

# Sign-off of the derivative: the partition, then the top, which reads the partition's report
.PHONY: signoff-core-deep signoff-top-deep
signoff-core-deep: deep-core
	signoff run signoff/mse_core_deep.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mse_core_deep

signoff-top-deep: signoff-core-deep deep-top
	signoff run signoff/mse_top_deep.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mse_top_deep

# The project's own checks on the derivative's levels, as on the released ones: a mirror folder whose levels
# are links to the derivative's, with sign-off's runs under the names that the flat checks read. The scan
# trace reads the derivative's package for its chain counts, and the strip's scan clamps carry the fresh
# layout's names.
DEEP_OWN := $(DEEP)/own
DEEP_OWN_READ := $(foreach level,mse_core mse_top,$(foreach file,final.def final.v final.spef,$(DEEP_OWN)/$(level)/$(file))) \
	$(foreach view,mse_core.lef mse_core_SS.lib mse_core_TT.lib mse_core_FF.lib,$(DEEP_OWN)/mse_core/views/$(view))
DEEP_OWN_TAKEN := $(DEEP_OWN_READ) $(foreach level,mse_core mse_top,$(DEEP_OWN)/$(level)/final.odb $(DEEP_OWN)/$(level)/final.gds)
DEEP_SIGNOFF_RUNS := mse_core:mse_core_deep mse_top:mse_top_deep
DEEP_OWN_CHECKS = $(ECO1_OWN_CHECKS) $(POWER_ON_CHECKS)

# The floor checks of both levels (placement, pins, bumps) and their planted faults, run in the derivative's
# own folder, where the placed databases are
.PHONY: deep-floor-checks
deep-floor-checks: deep-sources
	$(DEEP_MAKE) check-floorplan check-floorplan-fails check-top check-top-fails

.PHONY: own-checks-deep deep-own-mirror
deep-own-mirror:
	@for file in $(patsubst $(DEEP_OWN)/%,$(DEEP)/%,$(DEEP_OWN_READ)); do \
	  test -f $$file || { echo "$$file is missing: make deep first"; exit 1; }; \
	done
	@mkdir -p $(DEEP_OWN)/signoff
	@for level in mse_core mse_top; do ln -sfn ../$$level $(DEEP_OWN)/$$level; done
	@for run in $(DEEP_SIGNOFF_RUNS); do ln -sfn ../../../signoff/$${run#*:} $(DEEP_OWN)/signoff/$${run%:*}; done

own-checks-deep: FLAT_SIGNOFF_DIR = $(DEEP_OWN)/signoff
own-checks-deep: deep-own-mirror deep-sources deep-floor-checks
	@for run in $(DEEP_SIGNOFF_RUNS); do \
	  for corner in SS FF; do \
	    test -f $(FLAT_SIGNOFF_DIR)/$${run%:*}/parasitics/$$corner.spef || { \
	      echo "$(FLAT_SIGNOFF_DIR)/$${run%:*}/parasitics/$$corner.spef is missing: sign off $${run#*:} first"; exit 1; }; \
	  done; \
	done
	@echo "own-checks-deep: $(words $(DEEP_OWN_CHECKS)) checks in $(DEEP_OWN), parasitics from $(FLAT_SIGNOFF_DIR)"
	$(MAKE) --no-print-directory -k own-checks BUILD=$(DEEP_OWN) $(DEEP_SETTINGS) OWN_CHECKS="$(DEEP_OWN_CHECKS)" \
	  FLAT_SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) NETLIST_DESIGN=designs/mse_top_deep.json NETLIST_SCAN_GATE=scan_clamp1 NETLIST_MACROS=13 \
	  SCAN_PACKAGE=$(DEEP)/src/rtl/mse_pkg.sv MIXED_RAILS_LOGS=$(DEEP_OWN)/mixed_rails \
	  $(foreach file,$(DEEP_OWN_TAKEN),-o $(file))

# Pictures of the partition, placed and routed
doc/images/mse_core_deep_place.png: $(DEEP)/mse_core/3_place.def flow/image.tcl
	@mkdir -p $(@D) $(DEEP)/mse_core/logs
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(DEEP)/mse_core/image_place.png $(PIN) openroad -no_splash -exit flow/image.tcl \
	  > $(DEEP)/mse_core/logs/image_place.log 2>&1 || { tail -20 $(DEEP)/mse_core/logs/image_place.log; exit 1; }
	magick $(DEEP)/mse_core/image_place.png -resize 900x -colors 64 $@

doc/images/mse_core_deep.png: $(DEEP)/mse_core/final.def flow/image.tcl
	@mkdir -p $(@D) $(DEEP)/mse_core/logs
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(DEEP)/mse_core/image.png $(PIN) openroad -no_splash -exit flow/image.tcl \
	  > $(DEEP)/mse_core/logs/image.log 2>&1 || { tail -20 $(DEEP)/mse_core/logs/image.log; exit 1; }
	magick $(DEEP)/mse_core/image.png -resize 900x -colors 64 $@

# The derivative's bump map and its top's power sources, from its top's floorplan (both committed)
.PHONY: deep-bumps deep-image
deep-bumps: deep-sources
	$(DEEP_MAKE) mse_top-bumps

deep-image: doc/images/mse_core_deep_place.png doc/images/mse_core_deep.png
