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

# Sustained workload rate table. Each run is the sustained workload (+test=rate +sustained) at one constant
# round trip, every read's last beat exactly that many cycles after its request, with each read's lines in
# index order ("ordered") or in a random order ("any"), and with the workload's NAKs and lost answer or
# without them. Each cell runs SUSTAINED_SEEDS workloads, and scripts/sustained_table.py gives the lowest,
# mean and standard deviation of each rate and, for each column, the longest round trip on the grid up to
# which every cell keeps 99% each way with a margin: the lowest of the workloads and the mean less four
# standard deviations both at 99% or more. The released RTL comes from eco4-sources, the derivative's from
# deep-sources.
SUSTAINED_DIR := $(ECO4)/sustained
SUSTAINED_SEEDS ?= $(shell seq 1 40)
SUSTAINED_TRIPS_eco4 := 340 380 400 420 440 450 460 470 480 490
SUSTAINED_TRIPS_deep := 840 880 900 920 940 950 960 970 980 990 1000
SUSTAINED_ORDERS := ordered any
SUSTAINED_NAKS := naks nonaks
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

# $(call sustained_sim,LOG,EXTRA): one run with the shell's level, naks, order, trip and seed, kept only when
# the bench passes
define sustained_sim
	case $$order in ordered) args=+lines_in_order ;; shuffled) args=+shuffle=64 ;; *) args= ;; esac; \
	test $$naks = nonaks && args="$$args +no_naks"; \
	$(PIN) $(SIMULATOR) -f $(SUSTAINED_DIR)/$$level/files.f --top mse_tb +test=rate +sustained +rtt_ns=$$trip $$args \
	  +seed=$$seed +period_ns=1.0 $(2) > $(1).run 2>&1; \
	status=$$?; \
	if test $$status -ne 0 || ! grep -q '^BENCH PASS' $(1).run; then \
	  grep -E '^(ERROR|BENCH)' $(1).run | sed 's|^|$(notdir $(1)): |'; echo "$(1).run: exit $$status"; exit 1; \
	fi; \
	mv $(1).run $(1)
endef

# table/LEVEL/NAKS_ORDER_TRIP_SEED.log
$(SUSTAINED_DIR)/table/eco4/%.log: $(SUSTAINED_DIR)/eco4/files.f
	@mkdir -p $(@D)
	@level=eco4; set -- $(subst _, ,$*); naks=$$1; order=$$2; trip=$$3; seed=$$4; $(call sustained_sim,$@,)

$(SUSTAINED_DIR)/table/deep/%.log: $(SUSTAINED_DIR)/deep/files.f
	@mkdir -p $(@D)
	@level=deep; set -- $(subst _, ,$*); naks=$$1; order=$$2; trip=$$3; seed=$$4; $(call sustained_sim,$@,)

sustained_logs = $(foreach naks,$(SUSTAINED_NAKS),$(foreach order,$(SUSTAINED_ORDERS),$(foreach trip,$(SUSTAINED_TRIPS_$(1)),\
	$(foreach seed,$(SUSTAINED_SEEDS),$(SUSTAINED_DIR)/table/$(1)/$(naks)_$(order)_$(trip)_$(seed).log))))

.PHONY: sustained-rate-table sustained-rate-table-eco4 sustained-rate-table-deep
sustained-rate-table: sustained-rate-table-eco4 sustained-rate-table-deep

# $(call sustained_target,LEVEL,SOURCES)
define sustained_target
sustained-rate-table-$(1): $(2)
	@$$(MAKE) --no-print-directory $$(call sustained_logs,$(1))
	@python3 scripts/sustained_table.py --level $(1) --dir $(SUSTAINED_DIR)/table/$(1) --naks '$(SUSTAINED_NAKS)' \
	  --orders '$(SUSTAINED_ORDERS)' --trips '$(SUSTAINED_TRIPS_$(1))' --seeds '$(SUSTAINED_SEEDS)' \
	  > $(SUSTAINED_DIR)/table/$(1).txt
	@cat $(SUSTAINED_DIR)/table/$(1).txt
endef
$(eval $(call sustained_target,eco4,eco4-sources))
$(eval $(call sustained_target,deep,deep-sources))

