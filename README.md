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

Both levels are **signed off**: a whole sign-off run from a clean checkout gave SIGNOFF PASS for
`mse_core` and then for `mse_top`, whose `levels` check accepted the partition's run on the same GDS and
RTL (`runs/signoff.rst`, figures in `runs/signoff.csv`, report excerpts in `runs/excerpts/`). Nothing
stands open, so there is no `signoff/pending` list. The project's own checks passed on the same build.

**RTL freeze** is declared at commit `82de104`, the last change to `rtl/`. That change held the
partition's scan outputs low outside test mode, after the four-state simulation of the routed netlists
showed them unknown (case 7 of the *Design review*). Any later RTL change needs a reason from a report, a
review or a failing test. The die outline of the frozen netlist is 250.0 x 166.45 um at 48.1%, as derived
in the specification's section *Floorplan*.

The reading of the round-trip requirement is derived in the specification's section *Read round trip*.
In short, we read the 512 ns read round trip as the time a read holds its window lines; the engine's own
stages take 10 to 11 cycles of it, so the switch may take up to 502 cycles port to port at full rate.

Targets against results. Unless the last column names another run, the figures come from the whole
sign-off runs in `runs/signoff.rst` (partition at `a4dbabf`, top at `ce3ab2d`), whose bench runs give the
rates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +127 ps (`mse_core`), +238 ps (`mse_top`) | whole sign-off |
| Hold at FF | at least 0 | +7.1 ps (`mse_core`), +4.3 ps (`mse_top`) | whole sign-off |
| Flat timing across both levels, every mode | at least 0 | worst setup +144.9 ps (SS), worst hold +4.3 ps (FF), TNS 0 | `make check-flat-timing` |
| Hold with the rails at opposite limits | at least 0 | +15.6 ps into, +15.0 ps out of the partition | `make check-mixed-rails` |
| Port registers' insertion delay | within 30 ps of the level's mean | within, at SS and FF at both levels | `make check-port-clocks` |
| Read rate (completion bytes) | at least 99% | 99.64% | bench `+test=workload` |
| Write rate (write bytes, retransmits included) | at least 99% | 99.76% | bench `+test=workload` |
| Rate at a 511 ns port-to-port round trip | reported only | 96.9% read, 96.8% write | bench `+test=rate511` |
| NAK to first retransmitted beat | at most 8 cycles | 8 cycles | bench `+test=workload` |
| Base advance over retired lines | up to 4 in one cycle | held by an assertion in every run | bench |
| Cells (synthesis, both levels) | about 50,000 | 44,316 + 5,450 = 49,766 at 5 streams | whole sign-off |
| SLVT share | at most 28% of cells | 0.9% (`mse_core`), 0.1% (`mse_top`), routed | `scripts/vt_share.tcl` |
| Die and utilization | 3:2 at 48% | 250.0 x 166.45 um, 48.1% | `make check-top` |
| Signal layers | M1 to M7, a third of M7 kept for fabric buses | no net above M7, bands of 8 um in every 24 um free | sign-off routing, floorplan checks |
| Power at SS on the workload | reported | 62.3 mW (`mse_core`, macros 43.1 mW), 65.4 mW in all | whole sign-off |
| Static drop, `mse_core` | 0.6% | `VDDM` 0.33%, `VSS` 0.25% | whole sign-off |
| Static drop, `mse_top` | 1.8% per rail | `VDD` 0.34%, `VDDM` 0.63%, `VSS` 0.48% | whole sign-off |
| DRC and LVS | no class beyond a stock block's | pass at both levels, no router violation (DRC on sampled windows) | whole sign-off |
| Coverage | 90% of lines and branches | 100% / 99.8% (`mse_core`), 99.1% / 98.7% (`mse_top`) | whole sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 26/30 and 20/20 (`mse_core`), 29/30 and 20/20 (`mse_top`) | whole sign-off |
| Scan shift | every chain | 19 chains shifted and captured | `make check-scan` |
| Rail off, four states | outputs and strip flops known, traffic resumes | held at every edge, two power-ups | `make check-netlist-xsim` |
| MBIST on the routed netlists | all nine macros | 9 of 9 pass | `make check-netlist-mbist` |

Estimates: power, drop and every path through an SRAM rest on the kit's typical-only fakeram views.

The static-drop requirement is 3% per rail at 1.25 times the workload, which is 2.4% at the workload's own
power; the specification shares it out as 0.6% to the partition and 1.8% to the top.

## Known weak points

- A far side that ends a failed read with a single error completion, not one for every beat, makes the
  read time out, and its tag stays quarantined until the partition's next reset.
- Four of the partition's 30 sampled mutants and one of the top's survive. Two of the partition's (a clock
  inversion at the metadata macro and a reset value of a tick counter) cannot be seen in zero-delay
  simulation.
- The NAK-to-beat latency is exactly the 8-cycle limit, with no margin.
- A newly ready stream can be picked ahead of one that was already waiting, by at most two reads.
- Hold at FF is +4.3 ps at the top and flat, and +7.1 ps in the partition alone. The DRC deck ran on
  sampled windows, and every figure through an SRAM rests on typical-only macro views.
- The strip's own chains end on flops whose state follows the layout's stitching, so `scan_out[2:0]`
  carries those flops in functional mode. They were known in every run, but nothing holds them low.

## Documents

- `doc/specification.rst`: the plan of the block, with its floorplan, clocking, power sequence and budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/integration.rst`: what the chip needs to place, supply, clock, constrain and test each copy.
- `doc/design_review.rst`: the faults found in the plan and the test or run that covers each.
- `doc/handoff.rst`: the views handed to the chip team, how they are checked and their limits.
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
check, and the planted faults of the SLVT and `scan_en` checks. `make -k signoff` rebuilds every level
from a clean checkout to GDS and runs the sign-off command on each level and then the project's own checks
(about 40 minutes on 8 cores); it runs outside CI. `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`. It was run so from a clean checkout at `a4dbabf`, where the top failed one check, and
after the fix the top and the own checks were run again on that build at `ce3ab2d` (`runs/signoff.rst`). `make model` runs the protocol models (Debian package `rumur`), outside CI.

`make handoff` writes the views for the chip team into `build/handoff/` from the final databases and
sign-off's extraction, checks them and lists them in `MANIFEST.tsv`. `make handoff-fails` runs the planted
faults of those checks (`doc/handoff.rst`). Both need a finished `make signoff` build.
