# Tools of the flow. Synthesis runs gatesyn and the layout runs laypnr; everything else is in the Makefile.

THREADS ?= 4
CPUS ?= 8-11
PIN := taskset -c $(CPUS)

RAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# $(call synth,LEVEL) TOP FILE_LIST SDC OUT_DIR. The top takes the partition as a black box and keeps each
# clamp whole, so that no logic is merged across a clamp.
SYNTH_SETTINGS_mse_top := BLACKBOXES=mse_core KEEP_MODULES=mse_clamp
synth = env LIB_DIR=$(PLATFORM_DIR)/lib/NLDM RAM_LIBS="$(RAM_LIBS)" THREADS=$(THREADS) $(SYNTH_SETTINGS_$(1)) \
	$(PIN) gatesyn tools/synth.tcl

# LAYOUT SCRIPT, with BLOCK and STAGE in the environment; the log goes beside the stage's database
LAYOUT = $(PIN) laypnr -exit -no_splash -threads $(THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
