# The derivative's bench outside sign-off: the rate table and MBIST with planted faults

DEEP_BENCH_DIR := $(DEEP)/bench
DEEP_BENCH_TB := mse_ref_pkg mse_read_responder mse_write_receiver mse_test_pkg mse_tb
DEEP_BENCH_FILES = $(NETLIST_ICG) sram/fakeram_256x128.v sram/fakeram_256x64.v \
	$(call design_files,designs/mse_top_deep.json) $(foreach file,$(DEEP_BENCH_TB),$(DEEP)/src/tb/$(file).sv)

$(DEEP_BENCH_DIR)/files.f: $(DEEP)/src/sources.done designs/mse_top_deep.json
	@mkdir -p $(@D)
	@printf '%s\n' $(DEEP_BENCH_FILES) > $@

# The planted runs compile the fault module beside mse_tb as a second top
$(DEEP_BENCH_DIR)/fault_files.f: $(DEEP_BENCH_DIR)/files.f
	@{ cat $<; echo $(DEEP)/src/tb/mse_sram_fault.sv; } > $@

# Rate table. Each run is the workload at one port-to-port round trip with one completion order, its streams
# loaded once and its rate counted over a window of DEEP_RATE_WINDOW cycles. "ordered" and "lines" answer
# at a constant round trip, every read's last beat exactly N cycles after its request, with each read's
# lines in index order and in any order. "shuffled" uses the far side of the directed tests, each line due
# up to 64 cycles before its read's bound, so that reads also end out of order and no read ends later than
# N cycles after its request. DEEP_RATE_NAKS=0 takes the NAKs and the lost answer out of the workload.
DEEP_RATE_TRIPS := 980 990 1000 1004 1008 1010 1012 1013 1014 1016 1023
DEEP_RATE_ORDERS := ordered lines shuffled
DEEP_RATE_ARGS_ordered := +shuffle=0 +lines_in_order
DEEP_RATE_ARGS_lines := +shuffle=0
DEEP_RATE_ARGS_shuffled := +shuffle=64
DEEP_RATE_WINDOW := 20000
DEEP_RATE_NAKS ?= 1
DEEP_RATE_DIR := $(DEEP_BENCH_DIR)/rate$(if $(filter 0,$(DEEP_RATE_NAKS)),_no_naks)
DEEP_RATE_LOGS := $(foreach order,$(DEEP_RATE_ORDERS),$(foreach trip,$(DEEP_RATE_TRIPS),$(DEEP_RATE_DIR)/$(order)_$(trip).log))

# ORDER_TRIP.log
$(DEEP_RATE_DIR)/%.log: $(DEEP_BENCH_DIR)/files.f tests/deep_bench.mk
	@mkdir -p $(@D)
	@$(PIN) $(SIMULATOR) -f $< --top mse_tb +test=rate +rtt_ns=$(lastword $(subst _, ,$*)) \
	  $(DEEP_RATE_ARGS_$(firstword $(subst _, ,$*))) +window=$(DEEP_RATE_WINDOW) \
	  $(if $(filter 0,$(DEEP_RATE_NAKS)),+no_naks) +period_ns=1.0 > $@.run 2>&1; \
	status=$$?; \
	if test $$status -ne 0 || ! grep -q '^BENCH PASS' $@.run; then \
	  grep -E '^(ERROR|BENCH)' $@.run; echo "$@.run: exit $$status"; exit 1; \
	fi
	@mv $@.run $@

.PHONY: deep-rate-table
deep-rate-table: $(DEEP_RATE_LOGS)
	@echo "Read / write rate (%), $(DEEP_RATE_WINDOW)-cycle window, $(if $(filter 0,$(DEEP_RATE_NAKS)),without,with) NAKs"
	@printf '%-12s %-20s %-20s %-20s\n' 'round trip' 'in order' 'lines in any order' 'shuffled'
	@for trip in $(DEEP_RATE_TRIPS); do \
	  line=$$(printf '%-12s' "$$trip ns"); \
	  for order in $(DEEP_RATE_ORDERS); do \
	    rates=$$(awk '/^FIGURE (read|write)_rate_table_pct/ { printf "%s%s", sep, $$3; sep = " / " }' $(DEEP_RATE_DIR)/$${order}_$$trip.log); \
	    line="$$line $$(printf '%-20s' "$$rates")"; \
	  done; \
	  echo "$$line"; \
	done

