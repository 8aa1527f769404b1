# Simulations of the routed netlists of both levels: the rail switched off with every partition net
# unknown, and MBIST. Each has a -fails target that plants a fault and passes only if the check reports it.

NETLIST_DIR := $(BUILD)/netlist
NETLIST_TOP ?= $(BUILD)/mse_top/final.v
NETLIST_CORE ?= $(BUILD)/mse_core/final.v

# Targets that bring both netlists up to date. Empty takes them as they are.
NETLIST_DEPS ?= mse_core-final mse_top-final

# Macros that the MBIST check must find in the partition
NETLIST_MACROS ?= 9

# Planted faults: the clamp on one partition output bit tied open (one that the strip registers unmasked), and
# one macro cell stuck at 0
NETLIST_BYPASS ?= wr_seq[0]
NETLIST_STUCK_MACRO ?= u_sender.g_data[2].u_data.u_macro
NETLIST_STUCK_WORD ?= 77
NETLIST_STUCK_BIT ?= 5

# Planted fault of the scan_out check: one gate that holds a strip scan output low outside test mode, with
# its test_mode pin tied high
NETLIST_SCAN_GATE ?= eco1_scan_clamp1
NETLIST_SCAN_GATE_PIN ?= A
NETLIST_SCAN_GATE_BIT ?= 1

NETLIST_GEN := python3 tests/netlist/netlist_bench.py
NETLIST_ICG := tb/cells/ICGx1_ASAP7_75t_L.v
NETLIST_MODELS := --models $(NETLIST_DIR)/cells.v --models $(NETLIST_ICG)

# The bench and its package, from the top's design description
NETLIST_DESIGN ?= designs/mse_top.json
NETLIST_BENCH := $(shell python3 -c 'import json,sys; design = json.load(open(sys.argv[1])); \
	print(" ".join([name for name in design["files"] if name.endswith("mse_pkg.sv")] + design["bench"]["files"]))' $(NETLIST_DESIGN))

# The kit's cell models without timing, for both threshold flavours of the netlists
$(NETLIST_DIR)/cells.v: tests/netlist/netlist_bench.py
	@mkdir -p $(@D)
	$(NETLIST_GEN) cells $(PLATFORM_DIR)/verilog/stdcell $@ --flavour L --flavour SL --skip ICGx1_ASAP7_75t_L

# $(call netlist_files,TOP,CORE,MORE): a file list of the netlists, the models and the bench
netlist_files = printf '%s\n' $(NETLIST_DIR)/cells.v $(NETLIST_ICG) sram/fakeram_256x128.v sram/fakeram_256x64.v \
	$(2) $(1) $(NETLIST_BENCH) $(3)

# $(call netlist_run,DIR,TOPS,TEST,VERDICT): run, keep the log, print the summary lines; status holds the exit
netlist_run = start=$$(date +%s); \
	$(PIN) $(SIMULATOR) -f $(1)/files.f $(foreach top,$(2),--top $(top)) +test=$(3) > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(rail off|mbist|note|summary|BENCH)' $(1)/sim.log | grep -v 'cut short'; \
	echo "$(1)/sim.log: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep "^$(4):" $(1)/sim.log || echo "$(4): FAIL: no verdict"

.PHONY: check-netlist-xsim check-netlist-xsim-fails check-netlist-scan-out-fails check-netlist-mbist check-netlist-mbist-fails

# The bench's power test on the netlists, with the partition forced unknown while its rail is off
check-netlist-xsim: $(NETLIST_DEPS) $(NETLIST_DIR)/cells.v
	@mkdir -p $(NETLIST_DIR)/xsim
	$(NETLIST_GEN) rail-probe $(NETLIST_TOP) $(NETLIST_CORE) $(NETLIST_DIR)/xsim/mse_rail_probe.sv $(NETLIST_MODELS)
	@$(call netlist_files,$(NETLIST_TOP),$(NETLIST_CORE),$(NETLIST_DIR)/xsim/mse_rail_probe.sv \
	  tests/netlist/mse_rail_off_check.sv) > $(NETLIST_DIR)/xsim/files.f
	@$(call netlist_run,$(NETLIST_DIR)/xsim,mse_tb mse_rail_off_check,power,netlist rail-off); \
	  test $$status -eq 0 && grep -q '^netlist rail-off: PASS' $(NETLIST_DIR)/xsim/sim.log

# The same with one clamp passing the partition's value, which must show as an unknown port or strip flop while
# the rail is off
check-netlist-xsim-fails: $(NETLIST_DEPS) $(NETLIST_DIR)/cells.v
	@mkdir -p $(NETLIST_DIR)/xsim-fails
	$(NETLIST_GEN) bypass-clamp $(NETLIST_TOP) $(NETLIST_CORE) '$(NETLIST_BYPASS)' \
	  $(NETLIST_DIR)/xsim-fails/mse_top_bypass.v $(NETLIST_MODELS)
	$(NETLIST_GEN) rail-probe $(NETLIST_DIR)/xsim-fails/mse_top_bypass.v $(NETLIST_CORE) \
	  $(NETLIST_DIR)/xsim-fails/mse_rail_probe.sv $(NETLIST_MODELS)
	@$(call netlist_files,$(NETLIST_DIR)/xsim-fails/mse_top_bypass.v,$(NETLIST_CORE),$(NETLIST_DIR)/xsim-fails/mse_rail_probe.sv \
	  tests/netlist/mse_rail_off_check.sv) > $(NETLIST_DIR)/xsim-fails/files.f
	@$(call netlist_run,$(NETLIST_DIR)/xsim-fails,mse_tb mse_rail_off_check,power,netlist rail-off); \
	  if test $$status -ne 0 && grep -qE "^netlist rail-off: FAIL: [0-9]+ unknown values, first .* \(rail off" \
	    $(NETLIST_DIR)/xsim-fails/sim.log; then \
	    echo "check-netlist-xsim-fails: the bypassed clamp on $(NETLIST_BYPASS) was reported unknown"; \
	  else echo "check-netlist-xsim-fails: the bypassed clamp on $(NETLIST_BYPASS) went unreported"; exit 1; fi

