# CI on the deep-window derivative: the sign-off command's lock, design, bench, coverage and mutants on its RTL,
# the partition's flow through placement with the released partition's fault patterns, equivalence and floor
# check, and the early run on both levels

.PHONY: test-deep test-deep-function test-deep-flow test-deep-early
test-deep: test-deep-function test-deep-flow test-deep-early check-deep-mbist-faults

# Coverage joins from the derivative's RTL freeze on
DEEP_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

test-deep-function: deep-sources
	signoff run signoff/mse_core_deep.toml --only $(DEEP_SIGNOFF_ONLY) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-core-deep
	signoff run signoff/mse_top_deep.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-top-deep

test-deep-flow: deep-sources
	$(DEEP_MAKE) ci-flow ci-equivalence check-floorplan check-floorplan-fails

test-deep-early: deep-sources
	$(DEEP_MAKE) $(DEEP)/mse_core/3_place.odb $(DEEP)/mse_top/synth.v
	signoff run signoff/mse_core_deep.toml --early $(DEEP)/mse_core/3_place.def
	signoff run signoff/mse_top_deep.toml --early $(DEEP)/mse_top/synth.v
