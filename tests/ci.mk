# The project's test command: what CI runs on every landing

SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 8

.PHONY: test test-function
test: test-function test-flow check-sram-models check-scan-en-fails check-vt-share-fails test-deep \
	check-sustained-figures check-sustained-figures-fails
	@echo "test: all steps passed"

# The bench runs on the release's RTL: release 1.1 with the four functional ECOs' patches applied
test-function: eco4-sources fast-sources
	signoff run signoff/mse_core_eco4.toml --only $(SIGNOFF_ONLY) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-core
	signoff run signoff/mse_top_eco4.toml --only $(SIGNOFF_ONLY) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-top
	signoff run signoff/mse_core_fast.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-core-fast

# The release's partition flow through placement, which fails on the faults that the tools report, its
# equivalence, floor check and spare step, and the early runs of both levels
.PHONY: test-flow
test-flow: eco4-sources
	$(ECO4_MAKE) ci-flow ci-flow-fails ci-equivalence check-floorplan check-floorplan-fails check-spares-placed check-spares-fails
	$(ECO4_MAKE) $(ECO4)/mse_core/3_place.odb $(ECO4)/mse_top/synth.v
	signoff run signoff/mse_core_eco4.toml --early $(ECO4)/mse_core/3_place.def
	signoff run signoff/mse_top_eco4.toml --early $(ECO4)/mse_top/synth.v

# The macro models: ours must pass, and the kit's (which ORs writes and keeps its array) must fail
.PHONY: check-sram-models
check-sram-models:
	SIMULATOR="$(SIMULATOR)" tests/sram/check.sh sram/fakeram_256x128.v
	! SIMULATOR="$(SIMULATOR)" tests/sram/check.sh $(PLATFORM_DIR)/verilog/fakeram_256x128.v

# Sign-off: every level that is handed off, from its sources to GDS, one sign-off run at a time: the 1.2 GHz grade
# with its own checks first, then release 1.6 (the RTL with the four functional ECOs' patches, laid out afresh)
# with its own checks and ECO 4's bench run on release 1.5's RTL, then the deep-window derivative. A top's levels
# check reads its partition's report. SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff own-checks check-mixed-rails check-mixed-rails-fails
signoff: signoff-core-fast signoff-top-fast own-checks-fast check-fast-floor-fails fast-synth-units fast-synth-units-fails \
	signoff-core-eco4 signoff-top-eco4 own-checks-eco4 check-eco4-bench-fails check-eco3-bench-fails \
	check-eco3-reset-split check-eco3-reset-split-fails check-model-cdc-fails \
	signoff-core-deep signoff-top-deep own-checks-deep check-deep-mbist-faults
own-checks: FLAT_SIGNOFF_DIR = $(BUILD)/signoff

OWN_CHECKS := check-mixed-rails check-mixed-rails-fails check-sram-models check-top check-top-fails check-scan \
	check-scan-fails check-flat-timing check-flat-timing-fails check-port-clocks check-port-clocks-fails \
	check-vt-share-fails check-netlist-xsim check-netlist-xsim-fails check-netlist-mbist check-netlist-mbist-fails
own-checks: $(OWN_CHECKS)
	tclsh scripts/vt_share.tcl $(BUILD)/mse_core/final.def
	tclsh scripts/vt_share.tcl $(BUILD)/mse_top/final.def

# Partition-boundary timing with the rails at opposite tolerance limits, and a late partition clock that must fail
MIXED_RAILS_LOGS ?= $(BUILD)/mse_top
check-mixed-rails: mse_core-views mse_top-final
	@mkdir -p $(MIXED_RAILS_LOGS)
	BUILD=$(BUILD) STRIP_CORNER=FF PARTITION_CORNER=SS $(LAYOUT) scripts/top_mixed_rails.tcl > $(MIXED_RAILS_LOGS)/mixed_rails_FF_SS.log 2>&1; \
	  status=$$?; grep "^mixed rails" $(MIXED_RAILS_LOGS)/mixed_rails_FF_SS.log; exit $$status
	BUILD=$(BUILD) STRIP_CORNER=SS PARTITION_CORNER=FF $(LAYOUT) scripts/top_mixed_rails.tcl > $(MIXED_RAILS_LOGS)/mixed_rails_SS_FF.log 2>&1; \
	  status=$$?; grep "^mixed rails" $(MIXED_RAILS_LOGS)/mixed_rails_SS_FF.log; exit $$status

check-mixed-rails-fails: mse_core-views mse_top-final
	@mkdir -p $(MIXED_RAILS_LOGS)
	! BUILD=$(BUILD) STRIP_CORNER=TT PARTITION_CORNER=TT EXTRA_SDC=tests/cases/mixed_rails_late_partition.sdc \
	  $(LAYOUT) scripts/top_mixed_rails.tcl > $(MIXED_RAILS_LOGS)/mixed_rails_fault.log 2>&1
	grep -q "^mixed rails: FAIL" $(MIXED_RAILS_LOGS)/mixed_rails_fault.log

# The flow check must catch a constraint that matches nothing: synthesize with one planted
.PHONY: ci-flow-fails
ci-flow-fails: $(BUILD)/mse_core/files.f
	@mkdir -p $(BUILD)/ci-flow-fails
	cat constraints/mse_core.sdc tests/cases/unmatched_constraint.sdc > $(BUILD)/ci-flow-fails/planted.sdc
	$(call synth,mse_core) mse_core $(BUILD)/mse_core/files.f $(BUILD)/ci-flow-fails/planted.sdc $(BUILD)/ci-flow-fails \
	  > $(BUILD)/ci-flow-fails/synth.log 2>&1
	@if grep -q -E '$(SYNTH_FAULTS)' $(BUILD)/ci-flow-fails/synth.log; then \
	  echo "ci-flow-fails: the planted constraint was reported"; \
	else echo "ci-flow-fails: the planted constraint went unreported"; exit 1; fi

# The bench's scan_en check must catch scan_en raised while test_mode is low
BENCH_FILES = $(call design_files,designs/mse_top_eco4.json) sram/fakeram_256x128.v sram/fakeram_256x64.v \
	tb/cells/ICGx1_ASAP7_75t_L.v $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/mse_top_eco4.json)

.PHONY: check-scan-en-fails
check-scan-en-fails: eco4-sources
	@mkdir -p $(BUILD)/bench
	@printf '%s\n' $(BENCH_FILES) > $(BUILD)/bench/files.f
	! $(PIN) $(SIMULATOR) -f $(BUILD)/bench/files.f --top mse_tb +test=apb +plant_scan_en=300 > $(BUILD)/bench/plant_scan_en.log 2>&1
	@grep -q "scan_en high while test_mode is low" $(BUILD)/bench/plant_scan_en.log || { tail -5 $(BUILD)/bench/plant_scan_en.log; exit 1; }
	@echo "check-scan-en-fails: the planted scan_en pulse was reported"

# The SLVT share check must fail on a netlist with too many SLVT cells, and on one with no cells at all
.PHONY: check-vt-share-fails
check-vt-share-fails:
	! tclsh scripts/vt_share.tcl tests/cases/slvt_heavy.v
	@mkdir -p $(BUILD)/tests
	@echo "module empty; endmodule" > $(BUILD)/tests/empty.v
	! tclsh scripts/vt_share.tcl $(BUILD)/tests/empty.v
	@echo "check-vt-share-fails: both planted netlists failed"