# Mid-stream rate table of the release, as the derivative's (tests/deep_bench.mk): the workload without NAKs
# or losses, its streams loaded once and long enough that every read in the 20,000-cycle window is a whole
# block, at a constant round trip with a read's lines in index order ("ordered") or in any order ("any"),
# and with the far side of the directed tests ("shuffled", each line due up to 64 cycles before its read's
# bound, so that reads also end out of order and the round trip is at most the setting).
MIDSTREAM_DIR := $(SUSTAINED_DIR)/midstream
MIDSTREAM_TRIPS := 470 480 485 490 492 497 502 503 516
MIDSTREAM_ORDERS := ordered any shuffled

# ORDER_TRIP.log
$(MIDSTREAM_DIR)/%.log: $(SUSTAINED_DIR)/eco4/files.f
	@mkdir -p $(@D)
	@set -- $(subst _, ,$*); order=$$1; trip=$$2; \
	case $$order in ordered) args=+lines_in_order ;; shuffled) args=+shuffle=64 ;; *) args= ;; esac; \
	$(PIN) $(SIMULATOR) -f $< --top mse_tb +test=rate +rtt_ns=$$trip $$args +window=20000 +no_naks +period_ns=1.0 \
	  > $@.run 2>&1; \
	status=$$?; \
	if test $$status -ne 0 || ! grep -q '^BENCH PASS' $@.run; then \
	  grep -E '^(ERROR|BENCH)' $@.run; echo "$@.run: exit $$status"; exit 1; \
	fi; \
	mv $@.run $@

.PHONY: midstream-rate-table
midstream-rate-table: eco4-sources
	@$(MAKE) --no-print-directory $(foreach order,$(MIDSTREAM_ORDERS),$(foreach trip,$(MIDSTREAM_TRIPS),\
	  $(MIDSTREAM_DIR)/$(order)_$(trip).log))
	@{ echo "Release, mid-stream: read / write rate (%), 20,000-cycle window, without NAKs"; \
	printf '%-12s %-20s %-20s %-20s\n' 'round trip' 'in order' 'lines in any order' 'shuffled'; \
	for trip in $(MIDSTREAM_TRIPS); do \
	  line=$$(printf '%-12s' "$$trip"); \
	  for order in $(MIDSTREAM_ORDERS); do \
	    rates=$$(awk '/^FIGURE (read|write)_rate_table_pct/ { printf "%s%s", sep, $$3; sep = " / " }' \
	      $(MIDSTREAM_DIR)/$${order}_$$trip.log); \
	    line="$$line $$(printf '%-20s' "$$rates")"; \
	  done; \
	  echo "$$line"; \
	done; } > $(MIDSTREAM_DIR)/table.txt
	@cat $(MIDSTREAM_DIR)/table.txt

# The figures that the specification states, judged on workloads that the table did not run: each bound of
# the tables of 99% sustained at 99% each way, and each lowest rate at the round trips that sign-off's goals
# name, every one on SUSTAINED_CHECK_SEEDS workloads (+rate_min). check-sustained-figures-fails judges
# release 1.6's figures (tests/cases/sustained_figures_r16.rst) the same way and must fail.
SUSTAINED_CHECK_SEEDS ?= $(shell seq 2001 2020)
SUSTAINED_SPEC ?= doc/specification.rst
SUSTAINED_JOBS ?= 4

# check/NAME/LEVEL_NAKS_ORDER_TRIP_SEED_READ_WRITE.log: the bench judges both rates against the lower of the
# two figures, and the log each against its own
$(SUSTAINED_DIR)/check/%.log: $(SUSTAINED_DIR)/eco4/files.f $(SUSTAINED_DIR)/deep/files.f
	@mkdir -p $(@D)
	@set -- $(subst _, ,$(notdir $*)); level=$$1; naks=$$2; order=$$3; trip=$$4; seed=$$5; read=$$6; write=$$7; \
	least=$$(awk -v r=$$read -v w=$$write 'BEGIN { print (r < w) ? r : w }'); \
	$(call sustained_sim,$@.bench,+rate_min=$$least); \
	if awk -v r=$$read -v w=$$write '/^FIGURE read_rate_table_pct/ { got_r = $$3; nr++ } \
	    /^FIGURE write_rate_table_pct/ { got_w = $$3; nw++ } \
	    END { exit !(nr == 1 && nw == 1 && got_r + 0 >= r + 0 && got_w + 0 >= w + 0) }' $@.bench; then \
	  mv $@.bench $@; \
	else \
	  grep -E '^FIGURE (read|write)_rate_table_pct' $@.bench | sed 's|^|$(notdir $@): |'; \
	  echo "$(notdir $@): below $$read% read or $$write% write"; mv $@.bench $@.run; exit 1; \
	fi

