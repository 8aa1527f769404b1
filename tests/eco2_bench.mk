# Functional ECO 2's bench on release 1.2's routed netlists. The tests whose outcome the ECO changes must fail
# there, each with its own message and no other error, or they would not tell the two releases apart.
#
# They are the two tests of a line that a power-down cuts between its beats, which release 1.2 flags with
# protocol_error and ECO 2 drops without it:
#   cut_power  fails at the one offset where the receiver takes beat 0 but no longer beat 1, beat 0 on the
#              port 3 cycles before the link falls at the pins, at both slot phases
#   end_power  fails after each power-down that cut a line of the streams running around a status-3 line
# Every other test of the ECO 2 bench passes on release 1.2.

ECO2_BENCH_DIR := $(BUILD)/eco2/bench_fails
ECO2_BENCH_TOP ?= $(BUILD)/eco1/mse_top/final.v
ECO2_BENCH_CORE ?= $(BUILD)/eco1/mse_core/final.v

# Targets that bring both netlists up to date. Empty takes them as they are.
ECO2_BENCH_DEPS ?= $(BUILD)/eco1/mse_core/final.def $(BUILD)/eco1/mse_top/final.def

ECO2_BENCH_FILES = $(BUILD)/eco2/rtl/mse_pkg.sv \
	$(foreach file,mse_ref_pkg mse_read_responder mse_write_receiver mse_test_pkg mse_tb,$(BUILD)/eco2/tb/$(file).sv)

# Each test's error line on release 1.2, and the parts that must each show in one of them
ECO2_BENCH_FAILS := cut_power end_power
ECO2_FAIL_cut_power := cut_power: beat 0 3 cycles before the link fall, slot phase [01] \(.*\): protocol_error 1, expected 0
ECO2_NEED_cut_power := 'slot phase 0 (' 'slot phase 1 ('
ECO2_FAIL_end_power := power-down at offset -?[0-9]+: protocol_error set after the link fell
ECO2_NEED_end_power := 'power-down at offset'

# Each test alone on the netlists, which must end in BENCH FAIL with every error line its own
ECO2_BENCH_RUNS := $(addprefix eco2-bench-fail-,$(ECO2_BENCH_FAILS))

.PHONY: check-eco2-bench-fails $(ECO2_BENCH_RUNS)
check-eco2-bench-fails: $(ECO2_BENCH_RUNS)

$(ECO2_BENCH_RUNS): eco2-bench-fail-%: $(BUILD)/eco2/sources.done $(ECO2_BENCH_DEPS) $(NETLIST_DIR)/cells.v
	@mkdir -p $(ECO2_BENCH_DIR)/$*
	@printf '%s\n' $(NETLIST_DIR)/cells.v $(NETLIST_ICG) sram/fakeram_256x128.v sram/fakeram_256x64.v \
	  $(ECO2_BENCH_CORE) $(ECO2_BENCH_TOP) $(ECO2_BENCH_FILES) > $(ECO2_BENCH_DIR)/$*/files.f
	@log=$(ECO2_BENCH_DIR)/$*/sim.log; start=$$(date +%s); \
	$(PIN) $(SIMULATOR) -f $(ECO2_BENCH_DIR)/$*/files.f --top mse_tb +test=$* > $$log 2>&1; \
	status=$$?; \
	grep -E '^(ERROR|summary|BENCH)' $$log; \
	echo "$$log: exit $$status after $$(( $$(date +%s) - start )) s"; \
	errors=$$(grep -c '^ERROR' $$log); \
	expected=$$(grep -cE '^ERROR [0-9]+ ns: $(ECO2_FAIL_$*)$$' $$log); \
	missing=; \
	for part in $(ECO2_NEED_$*); do grep '^ERROR' $$log | grep -qF "$$part" || missing="$$missing '$$part'"; done; \
	if test $$status -ne 0 && grep -q '^BENCH FAIL' $$log && test $$errors -gt 0 && test $$errors -eq $$expected \
	    && test -z "$$missing"; then \
	  echo "check-eco2-bench-fails: $* fails on release 1.2 with its $$errors expected errors"; \
	else \
	  echo "check-eco2-bench-fails: $* on release 1.2: exit $$status, $$errors errors, $$expected expected, missing:$${missing:- none}"; \
	  exit 1; \
	fi
