# Flat timing across both levels, and the clocks at the registers on port paths

FLAT_DIR := $(BUILD)/flat
# Parasitics: the flow's final extraction, or sign-off's own per corner with FLAT_SIGNOFF_DIR=$(BUILD)/signoff
FLAT_SIGNOFF_DIR ?=
FLAT_INPUTS := $(BUILD)/mse_core/final.def $(BUILD)/mse_top/final.def
FLAT_MODES := func off shift mbist
FLAT_CORNERS := SS FF
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
PORT_CLOCK_RUNS := $(foreach corner,$(FLAT_CORNERS),port-clocks-$(corner))

# $(call flat_session,SCRIPT,LOG,SETTINGS): one session, with its figures and verdict shown
define flat_session
	@mkdir -p $(FLAT_DIR)
	@start=$$(date +%s); \
	$(3) BUILD=$(BUILD) SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) $(LAYOUT) $(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(flat |port clocks |  (least|most) |fault: )' $(2) || tail -5 $(2); \
	echo "$(2): $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# $(call planted,SCRIPT,LOG,SETTINGS,EXPECTED): the session must fail, and say why
define planted
	@mkdir -p $(FLAT_DIR)/fails
	@if $(3) BUILD=$(BUILD) SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) REPORTS=$(FLAT_DIR)/fails $(LAYOUT) $(1) > $(2) 2>&1; then \
	  echo "$@: $(2) passed"; exit 1; fi
	@grep -E -q '$(4)' $(2) || { grep -E ': FAIL' $(2); echo "$@: $(2) failed for another reason"; exit 1; }
	@grep -E ': FAIL' $(2) | cut -c1-300
endef

.PHONY: check-flat-timing check-flat-timing-fails check-port-clocks check-port-clocks-fails $(FLAT_RUNS) $(PORT_CLOCK_RUNS)

# Every mode at both corners, two sessions at a time
check-flat-timing: $(FLAT_INPUTS)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j 2 -O FLAT_SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) $(FLAT_RUNS) || { echo "check-flat-timing: FAIL"; exit 1; }
	@echo "check-flat-timing: every mode meets setup and hold flat at SS and FF"

$(FLAT_RUNS): flat-timing-%:
	$(call flat_session,scripts/flat_timing.tcl,$(FLAT_DIR)/timing_$(subst -,_,$*).log,MSE_MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) REPORTS=$(FLAT_DIR))

# A late partition clock, a partition without parasitics and a stopped partition clock
check-flat-timing-fails: $(FLAT_INPUTS)
	$(call planted,scripts/flat_timing.tcl,$(FLAT_DIR)/fails/late_partition.log,MSE_MODE=func CORNER=FF EXTRA_SDC=tests/cases/flat_late_partition.sdc,^flat timing func FF: FAIL .*negative hold slack [^;]* to u_core/)
	$(call planted,scripts/flat_timing.tcl,$(FLAT_DIR)/fails/unextracted_partition.log,MSE_MODE=func CORNER=SS PARTITION_SPEF=tests/cases/flat_unextracted_partition.spef,^flat timing func SS: FAIL .*loaded nets without parasitics)
	$(call planted,scripts/flat_timing.tcl,$(FLAT_DIR)/fails/stopped_partition_clock.log,MSE_MODE=func CORNER=SS EXTRA_SDC=tests/cases/flat_stopped_partition_clock.sdc,^flat timing func SS: FAIL .*[0-9]+ registers without a clock)
	@echo "check-flat-timing-fails: each planted fault failed the check for its own reason"

# Port registers of both levels at both corners, in functional mode
check-port-clocks: $(FLAT_INPUTS)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j 2 -O FLAT_SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) $(PORT_CLOCK_RUNS) || { echo "check-port-clocks: FAIL"; exit 1; }
	@echo "check-port-clocks: the port registers of both levels lie within the limit of their mean at SS and FF"

$(PORT_CLOCK_RUNS): port-clocks-%:
	$(call flat_session,scripts/port_clocks.tcl,$(FLAT_DIR)/port_clocks_$*.log,MSE_MODE=func CORNER=$* REPORTS=$(FLAT_DIR))

# A slow leaf buffer under the completion port's boundary flop
check-port-clocks-fails: $(FLAT_INPUTS)
	$(call planted,scripts/port_clocks.tcl,$(FLAT_DIR)/fails/late_leaf.log,MSE_MODE=func CORNER=SS EXTRA_SDC=tests/cases/port_clocks_late_leaf.sdc,^port clocks SS: FAIL .*strip_ports registers on clk reach)
	@echo "check-port-clocks-fails: the planted slow leaf failed the check"
