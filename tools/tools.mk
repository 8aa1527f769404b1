# Tools of the flow. Synthesis runs gatesyn and the layout runs laypnr; everything else is in the Makefile.

THREADS ?= 4
CPUS ?= 8-11
PIN := taskset -c $(CPUS)

RAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# $(call synth,LEVEL) TOP FILE_LIST SDC OUT_DIR. The top takes the partition as a black box and keeps each
# clamp whole, so that no logic is merged across a clamp.
SYNTH_SETTINGS_mse_top := BLACKBOXES=mse_core KEEP_MODULES="mse_clamp mse_reset_sync"
synth = env LIB_DIR=$(PLATFORM_DIR)/lib/NLDM RAM_LIBS="$(RAM_LIBS)" THREADS=$(THREADS) $(SYNTH_SETTINGS_$(1)) \
	$(PIN) gatesyn tools/synth.tcl

# LAYOUT SCRIPT, with BLOCK and STAGE in the environment; the log goes beside the stage's database.
# LAYOUT_INPUTS are files of the tool's own that every stage reads (its options, sourced by flow/common.tcl).
LAYOUT_INPUTS := tools/layout_options.tcl
LAYOUT = $(PIN) env LAYOUT_OPTIONS=tools/layout_options.tcl laypnr -exit -no_splash -threads $(THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Messages that fail CI. Synthesis: a constraint that names nothing or can't be read. Layout: an object that
# is not found or a constraint left with nothing (OpenSTA), gaps found by check_setup, an illegal macro
# or placement, a supply shape off its grid.
SYNTH_FAULTS := \[SDC-0[0-9]+\]
LAYOUT_FAULTS := STA-0(349|363|366|471)|Warning: There (is|are) [0-9]+ |DPL-(0033|9520)|PSM-(0038|0039|0069|9098)|^\[ERROR

# $(call equivalence,LEVEL,NETLIST,WORK_DIR): the netlist against the level's RTL (tools/eqcheck.tcl)
EQCHECK_LIBS = $(foreach flavor,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))
equivalence = THREADS=$(THREADS) PIN="$(PIN)" BOXES="$(RAM_LIBS)" tclsh tools/eqcheck.tcl $(1) $(2) $(3) $(BUILD)/$(1)/stages $(BUILD)/$(1)/files.f $(EQCHECK_LIBS)

# A Verilog bench compiled and run in four states: SIMULATOR FILES --top TOP
SIMULATOR := poppy sim
# The same without the cells' specify blocks, for netlists run at zero delay
SIMULATOR_NO_TIMING := -nospecify
