# The project's own checks on the spare-cell levels and on functional ECO 2's, as tests/eco1.mk runs them on
# ECO 1's: a mirror build folder whose levels are links to the step's, with sign-off's runs under the names
# that the flat checks read

# $(call own_levels,NAME,RUN_SUFFIX,TOP_DESIGN)
define own_levels
$(1)_OWN := $(BUILD)/$(1)/own
$(1)_OWN_READ := $$(foreach level,mse_core mse_top,$$(foreach file,final.def final.v final.spef,$$($(1)_OWN)/$$(level)/$$(file))) \
	$$(foreach view,mse_core.lef mse_core_SS.lib mse_core_TT.lib mse_core_FF.lib,$$($(1)_OWN)/mse_core/views/$$(view))
$(1)_OWN_TAKEN := $$($(1)_OWN_READ) $$(foreach level,mse_core mse_top,$$($(1)_OWN)/$$(level)/final.odb $$($(1)_OWN)/$$(level)/final.gds)
$(1)_SIGNOFF_RUNS := mse_core:mse_core_$(1) mse_top:mse_top_$(1)

.PHONY: own-checks-$(1) $(1)-own-mirror
$(1)-own-mirror:
	@for file in $$(patsubst $$($(1)_OWN)/%,$(BUILD)/$(1)/%,$$($(1)_OWN_READ)); do \
	  test -f $$$$file || { echo "$$$$file is missing: build the $(1) levels first"; exit 1; }; \
	done
	@mkdir -p $$($(1)_OWN)/signoff
	@for level in mse_core mse_top; do ln -sfn ../$$$$level $$($(1)_OWN)/$$$$level; done
	@for run in $$($(1)_SIGNOFF_RUNS); do ln -sfn ../../../signoff/$$$${run#*:} $$($(1)_OWN)/signoff/$$$${run%:*}; done

own-checks-$(1): FLAT_SIGNOFF_DIR = $$($(1)_OWN)/signoff
own-checks-$(1): $(1)-own-mirror $(2)
	@for run in $$(if $$(FLAT_SIGNOFF_DIR),$$($(1)_SIGNOFF_RUNS)); do \
	  for corner in SS FF; do \
	    test -f $$(FLAT_SIGNOFF_DIR)/$$$${run%:*}/parasitics/$$$$corner.spef || { \
	      echo "$$(FLAT_SIGNOFF_DIR)/$$$${run%:*}/parasitics/$$$$corner.spef is missing: sign off $$$${run#*:} first," \
	        "or take the flow's parasitics with FLAT_SIGNOFF_DIR="; exit 1; }; \
	  done; \
	done
	@echo "own-checks-$(1): $$(words $$(ECO1_OWN_CHECKS)) checks in $$($(1)_OWN), parasitics from $$(or $$(FLAT_SIGNOFF_DIR),the flow's final.spef)"
	$$(MAKE) --no-print-directory -k own-checks BUILD=$$($(1)_OWN) OWN_CHECKS="$$(ECO1_OWN_CHECKS)" \
	  FLAT_SIGNOFF_DIR=$$(FLAT_SIGNOFF_DIR) NETLIST_DESIGN=$(3) MIXED_RAILS_LOGS=$$($(1)_OWN)/mixed_rails \
	  $$(foreach file,$$($(1)_OWN_TAKEN),-o $$(file))
endef

$(eval $(call own_levels,spares,eco1-sources,designs/mse_top_spares.json))
$(eval $(call own_levels,eco2,eco2-sources,designs/mse_top_eco2.json))

# ECO 2's routed partition against its resynthesized netlist, register by register on random states: the
# stand-in for the two CRC registers whose next state sign-off's proof leaves undecided (signoff/pending).
# The same comparison against release 1.2's netlist must fail on exactly the changed register.
NEXT_STATE_LIBS = $(ECO1_LIBS)
next_states = $(PIN) python3 scripts/compare_next_states.py --routed $(1) --synth $(2) --liberty $(NEXT_STATE_LIBS) \
	--hold scan_en=0 test_mode=0

.PHONY: check-eco2-next-states check-eco2-next-states-fails
check-eco2-next-states: $(ECO2_CORE)/final.def $(ECO2_CORE)/synth.v scripts/compare_next_states.py
	$(call next_states,$(ECO2_CORE)/final.v,$(ECO2_CORE)/synth.v)

check-eco2-next-states-fails: $(ECO2_CORE)/final.def $(ECO1_CORE)/synth.v scripts/compare_next_states.py
	@mkdir -p $(ECO2)/next_states
	@! $(call next_states,$(ECO2_CORE)/final.v,$(ECO1_CORE)/synth.v) > $(ECO2)/next_states/fails.log 2>&1
	@grep -q "^next states: FAIL on [0-9]* random states: 1 registers whose next state differs, such as \['u_cpl_rx.protocol_error'\]" \
	  $(ECO2)/next_states/fails.log || { tail -3 $(ECO2)/next_states/fails.log; exit 1; }
	@tail -1 $(ECO2)/next_states/fails.log
	@echo "check-eco2-next-states-fails: release 1.2's netlist differs in exactly u_cpl_rx.protocol_error"

# ECO 2 changes nothing at the top: its final DEF and netlist must equal the spare-cell top's. Sign-off's ECO 2
# top carries no frozen check (its layout would be its own start), so the top's identity with the spare-cell
# top stands on this check. Release 1.2's top, which lacks the spares, must differ.
.PHONY: check-eco2-top-unchanged check-eco2-top-unchanged-fails
check-eco2-top-unchanged: $(ECO2_TOP)/final.def $(SPARES_TOP)/final.def
	cmp $(SPARES_TOP)/final.def $(ECO2_TOP)/final.def
	cmp $(SPARES_TOP)/final.v $(ECO2_TOP)/final.v
	@echo "check-eco2-top-unchanged: ECO 2's top DEF and netlist equal the spare-cell top's"

check-eco2-top-unchanged-fails: $(ECO1_TOP)/final.def $(SPARES_TOP)/final.def
	@! cmp -s $(ECO1_TOP)/final.def $(SPARES_TOP)/final.def
	@! cmp -s $(ECO1_TOP)/final.v $(SPARES_TOP)/final.v
	@echo "check-eco2-top-unchanged-fails: release 1.2's top DEF and netlist differ from the spare-cell top's"
