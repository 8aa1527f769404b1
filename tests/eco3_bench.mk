# Functional ECO 3's bench against the logic before it. The runs whose outcomes the ECO changes must fail on
# release 1.3.1's RTL at 1 ns and on release 1.4's grade at 833 ps, each with its own error lines and no other,
# and pass on the ECO's RTL at both periods. reset_sweep must also fail on a copy of the ECO's mse_cdc that
# drops the rejected event of a load in flight to a running stream, and only in that case. Each copy is the
# RTL of rtl/ and the bench of tb/ with the patches below; the grade's copies add fast/tb.patch, as the grade
# does.
#
# What the releases show:
#   reset_sweep  rst_n from 3 cycles after the pclk edge that completes DESC_GO, once the clk side has taken
#                the command, to 9 cycles (1 ns) or 11 (833 ps), with the first read issued at the last of
#                them: rejected alone, where the stream must report ERR. A power-down requested from 0 to
#                3 cycles after that edge, with the load in flight: nothing at all.
#   reset_done   rst_n after a stream's end: its DONE is lost, and its next descriptor reports rejected as
#                well as ERR, nothing at all, or ERR although it had ended
#   reset_clk    the next descriptor ended 20 to 32 cycles before rst_n and reports ERR (1 ns), or 26 to
#                35 and reports ERR, or 20, 23 and 38 and reports nothing (833 ps). A zero-length
#                descriptor cut by rst_n in test mode is rejected at every offset, never aborted.
# The bench stops a run after 40 errors, so the later cases of a long sweep are not reached there.
#
# What the planted copy shows:
#   reset_sweep  rst_n from 1 to 5 cycles after the pclk edge that completes a second DESC_GO for a stream
#                still running, and the power-down at its one offset: the stream's ERR without rejected

ECO3_BENCH_DIR := $(BUILD)/eco3/bench_fails
ECO3_BENCH_TB := mse_ref_pkg mse_read_responder mse_write_receiver mse_test_pkg mse_tb
ECO3_BENCH_RTL = $(notdir $(call design_files,designs/mse_top_eco3.json))

# Copies: the two releases with the ECO's bench, the ECO itself, and the ECO with one term taken out
ECO3_BENCH_COPIES := rel131 rel14 eco3 eco3fast eco3plant
ECO3_BENCH_PATCHES_rel131 := $(ECO2_PATCHES) eco/tb3.patch
ECO3_BENCH_PATCHES_rel14 := $(ECO2_PATCHES) eco/tb3.patch fast/tb.patch
ECO3_BENCH_PATCHES_eco3 := $(ECO3_PATCHES)
ECO3_BENCH_PATCHES_eco3fast := $(ECO3_PATCHES) fast/tb.patch
ECO3_BENCH_PATCHES_eco3plant := $(ECO3_PATCHES)
ECO3_BENCH_PERIOD_rel131 := 1.0
ECO3_BENCH_PERIOD_rel14 := 0.833
ECO3_BENCH_PERIOD_eco3 := 1.0
ECO3_BENCH_PERIOD_eco3fast := 0.833
ECO3_BENCH_PERIOD_eco3plant := 1.0

# The planted copy's edit of mse_cdc.sv, which must change exactly one line
ECO3_BENCH_SED_eco3plant := -e 's/^\( *\)| (mbist_flight | |(load_flight & load_owed)) & kill,$$/\1| mbist_flight \& kill,/'

