# Scan shift through every chain of both levels' routed netlists, and planted faults that it must find

SCAN_DIR := $(BUILD)/scan
SCAN_OWN_MODELS := tb/cells/ICGx1_ASAP7_75t_L.v sram/fakeram_256x128.v sram/fakeram_256x64.v
SCAN_MODELS = $(SCAN_DIR)/cell_wrappers.v $(SCAN_OWN_MODELS)
SCAN_PACKAGE ?= rtl/mse_pkg.sv
SCAN_TRACE_INPUTS := tests/scan/trace_chains.py $(SCAN_PACKAGE) $(SCAN_DIR)/cells.f
SCAN_CORE_NETLIST := $(BUILD)/mse_core/final.v
SCAN_TOP_NETLISTS := $(BUILD)/mse_top/final.v $(SCAN_CORE_NETLIST)
SCAN_PCLK_CHAIN := 2
SCAN_CUT_CHAIN := 5
SCAN_SWAP_CHAIN := 11

# Cell timing is meant to stay out of these runs. tools/tools.mk names the simulator's option for that;
# without it the cells' zero-delay paths and checks stay in.
SIMULATOR_NO_TIMING ?=

.PHONY: check-scan check-scan-core check-scan-top check-scan-fails
check-scan: check-scan-core check-scan-top

# The final step writes each level's netlist beside its DEF
$(BUILD)/mse_core/final.v: $(BUILD)/mse_core/final.def
$(BUILD)/mse_top/final.v: $(BUILD)/mse_top/final.def

$(SCAN_DIR)/cells.f: tests/scan/cell_models.py $(SCAN_OWN_MODELS)
	@mkdir -p $(@D)
	python3 tests/scan/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --own $(SCAN_OWN_MODELS) --out $@

# $(call scan_trace,DIR,TOP,NETLISTS,OPTIONS): chain report and bench includes in DIR, log in DIR/trace.log
scan_trace = mkdir -p $(1); \
	$(PIN) python3 tests/scan/trace_chains.py --netlist $(3) --top $(2) --models $(SCAN_MODELS) --package $(SCAN_PACKAGE) \
	  --include $(1)/chains.svh --flops $(1)/chain_flops.svh --report $(1)/chains.txt $(4) > $(1)/trace.log 2>&1; \
	status=$$?; grep -E "^(FAIL|scan trace: (PASS|FAIL))" $(1)/trace.log; exit $$status

# $(call scan_run,DIR,NETLISTS,DEFINES,NAME): the bench on the netlists with the includes in DIR. The file
# list and log are DIR/NAME.f and DIR/NAME.log.
scan_run = { echo "+incdir+$(1)"; $(foreach define,$(3),echo "+define+$(define)";) cat $(SCAN_DIR)/cells.f; \
	  printf '%s\n' $(2) tests/scan/scan_tb.sv; } > $(1)/$(4).f; \
	start=$$SECONDS; $(PIN) $(SIMULATOR) $(SIMULATOR_NO_TIMING) -f $(1)/$(4).f --top scan_tb > $(1)/$(4).log 2>&1; \
	status=$$?; echo "$(1)/$(4).log: $$((SECONDS - start)) s"; \
	grep -E "^scan: (PASS|FAIL)" $(1)/$(4).log || { tail -5 $(1)/$(4).log; echo "scan: FAIL, no verdict"; exit 1; }; \
	exit $$status

$(SCAN_DIR)/mse_core/chains.svh: $(SCAN_CORE_NETLIST) $(SCAN_TRACE_INPUTS)
	@($(call scan_trace,$(@D),mse_core,$(SCAN_CORE_NETLIST)))

$(SCAN_DIR)/mse_top/chains.svh: $(SCAN_TOP_NETLISTS) $(SCAN_TRACE_INPUTS)
	@($(call scan_trace,$(@D),mse_top,$(SCAN_TOP_NETLISTS),--pclk-chain $(SCAN_PCLK_CHAIN)))

