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

The picture is drawn from the merged GDS of the release 1.1 run (`make image`): signal layers M2 to M7, the
M8 and M9 straps left out. The gaps in the M7 routing over the partition are the fabric bands.

## Status

Release 1.1 is **signed off**. One run from a clean checkout at commit `a8bc3d0`, `make -k signoff
SIGNOFF_FLAGS=--record`, gave SIGNOFF PASS for `mse_core` and then for `mse_top`, whose `levels` check
accepted the partition's run and whose goals include the die outline. The project's own checks passed on
the same build, and `make handoff` then built and checked the hand-off views (`runs/hold_repair.rst`,
figures in `runs/signoff.csv`, report excerpts in `runs/excerpts/`). Nothing stands open, so there is no
`signoff/pending` list. Releases are named by commit (section *Releases*); the repository carries no tags.

**RTL freeze** is declared at commit `82de104`, the last change to `rtl/`. The die outline of the frozen
netlist is 250.024 x 166.45 um, 3:2 at 48.1% of the synthesized cells and the macros, as derived in the
specification's section *Floorplan*.

The reading of the round-trip requirement is derived in the specification's section *Read round trip*.
In short, we read the 512 ns read round trip as the time a read holds its window lines; the engine's own
stages take 10 to 11 cycles of it, so the switch may take up to 502 cycles port to port at full rate.

Targets against results. Every 1.1 figure comes from the release 1.1 run at `a8bc3d0` (both levels, own
checks and hand-off on one build), whose bench runs give the rates; the 1.0 column is release 1.0's closure
run at `fb509bc` (`runs/closure.rst`). The bench and the RTL did not change between them.

| Target | Limit | 1.1 | 1.0 | Run |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +120.0 ps (`mse_core`), +241.6 ps (`mse_top`) | +129.0 ps, +224.8 ps | sign-off, both levels |
| Setup margin at SS | +100 ps kept, both levels and flat | held (+119.5 ps flat) | held | as above |
| Hold at FF | at least 0, and +10 ps kept for the chip's own timing | +10.4 ps (`mse_core`), +12.1 ps (`mse_top`) | +12.9 ps, +14.0 ps | sign-off, both levels |
| Flat timing across both levels, every mode | at least 0 | worst setup +119.5 ps (SS), worst hold +11.2 ps (FF), TNS 0 | +150.4 ps, +12.9 ps | `make check-flat-timing` |
| Hold with the rails at opposite limits | at least 0, +10 ps kept | +15.1 ps into, +15.5 ps out of the partition | +16.3 ps, +18.2 ps | `make check-mixed-rails` |
| Port registers' insertion delay | within 30 ps of the level's mean | within 2.3 ps (strip) and 8.9 ps (partition) at SS | 2.7 ps, 9.3 ps | `make check-port-clocks` |
| Read rate (completion bytes) | at least 99% | 99.64% | 99.64% | bench `+test=workload` |
| Write rate (write bytes, retransmits included) | at least 99% | 99.76% | 99.76% | bench `+test=workload` |
| Rate at a 511 ns port-to-port round trip | reported only | 96.9% read, 96.8% write | the same | bench `+test=rate511` |
| NAK to first retransmitted beat | at most 8 cycles | 8 cycles | 8 cycles | bench `+test=workload` |
| Read timeout | at the cycle that the specification gives | every timeout at its cycle, at all 16 tick phases | the same | bench `+test=timeout` |
| Base advance over retired lines | up to 4 in one cycle | held by an assertion in every run | the same | bench |
| Cells (synthesis, both levels) | about 50,000 | 44,316 + 5,450 = 49,766 at 5 streams | the same | sign-off `size` |
| Cells placed and routed | at most 90,000 and 10,000 | 51,620 (`mse_core`), 8,855 (`mse_top`) | 60,465, 9,682 | sign-off `size` |
| Hold cells, partition (release 1.1 target) | at most 6,100, half of 1.0's | 3,323 | 12,142 | `make hold-census` |
| Hold cells, top | reported | 2,174 | 2,986 | `make hold-census` |
| Partition utilization after routing | below 1.0's | 59.8% | 61.9% | sign-off `size` |
| SLVT share | at most 28% of cells | 0.7% (`mse_core`), 0.1% (`mse_top`), routed | 0.8%, 0.1% | `scripts/vt_share.tcl` |
| Die outline | 41,500 to 41,700 um², 3:2 at 48% | 41,616 um², 250.024 x 166.45 um | the same | sign-off `goals` |
| Signal layers | M1 to M7, a third of M7 kept for fabric buses | no net above M7, bands of 8 um in every 24 um free, open in the abstract | the same | sign-off routing, floorplan and abstract checks |
| Power at SS on the workload | reported; below 1.0's in the partition | 61.7 mW (`mse_core`, macros 43.1 mW), 64.8 mW in all | 62.9 mW, 66.1 mW | sign-off `power` |
| Leakage at SS | below 1.0's in the partition | 1.862 mW (`mse_core`), 0.094 mW (strip) | 1.982 mW, 0.097 mW | sign-off `power` |
| Static drop, `mse_core` | 0.6% | `VDDM` 0.33%, `VSS` 0.25% | the same | sign-off `ir` |
| Static drop, `mse_top` | 1.8% per rail | `VDD` 0.35%, `VDDM` 0.63%, `VSS` 0.51% | 0.35%, 0.64%, 0.49% | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's | pass at both levels, no router violation (DRC on sampled windows) | the same | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100% / 99.8% (`mse_core`), 99.1% / 98.7% (`mse_top`) | the same | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 27/30 and 20/20 (`mse_core`), 30/30 and 20/20 (`mse_top`) | the same | sign-off `mutants` |
| Scan shift | every chain | 19 chains shifted and captured, longest 823 | the same | `make check-scan` |
| Rail off, four states | outputs and strip flops known, traffic resumes | held at every edge, two power-ups | the same | `make check-netlist-xsim` |
| MBIST on the routed netlists | all nine macros | 9 of 9 pass | the same | `make check-netlist-mbist` |
| Liberty models against flat timing | within 10 ps at every port | within 2.6 ps at SS and FF | 2.5 ps | `make handoff` |
| Hand-off SDC read back | sign-off's worst slacks within 1 ps | setup within 0.23 ps, hold exact, every mode at SS and FF | 0.14 ps, exact | `make handoff` |

