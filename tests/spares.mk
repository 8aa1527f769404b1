# Spare cells against their plan: both levels' spare layouts, the spare step on the placed partition, which CI
# can build, and a faulty copy of that which must fail every item

SPARES_CHECKS ?= $(BUILD)/spares/checks
SPARES_PLACED ?= $(BUILD)/spares-placed
SPARES_ITEMS := mix group_radius domain keep_outs reach tied chains

# $(call spare_results,LOG): the items' lines of a check's log
spare_results = @grep -E '^(PASS|FAIL) ' $(1)

.PHONY: check-spares check-spares-fails check-spares-placed
check-spares: $(BUILD)/spares/mse_core/final.odb $(BUILD)/spares/mse_top/final.odb
	$(call eco_layout,mse_core,$(SPARES_CHECKS)/mse_core,check_spares,scripts/check_spares.tcl,DB=$(BUILD)/spares/mse_core/final.odb)
	$(call spare_results,$(SPARES_CHECKS)/mse_core/logs/check_spares.log)
	$(call eco_layout,mse_top,$(SPARES_CHECKS)/mse_top,check_spares,scripts/check_spares.tcl,DB=$(BUILD)/spares/mse_top/final.odb)
	$(call spare_results,$(SPARES_CHECKS)/mse_top/logs/check_spares.log)

check-spares-fails: check-spares-placed tests/cases/spares_faults.tcl
	$(call eco_layout,mse_core,$(SPARES_CHECKS)/faults,spares_faults,tests/cases/spares_faults.tcl,DB=$(SPARES_PLACED)/mse_core/6_route.odb OUT=$(SPARES_CHECKS)/faults/faulty.odb)
	@if BLOCK=mse_core STAGE=check_faulty BUILD_DIR=$(SPARES_CHECKS)/faults DB=$(SPARES_CHECKS)/faults/faulty.odb \
	    $(LAYOUT) -log $(SPARES_CHECKS)/faults/logs/check_faulty.log scripts/check_spares.tcl > /dev/null 2>&1; then \
	  echo "check-spares-fails: the faulty spares passed"; exit 1; fi
	@for item in $(SPARES_ITEMS); do \
	  grep -q -- "^FAIL $$item:" $(SPARES_CHECKS)/faults/logs/check_faulty.log || { echo "check-spares-fails: $$item not reported"; exit 1; }; \
	done
	$(call spare_results,$(SPARES_CHECKS)/faults/logs/check_faulty.log)
	@echo "check-spares-fails: every planted fault was reported"

# The spare step without routing on the base partition's placement, then every item on its result
check-spares-placed: $(BUILD)/mse_core/3_place.odb
	$(call eco_layout,mse_core,$(SPARES_PLACED)/mse_core,6_route,flow/spares/spares.tcl,BASE_DB=$< ROUTE=0)
	$(call eco_layout,mse_core,$(SPARES_PLACED)/mse_core,check_spares,scripts/check_spares.tcl,DB=$(SPARES_PLACED)/mse_core/6_route.odb)
	$(call spare_results,$(SPARES_PLACED)/mse_core/logs/check_spares.log)

# The spare cells that the step added, by master, and those that no net reaches: sign-off's cells_added
# counts 576 and 96 against the 612 and 102 placed, and the difference is the free tie-high cells
.PHONY: spare-census
spare-census: $(SPARES_CORE)/final.def $(SPARES_TOP)/final.def
	python3 scripts/spare_census.py $(BUILD)/eco1/mse_core/final.def $(SPARES_CORE)/final.def spare_
	python3 scripts/spare_census.py $(BUILD)/eco1/mse_top/final.def $(SPARES_TOP)/final.def spare_
