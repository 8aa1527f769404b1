# Functional ECO 4's bench against release 1.5's logic. The new runs must fail on release 1.5's RTL at 1 ns
# and at the grade's 833 ps, and on the derivative's RTL without ECO 4, each with its own error lines and no
# other, and pass on the ECO's RTL at both periods and on the derivative's with it. Each copy is the RTL of
# rtl/ and the bench of tb/ with the patches below.
#
# What release 1.5 shows:
#   early_line  a line with beat 0 1 to 3 cycles before its tag's request is taken as the read's line, at
#               both slot phases, on unused tags, after a drain and after a status-3 end, and on a tag that
#               the chunker waits for. The write carries the line's bytes under a CRC that matches them and
#               the stream never completes. In some cases on the tag that the chunker waits for,
#               protocol_error also stays clear after the read's own line.
#   wr_fall     wr_data, wr_be and wr_parity not 0 with wr_valid low after each of the twelve falls, for 4
#               cycles after a power-down and 1 after rst_n
#   power, reset_clk
#               the same port check alone, once in each run
#   bank_early  as early_line, on tags of the derivative's bank 1

ECO4_BENCH_DIR := $(BUILD)/eco4/bench_fails
ECO4_BENCH_TB := mse_ref_pkg mse_read_responder mse_write_receiver mse_test_pkg mse_tb
ECO4_BENCH_RTL = $(notdir $(call design_files,designs/mse_top_eco3.json))

# Copies: release 1.5 with the ECO's bench at both periods, the ECO at both periods, and the derivative
# without and with the ECO's RTL
ECO4_BENCH_COPIES := rel15 rel15fast eco4 eco4fast deep15 deep
ECO4_BENCH_PATCHES_rel15 = $(ECO3_PATCHES) eco/tb4.patch
ECO4_BENCH_PATCHES_rel15fast = $(ECO3_PATCHES) eco/tb4.patch fast/tb.patch
ECO4_BENCH_PATCHES_eco4 = $(ECO4_PATCHES)
ECO4_BENCH_PATCHES_eco4fast = $(ECO4_PATCHES) fast/tb.patch
ECO4_BENCH_PATCHES_deep15 = $(ECO3_PATCHES) eco/tb4.patch eco/tb5.patch deep/rtl.patch deep/tb.patch
ECO4_BENCH_PATCHES_deep = $(DEEP_PATCHES)
ECO4_BENCH_PERIOD_rel15 := 1.0
ECO4_BENCH_PERIOD_rel15fast := 0.833
ECO4_BENCH_PERIOD_eco4 := 1.0
ECO4_BENCH_PERIOD_eco4fast := 0.833
ECO4_BENCH_PERIOD_deep15 := 1.0
ECO4_BENCH_PERIOD_deep := 1.0

