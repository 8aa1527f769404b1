# Hand-off views of the engine for the chip team, from both levels' final databases, with their checks
# and a manifest. The signed-off databases and GDS are read, never remade here. They are the release's:
# since release 1.6 those of its spare step (HANDOFF_LEVELS), with sign-off's runs named LEVEL_eco4.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_LIST := flow/handoff/views.tsv
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(shell cut -f1 $(HANDOFF_LIST)))
HANDOFF_MODES := func off shift mbist
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECKED_CORNERS := SS FF
HANDOFF_LEVELS ?= $(BUILD)/eco4/spares
HANDOFF_TOP_DEF ?= $(HANDOFF_LEVELS)/mse_top/final.def
HANDOFF_RUN ?= _eco4
# The top whose clock-tree database gives the planted model fault's early view
HANDOFF_EARLY_TOP ?= $(BUILD)/eco4/mse_top
HANDOFF_SIGNOFF := $(BUILD)/signoff/mse_top$(HANDOFF_RUN)
HANDOFF_ENV = PARTITION_VIEWS=$(HANDOFF_LEVELS)/mse_core/views

# $(call handoff_step,NAME,COMMAND): the command with its output in NAME's log, and its time recorded
define handoff_step
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/times
	@start=$$(date +%s); \
	if $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1; then status=0; else status=1; fi; \
	seconds=$$(( $$(date +%s) - start )); echo "$(1) $$seconds" > $(HANDOFF_WORK)/times/$(1); \
	grep -E '^(PASS|FAIL) |: (PASS|FAIL)|^(abstract|sdc|model|check_|handoff_|nets|capacitance|resistance)' $(HANDOFF_WORK)/logs/$(1).log | cut -c1-400; \
	echo "$(1): $$seconds s"; \
	if [ $$status -ne 0 ]; then tail -5 $(HANDOFF_WORK)/logs/$(1).log; exit 1; fi
endef

# $(call handoff_layout,NAME,SCRIPT,SETTINGS): a layout session on the top's final database
handoff_layout = BLOCK=mse_top STAGE=$(1) BUILD_DIR=$(HANDOFF_LEVELS)/mse_top $(HANDOFF_ENV) $(3) $(LAYOUT) $(2)

# $(call handoff_planted,NAME,COMMAND,EXPECTED): the check must fail, and for its own reason
define handoff_planted
	@mkdir -p $(HANDOFF_WORK)/logs
	@if $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1; then echo "$(1): the planted fault passed"; exit 1; fi
	@grep -E -q '$(3)' $(HANDOFF_WORK)/logs/$(1).log || { tail -5 $(HANDOFF_WORK)/logs/$(1).log; echo "$(1): failed for another reason"; exit 1; }
	@grep -E 'FAIL' $(HANDOFF_WORK)/logs/$(1).log | cut -c1-300
	@echo "$(1): the planted fault failed the check"
endef

# The GDS is the top's merge, which sign-off read. It is taken by its content, so that a newer merge
# script alone remakes nothing.
$(HANDOFF_WORK)/gds.hash: FORCE
	@for file in $(HANDOFF_LEVELS)/mse_top/final.gds $(HANDOFF_LEVELS)/mse_top/final.def $(HANDOFF_LEVELS)/mse_core/final.def; do \
	  test -f $$file || { echo "$$file is missing: make mse_top-gds first"; exit 1; }; \
	done
	$(call stamp,$(HANDOFF_LEVELS)/mse_top/final.gds $(HANDOFF_LEVELS)/mse_top/final.def $(HANDOFF_LEVELS)/mse_core/final.def scripts/check_handoff_gds.py,)

GDS_CHECK = $(PIN) klayout -zz -rd top_def=$(HANDOFF_LEVELS)/mse_top/final.def -rd partition_def=$(HANDOFF_LEVELS)/mse_core/final.def \
	-rd empty='fakeram_.*' -r scripts/check_handoff_gds.py -rd gds=

$(HANDOFF)/mse_top.gds: $(HANDOFF_WORK)/gds.hash
	$(call handoff_step,check_gds,$(GDS_CHECK)$(HANDOFF_LEVELS)/mse_top/final.gds)
	@mkdir -p $(@D)
	cp $(HANDOFF_LEVELS)/mse_top/final.gds $@

# Abstract, and the tool's own before its M7 and M9 blockages were cut, for the planted fault
$(HANDOFF_WORK)/mse_top.lef: $(HANDOFF_LEVELS)/mse_top/final.def flow/handoff/abstract.tcl
	$(call handoff_step,abstract,$(call handoff_layout,handoff_abstract,flow/handoff/abstract.tcl,RAW_LEF=$(HANDOFF_WORK)/mse_top.raw.lef LEF=$@))

$(HANDOFF)/mse_top.lef: $(HANDOFF_WORK)/mse_top.lef scripts/check_abstract.tcl
	$(call handoff_step,check_abstract,$(call handoff_layout,check_abstract,scripts/check_abstract.tcl,LEF=$<))
	@mkdir -p $(@D)
	cp $< $@