check-scan-core: $(SCAN_DIR)/mse_core/chains.svh
	@($(call scan_run,$(SCAN_DIR)/mse_core,$(SCAN_CORE_NETLIST),,shift))

check-scan-top: $(SCAN_DIR)/mse_top/chains.svh
	@($(call scan_run,$(SCAN_DIR)/mse_top,$(SCAN_TOP_NETLISTS),SCAN_TOP,shift))

# One chain cut in the middle and two neighbours swapped in another, each in its own copy of the partition.
# The trace must find the cut, and the bench, run with the good netlist's chains, must find both in the
# planted chain alone.
SCAN_FAULTS := $(SCAN_DIR)/faults
check-scan-fails: $(SCAN_DIR)/mse_core/chains.svh
	@mkdir -p $(SCAN_FAULTS)
	$(PIN) python3 tests/scan/plant_faults.py --netlist $(SCAN_CORE_NETLIST) --top mse_core --models $(SCAN_MODELS) \
	  --cut-chain $(SCAN_CUT_CHAIN) --swap-chain $(SCAN_SWAP_CHAIN) --out $(SCAN_FAULTS) > $(SCAN_FAULTS)/planted.txt
	@cat $(SCAN_FAULTS)/planted.txt
	@echo "check-scan-fails: the trace of the cut copy must fail"
	@! ($(call scan_trace,$(SCAN_FAULTS)/cut,mse_core,$(SCAN_FAULTS)/cut.v))
	@grep -q "^FAIL chain $(SCAN_CUT_CHAIN) broken" $(SCAN_FAULTS)/cut/trace.log \
	  || { echo "check-scan-fails: the trace did not report chain $(SCAN_CUT_CHAIN) broken"; exit 1; }
	@cp $(SCAN_DIR)/mse_core/chains.svh $(SCAN_DIR)/mse_core/chain_flops.svh $(SCAN_FAULTS)
	@echo "check-scan-fails: both copies must fail the bench"
	@! ($(call scan_run,$(SCAN_FAULTS),$(SCAN_FAULTS)/cut.v,,cut))
	@! ($(call scan_run,$(SCAN_FAULTS),$(SCAN_FAULTS)/swap.v,,swap))
	@for fault in cut:$(SCAN_CUT_CHAIN) swap:$(SCAN_SWAP_CHAIN); do \
	  name=$${fault%:*}; chain=$${fault#*:}; log=$(SCAN_FAULTS)/$$name.log; \
	  grep -q "^scan: FAIL" $$log || { echo "check-scan-fails: $$name gave no failing verdict"; exit 1; }; \
	  grep -q "^FAIL chain $$chain flop" $$log || { echo "check-scan-fails: $$name not seen in chain $$chain"; exit 1; }; \
	  others=$$(grep -E "^FAIL chain [0-9]+:" $$log | grep -v "^FAIL chain $$chain:"); \
	  test -z "$$others" || { echo "check-scan-fails: $$name also failed $$others"; exit 1; }; \
	done
	@grep -q "^FAIL chain $(SCAN_CUT_CHAIN) scan_out" $(SCAN_FAULTS)/cut.log \
	  || { echo "check-scan-fails: the cut did not show at scan_out[$(SCAN_CUT_CHAIN)]"; exit 1; }
	@echo "check-scan-fails: a spare prefix that names chained flops must fail the trace"
	@! ($(call scan_trace,$(SCAN_FAULTS)/spare,mse_core,$(SCAN_CORE_NETLIST),--spare-prefix u_cpl_rx.))
	@grep -q "^FAIL spare flops in a chain: u_cpl_rx" $(SCAN_FAULTS)/spare/trace.log \
	  || { echo "check-scan-fails: the trace did not report the chained spare flops"; exit 1; }
	@echo "check-scan-fails: the cut chain and the swapped flops were both reported"