# $(call eco4_bench_copy,COPY)
define eco4_bench_copy
$(ECO4_BENCH_DIR)/$(1)/sources.hash: FORCE
	$$(call stamp,$$(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/cells/*.v) $$(ECO4_BENCH_PATCHES_$(1)),)

$(ECO4_BENCH_DIR)/$(1)/sources.done: $(ECO4_BENCH_DIR)/$(1)/sources.hash
	rm -rf $$(@D)/rtl $$(@D)/tb
	cp -r rtl tb $$(@D)/
	for patch in $$(ECO4_BENCH_PATCHES_$(1)); do patch -s -d $$(@D) -p1 < $$$$patch || exit 1; done
	@find $$(@D)/rtl $$(@D)/tb -name '*.orig' -delete
	@touch $$@

$(ECO4_BENCH_DIR)/$(1)/files.f: $(ECO4_BENCH_DIR)/$(1)/sources.done designs/mse_top_eco3.json
	@printf '%s\n' $(NETLIST_ICG) sram/fakeram_256x128.v sram/fakeram_256x64.v \
	  $$(addprefix $$(@D)/rtl/,$$(ECO4_BENCH_RTL)) $$(foreach file,$(ECO4_BENCH_TB),$$(@D)/tb/$$(file).sv) > $$@
endef
$(foreach copy,$(ECO4_BENCH_COPIES),$(eval $(call eco4_bench_copy,$(copy))))

# The runs: the two new tests, two released runs that cut traffic, and the derivative's bank-1 cases
ECO4_BENCH_RUNS := early wrfall power resetclk
ECO4_BENCH_ARGS_early := +test=early_line
ECO4_BENCH_ARGS_wrfall := +test=wr_fall
ECO4_BENCH_ARGS_power := +test=power
ECO4_BENCH_ARGS_resetclk := +test=reset_clk
ECO4_BENCH_ARGS_bankearly := +test=bank_early

# Each run's error lines on release 1.5, and the parts that must each show in one of them. A part is a
# text with + for each space.
ECO4_CASE := early_line: [^()]*, beat 0 [123] cycles? before the request, slot phase [01] \(tag [0-9]+\)
ECO4_STREAM := stream [0-9]+ func [0-9a-f]+ \($(ECO4_CASE)\)
ECO4_WRITE := $(ECO4_STREAM) write 0 \(seq [0-9]+\): crc [0-9a-f]+ at 50, expected [0-9a-f]+ at 50
ECO4_UNDONE := $(ECO4_STREAM): neither complete nor aborted \(1 of 1 writes acknowledged\)
ECO4_UNFLAGGED := $(ECO4_CASE): protocol_error 0, expected 1
ECO4_FAIL_early := ($(ECO4_WRITE)|$(ECO4_UNDONE)|$(ECO4_UNFLAGGED))
ECO4_FAIL_bankearly := $(ECO4_FAIL_early)
ECO4_PORT := write port: wr_valid low with wr_data, wr_be or wr_parity not 0 in cycle [0-9]+ \(wr_be [0-9a-f]+, \
	wr_seq [0-9]+, wr_up 0\)
ECO4_FAIL_wrfall := $(ECO4_PORT)
ECO4_FAIL_power := $(ECO4_PORT)
ECO4_FAIL_resetclk := $(ECO4_PORT)
ECO4_EARLY_LEADS := 3+cycles 2+cycles 1+cycle
ECO4_NEED_early := $(foreach after,rose drained status-3+line,$(foreach lead,$(ECO4_EARLY_LEADS),$(foreach phase,0 1,\
	$(after),+beat+0+$(lead)+before+the+request,+slot+phase+$(phase)))) \
	$(foreach lead,$(ECO4_EARLY_LEADS),free+tag,+beat+0+$(lead)+before+the+request)
ECO4_NEED_bankearly := $(ECO4_NEED_early)
# One error for each fall
ECO4_COUNT_wrfall := 12

ECO4_BENCH_FAILS := $(foreach copy,rel15 rel15fast,$(addprefix eco4-bench-fail-$(copy)-,$(ECO4_BENCH_RUNS))) \
	$(addprefix eco4-bench-fail-deep15-,early bankearly wrfall)
ECO4_BENCH_PASSES := $(foreach copy,eco4 eco4fast,$(addprefix eco4-bench-pass-$(copy)-,$(ECO4_BENCH_RUNS))) \
	$(addprefix eco4-bench-pass-deep-,early bankearly wrfall)

.PHONY: check-eco4-bench-fails $(ECO4_BENCH_FAILS) $(ECO4_BENCH_PASSES)
check-eco4-bench-fails: $(ECO4_BENCH_FAILS) $(ECO4_BENCH_PASSES)

# $(call eco4_bench_run,COPY,RUN): the run's log, its exit status in status and its time
define eco4_bench_run
	@log=$(ECO4_BENCH_DIR)/$(1)/$(2).log; start=$$$$(date +%s); \
	$(PIN) $(SIMULATOR) -f $(ECO4_BENCH_DIR)/$(1)/files.f --top mse_tb $(ECO4_BENCH_ARGS_$(2)) \
	  +period_ns=$(ECO4_BENCH_PERIOD_$(1)) > $$$$log 2>&1; \
	status=$$$$?; \
	grep -E '^(ERROR|summary|BENCH)' $$$$log | cut -c1-200; \
	echo "$$$$log: exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"
endef

# $(call eco4_bench_fail,COPY,RUN)
define eco4_bench_fail
eco4-bench-fail-$(1)-$(2): $(ECO4_BENCH_DIR)/$(1)/files.f
	$(call eco4_bench_run,$(1),$(2)); \
	errors=$$$$(grep -c '^ERROR' $$$$log); \
	expected=$$$$(grep -cE '^ERROR [0-9]+ ns: $$(ECO4_FAIL_$(2))$$$$' $$$$log); \
	missing=; \
	for part in $$(ECO4_NEED_$(2)); do text="$$$${part//+/ }"; \
	  grep '^ERROR' $$$$log | grep -qF "$$$$text" || missing="$$$$missing '$$$$text'"; done; \
	count=$$(or $$(ECO4_COUNT_$(2)),$$$$errors); \
	if test $$$$status -ne 0 && grep -q '^BENCH FAIL' $$$$log && test $$$$errors -gt 0 && test $$$$errors -eq $$$$expected \
	    && test $$$$errors -eq $$$$count && test -z "$$$$missing"; then \
	  echo "check-eco4-bench-fails: $(2) fails on $(1) with its $$$$errors expected errors"; \
	else \
	  echo "check-eco4-bench-fails: $(2) on $(1): exit $$$$status, $$$$errors errors, $$$$expected expected, $$$$count wanted, missing:$$$${missing:- none}"; \
	  exit 1; \
	fi
endef

# $(call eco4_bench_pass,COPY,RUN)
define eco4_bench_pass
eco4-bench-pass-$(1)-$(2): $(ECO4_BENCH_DIR)/$(1)/files.f
	$(call eco4_bench_run,$(1),$(2)); \
	if test $$$$status -eq 0 && grep -q '^BENCH PASS' $$$$log && ! grep -q '^ERROR' $$$$log; then \
	  echo "check-eco4-bench-fails: $(2) passes on $(1)"; \
	else \
	  echo "check-eco4-bench-fails: $(2) on $(1): exit $$$$status"; \
	  exit 1; \
	fi
endef

$(foreach copy,rel15 rel15fast,$(foreach run,$(ECO4_BENCH_RUNS),$(eval $(call eco4_bench_fail,$(copy),$(run)))))
$(foreach run,early bankearly wrfall,$(eval $(call eco4_bench_fail,deep15,$(run))))
$(foreach copy,eco4 eco4fast,$(foreach run,$(ECO4_BENCH_RUNS),$(eval $(call eco4_bench_pass,$(copy),$(run)))))
$(foreach run,early bankearly wrfall,$(eval $(call eco4_bench_pass,deep,$(run))))

# Sustained workload rate table. Each run is the sustained workload (+test=rate +sustained) at one round
# trip with one completion order, with NAKs and a lost answer or without them: "ordered" sends reads and
# the lines of each read in order, "lines" sends reads in order and each read's lines in any order, and
# "shuffled" spreads the lines' deadlines over 64 cycles as the workload does. A run at round trip N sends
# no read's last beat later than N cycles after its request, and the table gives beside each pair of rates
# the longest round trip P that the run measured. The released RTL comes from eco4-sources, the
# derivative's from deep-sources. Each rate is the lowest over SUSTAINED_SEEDS, and the trips bracket the
# longest P at which both rates reach 99% in each column.
SUSTAINED_DIR := $(ECO4)/sustained
SUSTAINED_SEEDS ?= 1 2 3
SUSTAINED_TRIPS_eco4 := 460 463 464 466 467 470 477 478 479 480 489 490 495 502
SUSTAINED_TRIPS_deep := 960 970 976 977 978 979 980 988 989 990 1000 1001 1002 1004 1014
SUSTAINED_ORDERS := ordered lines shuffled
SUSTAINED_NAKS := naks no_naks
SUSTAINED_ARGS_ordered := +shuffle=0 +lines_in_order
SUSTAINED_ARGS_lines := +shuffle=0
SUSTAINED_ARGS_shuffled := +shuffle=64
SUSTAINED_ARGS_naks :=
SUSTAINED_ARGS_no_naks := +no_naks
SUSTAINED_TB := $(foreach file,$(ECO4_BENCH_TB),tb/$(file).sv)
SUSTAINED_FILES_eco4 = $(NETLIST_ICG) sram/fakeram_256x128.v sram/fakeram_256x64.v \
	$(call design_files,designs/mse_top_eco4.json) $(addprefix $(ECO4)/src/,$(SUSTAINED_TB))
SUSTAINED_FILES_deep = $(NETLIST_ICG) sram/fakeram_256x128.v sram/fakeram_256x64.v \
	$(call design_files,designs/mse_top_deep.json) $(addprefix $(DEEP)/src/,$(SUSTAINED_TB))

$(SUSTAINED_DIR)/eco4/files.f: $(ECO4)/src/sources.done designs/mse_top_eco4.json
	@mkdir -p $(@D)
	@printf '%s\n' $(SUSTAINED_FILES_eco4) > $@

$(SUSTAINED_DIR)/deep/files.f: $(DEEP)/src/sources.done designs/mse_top_deep.json
	@mkdir -p $(@D)
	@printf '%s\n' $(SUSTAINED_FILES_deep) > $@

# LEVEL/NAKS_ORDER_TRIP_SEED.log
$(SUSTAINED_DIR)/%.log: tests/eco4_bench.mk
	@level=$(firstword $(subst /, ,$*)); set -- $(subst _, ,$(notdir $*)); \
	if test $$1 = no; then naks=no_naks; shift 2; else naks=naks; shift; fi; \
	case $$1 in ordered) order='$(SUSTAINED_ARGS_ordered)' ;; lines) order='$(SUSTAINED_ARGS_lines)' ;; \
	  *) order='$(SUSTAINED_ARGS_shuffled)' ;; esac; \
	test $$naks = no_naks && extra=+no_naks; \
	$(PIN) $(SIMULATOR) -f $(SUSTAINED_DIR)/$$level/files.f --top mse_tb +test=rate +sustained +rtt_ns=$$2 $$order \
	  $$extra +seed=$$3 +period_ns=1.0 > $@.run 2>&1; \
	status=$$?; \
	if test $$status -ne 0 || ! grep -q '^BENCH PASS' $@.run; then \
	  grep -E '^(ERROR|BENCH)' $@.run; echo "$@.run: exit $$status"; exit 1; \
	fi
	@mv $@.run $@

sustained_logs = $(foreach naks,$(SUSTAINED_NAKS),$(foreach order,$(SUSTAINED_ORDERS),$(foreach trip,$(SUSTAINED_TRIPS_$(1)),\
	$(foreach seed,$(SUSTAINED_SEEDS),$(SUSTAINED_DIR)/$(1)/$(naks)_$(order)_$(trip)_$(seed).log))))

$(foreach level,eco4 deep,$(foreach log,$(call sustained_logs,$(level)),$(eval $(log): $(SUSTAINED_DIR)/$(level)/files.f)))

# $(call sustained_table,LEVEL,NAKS): read / write rate in percent and, in parentheses, the longest round
# trip P in cycles
define sustained_table
{ echo "$(1), sustained workload, $(if $(filter naks,$(2)),with,without) NAKs and the lost answer: read / write (%) and P"; \
	printf '%-10s %-24s %-24s %-24s\n' 'trip' 'in order' 'lines in any order' 'shuffled'; \
	for trip in $(SUSTAINED_TRIPS_$(1)); do \
	  line=$$(printf '%-10s' "$$trip"); \
	  for order in $(SUSTAINED_ORDERS); do \
	    cell=$$(for seed in $(SUSTAINED_SEEDS); do \
	      awk '/^FIGURE read_rate_table_pct/ { read = $$3 } /^FIGURE write_rate_table_pct/ { write = $$3 } \
	        /^round trips of the reads/ { most = $$(NF - 6) } END { print read, write, most }' \
	        $(SUSTAINED_DIR)/$(1)/$(2)_$${order}_$${trip}_$$seed.log; \
	    done | awk 'NR == 1 || $$1 < read { read = $$1 } NR == 1 || $$2 < write { write = $$2 } \
	      NR == 1 || $$3 > most { most = $$3 } END { printf "%s / %s (%s)", read, write, most }'); \
	    line="$$line $$(printf '%-24s' "$$cell")"; \
	  done; \
	  echo "$$line"; \
	done; }
endef

.PHONY: sustained-rate-table sustained-rate-table-eco4 sustained-rate-table-deep
sustained-rate-table: sustained-rate-table-eco4 sustained-rate-table-deep

# $(call sustained_target,LEVEL,SOURCES)
define sustained_target
sustained-rate-table-$(1): $(2)
	@$$(MAKE) --no-print-directory $$(call sustained_logs,$(1))
	@$$(call sustained_table,$(1),naks) > $(SUSTAINED_DIR)/$(1)/table.txt
	@$$(call sustained_table,$(1),no_naks) >> $(SUSTAINED_DIR)/$(1)/table.txt
	@cat $(SUSTAINED_DIR)/$(1)/table.txt
endef
$(eval $(call sustained_target,eco4,eco4-sources))
$(eval $(call sustained_target,deep,deep-sources))

# The release's sustained workload judged against the requirements' 99% in the run itself. It fails at the
# 490-cycle round trip (a miss listed in signoff/pending).
.PHONY: check-sustained-rate
check-sustained-rate: $(ECO4_BENCH_DIR)/eco4/files.f
	@log=$(ECO4_BENCH_DIR)/eco4/sustained.log; \
	$(PIN) $(SIMULATOR) -f $< --top mse_tb +test=workload +judge_rate +period_ns=1.0 > $$log 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE (read|write)_rate_pct|ERROR|BENCH)' $$log; \
	if test $$status -eq 0 && grep -q '^BENCH PASS' $$log; then echo "check-sustained-rate: 99% each way"; \
	else echo "check-sustained-rate: below 99% or the run failed"; exit 1; fi
