# The project's own checks on functional ECO 3's levels, as tests/own_levels.mk runs them on ECO 2's: a mirror
# build folder whose levels are links, with sign-off's runs under the names that the flat checks read. The
# partition is ECO 2's layout, so its link goes to ECO 2's folder.
ECO3_OWN := $(ECO3)/own
ECO3_OWN_READ := $(foreach level,mse_core mse_top,$(foreach file,final.def final.v final.spef,$(ECO3_OWN)/$(level)/$(file))) \
	$(foreach view,mse_core.lef mse_core_SS.lib mse_core_TT.lib mse_core_FF.lib,$(ECO3_OWN)/mse_core/views/$(view))
ECO3_OWN_TAKEN := $(ECO3_OWN_READ) $(foreach level,mse_core mse_top,$(ECO3_OWN)/$(level)/final.odb $(ECO3_OWN)/$(level)/final.gds)
ECO3_SIGNOFF_RUNS := mse_core:mse_core_eco3 mse_top:mse_top_eco3
ECO3_OWN_LEVELS := mse_core:../../eco2/mse_core mse_top:../mse_top

.PHONY: own-checks-eco3 eco3-own-mirror
eco3-own-mirror:
	@mkdir -p $(ECO3_OWN)/signoff
	@for link in $(ECO3_OWN_LEVELS); do \
	  for file in final.def final.v final.spef; do \
	    test -f $(ECO3_OWN)/$${link#*:}/$$file || { echo "$(ECO3_OWN)/$${link#*:}/$$file is missing: build ECO 2's partition and ECO 3's top first"; exit 1; }; \
	  done; \
	done
	@for link in $(ECO3_OWN_LEVELS); do ln -sfn $${link#*:} $(ECO3_OWN)/$${link%%:*}; done
	@for run in $(ECO3_SIGNOFF_RUNS); do ln -sfn ../../../signoff/$${run#*:} $(ECO3_OWN)/signoff/$${run%:*}; done

own-checks-eco3: FLAT_SIGNOFF_DIR = $(ECO3_OWN)/signoff
own-checks-eco3: eco3-own-mirror eco3-sources
	@for run in $(if $(FLAT_SIGNOFF_DIR),$(ECO3_SIGNOFF_RUNS)); do \
	  for corner in SS FF; do \
	    test -f $(FLAT_SIGNOFF_DIR)/$${run%:*}/parasitics/$$corner.spef || { \
	      echo "$(FLAT_SIGNOFF_DIR)/$${run%:*}/parasitics/$$corner.spef is missing: sign off $${run#*:} first," \
	        "or take the flow's parasitics with FLAT_SIGNOFF_DIR="; exit 1; }; \
	  done; \
	done
	@echo "own-checks-eco3: $(words $(ECO1_OWN_CHECKS) $(POWER_ON_CHECKS)) checks in $(ECO3_OWN), parasitics from $(or $(FLAT_SIGNOFF_DIR),the flow's final.spef)"
	$(MAKE) --no-print-directory -k own-checks BUILD=$(ECO3_OWN) OWN_CHECKS="$(ECO1_OWN_CHECKS) $(POWER_ON_CHECKS)" \
	  FLAT_SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) NETLIST_DESIGN=designs/mse_top_eco3.json MIXED_RAILS_LOGS=$(ECO3_OWN)/mixed_rails \
	  $(foreach file,$(ECO3_OWN_TAKEN),-o $(file))

# ECO 3 leaves the partition's RTL alone, so its synthesis must be ECO 2's byte for byte: the partition's
# layout, sign-off's open equivalence row and its stand-in (check-eco2-next-states) then carry over. ECO 1's
# synthesis, one patch short, must differ.
.PHONY: check-eco3-core-unchanged check-eco3-core-unchanged-fails
check-eco3-core-unchanged: $(ECO3_CORE)/synth.v $(ECO2_CORE)/synth.v
	cmp $(ECO2_CORE)/synth.v $(ECO3_CORE)/synth.v
	@echo "check-eco3-core-unchanged: ECO 3's partition synthesis equals ECO 2's"

check-eco3-core-unchanged-fails: $(ECO3_CORE)/synth.v $(ECO1_CORE)/synth.v
	@! cmp -s $(ECO1_CORE)/synth.v $(ECO3_CORE)/synth.v
	@echo "check-eco3-core-unchanged-fails: ECO 1's partition synthesis differs from ECO 3's"