# Liberty: the top's own views, one corner a session (partition_views in top.mk)
$(HANDOFF)/mse_top_%.lib: $(HANDOFF_LEVELS)/mse_top/views/mse_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Netlists of each level
define handoff_netlist
$(HANDOFF)/$(1).v $(HANDOFF)/$(1).supply.v &: $(HANDOFF_LEVELS)/$(1)/final.def flow/handoff/netlist.tcl
	$$(call handoff_step,netlist_$(1),BLOCK=$(1) STAGE=handoff_netlist BUILD_DIR=$(HANDOFF_LEVELS)/$(1) NETLIST=$(HANDOFF)/$(1).v \
	  SUPPLY_NETLIST=$(HANDOFF)/$(1).supply.v $(LAYOUT) flow/handoff/netlist.tcl)
endef
$(eval $(call handoff_netlist,mse_top))
$(eval $(call handoff_netlist,mse_core))

# Parasitics: sign-off's own extraction of each level, which its timing read. The flow's final
# extraction is compared with it in the log.
$(HANDOFF)/%.spef: $(BUILD)/signoff/%$(HANDOFF_RUN)/parasitics/SS.spef
	$(call handoff_step,spef_$*,python3 scripts/compare_spef.py $(HANDOFF_LEVELS)/$*/final.spef $<)
	@mkdir -p $(@D)
	cp $< $@

# Constraints by mode, written on the final database with the hand-off parasitics
$(HANDOFF)/mse_top_%.sdc: $(HANDOFF_LEVELS)/mse_top/final.def $(HANDOFF)/mse_top.spef flow/handoff/sdc.tcl constraints/mse_top.sdc
	$(call handoff_step,sdc_$*,$(call handoff_layout,handoff_sdc,flow/handoff/sdc.tcl,MODE=$* SPEF=$(HANDOFF)/mse_top.spef SDC=$@))

$(HANDOFF)/mse_top.upf: upf/mse_top.upf
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mse_top_bumps.csv: flow/mse_top/bumps.csv
	@mkdir -p $(@D)
	cp $< $@

# The models against flat timing of both routed netlists at every port, in functional mode
MODEL_PORTS = BUILD=$(HANDOFF_LEVELS) REPORTS=$(HANDOFF_WORK) $(LAYOUT) scripts/model_ports.tcl
MODEL_RUNS := $(foreach corner,$(HANDOFF_CHECKED_CORNERS),handoff-model-$(corner))

$(HANDOFF_WORK)/flat_ports_%.tsv: $(HANDOFF_LEVELS)/mse_top/final.def $(HANDOFF_LEVELS)/mse_core/final.def $(HANDOFF)/mse_top_func.sdc scripts/model_ports.tcl
	$(call handoff_step,flat_ports_$*,VIEW=flat CORNER=$* SDC=$(HANDOFF)/mse_top_func.sdc TABLE=$@ $(MODEL_PORTS))

$(HANDOFF_WORK)/model_ports_%.tsv: $(HANDOFF)/mse_top_%.lib $(HANDOFF)/mse_top_func.sdc scripts/model_ports.tcl
	$(call handoff_step,model_ports_$*,VIEW=model CORNER=$* MODEL=$< SDC=$(HANDOFF)/mse_top_func.sdc TABLE=$@ $(MODEL_PORTS))

.PHONY: $(MODEL_RUNS)
$(MODEL_RUNS): handoff-model-%: $(HANDOFF_WORK)/flat_ports_%.tsv $(HANDOFF_WORK)/model_ports_%.tsv scripts/compare_model.tcl
	$(call handoff_step,compare_model_$*,tclsh scripts/compare_model.tcl $* $(word 1,$^) $(word 2,$^) $(HANDOFF)/mse_top_func.sdc)

# Planted: the SS model made from the clock tree's database, before routing
$(HANDOFF_WORK)/early_ports_SS.tsv: $(HANDOFF_EARLY_TOP)/views/early/mse_top_SS.lib $(HANDOFF)/mse_top_func.sdc scripts/model_ports.tcl
	$(call handoff_step,early_ports_SS,VIEW=model CORNER=SS MODEL=$< SDC=$(HANDOFF)/mse_top_func.sdc TABLE=$@ $(MODEL_PORTS))

.PHONY: handoff-model-fails
handoff-model-fails: $(HANDOFF_WORK)/flat_ports_SS.tsv $(HANDOFF_WORK)/early_ports_SS.tsv
	$(call handoff_planted,$@,tclsh scripts/compare_model.tcl SS-early $^ $(HANDOFF)/mse_top_func.sdc,^model against flat SS-early: FAIL .* ps in the model against)

# Each SDC read alone on the hand-off netlist and parasitics, against sign-off's worst setup and hold.
# This runs in OpenROAD, whose timer sign-off uses: the layout tool's timer put 5.9 ps more on one arc of
# the reset synchronizer's bypass in shift mode.
READBACK_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECKED_CORNERS),handoff-readback-$(mode)-$(corner)))
READBACK = $(HANDOFF_ENV) NETLIST=$(HANDOFF)/mse_top.v SPEF=$(HANDOFF)/mse_top.spef \
	REPORT=$(HANDOFF_SIGNOFF)/report.json LAYOUT_DEF=$(HANDOFF_TOP_DEF) \
	$(PIN) openroad -no_splash -exit scripts/sdc_readback.tcl