# The same with the gate on one strip scan output tied open, so that scan_out follows its chain outside test
# mode. Release 1.1 has no such gates, so this runs on ECO 1's netlists.
check-netlist-scan-out-fails: $(NETLIST_DEPS) $(NETLIST_DIR)/cells.v
	@mkdir -p $(NETLIST_DIR)/scan-out-fails
	$(NETLIST_GEN) tie-pin $(NETLIST_TOP) '$(NETLIST_SCAN_GATE)' $(NETLIST_SCAN_GATE_PIN) 1 \
	  $(NETLIST_DIR)/scan-out-fails/mse_top_open.v
	$(NETLIST_GEN) rail-probe $(NETLIST_DIR)/scan-out-fails/mse_top_open.v $(NETLIST_CORE) \
	  $(NETLIST_DIR)/scan-out-fails/mse_rail_probe.sv $(NETLIST_MODELS)
	@$(call netlist_files,$(NETLIST_DIR)/scan-out-fails/mse_top_open.v,$(NETLIST_CORE),$(NETLIST_DIR)/scan-out-fails/mse_rail_probe.sv \
	  tests/netlist/mse_rail_off_check.sv) > $(NETLIST_DIR)/scan-out-fails/files.f
	@$(call netlist_run,$(NETLIST_DIR)/scan-out-fails,mse_tb mse_rail_off_check,power,netlist rail-off); \
	  if test $$status -ne 0 && grep -qE "^netlist rail-off: FAIL: .*scan_out not low .* \(scan_out\[$(NETLIST_SCAN_GATE_BIT)\]\), first" \
	    $(NETLIST_DIR)/scan-out-fails/sim.log; then \
	    echo "check-netlist-scan-out-fails: scan_out[$(NETLIST_SCAN_GATE_BIT)] past the open $(NETLIST_SCAN_GATE) was reported"; \
	  else echo "check-netlist-scan-out-fails: scan_out[$(NETLIST_SCAN_GATE_BIT)] past the open $(NETLIST_SCAN_GATE) went unreported"; exit 1; fi

# The bench's MBIST test on the netlists, with every macro watched at its pins
check-netlist-mbist: $(NETLIST_DEPS) $(NETLIST_DIR)/cells.v
	@mkdir -p $(NETLIST_DIR)/mbist
	$(NETLIST_GEN) macro-probe $(NETLIST_TOP) $(NETLIST_CORE) $(NETLIST_DIR)/mbist/mse_macro_probe.sv
	@$(call netlist_files,$(NETLIST_TOP),$(NETLIST_CORE),$(NETLIST_DIR)/mbist/mse_macro_probe.sv \
	  tests/netlist/mse_macro_watch.sv tests/netlist/mse_mbist_check.sv) > $(NETLIST_DIR)/mbist/files.f
	@$(call netlist_run,$(NETLIST_DIR)/mbist,mse_tb mse_mbist_check,mbist +expected_macros=$(NETLIST_MACROS),netlist mbist); \
	  test $$status -eq 0 && grep -q '^netlist mbist: PASS' $(NETLIST_DIR)/mbist/sim.log

# The same with one macro given a model with a stuck cell, which MBIST must find on that macro
check-netlist-mbist-fails: $(NETLIST_DEPS) $(NETLIST_DIR)/cells.v
	@mkdir -p $(NETLIST_DIR)/mbist-fails
	$(NETLIST_GEN) stuck-bit $(NETLIST_CORE) sram '$(NETLIST_STUCK_MACRO)' $(NETLIST_STUCK_WORD) \
	  $(NETLIST_STUCK_BIT) $(NETLIST_DIR)/mbist-fails/mse_core_stuck.v $(NETLIST_DIR)/mbist-fails/macro_stuck.v
	$(NETLIST_GEN) macro-probe $(NETLIST_TOP) $(NETLIST_DIR)/mbist-fails/mse_core_stuck.v \
	  $(NETLIST_DIR)/mbist-fails/mse_macro_probe.sv
	@$(call netlist_files,$(NETLIST_TOP),$(NETLIST_DIR)/mbist-fails/mse_core_stuck.v $(NETLIST_DIR)/mbist-fails/macro_stuck.v,\
	  $(NETLIST_DIR)/mbist-fails/mse_macro_probe.sv tests/netlist/mse_macro_watch.sv tests/netlist/mse_mbist_check.sv) \
	  > $(NETLIST_DIR)/mbist-fails/files.f
	@$(call netlist_run,$(NETLIST_DIR)/mbist-fails,mse_tb mse_mbist_check,mbist +expected_macros=$(NETLIST_MACROS),netlist mbist); \
	  if test $$status -ne 0 && grep -qF "macros failed ($(NETLIST_STUCK_MACRO))" $(NETLIST_DIR)/mbist-fails/sim.log \
	    && grep -F "mbist $(NETLIST_STUCK_MACRO): " $(NETLIST_DIR)/mbist-fails/sim.log | grep -q "compare flag set: FAIL" \
	    && grep -q "MBIST reports a failure" $(NETLIST_DIR)/mbist-fails/sim.log; then \
	    echo "check-netlist-mbist-fails: MBIST found the stuck cell on $(NETLIST_STUCK_MACRO)"; \
	  else echo "check-netlist-mbist-fails: the stuck cell on $(NETLIST_STUCK_MACRO) went unreported"; exit 1; fi