# MBIST with a planted stuck cell. The clean run must pass, and each planted run must fail with the one error
# of an MBIST failure. A name that is no macro must stop the run, and a plant that MBIST never reaches
# must fail it.
DEEP_MBIST_FAULTS := $(foreach bank,0 1,$(foreach column,0 1 2 3,reorder$(bank).$(column))) data0 data1 data2 data3 meta
DEEP_MBIST_DIR := $(DEEP_BENCH_DIR)/mbist
DEEP_MBIST_FAILURE := ERROR [0-9]+ ns: MBIST reports a failure

.PHONY: check-deep-mbist-faults deep-mbist-clean deep-mbist-unknown deep-mbist-unreached
check-deep-mbist-faults: deep-mbist-clean $(addprefix deep-mbist-fault-,$(DEEP_MBIST_FAULTS)) \
	deep-mbist-unknown deep-mbist-unreached

# $(call deep_mbist_run,NAME,PLUSARGS) in a recipe: the run's log, its exit status in status and its time
define deep_mbist_run
	@mkdir -p $(DEEP_MBIST_DIR)
	@log=$(DEEP_MBIST_DIR)/$(1).log; start=$$(date +%s); \
	$(PIN) $(SIMULATOR) -f $(DEEP_BENCH_DIR)/fault_files.f --top mse_tb --top mse_sram_fault $(2) +period_ns=1.0 \
	  > $$log 2>&1; \
	status=$$?; \
	echo "$$log: exit $$status after $$(( $$(date +%s) - start )) s"
endef

deep-mbist-clean: $(DEEP_BENCH_DIR)/fault_files.f
	$(call deep_mbist_run,clean,+test=mbist); \
	if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR' $$log; then \
	  echo "check-deep-mbist-faults: MBIST passes with no fault planted"; \
	else \
	  grep -E '^(ERROR|BENCH)' $$log; echo "check-deep-mbist-faults: the clean run failed"; exit 1; \
	fi

# $(call deep_mbist_fault,NAME)
define deep_mbist_fault
.PHONY: deep-mbist-fault-$(1)
deep-mbist-fault-$(1): $(DEEP_BENCH_DIR)/fault_files.f
	$$(call deep_mbist_run,$(1),+test=mbist +sram_fault=$(1)); \
	errors=$$$$(grep -c '^ERROR' $$$$log); \
	expected=$$$$(grep -cxE '$(DEEP_MBIST_FAILURE)' $$$$log); \
	if test $$$$status -ne 0 && grep -qx 'planted fault: stuck cell in $(1)' $$$$log && grep -q '^BENCH FAIL' $$$$log \
	    && test $$$$errors -eq 1 && test $$$$expected -eq 1; then \
	  echo "check-deep-mbist-faults: a stuck cell in $(1) fails MBIST"; \
	else \
	  grep -E '^(ERROR|BENCH|planted)' $$$$log; \
	  echo "check-deep-mbist-faults: $(1): exit $$$$status, $$$$errors errors, $$$$expected of them MBIST's"; \
	  exit 1; \
	fi
endef
$(foreach fault,$(DEEP_MBIST_FAULTS),$(eval $(call deep_mbist_fault,$(fault))))

deep-mbist-unknown: $(DEEP_BENCH_DIR)/fault_files.f
	$(call deep_mbist_run,unknown,+test=mbist +sram_fault=reorder2.0); \
	if test $$status -ne 0 && grep -q 'planted fault: no macro reorder2.0' $$log && ! grep -q '^BENCH' $$log; then \
	  echo "check-deep-mbist-faults: a name that is no macro stops the run"; \
	else \
	  echo "check-deep-mbist-faults: +sram_fault=reorder2.0 did not stop the run"; exit 1; \
	fi

deep-mbist-unreached: $(DEEP_BENCH_DIR)/fault_files.f
	$(call deep_mbist_run,unreached,+test=apb +sram_fault=meta); \
	if test $$status -ne 0 && grep -q 'planted fault: MBIST never ran on meta' $$log; then \
	  echo "check-deep-mbist-faults: a plant that MBIST never reaches fails the run"; \
	else \
	  echo "check-deep-mbist-faults: +sram_fault=meta without MBIST did not fail the run"; exit 1; \
	fi
