# The project's own checks on functional ECO 1's routed levels

# A mirror build folder whose levels are links to the ECO's, so that the checks find the ECO's files under
# the names they read. Each built file is taken as it is (-o), so that no rule of the flow runs there.
ECO1_OWN := $(BUILD)/eco1/own
ECO1_OWN_LEVELS := mse_core mse_top
ECO1_OWN_READ := $(foreach level,$(ECO1_OWN_LEVELS),$(foreach file,final.def final.v final.spef,$(ECO1_OWN)/$(level)/$(file))) \
	$(foreach view,mse_core.lef mse_core_SS.lib mse_core_TT.lib mse_core_FF.lib,$(ECO1_OWN)/mse_core/views/$(view))
ECO1_OWN_TAKEN := $(ECO1_OWN_READ) $(foreach level,$(ECO1_OWN_LEVELS),$(ECO1_OWN)/$(level)/final.odb $(ECO1_OWN)/$(level)/final.gds)

# Sign-off's runs of the ECO, under the names that the flat checks read. FLAT_SIGNOFF_DIR= takes the flow's
# own final.spef instead.
ECO1_SIGNOFF_RUNS := mse_core:mse_core_eco1 mse_top:mse_top_eco1
own-checks-eco1: FLAT_SIGNOFF_DIR = $(ECO1_OWN)/signoff

# check-top reads the placed top, a stage that the ECO does not have because it edits the routed database,
# and check-sram-models reads nothing of the ECO
ECO1_OWN_CHECKS := check-mixed-rails check-mixed-rails-fails check-scan check-scan-fails check-flat-timing \
	check-flat-timing-fails check-port-clocks check-port-clocks-fails check-vt-share-fails check-netlist-xsim \
	check-netlist-xsim-fails check-netlist-scan-out-fails check-netlist-mbist check-netlist-mbist-fails

ECO1_OWN_SETTINGS = BUILD=$(ECO1_OWN) OWN_CHECKS="$(ECO1_OWN_CHECKS)" FLAT_SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) \
	NETLIST_DESIGN=designs/mse_top_eco1.json MIXED_RAILS_LOGS=$(ECO1_OWN)/mixed_rails \
	$(foreach file,$(ECO1_OWN_TAKEN),-o $(file))

.PHONY: own-checks-eco1 eco1-own-mirror
eco1-own-mirror:
	@for file in $(patsubst $(ECO1_OWN)/%,$(BUILD)/eco1/%,$(ECO1_OWN_READ)); do \
	  test -f $$file || { echo "$$file is missing: make eco1-core eco1-core-views eco1-top first"; exit 1; }; \
	done
	@mkdir -p $(ECO1_OWN)/signoff
	@for level in $(ECO1_OWN_LEVELS); do ln -sfn ../$$level $(ECO1_OWN)/$$level; done
	@for run in $(ECO1_SIGNOFF_RUNS); do ln -sfn ../../../signoff/$${run#*:} $(ECO1_OWN)/signoff/$${run%:*}; done

# Every check runs (-k), and the run fails if one of them does
own-checks-eco1: eco1-own-mirror eco1-sources
	@for run in $(if $(FLAT_SIGNOFF_DIR),$(ECO1_SIGNOFF_RUNS)); do \
	  for corner in SS FF; do \
	    test -f $(FLAT_SIGNOFF_DIR)/$${run%:*}/parasitics/$$corner.spef || { \
	      echo "$(FLAT_SIGNOFF_DIR)/$${run%:*}/parasitics/$$corner.spef is missing: sign off $${run#*:} first," \
	        "or take the flow's parasitics with FLAT_SIGNOFF_DIR="; exit 1; }; \
	  done; \
	done
	@echo "own-checks-eco1: $(words $(ECO1_OWN_CHECKS)) checks in $(ECO1_OWN), parasitics from $(or $(FLAT_SIGNOFF_DIR),the flow's final.spef)"
	$(MAKE) --no-print-directory -k own-checks $(ECO1_OWN_SETTINGS)