READBACK_INPUTS = $(HANDOFF)/mse_top.v $(HANDOFF)/mse_top.spef scripts/sdc_readback.tcl

define handoff_readback
.PHONY: handoff-readback-$(1)-$(2)
handoff-readback-$(1)-$(2): $(HANDOFF)/mse_top_$(1).sdc $(READBACK_INPUTS)
	$$(call handoff_step,readback_$(1)_$(2),MODE=$(1) CORNER=$(2) SDC=$(HANDOFF)/mse_top_$(1).sdc $$(READBACK))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECKED_CORNERS),$(eval $(call handoff_readback,$(mode),$(corner)))))

# Planted: far-side input budgets 5 ps longer in the functional SDC, at SS
.PHONY: handoff-readback-fails
handoff-readback-fails: $(HANDOFF)/mse_top_func.sdc $(READBACK_INPUTS) tests/cases/handoff_sdc_fault.sed
	@mkdir -p $(HANDOFF_WORK)
	sed -f tests/cases/handoff_sdc_fault.sed $< > $(HANDOFF_WORK)/planted_func.sdc
	@! cmp -s $< $(HANDOFF_WORK)/planted_func.sdc || { echo "$@: the planted edit changed nothing"; exit 1; }
	$(call handoff_planted,$@,MODE=func CORNER=SS SDC=$(HANDOFF_WORK)/planted_func.sdc $(READBACK),^sdc read-back func SS: FAIL .setup differs)

# Planted: the tool's own abstract, whose M7 blockage covers every band
.PHONY: handoff-lef-fails
handoff-lef-fails: $(HANDOFF_WORK)/mse_top.lef
	$(call handoff_planted,$@,$(call handoff_layout,check_abstract_raw,scripts/check_abstract.tcl,LEF=$(HANDOFF_WORK)/mse_top.raw.lef),^FAIL fabric_bands: .*abstract 8.000 by)

# Planted: a GDS whose partition cell is empty
.PHONY: handoff-gds-fails
handoff-gds-fails: $(HANDOFF)/mse_top.gds tests/cases/handoff_gds_fault.py
	$(PIN) klayout -zz -rd gds=$< -rd out=$(HANDOFF_WORK)/empty_partition.gds -r tests/cases/handoff_gds_fault.py
	$(call handoff_planted,$@,$(GDS_CHECK)$(HANDOFF_WORK)/empty_partition.gds,^FAIL mse_core: 0 instances)

# Views, their checks, then the manifest, which is written only once every check has passed
.PHONY: handoff handoff-views handoff-checks handoff-fails
.PHONY: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-upf handoff-bumps
handoff-gds: $(HANDOFF)/mse_top.gds
handoff-lef: $(HANDOFF)/mse_top.lef
handoff-lib: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mse_top_$(corner).lib)
handoff-netlist: $(foreach level,mse_top mse_core,$(HANDOFF)/$(level).v $(HANDOFF)/$(level).supply.v)
handoff-spef: $(HANDOFF)/mse_top.spef $(HANDOFF)/mse_core.spef
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/mse_top_$(mode).sdc)
handoff-upf: $(HANDOFF)/mse_top.upf
handoff-bumps: $(HANDOFF)/mse_top_bumps.csv
handoff-views: $(HANDOFF_FILES)

handoff-checks: handoff-views
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j 2 -O $(MODEL_RUNS) $(READBACK_RUNS) \
	  || { echo "handoff-checks: FAIL"; exit 1; }
	@echo "handoff-checks: the models match flat timing and every SDC gives sign-off's worst slacks"

handoff: handoff-checks
	$(call handoff_step,manifest,python3 scripts/handoff_manifest.py $(HANDOFF_LIST) $(HANDOFF) $(HANDOFF)/MANIFEST.tsv)
	@sort -k2 -n -r $(HANDOFF_WORK)/times/* | awk '{ total += $$2; printf "  %-28s %5d s\n", $$1, $$2 } END { printf "  %-28s %5d s\n", "all steps", total }'

# Planted: a GDS in which the partition places a renamed copy of a kit cell
.PHONY: handoff-gds-copy-fails
handoff-gds-copy-fails: $(HANDOFF)/mse_top.gds tests/cases/handoff_gds_copy.py
	$(PIN) klayout -zz -rd gds=$< -rd out=$(HANDOFF_WORK)/copied_cell.gds -r tests/cases/handoff_gds_copy.py
	$(call handoff_planted,$@,$(GDS_CHECK)$(HANDOFF_WORK)/copied_cell.gds,^FAIL copies: 1 library cells come twice)

handoff-fails: handoff-lef-fails handoff-model-fails handoff-readback-fails handoff-gds-fails handoff-gds-copy-fails
	@echo "handoff-fails: every planted fault failed its check"
