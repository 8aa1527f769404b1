# Spare cells on release 1.2's routed levels (ECO 1's final databases): the base layers of release 1.3.
# Each step saves a database and reruns only when the hash of its inputs changes.

SPARES := $(BUILD)/spares
SPARES_CORE := $(SPARES)/mse_core
SPARES_TOP := $(SPARES)/mse_top
# The levels that the spare step starts from: ECO 1's, or a speed grade's own (fast/fast.mk)
SPARES_FROM_CORE ?= $(ECO1_CORE)
SPARES_FROM_TOP ?= $(ECO1_TOP)
SPARES_SCRIPTS := flow/spares/plan.tcl flow/spares/spares.tcl flow/eco1/common.tcl

# $(call routed_level,DIR,BLOCK,EDIT_INPUTS,EDIT_COMMAND,ENV,LEFS[,REPAIR]): edit, extraction, repair and final
# database of a routed level, where EDIT_COMMAND makes DIR/6_route.odb and REPAIR (flow/eco1/repair.tcl by
# default) makes DIR/7_eco.odb
define routed_level
$(1)/6_route.hash: $(3) FORCE
	$$(call stamp,$(3) $$(SETUP_$(2)),)

$(1)/6_route.odb: $(1)/6_route.hash
	$(4)

$(1)/%.rcx.hash: $(1)/%.odb FORCE
	$$(call stamp,$(1)/$$*.odb $(6) flow/extract.tcl,)

$(1)/%.rcx.spef: $(1)/%.rcx.hash
	$$(call extract_with,$(patsubst $(BUILD)/%,%,$(1)),$$*,$(KIT_LEFS) $(6))

$(1)/7_eco.hash: $(1)/6_route.rcx.hash FORCE
	$$(call stamp,$(1)/6_route.rcx.hash $$(SETUP_$(2)) $(6) flow/eco1/common.tcl $(or $(7),flow/eco1/repair.tcl),)

$(1)/7_eco.odb: $(1)/7_eco.hash $(1)/6_route.rcx.spef
	$$(call eco_layout,$(2),$(1),7_eco,$(or $(7),flow/eco1/repair.tcl),$(5))

$(1)/final.hash: $(1)/7_eco.rcx.hash FORCE
	$$(call stamp,$(1)/7_eco.rcx.hash $$(SETUP_$(2)) $(6) flow/eco1/common.tcl flow/eco1/final.tcl,)

$(1)/final.def: $(1)/final.hash $(1)/7_eco.rcx.spef
	$$(call eco_layout,$(2),$(1),8_final,flow/eco1/final.tcl,$(5))
endef

# $(call level_views,DIR): the partition's LEF and its timing views, each corner in a session of its own
define level_views
$(1)/views/mse_core.lef: $(1)/final.def flow/abstract.tcl
	$$(call eco_layout,mse_core,$(1),views_lef,flow/abstract.tcl,SOURCE_STAGE=final LEF=$$@)

$(1)/views/mse_core_%.lib: $(1)/final.def $(BASE_CORE)/model.sdc flow/timing_model.tcl
	$$(call eco_layout,mse_core,$(1),views_$$*,flow/timing_model.tcl,SOURCE_STAGE=final CORNER=$$* SDC=$(BASE_CORE)/model.sdc LIB=$$@)
endef

# $(call top_gds,DIR,PARTITION_DIR)
define top_gds
$(1)/final.gds: $(1)/final.def $(2)/final.gds flow/merge_gds.py
	$$(PIN) klayout -zz -rd design=$$< -rd out=$$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(2)/views/mse_core.lef" -rd cells="$(KIT_GDS) $(2)/final.gds" -rd empty='fakeram_.*' \
	  -r flow/merge_gds.py > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
	@tail -1 $(1)/logs/gds.log
endef

view_files = $(foreach view,mse_core.lef mse_core_SS.lib mse_core_TT.lib mse_core_FF.lib,$(1)/views/$(view))

# The partition
$(eval $(call routed_level,$(SPARES_CORE),mse_core,$(SPARES_FROM_CORE)/final.def $(SPARES_FROM_CORE)/final.odb $(SPARES_SCRIPTS),\
	$$(call eco_layout,mse_core,$(SPARES_CORE),6_route,flow/spares/spares.tcl,BASE_DB=$(SPARES_FROM_CORE)/final.odb),,))
$(eval $(call level_views,$(SPARES_CORE)))

$(SPARES_CORE)/final.gds: $(SPARES_CORE)/final.def flow/merge_gds.py
	$(call merge_gds,spares/mse_core)

.PHONY: spares-core spares-core-views
spares-core: $(SPARES_CORE)/final.gds
spares-core-views: $(call view_files,$(SPARES_CORE))

# The top, on the spare partition's views
SPARES_TOP_ENV := PARTITION_VIEWS=$(SPARES_CORE)/views
$(eval $(call routed_level,$(SPARES_TOP),mse_top,$(SPARES_FROM_TOP)/final.def $(SPARES_FROM_TOP)/final.odb $(SPARES_SCRIPTS) $(call view_files,$(SPARES_CORE)),\
	$$(call eco_layout,mse_top,$(SPARES_TOP),6_route,flow/spares/spares.tcl,BASE_DB=$(SPARES_FROM_TOP)/final.odb $(SPARES_TOP_ENV)),\
	$(SPARES_TOP_ENV),$(SPARES_CORE)/views/mse_core.lef))
$(eval $(call top_gds,$(SPARES_TOP),$(SPARES_CORE)))

.PHONY: spares-top spares
spares-top: $(SPARES_TOP)/final.gds
spares: spares-core spares-core-views spares-top
