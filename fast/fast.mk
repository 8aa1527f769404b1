# The 1.2 GHz speed grade: the released function (release 1.1's RTL with the three functional ECOs' patches) at
# an 833 ps core period. The grade runs this Makefile's own stages again in a folder of its own, $(FAST), with
# the period that the constraints read, the grade's settings (flow/fast/LEVEL.tcl) and its spare step. The
# 1.0 GHz levels and their eight sign-off configurations are untouched by it.

FAST := $(BUILD)/fast
FAST_PERIOD := 833
# The grade's bench is the released bench with one more patch: the rate floor at 99% of what the link carries
FAST_PATCHES := $(ECO4_PATCHES) $(wildcard fast/tb.patch)

# Sources: copies of rtl/ and tb/ with the patches applied, never rtl/ or tb/ themselves
$(FAST)/src/sources.hash: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/cells/*.v) $(FAST_PATCHES),)

$(FAST)/src/sources.done: $(FAST)/src/sources.hash
	rm -rf $(FAST)/src/rtl $(FAST)/src/tb
	cp -r rtl tb $(FAST)/src/
	for patch in $(FAST_PATCHES); do patch -s -d $(FAST)/src -p1 < $$patch || exit 1; done
	@find $(FAST)/src/rtl $(FAST)/src/tb -name '*.orig' -delete
	@touch $@

.PHONY: fast-sources
fast-sources: $(FAST)/src/sources.done

# $(FAST_MAKE) TARGETS: this Makefile's targets for the grade. Its levels are $(FAST)/mse_core and
# $(FAST)/mse_top, synthesized unit by unit (SYNTH_BY_UNIT), and its spare step starts from them.
FAST_SETTINGS = MSE_CORE_PERIOD=$(FAST_PERIOD) GRADE=fast SYNTH_BY_UNIT=1 \
	DESIGN_mse_core=designs/mse_core_fast.json DESIGN_mse_top=designs/mse_top_fast.json \
	SPARES_FROM_CORE=$(FAST)/mse_core SPARES_FROM_TOP=$(FAST)/mse_top
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) $(FAST_SETTINGS)

FAST_SPARES := $(FAST)/spares
FAST_LEVELS := mse_core-gds mse_core-views mse_top-gds spares-core spares-core-views spares-top

.PHONY: fast fast-core fast-top fast-synth
fast-synth: fast-sources
	$(FAST_MAKE) mse_core-synth mse_top-synth

fast-core: fast-sources
	$(FAST_MAKE) mse_core-gds mse_core-views

fast-top: fast-core
	$(FAST_MAKE) mse_top-gds

fast: fast-sources
	$(FAST_MAKE) $(FAST_LEVELS)

# Sign-off of the grade: the partition, then the top, which reads the partition's report
.PHONY: signoff-core-fast signoff-top-fast
signoff-core-fast: fast
	signoff run signoff/mse_core_fast.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mse_core_fast

signoff-top-fast: signoff-core-fast
	signoff run signoff/mse_top_fast.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mse_top_fast

# The project's own checks on the grade, as on the spare-cell levels (tests/own_levels.mk): the spare check on
# the grade's spare step, then every check of ECO1_OWN_CHECKS in a mirror folder whose levels are links to the
# signed-off spare-step levels, with sign-off's runs under the names that the flat checks read
FAST_OWN := $(FAST)/own
FAST_OWN_READ := $(foreach level,mse_core mse_top,$(foreach file,final.def final.v final.spef,$(FAST_OWN)/$(level)/$(file))) \
	$(foreach view,mse_core.lef mse_core_SS.lib mse_core_TT.lib mse_core_FF.lib,$(FAST_OWN)/mse_core/views/$(view))
FAST_OWN_TAKEN := $(FAST_OWN_READ) $(foreach level,mse_core mse_top,$(FAST_OWN)/$(level)/final.odb $(FAST_OWN)/$(level)/final.gds)
FAST_SIGNOFF_RUNS := mse_core:mse_core_fast mse_top:mse_top_fast

.PHONY: own-checks-fast fast-own-mirror
fast-own-mirror:
	@for file in $(patsubst $(FAST_OWN)/%,$(FAST_SPARES)/%,$(FAST_OWN_READ)); do \
	  test -f $$file || { echo "$$file is missing: make fast first"; exit 1; }; \
	done
	@mkdir -p $(FAST_OWN)/signoff
	@for level in mse_core mse_top; do ln -sfn ../spares/$$level $(FAST_OWN)/$$level; done
	@for run in $(FAST_SIGNOFF_RUNS); do ln -sfn ../../../signoff/$${run#*:} $(FAST_OWN)/signoff/$${run%:*}; done

own-checks-fast: FLAT_SIGNOFF_DIR = $(FAST_OWN)/signoff
own-checks-fast: fast-own-mirror fast-sources
	@for run in $(FAST_SIGNOFF_RUNS); do \
	  for corner in SS FF; do \
	    test -f $(FLAT_SIGNOFF_DIR)/$${run%:*}/parasitics/$$corner.spef || { \
	      echo "$(FLAT_SIGNOFF_DIR)/$${run%:*}/parasitics/$$corner.spef is missing: sign off $${run#*:} first"; exit 1; }; \
	  done; \
	done
	$(FAST_MAKE) check-spares check-spares-fails
	@echo "own-checks-fast: $(words $(ECO1_OWN_CHECKS)) checks in $(FAST_OWN), parasitics from $(FLAT_SIGNOFF_DIR)"
	$(MAKE) --no-print-directory -k own-checks BUILD=$(FAST_OWN) $(FAST_SETTINGS) OWN_CHECKS="$(ECO1_OWN_CHECKS)" \
	  FLAT_SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) NETLIST_DESIGN=designs/mse_top_fast.json NETLIST_SCAN_GATE=scan_clamp1 \
	  MIXED_RAILS_LOGS=$(FAST_OWN)/mixed_rails \
	  $(foreach file,$(FAST_OWN_TAKEN),-o $(file))

# Hand-off views of the grade: the base's hand-off rules on the grade's spare-step levels and sign-off runs,
# then copied to a folder of their own under names that carry the grade (fast/views.tsv)
FAST_HANDOFF := $(BUILD)/handoff-fast
FAST_HANDOFF_MAKE = $(FAST_MAKE) HANDOFF_LEVELS=$(FAST_SPARES) HANDOFF_RUN=_fast HANDOFF_EARLY_TOP=$(FAST)/mse_top

# The spare-step top's timing models, one corner a session, as for ECO 2's top
$(BUILD)/spares/mse_top/model.sdc: constraints/mse_top.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(BUILD)/spares/mse_top/views/mse_top_%.lib: $(BUILD)/spares/mse_top/final.def $(BUILD)/spares/mse_top/model.sdc flow/timing_model.tcl
	$(call eco_layout,mse_top,$(BUILD)/spares/mse_top,views_$*,flow/timing_model.tcl,SOURCE_STAGE=final CORNER=$* SDC=$(BUILD)/spares/mse_top/model.sdc LIB=$@ PARTITION_VIEWS=$(BUILD)/spares/mse_core/views)

.PHONY: handoff-fast handoff-fast-fails fast-signoff-links
fast-signoff-links:
	@mkdir -p $(FAST)/signoff
	@for run in mse_core_fast mse_top_fast; do \
	  test -f $(BUILD)/signoff/$$run/report.json || { echo "$(BUILD)/signoff/$$run is missing: sign off $$run first"; exit 1; }; \
	  ln -sfn ../../signoff/$$run $(FAST)/signoff/$$run; \
	done

handoff-fast: fast-signoff-links fast-sources
	$(FAST_HANDOFF_MAKE) handoff
	rm -rf $(FAST_HANDOFF) && mkdir -p $(FAST_HANDOFF)
	for file in $$(cut -f1 $(HANDOFF_LIST)); do \
	  cp $(FAST)/handoff/$$file $(FAST_HANDOFF)/$$(echo $$file | sed 's/^mse_\(top\|core\)/mse_\1_fast/'); \
	done
	python3 scripts/handoff_manifest.py fast/views.tsv $(FAST_HANDOFF) $(FAST_HANDOFF)/MANIFEST.tsv
	@head -1 $(FAST_HANDOFF)/MANIFEST.tsv

handoff-fast-fails: fast-signoff-links fast-sources
	$(FAST_HANDOFF_MAKE) handoff-fails

# Worst setup slack by path class on the grade's signed-off partition (the closure's record)
$(FAST)/slack_classes.txt: $(FAST_SPARES)/mse_core/final.def scripts/slack_classes.tcl scripts/slack_classes.py
	$(call eco_layout,mse_core,$(FAST_SPARES)/mse_core,slack_classes,scripts/slack_classes.tcl,$(FAST_SETTINGS) SOURCE_STAGE=final SPEF=$(FAST_SPARES)/mse_core/7_eco.rcx.spef OUT=$(FAST)/slack_paths.txt)
	python3 scripts/slack_classes.py $(FAST)/slack_paths.txt > $@
	@head -12 $@

.PHONY: fast-slack-classes
fast-slack-classes: $(FAST)/slack_classes.txt

# Picture of the grade's whole block, from its spare-step top's merged GDS, drawn as the 1.0 GHz block's
doc/images/mse_top_fast_block.png: $(FAST_SPARES)/mse_top/final.gds flow/mse_top/picture.py
	@mkdir -p $(@D) $(FAST_SPARES)/mse_top/logs
	QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd gds=$< -rd png=$(FAST_SPARES)/mse_top/block.png \
	  -rd lefs="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	  -rd spare_defs="$(FAST_SPARES)/mse_top/final.def $(FAST_SPARES)/mse_core/final.def" \
	  -r flow/mse_top/picture.py > $(FAST_SPARES)/mse_top/logs/block_image.log 2>&1 \
	  || { tail -20 $(FAST_SPARES)/mse_top/logs/block_image.log; exit 1; }
	magick $(FAST_SPARES)/mse_top/block.png -resize 1000x -colors 64 $@

.PHONY: fast-image
fast-image: doc/images/mse_top_fast_block.png
