# The 1.2 GHz grade's rate floor, judged in the run (+judge_rate). At 833 ps the 490 ns workload keeps about
# 84% of the line rate, above the floor of 82.47% (99% of the link's 32 GB/s). Moved to the 511 ns round trip of +test=rate511, which is
# 613 cycles, the same workload must fail on both rates with the floor's own messages and nothing else.
# fast-bench-passes runs the grade's workload as it stands, which must pass.

FAST_BENCH_DIR := $(BUILD)/fast/bench_floor
FAST_BENCH_PERIOD := 0.833
FAST_BENCH_RTL = $(NETLIST_ICG) sram/fakeram_256x128.v sram/fakeram_256x64.v $(call design_files,designs/mse_top_fast.json)
FAST_BENCH_TB := mse_ref_pkg mse_read_responder mse_write_receiver mse_test_pkg mse_tb

# Each rate's error line below the floor
FAST_FLOOR_FAIL := (read|write) rate [0-9.]+% below 82\.47%

# The workload's round trip in the test list, which the failing run moves
FAST_WORKLOAD_CALL := "workload": test_workload(490.0,
FAST_WORKLOAD_SLOW := "workload": test_workload(511.0,

.PHONY: check-fast-floor-fails fast-bench-passes

# Bench copy with the longer round trip
$(FAST_BENCH_DIR)/slow/files.f: $(FAST)/src/sources.done tests/fast_bench.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(foreach file,$(FAST_BENCH_TB),$(FAST)/src/tb/$(file).sv) $(@D)/
	@test "$$(grep -cF '$(FAST_WORKLOAD_CALL)' $(@D)/mse_test_pkg.sv)" = 1 \
	  || { echo "check-fast-floor-fails: the workload's call is not in $(FAST)/src/tb/mse_test_pkg.sv"; exit 1; }
	@sed -i 's/$(FAST_WORKLOAD_CALL)/$(FAST_WORKLOAD_SLOW)/' $(@D)/mse_test_pkg.sv
	@printf '%s\n' $(FAST_BENCH_RTL) $(foreach file,$(FAST_BENCH_TB),$(@D)/$(file).sv) > $@

$(FAST_BENCH_DIR)/as_built/files.f: $(FAST)/src/sources.done tests/fast_bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(FAST_BENCH_RTL) $(foreach file,$(FAST_BENCH_TB),$(FAST)/src/tb/$(file).sv) > $@

check-fast-floor-fails: $(FAST_BENCH_DIR)/slow/files.f
	@log=$(FAST_BENCH_DIR)/slow/sim.log; start=$$(date +%s); \
	$(PIN) $(SIMULATOR) -f $< --top mse_tb +test=workload +judge_rate +period_ns=$(FAST_BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	grep -E '^(ERROR|FIGURE (read|write)_rate|summary|BENCH)' $$log; \
	echo "$$log: exit $$status after $$(( $$(date +%s) - start )) s"; \
	errors=$$(grep -c '^ERROR' $$log); \
	expected=$$(grep -cE '^ERROR [0-9]+ ns: $(FAST_FLOOR_FAIL)$$' $$log); \
	if test $$status -ne 0 && grep -q '^BENCH FAIL' $$log && test $$errors -eq 2 && test $$expected -eq 2; then \
	  echo "check-fast-floor-fails: the workload at 511 ns fails on both rates below the floor"; \
	else \
	  echo "check-fast-floor-fails: workload at 511 ns: exit $$status, $$errors errors, $$expected below the floor"; \
	  exit 1; \
	fi

fast-bench-passes: $(FAST_BENCH_DIR)/as_built/files.f
	@log=$(FAST_BENCH_DIR)/as_built/sim.log; \
	$(PIN) $(SIMULATOR) -f $< --top mse_tb +test=workload +judge_rate +period_ns=$(FAST_BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	grep -E '^(ERROR|FIGURE|summary|BENCH)' $$log; \
	if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then \
	  echo "fast-bench-passes: the workload at 490 ns holds the floor"; \
	else \
	  echo "fast-bench-passes: workload at 490 ns: exit $$status"; \
	  exit 1; \
	fi