# $(call eco3_bench_copy,COPY)
define eco3_bench_copy
$(ECO3_BENCH_DIR)/$(1)/sources.hash: FORCE
	$$(call stamp,$$(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/cells/*.v) $$(ECO3_BENCH_PATCHES_$(1)) \
	  $$(if $$(ECO3_BENCH_SED_$(1)),tests/eco3_bench.mk),)

$(ECO3_BENCH_DIR)/$(1)/sources.done: $(ECO3_BENCH_DIR)/$(1)/sources.hash
	rm -rf $$(@D)/rtl $$(@D)/tb
	cp -r rtl tb $$(@D)/
	for patch in $$(ECO3_BENCH_PATCHES_$(1)); do patch -s -d $$(@D) -p1 < $$$$patch || exit 1; done
	@find $$(@D)/rtl $$(@D)/tb -name '*.orig' -delete
	$$(if $$(ECO3_BENCH_SED_$(1)),sed $$(ECO3_BENCH_SED_$(1)) $$(@D)/rtl/mse_cdc.sv > $$(@D)/mse_cdc.sv; \
	  changed=$$$$(diff $$(@D)/rtl/mse_cdc.sv $$(@D)/mse_cdc.sv | grep -c '^>'); \
	  test $$$$changed -eq 1 || { echo "$(1): the edit changed $$$$changed lines of mse_cdc.sv instead of 1"; exit 1; }; \
	  mv $$(@D)/mse_cdc.sv $$(@D)/rtl/mse_cdc.sv)
	@touch $$@

$(ECO3_BENCH_DIR)/$(1)/files.f: $(ECO3_BENCH_DIR)/$(1)/sources.done designs/mse_top_eco3.json
	@printf '%s\n' $(NETLIST_ICG) sram/fakeram_256x128.v sram/fakeram_256x64.v \
	  $$(addprefix $$(@D)/rtl/,$$(ECO3_BENCH_RTL)) $$(foreach file,$(ECO3_BENCH_TB),$$(@D)/tb/$$(file).sv) > $$@
endef
$(foreach copy,$(ECO3_BENCH_COPIES),$(eval $(call eco3_bench_copy,$(copy))))

# The changed runs, as the design descriptions list them
ECO3_BENCH_RUNS := clk done sweep
ECO3_BENCH_ARGS_clk := +test=reset_clk,end_reset,cut_reset
ECO3_BENCH_ARGS_done := +test=reset_pclk,first_alone,reset_done
ECO3_BENCH_ARGS_sweep := +test=reset_sweep

# Each run's error lines on the releases, and the parts that must each show in one of them
ECO3_TRANSFER := stream [0-9]+ func [0-9a-f]+
ECO3_PCLK := pclk [0-9.]+ ns at [0-9.]+
ECO3_TEST_MODE := zero-length descriptor in test mode: rst_n cut none of them in flight
ECO3_FAIL_clk := ($(ECO3_TRANSFER) \(second, rst_n [0-9]+ cycles after its last ACK\): DONE 0 ERR [01], expected DONE|$(ECO3_TEST_MODE))
ECO3_FAIL_done := ($(ECO3_TRANSFER) \((first|second), rst_n [0-9]+ cycles after (its|the first.s) last ACK, $(ECO3_PCLK)\)(, )?)+: \
	(no DONE|neither DONE nor ERR|DONE 0 ERR [01], expected (ERR|DONE)|rejected set, and no descriptor was refused)
ECO3_FAIL_sweep := $(ECO3_TRANSFER) \((rst_n|power-down) at [0-9]+ cycles from DESC_GO, $(ECO3_PCLK)\): \
	(DONE 0 ERR 0, expected ERR|rejected set, and no descriptor was refused)
ECO3_NEED_rel131_clk := 'second, rst_n 20 cycles after its last ACK): DONE 0 ERR 1' 'cut none of them in flight'
ECO3_NEED_rel14_clk := 'second, rst_n 20 cycles after its last ACK): DONE 0 ERR 0' 'second, rst_n 38 cycles after its last ACK): DONE 0 ERR 0' \
	'second, rst_n 26 cycles after its last ACK): DONE 0 ERR 1' 'cut none of them in flight'
ECO3_NEED_rel131_done := ': no DONE' ': rejected set' 'expected ERR'
ECO3_NEED_rel14_done := ': no DONE' ': rejected set' 'expected ERR'
ECO3_NEED_rel131_sweep := '(rst_n at 3 cycles from DESC_GO' '(rst_n at 9 cycles from DESC_GO' '(power-down at 0 cycles'
ECO3_NEED_rel14_sweep := '(rst_n at 9 cycles from DESC_GO' '(rst_n at 10 cycles from DESC_GO' '(rst_n at 11 cycles from DESC_GO' \
	'(power-down at 0 cycles'
ECO3_FAIL_eco3plant_sweep := $(ECO3_TRANSFER) \((rst_n|power-down) at [0-9]+ cycles from DESC_GO, func [0-9a-f]+ running, \
	$(ECO3_PCLK)\): IRQ_STATUS 00[0-9a-f]{2}0000, expected 40[0-9a-f]{2}0000
ECO3_NEED_eco3plant_sweep := '(rst_n at ' '(power-down at '

ECO3_BENCH_FAILS := $(foreach copy,rel131 rel14,$(addprefix eco3-bench-fail-$(copy)-,$(ECO3_BENCH_RUNS))) \
	eco3-bench-fail-eco3plant-sweep
ECO3_BENCH_PASSES := $(foreach copy,eco3 eco3fast,$(addprefix eco3-bench-pass-$(copy)-,$(ECO3_BENCH_RUNS)))

.PHONY: check-eco3-bench-fails $(ECO3_BENCH_FAILS) $(ECO3_BENCH_PASSES)
check-eco3-bench-fails: $(ECO3_BENCH_FAILS) $(ECO3_BENCH_PASSES)

# $(call eco3_bench_run,COPY,RUN): the run's log, its exit status in status and its time
define eco3_bench_run
	@log=$(ECO3_BENCH_DIR)/$(1)/$(2).log; start=$$$$(date +%s); \
	$(PIN) $(SIMULATOR) -f $(ECO3_BENCH_DIR)/$(1)/files.f --top mse_tb $(ECO3_BENCH_ARGS_$(2)) \
	  +period_ns=$(ECO3_BENCH_PERIOD_$(1)) > $$$$log 2>&1; \
	status=$$$$?; \
	grep -E '^(ERROR|summary|BENCH)' $$$$log; \
	echo "$$$$log: exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"
endef

# $(call eco3_bench_fail,COPY,RUN)
define eco3_bench_fail
eco3-bench-fail-$(1)-$(2): $(ECO3_BENCH_DIR)/$(1)/files.f
	$(call eco3_bench_run,$(1),$(2)); \
	errors=$$$$(grep -c '^ERROR' $$$$log); \
	expected=$$$$(grep -cE '^ERROR [0-9]+ ns: $$(or $$(ECO3_FAIL_$(1)_$(2)),$$(ECO3_FAIL_$(2)))$$$$' $$$$log); \
	missing=; \
	for part in $$(ECO3_NEED_$(1)_$(2)); do grep '^ERROR' $$$$log | grep -qF "$$$$part" || missing="$$$$missing '$$$$part'"; done; \
	if test $$$$status -ne 0 && grep -q '^BENCH FAIL' $$$$log && test $$$$errors -gt 0 && test $$$$errors -eq $$$$expected \
	    && test -z "$$$$missing"; then \
	  echo "check-eco3-bench-fails: $(2) fails on $(1) with its $$$$errors expected errors"; \
	else \
	  echo "check-eco3-bench-fails: $(2) on $(1): exit $$$$status, $$$$errors errors, $$$$expected expected, missing:$$$${missing:- none}"; \
	  exit 1; \
	fi
endef

# $(call eco3_bench_pass,COPY,RUN)
define eco3_bench_pass
eco3-bench-pass-$(1)-$(2): $(ECO3_BENCH_DIR)/$(1)/files.f
	$(call eco3_bench_run,$(1),$(2)); \
	if test $$$$status -eq 0 && grep -q '^BENCH PASS' $$$$log && ! grep -q '^ERROR' $$$$log; then \
	  echo "check-eco3-bench-fails: $(2) passes on $(1)"; \
	else \
	  echo "check-eco3-bench-fails: $(2) on $(1): exit $$$$status"; \
	  exit 1; \
	fi
endef

$(foreach copy,rel131 rel14,$(foreach run,$(ECO3_BENCH_RUNS),$(eval $(call eco3_bench_fail,$(copy),$(run)))))
$(eval $(call eco3_bench_fail,eco3plant,sweep))
$(foreach copy,eco3 eco3fast,$(foreach run,$(ECO3_BENCH_RUNS),$(eval $(call eco3_bench_pass,$(copy),$(run)))))
