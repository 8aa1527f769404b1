# Functional ECO 3 on ECO 2's routed top (the spare-cell top). The partition's RTL is unchanged, so its layout
# stays ECO 2's and the top reads ECO 2's partition views. The change needs more flops than the strip has
# spares, so it adds cells: the cones of the changed registers are copied from ECO 3's synthesis into the
# routed top, the removed registers and the gates that then drive nothing are taken out, and no cell of the
# start moves. Repair by ECO follows, then the boundary's hold with the rails apart, as the top's own flow
# has it. Each step saves a database and reruns only when the hash of its inputs changes.

ECO3_BASE_TOP := $(ECO2_TOP)
ECO3_VIEWS := $(ECO2_CORE)/views
ECO3_TOP_ENV := PARTITION_VIEWS=$(ECO3_VIEWS)
ECO3_TOP_LIBS = $(ECO1_LIBS) $(ECO3_VIEWS)/mse_core_SS.lib

# Cones of the changed and added registers, from the resynthesized top into the routed one. The spare cells
# are not in the synthesis, and stay as they are.
$(ECO3_TOP)/edits.hash: $(ECO3_TOP)/synth.v $(ECO3_BASE_TOP)/final.def FORCE
	$(call stamp,$(ECO3_TOP)/synth.v $(ECO3_BASE_TOP)/final.v $(ECO3_VIEWS)/mse_core_SS.lib flow/eco1/cones.py flow/eco3/cones.py,)

$(ECO3_TOP)/edits.tcl: $(ECO3_TOP)/edits.hash
	$(PIN) python3 flow/eco3/cones.py --routed $(ECO3_BASE_TOP)/final.v --new $(ECO3_TOP)/synth.v --liberty $(ECO3_TOP_LIBS) \
	  --blocks mse_core --hold scan_en=0 test_mode=0 --keep 'spare_*' \
	  --tcl $@ --report $(ECO3_TOP)/cones.txt --removed $(ECO3_TOP)/removed.txt

# Edit, repair, boundary and final files, each step on OpenROAD's extraction of the step before
ECO3_TOP_INPUTS := $(SETUP_TOP) $(call view_files,$(ECO2_CORE)) flow/eco1/common.tcl

$(ECO3_TOP)/6_route.hash: $(ECO3_TOP)/edits.tcl $(ECO3_BASE_TOP)/final.def FORCE
	$(call stamp,$(ECO3_TOP)/edits.tcl $(ECO3_BASE_TOP)/final.odb $(ECO3_TOP_INPUTS) flow/eco3/edit.tcl,)

$(ECO3_TOP)/6_route.odb: $(ECO3_TOP)/6_route.hash
	$(call eco_layout,mse_top,$(ECO3_TOP),6_route,flow/eco3/edit.tcl,BASE_DB=$(ECO3_BASE_TOP)/final.odb EDITS=$(ECO3_TOP)/edits.tcl $(ECO3_TOP_ENV))

$(ECO3_TOP)/%.rcx.hash: $(ECO3_TOP)/%.odb FORCE
	$(call stamp,$(ECO3_TOP)/$*.odb $(ECO3_VIEWS)/mse_core.lef flow/extract.tcl,)

$(ECO3_TOP)/%.rcx.spef: $(ECO3_TOP)/%.rcx.hash
	$(call extract_with,eco3/mse_top,$*,$(KIT_LEFS) $(ECO3_VIEWS)/mse_core.lef)

$(ECO3_TOP)/6_repair.hash: $(ECO3_TOP)/6_route.rcx.hash FORCE
	$(call stamp,$(ECO3_TOP)/6_route.rcx.hash $(ECO3_TOP_INPUTS) flow/eco1/repair.tcl,)

$(ECO3_TOP)/6_repair.odb: $(ECO3_TOP)/6_repair.hash $(ECO3_TOP)/6_route.rcx.spef
	$(call eco_layout,mse_top,$(ECO3_TOP),6_repair,flow/eco1/repair.tcl,$(ECO3_TOP_ENV))

$(ECO3_TOP)/7_eco.hash: $(ECO3_TOP)/6_repair.rcx.hash FORCE
	$(call stamp,$(ECO3_TOP)/6_repair.rcx.hash $(ECO3_TOP_INPUTS) flow/eco3/boundary.tcl,)

