# Power-on with clk starting late, on the routed netlists that the other netlist checks read (NETLIST_TOP,
# NETLIST_CORE, and the package from NETLIST_DESIGN). Both resets fall while clk is held low, and presetn rises
# POWER_ON_CYCLES clk cycles after clk's first rising edge. The -fails target releases presetn before clk
# starts, later than its pclk synchronizer can cover, and passes only if the check reports the unknowns.

POWER_ON_CYCLES ?= 0
POWER_ON_FAIL_CYCLES ?= -30

POWER_ON_CHECKS := check-power-on check-power-on-fails

POWER_ON_PACKAGE = $(filter %mse_pkg.sv,$(NETLIST_BENCH))

# $(call power_on_run,DIR,CYCLES): probe, file list and run; status holds the simulator's exit
power_on_run = mkdir -p $(1); \
	$(NETLIST_GEN) rail-probe $(NETLIST_TOP) $(NETLIST_CORE) $(1)/mse_rail_probe.sv $(NETLIST_MODELS) \
	  --dut mse_power_on_tb.dut || exit 1; \
	printf '%s\n' $(NETLIST_DIR)/cells.v $(NETLIST_ICG) sram/fakeram_256x128.v sram/fakeram_256x64.v \
	  $(NETLIST_CORE) $(NETLIST_TOP) $(POWER_ON_PACKAGE) $(1)/mse_rail_probe.sv tests/power_on/mse_power_on_tb.sv \
	  > $(1)/files.f; \
	start=$$(date +%s); \
	$(PIN) $(SIMULATOR) -f $(1)/files.f --top mse_power_on_tb +presetn_cycles=$(2) > $(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(power-on: [^ ]|netlist power-on)' $(1)/sim.log; \
	echo "$(1)/sim.log: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -q '^netlist power-on:' $(1)/sim.log || echo "netlist power-on: FAIL: no verdict"

.PHONY: $(POWER_ON_CHECKS)
check-power-on: $(NETLIST_DEPS) $(NETLIST_DIR)/cells.v $(POWER_ON_PACKAGE)
	@$(call power_on_run,$(NETLIST_DIR)/power-on,$(POWER_ON_CYCLES)); \
	  test $$status -eq 0 && grep -q '^netlist power-on: PASS' $(NETLIST_DIR)/power-on/sim.log

# The clk halves of mse_cdc's event handshakes then never see presetn, so they and IRQ_STATUS stay unknown
check-power-on-fails: $(NETLIST_DEPS) $(NETLIST_DIR)/cells.v $(POWER_ON_PACKAGE)
	@$(call power_on_run,$(NETLIST_DIR)/power-on-fails,$(POWER_ON_FAIL_CYCLES)); \
	  if test $$status -ne 0 && grep -qE '^netlist power-on: FAIL: [0-9]+ unknown values; outputs: .*irq.*; strip flops: [0-9]+ \(.*u_cdc [0-9]+' \
	    $(NETLIST_DIR)/power-on-fails/sim.log; then \
	    echo "check-power-on-fails: presetn released at clk cycle $(POWER_ON_FAIL_CYCLES) left mse_cdc unknown, and the check reported it"; \
	  else echo "check-power-on-fails: presetn released at clk cycle $(POWER_ON_FAIL_CYCLES) went unreported"; exit 1; fi
