# Turnstone-MSE: migration stream engine

The migration stream engine copies a device's state from one PCIe endpoint to another during live
migration. It reads the source in tagged reads of up to 512 bytes, puts the completions back in order in
a 256-line reorder window, shifts the bytes to the destination offset, adds a CRC-32C to each chunk and
sends sequenced 64-byte writes that stay in a 256-line retry window until the far side acknowledges them.
It is built in ASAP7 for a 1.0 GHz core clock, with about 50,000 standard cells and nine SRAM macros, in
two levels: `mse_core`, the datapath on the switched migration rail (`VDDM`), and `mse_top`, the always-on
strip on `VDD` with the APB registers, synchronizers, power controller, clamps and port boundary flops.
The chip places four copies of `mse_top`, one for each port group; `doc/integration.rst` tells its team
what each copy needs.

![mse_top, the whole block: the partition's routed layout above, the strip along the south edge, the nine SRAM outlines in white](doc/images/mse_top_block.png)

The picture is drawn from the merged GDS of the closure run (`make image`): signal layers M2 to M7, the
M8 and M9 straps left out. The gaps in the M7 routing over the partition are the fabric bands.

## Status

Release 1.0 is **signed off**. One run from a clean checkout at commit `fb509bc`, `make -k signoff
SIGNOFF_FLAGS=--record`, gave SIGNOFF PASS for `mse_core` and then for `mse_top`, whose `levels` check
accepted the partition's run and whose goals include the die outline. The project's own checks passed on
the same build, and `make handoff` then built and checked the hand-off views (`runs/closure.rst`,
figures in `runs/signoff.csv`, report excerpts in `runs/excerpts/`). Nothing stands open, so there is no
`signoff/pending` list.

**RTL freeze** is declared at commit `82de104`, the last change to `rtl/`. The die outline of the frozen
netlist is 250.024 x 166.45 um, 3:2 at 48.1% of the synthesized cells and the macros, as derived in the
specification's section *Floorplan*.

The reading of the round-trip requirement is derived in the specification's section *Read round trip*.
In short, we read the 512 ns read round trip as the time a read holds its window lines; the engine's own
stages take 10 to 11 cycles of it, so the switch may take up to 502 cycles port to port at full rate.

Targets against results. Every figure comes from the closure run at `fb509bc` (both levels, own checks
and hand-off on one build), whose bench runs give the rates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +129.0 ps (`mse_core`), +224.8 ps (`mse_top`) | sign-off, both levels |
| Hold at FF | at least 0, and +10 ps kept for the chip's own timing | +12.9 ps (`mse_core`), +14.0 ps (`mse_top`) | sign-off, both levels |
| Flat timing across both levels, every mode | at least 0 | worst setup +150.4 ps (SS), worst hold +12.9 ps (FF), TNS 0 | `make check-flat-timing` |
| Hold with the rails at opposite limits | at least 0 | +16.3 ps into, +18.2 ps out of the partition | `make check-mixed-rails` |
| Port registers' insertion delay | within 30 ps of the level's mean | within 2.7 ps (strip) and 9.3 ps (partition) at SS | `make check-port-clocks` |
| Read rate (completion bytes) | at least 99% | 99.64% | bench `+test=workload` |
| Write rate (write bytes, retransmits included) | at least 99% | 99.76% | bench `+test=workload` |
| Rate at a 511 ns port-to-port round trip | reported only | 96.9% read, 96.8% write | bench `+test=rate511` |
| NAK to first retransmitted beat | at most 8 cycles | 8 cycles | bench `+test=workload` |
| Read timeout | at the cycle that the specification gives | every timeout at its cycle, at all 16 tick phases | bench `+test=timeout` |
| Base advance over retired lines | up to 4 in one cycle | held by an assertion in every run | bench |
| Cells (synthesis, both levels) | about 50,000 | 44,316 + 5,450 = 49,766 at 5 streams | sign-off `size` |
| Cells placed and routed | at most 90,000 and 10,000 | 60,465 (`mse_core`), 9,682 (`mse_top`) | sign-off `size` |
| SLVT share | at most 28% of cells | 0.8% (`mse_core`), 0.1% (`mse_top`), routed | `scripts/vt_share.tcl` |
| Die outline | 41,500 to 41,700 um², 3:2 at 48% | 41,616 um², 250.024 x 166.45 um; 55.2% after routing | sign-off `goals` |
| Signal layers | M1 to M7, a third of M7 kept for fabric buses | no net above M7, bands of 8 um in every 24 um free, open in the abstract | sign-off routing, floorplan and abstract checks |
| Power at SS on the workload | reported | 62.9 mW (`mse_core`, macros 43.1 mW), 66.1 mW in all | sign-off `power` |
| Static drop, `mse_core` | 0.6% | `VDDM` 0.33%, `VSS` 0.25% | sign-off `ir` |
| Static drop, `mse_top` | 1.8% per rail | `VDD` 0.35%, `VDDM` 0.64%, `VSS` 0.49% | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's | pass at both levels, no router violation (DRC on sampled windows) | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100% / 99.8% (`mse_core`), 99.1% / 98.7% (`mse_top`) | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 27/30 and 20/20 (`mse_core`), 30/30 and 20/20 (`mse_top`) | sign-off `mutants` |
| Scan shift | every chain | 19 chains shifted and captured | `make check-scan` |
| Rail off, four states | outputs and strip flops known, traffic resumes | held at every edge, two power-ups | `make check-netlist-xsim` |
| MBIST on the routed netlists | all nine macros | 9 of 9 pass | `make check-netlist-mbist` |
| Liberty models against flat timing | within 10 ps at every port | within 2.5 ps at SS and FF | `make handoff` |
| Hand-off SDC read back | sign-off's worst slacks within 1 ps | setup within 0.14 ps, hold exact, every mode at SS and FF | `make handoff` |

Estimates: power, drop and every path through an SRAM rest on the kit's typical-only fakeram views.

The static-drop requirement is 3% per rail at 1.25 times the workload, which is 2.4% at the workload's own
power; the specification shares it out as 0.6% to the partition and 1.8% to the top.

## Release 1.0

The release is tag `v1.0`. It was built and signed off at commit `fb509bc`; the commits after it up to the
tag change only `runs/`, `doc/` and this README. `make handoff` writes these views of `mse_top` into
`build/handoff/`, each listed with its size and SHA-256 in `MANIFEST.tsv` (`doc/handoff.rst`):

| View | Files |
|---|---|
| Layout | `mse_top.gds` (both levels; the fakeram macros are empty cells of their own names, since the kit has no SRAM layout) |
| Abstract | `mse_top.lef` (pins on the south edge, M1 to M8 blocked except the M7 fabric bands) |
| Timing models | `mse_top_SS.lib`, `mse_top_TT.lib`, `mse_top_FF.lib` |
| Netlists | `mse_top.v`, `mse_core.v`, and `mse_top.supply.v`, `mse_core.supply.v` with supply pins |
| Parasitics | `mse_top.spef`, `mse_core.spef` (sign-off's extraction; the kit has one extraction corner) |
| Constraints | `mse_top_func.sdc`, `mse_top_off.sdc`, `mse_top_shift.sdc`, `mse_top_mbist.sdc` |
| Power intent and bumps | `mse_top.upf`, `mse_top_bumps.csv` |

## Known weak points

- A far side that ends a failed read with a single error completion, not one for every beat, makes the
  read time out, and its tag stays quarantined until the partition's next reset.
- Three of the partition's 30 sampled mutants survive: a clock inversion at the metadata macro, which no
  zero-delay simulation can see but sign-off timing would fail, a compared constant that `merge_phase`
  never takes, and a reset value that the sender never reads before it is rewritten. The bench's notes
  (`tb/README.rst`) give the reasoning, which no formal proof backs.
- If a stream's next descriptor is loaded right after it ends and `rst_n` comes within 13 cycles of that
  descriptor's last acknowledgment, the second descriptor sets neither DONE nor ERR. The interface states
  it, and the bench's reset sweep starts at 20 cycles.
- The NAK-to-beat latency is exactly the 8-cycle limit, with no margin.
- A newly ready stream can be picked ahead of one that was already waiting, by at most two reads.
- The top holds 9,682 cells against its limit of 10,000, so little room is left for more repair there.
- The DRC deck ran on sampled windows, the kit has no antenna rules, and every figure through an SRAM
  rests on typical-only macro views. No power-aware tool has read the UPF.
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
`runs/signoff.csv`. It was run so from a clean checkout at `fb509bc` (`runs/closure.rst`). `make model` runs the protocol models (Debian package `rumur`), outside CI.

`make handoff` writes the views for the chip team into `build/handoff/` from the final databases and
sign-off's extraction, checks them and lists them in `MANIFEST.tsv`. `make handoff-fails` runs the planted
faults of those checks (`doc/handoff.rst`). Both need a finished `make signoff` build.