$(ECO3_TOP)/7_eco.odb: $(ECO3_TOP)/7_eco.hash $(ECO3_TOP)/6_repair.rcx.spef
	$(call eco_layout,mse_top,$(ECO3_TOP),7_eco,flow/eco3/boundary.tcl,$(ECO3_TOP_ENV))

$(ECO3_TOP)/final.hash: $(ECO3_TOP)/7_eco.rcx.hash FORCE
	$(call stamp,$(ECO3_TOP)/7_eco.rcx.hash $(ECO3_TOP_INPUTS) flow/eco1/final.tcl,)

$(ECO3_TOP)/final.def: $(ECO3_TOP)/final.hash $(ECO3_TOP)/7_eco.rcx.spef
	$(call eco_layout,mse_top,$(ECO3_TOP),8_final,flow/eco1/final.tcl,$(ECO3_TOP_ENV))

$(eval $(call top_gds,$(ECO3_TOP),$(ECO2_CORE)))

# The ECO'd top's timing models for the hand-off, one corner a session
$(ECO3_TOP)/model.sdc: constraints/mse_top.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO3_TOP)/views/mse_top_%.lib: $(ECO3_TOP)/final.def $(ECO3_TOP)/model.sdc flow/timing_model.tcl
	$(call eco_layout,mse_top,$(ECO3_TOP),views_$*,flow/timing_model.tcl,SOURCE_STAGE=final CORNER=$* SDC=$(ECO3_TOP)/model.sdc LIB=$@ $(ECO3_TOP_ENV))

.PHONY: eco3-top eco3-top-views eco3
eco3-top: $(ECO3_TOP)/final.gds
eco3-top-views: $(foreach corner,SS TT FF,$(ECO3_TOP)/views/mse_top_$(corner).lib)
eco3: eco3-synth eco3-top eco3-top-views

# Worst paths into the registers that the change adds or rewires, on ECO 2's final top and on ECO 3's
$(ECO3_TOP)/reports/paths.txt: $(ECO3_TOP)/final.def $(ECO3_BASE_TOP)/final.def flow/eco3/paths.tcl
	$(call eco_layout,mse_top,$(ECO3_TOP),paths_eco2,flow/eco3/paths.tcl,DB=$(ECO3_BASE_TOP)/final.odb SPEF=$(ECO3_BASE_TOP)/final.spef OUT=$(ECO3_TOP)/reports/paths_eco2.txt $(ECO3_TOP_ENV))
	$(call eco_layout,mse_top,$(ECO3_TOP),paths_eco3,flow/eco3/paths.tcl,DB=$(ECO3_TOP)/final.odb SPEF=$(ECO3_TOP)/final.spef OUT=$(ECO3_TOP)/reports/paths_eco3.txt $(ECO3_TOP_ENV))
	cat $(ECO3_TOP)/reports/paths_eco2.txt $(ECO3_TOP)/reports/paths_eco3.txt > $@

.PHONY: eco3-top-paths
eco3-top-paths: $(ECO3_TOP)/reports/paths.txt

# The [frozen] exceptions of signoff/mse_top_eco3.toml, printed from the cone step's report: the new and removed
# registers by pattern, then the removed gates by name. Their names follow the RTL patch, so they are printed
# again and pasted whenever the patch changes (sign-off's frozen check fails on a stale list).
.PHONY: eco3-frozen-except
eco3-frozen-except: $(ECO3_TOP)/edits.tcl flow/eco3/except.py
	@python3 flow/eco3/except.py $(ECO3_TOP)/cones.txt $(ECO3_TOP)/removed.txt

# Both levels of the ECO in one folder, as the hand-off reads them: links to ECO 3's top and ECO 2's partition.
# They are made when make reads this file, so that every rule of the hand-off finds its inputs through them.
ECO3_LEVELS := $(ECO3)/levels
$(shell mkdir -p $(ECO3_LEVELS) && ln -sfn ../mse_top $(ECO3_LEVELS)/mse_top && ln -sfn ../../eco2/mse_core $(ECO3_LEVELS)/mse_core)
