# Turnstone-MSE: migration stream engine

The migration stream engine copies a device's state from one PCIe endpoint to another during live
migration. It reads the source in tagged reads of up to 512 bytes, puts the completions back in order in
a 256-line reorder window, shifts the bytes to the destination offset, adds a CRC-32C to each chunk and
sends sequenced 64-byte writes that stay in a 256-line retry window until the far side acknowledges them.
It is built in ASAP7 for a 1.0 GHz core clock, with about 50,000 standard cells and nine SRAM macros, in
two levels: `mse_core`, the datapath on the switched migration rail (`VDDM`), and `mse_top`, the always-on
strip on `VDD` with the APB registers, synchronizers, power controller, clamps and port boundary flops.

![mse_core layout](doc/images/mse_core.png)

## Status

The engine is **not signed off**. Both levels are laid out to GDS, and the sign-off command has been run on
them group by group, not yet as one whole run per level, so no level has a SIGNOFF PASS. What is still open
stands in `signoff/pending`. The reading of the round-trip requirement is derived in the specification's
section *Read round trip*. In short, we read the 512 ns read round trip as the time a read holds its
window lines; the engine's own stages take 10 to 11 cycles of it, so the
switch may take up to 502 cycles port to port at full rate.

Targets against results. The figures come from the sign-off runs recorded in `runs/` (named in the last
column) and from the bench's workload run at the same commit.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +122 ps (`mse_core`), +240 ps (`mse_top`) | `signoff_layout.rst`, `boundary_hold.rst` |
| Hold at FF | at least 0 | +7.5 ps (`mse_core`), +3.3 ps (`mse_top`) | same |
| Hold with the rails at opposite limits | at least 0 | +15.1 ps into, +16.8 ps out of the partition | `boundary_hold.rst` |
| Read rate (completion bytes) | at least 99% | 99.64% | bench `+test=workload` |
| Write rate (write bytes, retransmits included) | at least 99% | 99.76% | bench `+test=workload` |
| Rate at a 511 ns port-to-port round trip | reported only | 96.9% read, 96.8% write | bench `+test=rate511` |
| NAK to first retransmitted beat | at most 8 cycles | 8 cycles | bench `+test=workload` |
| Base advance over retired lines | up to 4 in one cycle | held by an assertion in every run | bench |
| Cells (synthesis, both levels) | about 50,000 | 44,316 + 6,099 = 50,415 at 5 streams | `mse_core` and `mse_top` synthesis |
| SLVT share | at most 28% of cells | 0.8% (`mse_core`), 0.1% (`mse_top`), final layouts | `scripts/vt_share.tcl` |
| Die and utilization | 3:2 at 48% | 250.4 x 166.7 um, 48.1% | `check-top` |
| Signal layers | M1 to M7, a third of M7 kept for fabric buses | no net above M7, bands of 8 um in every 24 um free | sign-off routing, floorplan checks |
| Static drop, `mse_core` (`VDDM`) | 0.6% | 0.33% at 61.8 mW (SS) | `signoff_layout.rst` |
| Static drop, `mse_top` | 1.8% per rail | `VDD` 0.33%, `VDDM` 0.59%, `VSS` 0.66%, with the partition at 61.8 mW | `top_ir.rst` |
| DRC and LVS | no class beyond a stock block's | pass at both levels (sampled windows) | `fix_macro_via.rst` |
| Coverage | 90% of lines and branches | 100% / 99.8% (`mse_core`), 99.1% / 98.7% (`mse_top`) | `make test` |
| Mutants | 85% of 30, 70% of 20 in control | 26/30 and 20/20 (`mse_core`), 29/30 and 20/20 (`mse_top`) | `make test` |

Estimates: power, drop and every path through an SRAM rest on the kit's typical-only fakeram views.

The static-drop requirement is 3% per rail at 1.25 times the workload, which is 2.4% at the workload's own
power; the specification shares it out as 0.6% to the partition and 1.8% to the top.

## Documents

- `doc/specification.rst`: the plan of the block, with its floorplan, clocking, power sequence and budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the faults found in the plan and the test or run that covers each.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sram/` | Simulation models of the two SRAM macros |
| `upf/` | Power intent |
| `tb/` | Top-level testbench, far-side models and reference model |
| `model/` | Murphi models of the link protocol and the ack tracker pipeline (`make model`) |
| `constraints/` | SDC of both levels, every mode |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations of both levels |
| `scripts/`, `tests/` | The project's own checks and their test inputs |
| `tools/` | Tool-specific make include, synthesis script and notes |

## Building and testing

The sign-off command `signoff` must be installed, together with the design tools listed in
`tools/README.rst`. `make test` is the test command that CI runs: the bench, coverage and mutants through
the sign-off command at both levels, synthesis and the partition's flow through global placement,
equivalence of that netlist with the RTL, the early constraint checks of both levels and the floorplan
check. `make -k signoff` rebuilds every level from a clean checkout to GDS and runs the sign-off command
and the project's own checks; it runs outside CI and has not yet been run end to end. `make model` runs the protocol models (Debian package `rumur`), outside CI.
