# Functional ECO 3 against rst_n taken one clk edge apart. rst_n asserts without a clock and the strip uses
# it as a synchronous reset, so two of its flops may take it at neighbouring edges. The bench cannot show
# that from the pins, so tests/eco3_split/split_tb.sv forces it inside mse_top on ECO 3's RTL:
#   busy stream      the clamp flop (rail_on) at R1, link_up and mse_cdc at R2: ERR alone, no DONE
#   standing MBIST   mse_cdc at R1, the power controller at R2, after a finished run whose bit was cleared:
#                    no second mbist_done
# The -fails target runs the same on planted copies of ECO 3's mse_cdc, each of which must be reported.

ECO3_SPLIT_DIR := $(BUILD)/eco3/split
ECO3_SPLIT_RTL = $(filter-out %/mse_cdc.sv,$(call design_files,designs/mse_top_eco3.json))

# Planted faults, each with its sed expressions, the count of lines it must change and the finding it must
# bring: the partition's events taken without rail_on, and status_q cleared by rst_n
ECO3_SPLIT_PLANTS := ungated status_reset
ECO3_SPLIT_SED_ungated := -e 's/assign live = rail_on & link_up;/assign live = link_up;/' \
	-e 's/assign reject = desc_reject & rail_on;/assign reject = desc_reject;/'
ECO3_SPLIT_LINES_ungated := 2
ECO3_SPLIT_FAIL_ungated := busy stream: DONE set for a stream cut by rst_n
ECO3_SPLIT_SED_status_reset := -e 's/^    status_q <= {/    status_q <= !rst_n ? 4'"'"'d0 : {/'
ECO3_SPLIT_LINES_status_reset := 1
ECO3_SPLIT_FAIL_status_reset := standing MBIST run: mbist_done set again by rst_n

# $(call eco3_split_run,DIR,MSE_CDC): file list, run, summary lines; status holds the exit
eco3_split_run = mkdir -p $(1); \
	printf '%s\n' $(NETLIST_ICG) sram/fakeram_256x128.v sram/fakeram_256x64.v $(ECO3_SPLIT_RTL) $(2) \
	  tests/eco3_split/split_tb.sv > $(1)/files.f; \
	start=$$(date +%s); \
	$(PIN) $(SIMULATOR) -f $(1)/files.f --top split_tb > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(split|eco3 split|ERROR)' $(1)/sim.log; \
	echo "$(1)/sim.log: exit $$status after $$(( $$(date +%s) - start )) s"

.PHONY: check-eco3-reset-split check-eco3-reset-split-fails
check-eco3-reset-split: $(ECO3)/sources.done
	@$(call eco3_split_run,$(ECO3_SPLIT_DIR)/eco3,$(ECO3)/rtl/mse_cdc.sv); \
	if test $$status -eq 0 && grep -q '^eco3 split: PASS' $(ECO3_SPLIT_DIR)/eco3/sim.log; then \
	  echo "check-eco3-reset-split: ECO 3 reports both split resets as it must"; \
	else \
	  echo "check-eco3-reset-split: failed (exit $$status)"; exit 1; \
	fi

# $(call eco3_split_plant,PLANT): the planted copy must differ in its own lines, and the check must fail on it
# with the plant's finding
define eco3_split_plant
eco3-split-plant-$(1): $(ECO3)/sources.done
	@mkdir -p $(ECO3_SPLIT_DIR)/$(1)
	@sed $(ECO3_SPLIT_SED_$(1)) $(ECO3)/rtl/mse_cdc.sv > $(ECO3_SPLIT_DIR)/$(1)/mse_cdc.sv
	@changed=$$$$(diff $(ECO3)/rtl/mse_cdc.sv $(ECO3_SPLIT_DIR)/$(1)/mse_cdc.sv | grep -c '^>'); \
	test $$$$changed -eq $(ECO3_SPLIT_LINES_$(1)) \
	  || { echo "check-eco3-reset-split-fails: plant $(1) changed $$$$changed lines, not $(ECO3_SPLIT_LINES_$(1))"; exit 1; }
	@$$(call eco3_split_run,$(ECO3_SPLIT_DIR)/$(1),$(ECO3_SPLIT_DIR)/$(1)/mse_cdc.sv); \
	if test $$$$status -ne 0 && grep -qF 'split: $(ECO3_SPLIT_FAIL_$(1))' $(ECO3_SPLIT_DIR)/$(1)/sim.log \
	    && grep -q '^eco3 split: FAIL' $(ECO3_SPLIT_DIR)/$(1)/sim.log; then \
	  echo "check-eco3-reset-split-fails: plant $(1) reported: $(ECO3_SPLIT_FAIL_$(1))"; \
	else \
	  echo "check-eco3-reset-split-fails: plant $(1) went unreported (exit $$$$status)"; exit 1; \
	fi
endef
$(foreach plant,$(ECO3_SPLIT_PLANTS),$(eval $(call eco3_split_plant,$(plant))))

.PHONY: $(addprefix eco3-split-plant-,$(ECO3_SPLIT_PLANTS))
check-eco3-reset-split-fails: $(addprefix eco3-split-plant-,$(ECO3_SPLIT_PLANTS))