Estimates: power, drop and every path through an SRAM rest on the kit's typical-only fakeram views.

The static-drop requirement is 3% per rail at 1.25 times the workload, which is 2.4% at the workload's own
power; the specification shares it out as 0.6% to the partition and 1.8% to the top.

## Releases

A release is named by its commit; the repository holds no tags.

| Release | Commit | Built and signed off at | Record |
|---|---|---|---|
| 1.0 | `e510bf9` | `fb509bc` | `runs/closure.rst` |
| 1.1 | `58b09a4` | `a8bc3d0` | `runs/hold_repair.rst` |

In each release the commits after the build change only `runs/`, `doc/` and this README; the commit
after `58b09a4` only writes its name into this table.

### Release 1.1

Release 1.1 takes back area and power that the partition's hold repair spent in 1.0, and changes nothing
at the ports: RTL, bench, constraints, limits, outline and pin plan are as in 1.0. A census of 1.0's hold
cells (`make hold-census`) found 4,422 of the 12,142 on scan stitches between flops on one leaf of the
clock tree, which meet the +10 ps margin on the flops' own clock-to-QN, 2,197 on stitches across leaves,
and most of the rest on input ports (2,488) and macro pins (1,036), which took three to six plain buffers
each. The partition now stitches its chains again along the built tree's leaves (773 stitches cross
leaves, 2,909 in 1.0, every chain still 823 flops or fewer), repairs hold with the kit's delay cells,
aims at margins derived from the estimates' scatter (13 ps on estimates, 11 ps in the ECO), pads no end
that meets them, keeps setup above a floor while it repairs and leaves the port buffers as they are, and
its ECO times on OpenROAD's extraction, which equals sign-off's. The top takes the same margins.

| Figure | 1.0 | 1.1 |
|---|---|---|
| Partition: hold cells | 12,142 | 3,323 |
| Partition: cells placed | 60,465 | 51,620 |
| Partition: utilization after routing | 61.9% | 59.8% |
| Partition: power, leakage at SS on the workload | 62.87 mW, 1.982 mW | 61.71 mW, 1.862 mW |
| Partition: worst setup (SS), hold (FF) | +129.0 ps, +12.9 ps | +120.0 ps, +10.4 ps |
| Top: cells placed, hold cells | 9,682, 2,986 | 8,855, 2,174 |
| Top: power in all | 66.05 mW | 64.80 mW |
| Top: worst setup (SS), hold (FF) | +224.8 ps, +14.0 ps | +241.6 ps, +12.1 ps |
| Flat: worst setup (SS), hold (FF), every mode | +150.4 ps, +12.9 ps | +119.5 ps, +11.2 ps |

### Views

`make handoff` writes these views of `mse_top` into `build/handoff/`, each listed with its size and
SHA-256 in `MANIFEST.tsv` (`doc/handoff.rst`):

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
- The top holds 8,855 cells against its limit of 10,000. Its 391 scan stitches across leaves carry 328
  hold cells; its chains are not stitched along the leaves as the partition's are.
- The partition's worst hold at FF is +10.4 ps, 0.4 ps above the +10 ps kept for the chip. The layout
  tool's timer read the partition's worst hold as +11.2 ps on the same extraction, so the ECO's 1 ps
  allowance is spent. Its worst setup
  fell from +129.0 to +120.0 ps, on a logic path of the realigner.
- The top's flow still times on the layout tool's own extraction, which put about 10% more capacitance
  on the strip's nets than sign-off's; its sign-off hold came out above the flow's.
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
`runs/signoff.csv`. It was run so from a clean checkout at `a8bc3d0` (`runs/hold_repair.rst`); `make
hold-census` then sums up each level's hold cells on that build. `make model` runs the protocol models (Debian package `rumur`), outside CI.

`make handoff` writes the views for the chip team into `build/handoff/` from the final databases and
sign-off's extraction, checks them and lists them in `MANIFEST.tsv`. `make handoff-fails` runs the planted
faults of those checks (`doc/handoff.rst`). Both need a finished `make signoff` build.