# $(call sustained_check_logs,SPEC,NAME): the runs that judge the figures of SPEC
sustained_check_logs = $(shell python3 scripts/sustained_figures.py $(1) --logs $(SUSTAINED_DIR)/check/$(2) \
	--seeds '$(SUSTAINED_CHECK_SEEDS)')

.PHONY: check-sustained-figures check-sustained-figures-fails
check-sustained-figures: eco4-sources deep-sources
	@python3 scripts/sustained_figures.py $(SUSTAINED_SPEC)
	@logs="$(call sustained_check_logs,$(SUSTAINED_SPEC),spec)"; test -n "$$logs" || exit 1; \
	$(MAKE) --no-print-directory -k -j $(SUSTAINED_JOBS) $$logs; status=$$?; \
	if test $$status -eq 0; then echo "check-sustained-figures: $$(echo $$logs | wc -w) runs meet the stated figures"; \
	else echo "check-sustained-figures: runs below the stated figures, or runs that failed"; exit 1; fi

# Release 1.6's figures must fail, each failing run on a rate alone: a bench that fails with rate errors and
# no other, or a bench that passes with a rate below the figure that the log is judged against
check-sustained-figures-fails: eco4-sources deep-sources
	@python3 scripts/sustained_figures.py tests/cases/sustained_figures_r16.rst
	@rm -rf $(SUSTAINED_DIR)/check/r16
	@logs="$(call sustained_check_logs,tests/cases/sustained_figures_r16.rst,r16)"; test -n "$$logs" || exit 1; \
	if $(MAKE) --no-print-directory -k -j $(SUSTAINED_JOBS) $$logs > $(SUSTAINED_DIR)/check_r16.log 2>&1; then \
	  echo "check-sustained-figures-fails: release 1.6's figures passed"; exit 1; fi; \
	failed=0; other=0; \
	for run in $$(ls $(SUSTAINED_DIR)/check/r16/*.run); do \
	  failed=$$((failed + 1)); \
	  if grep -q '^BENCH FAIL' $$run; then \
	    grep '^ERROR' $$run | grep -qvE '^ERROR [0-9]+ ns: (read|write) rate [0-9.]+% below [0-9.]+%$$' && other=$$((other + 1)); \
	  elif ! grep -q '^BENCH PASS' $$run; then other=$$((other + 1)); fi; \
	done; \
	if test $$failed -gt 0 && test $$other -eq 0; then \
	  echo "check-sustained-figures-fails: $$failed of $$(echo $$logs | wc -w) runs below release 1.6's figures, by figure:"; \
	  for run in $(SUSTAINED_DIR)/check/r16/*.run; do basename $$run | sed 's/\.log.*//'; done | \
	    awk -F_ '{ print "  " $$1, $$2, $$3, $$4, $$6 "/" $$7 }' | sort | uniq -c; \
	else echo "check-sustained-figures-fails: $$failed failed runs, $$other of them on something other than a rate"; exit 1; fi

# The sustained workloads judged against the requirements' 99% each way in the run itself: the release's at its
# constant 490-cycle round trip and the derivative's at 980 cycles. Both fail (misses listed in signoff/pending).
.PHONY: check-sustained-rate
check-sustained-rate: $(ECO4_BENCH_DIR)/eco4/files.f $(SUSTAINED_DIR)/deep/files.f
	@status=0; \
	for level in eco4 deep; do \
	  files=$(ECO4_BENCH_DIR)/eco4/files.f; test $$level = deep && files=$(SUSTAINED_DIR)/deep/files.f; \
	  log=$(SUSTAINED_DIR)/$$level/judged.log; \
	  $(PIN) $(SIMULATOR) -f $$files --top mse_tb +test=workload +judge_rate +period_ns=1.0 > $$log 2>&1; \
	  run=$$?; \
	  grep -E '^(FIGURE (read|write)_rate(_980)?_pct|ERROR|BENCH)' $$log | sed "s/^/$$level: /"; \
	  if test $$run -eq 0 && grep -q '^BENCH PASS' $$log; then echo "check-sustained-rate: $$level 99% each way"; \
	  else echo "check-sustained-rate: $$level below 99% or the run failed"; status=1; fi; \
	done; \
	exit $$status
