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

The picture is drawn from the ECO'd top's merged GDS of the release 1.2 run (`make image
TOP_BUILD=build/eco1/mse_top`): signal layers M2 to M7, the M8 and M9 straps left out. The gaps in the M7
routing over the partition are the fabric bands.

## Status

Release 1.2 is **signed off**. It is release 1.1 with functional ECO 1 on its routed databases (section
*Release 1.2*). One run from a clean checkout at commit `c4ee335`, `make -k signoff SIGNOFF_FLAGS=--record`,
rebuilt release 1.1 and the ECO at both levels and gave SIGNOFF PASS for all four configurations in turn:
`mse_core` and `mse_top` (the 1.1 base, with the same recorded figures), then `mse_core_eco1` and
`mse_top_eco1`, whose `frozen` checks hold them to the 1.1 layouts, whose goals hold the ECO's own targets
and whose top `levels` check accepted the ECO'd partition's run. The project's own checks passed on the
ECO'd design on the same build, and `make handoff` then built and checked the hand-off views from the
ECO'd databases (run record `runs/eco1.rst`, figures in `runs/signoff.csv`, report excerpts in
`runs/excerpts/`). Nothing stands open, so there is no `signoff/pending` list. Releases are named by
commit (section *Releases*); the repository carries no tags.

**RTL freeze** is declared at commit `82de104`, the last change to `rtl/`, which the lock has held since
release 1.1; ECO 1's RTL change is a patch in `eco/`. The die outline of the frozen
netlist is 250.024 x 166.45 um, 3:2 at 48.1% of the synthesized cells and the macros, as derived in the
specification's section *Floorplan*.

The reading of the round-trip requirement is derived in the specification's section *Read round trip*.
In short, we read the 512 ns read round trip as the time a read holds its window lines; the engine's own
stages take 10 to 11 cycles of it, so the switch may take up to 502 cycles port to port at full rate.

Targets against results. Every 1.2 figure comes from the release 1.2 run at `c4ee335` (four sign-off
runs, the own checks on the ECO'd design and the hand-off on one build), and is the ECO'd level's where
the levels differ; its bench runs are those of the patched RTL and bench. The 1.1 column is release 1.1's
run at `a8bc3d0` (`runs/hold_repair.rst`), whose base the 1.2 run rebuilt with the same figures.

| Target | Limit | 1.2 | 1.1 | Run |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +119.7 ps (`mse_core_eco1`), +241.7 ps (`mse_top_eco1`) | +120.0 ps, +241.6 ps | sign-off, both levels |
| Setup margin at SS | +100 ps kept, both levels and flat | held (+119.3 ps flat) | held (+119.5 ps flat) | as above |
| Hold at FF | at least 0, and +10 ps kept for the chip's own timing | +10.4 ps (`mse_core_eco1`), +12.1 ps (`mse_top_eco1`) | +10.4 ps, +12.1 ps | sign-off, both levels |
| Flat timing across both levels, every mode | at least 0 | worst setup +119.3 ps (SS), worst hold +11.2 ps (FF), TNS 0 | +119.5 ps, +11.2 ps | `make own-checks-eco1` (flat timing) |
| Hold with the rails at opposite limits | at least 0, +10 ps kept | +13.9 ps into, +15.1 ps out of the partition | +15.1 ps, +15.5 ps | `make own-checks-eco1` (mixed rails) |
| Port registers' insertion delay | within 30 ps of the level's mean | within 2.3 ps (strip) and 8.8 ps (partition) at SS | 2.3 ps, 8.9 ps | `make own-checks-eco1` (port clocks) |
| Read rate (completion bytes) | at least 99% | 99.64% | 99.64% | bench `+test=workload` |
| Write rate (write bytes, retransmits included) | at least 99% | 99.76% | 99.76% | bench `+test=workload` |
| Rate at a 511 ns port-to-port round trip | reported only | 96.9% read, 96.8% write | the same | bench `+test=rate511` |
| Reads ended by status 3 in sustained traffic | no timeout, every tag back, other streams keep their share | held; issue rate 98.0% against 98.8% without status 3 | not in 1.1 | bench `+test=end_sustained` |
| NAK to first retransmitted beat | at most 8 cycles | 8 cycles | 8 cycles | bench `+test=workload` |
| Read timeout | at the cycle that the specification gives | every timeout at its cycle, at all 16 tick phases, with and without a status-3 line | every timeout at its cycle | bench `+test=timeout`, `+test=end_timeout` |
| Base advance over retired lines | up to 4 in one cycle | held by an assertion in every run | the same | bench |
| Cells (synthesis, both levels) | about 50,000 | 44,509 + 5,450 = 49,959 at 5 streams (patched RTL) | 49,766 | sign-off `size` |
| Cells placed and routed | at most 90,000 and 10,000 | 52,002 (`mse_core_eco1`), 8,858 (`mse_top_eco1`) | 51,620, 8,855 | sign-off `size` |
| ECO cells added, partition | at most 1,000, none moved | 724 added, 342 removed, 0 resized, 0 moved, 1,967 nets routed again | not in 1.1 | sign-off `frozen`, `goals` |
| ECO cells added, top | at most 20, none moved | 3 added, 0 removed, 0 moved, 8 nets routed again | not in 1.1 | sign-off `frozen`, `goals` |
| Macros, pins, outline, bumps | unchanged by the ECO | unchanged (ports, pins, pin order, outline, placement and clock tree frozen; the same bump sources) | not in 1.1 | sign-off `frozen` |
| Hold cells, partition | at most 6,100 (release 1.1's target) | 3,341 | 3,323 | the routed netlist |
| Partition utilization after routing | below 1.0's | 59.9% | 59.8% | sign-off `size` |
| SLVT share | at most 28% of cells | 0.7% (`mse_core_eco1`), 0.1% (`mse_top_eco1`), routed | 0.7%, 0.1% | `scripts/vt_share.tcl` |
| Die outline | 41,500 to 41,700 um², 3:2 at 48% | 41,616 um², 250.024 x 166.45 um | the same | sign-off `goals` |
| Signal layers | M1 to M7, a third of M7 kept for fabric buses | no net above M7, bands of 8 um in every 24 um free, open in the abstract | the same | sign-off routing, floorplan and abstract checks |
| Power at SS on the workload | reported | 61.78 mW (`mse_core_eco1`, macros 43.09 mW), 64.87 mW in all | 61.71 mW, 64.80 mW | sign-off `power` |
| Leakage at SS | reported | 1.865 mW (`mse_core_eco1`), 0.094 mW (strip) | 1.862 mW, 0.094 mW | sign-off `power` |
| Static drop, `mse_core` | 0.6% | `VDDM` 0.33%, `VSS` 0.25% | the same | sign-off `ir` |
| Static drop, `mse_top` | 1.8% per rail | `VDD` 0.35%, `VDDM` 0.63%, `VSS` 0.51% | the same | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's | pass at both levels, no router violation (DRC on sampled windows) | the same | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100% / 99.8% (`mse_core_eco1`), 99.1% / 98.8% (`mse_top_eco1`) | 100% / 99.8%, 99.1% / 98.7% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 27/30 and 20/20 (`mse_core_eco1`; 7 of the 30 and 4 of the 20 in the two changed modules, the same three survivors as 1.1), 30/30 and 20/20 (`mse_top_eco1`) | 27/30 and 20/20, 30/30 and 20/20 | sign-off `mutants` |
| Scan shift | every chain | 19 chains shifted and captured, longest 832, the strip's three through their new gates | 19 chains, longest 823 | `make own-checks-eco1` (scan) |
| Rail off, four states | outputs and strip flops known, traffic resumes; `scan_out` low outside test mode | held at every edge, two power-ups; all 19 `scan_out` bits low at 14,208 edges | held (`scan_out` not asserted) | `make own-checks-eco1` (rail off) |
| MBIST on the routed netlists | all nine macros | 9 of 9 pass | the same | `make own-checks-eco1` (MBIST) |
| Liberty models against flat timing | within 10 ps at every port | within 2.6 ps at SS and FF | 2.6 ps | `make handoff` |
| Hand-off SDC read back | sign-off's worst slacks within 1 ps | setup within 0.22 ps, hold exact, every mode at SS and FF | 0.23 ps, exact | `make handoff` |

Estimates: power, drop and every path through an SRAM rest on the kit's typical-only fakeram views.

The static-drop requirement is 3% per rail at 1.25 times the workload, which is 2.4% at the workload's own
power; the specification shares it out as 0.6% to the partition and 1.8% to the top.

## Releases

A release is named by its commit; the repository holds no tags.

| Release | Commit | Built and signed off at | Record |
|---|---|---|---|
| 1.0 | `e510bf9` | `fb509bc` | `runs/closure.rst` |
| 1.1 | `58b09a4` | `a8bc3d0` | `runs/hold_repair.rst` |
| 1.2 | `28de364` | `c4ee335` | `runs/eco1.rst` |

In each release the commits after the build change only documentation (`runs/`, `doc/`,
`tools/README.rst` and this README); the commit after each release's own commit only writes its name into
this table.

### Release 1.2

Release 1.2 is release 1.1 with functional ECO 1, two changes made on 1.1's routed databases. Release
1.1's RTL, bench, constraints and flow scripts are unchanged, and `make` still builds its databases; the
ECO's RTL and bench changes are patches in `eco/` that make applies to copies under `build/eco1/`, and the
ECO's steps are scripts in `flow/eco1/` (run record `runs/eco1.rst`).

- **A completion line of status 3 ends its read** (`mse_core`). A far side may now end a failed read with
  one line, as a PCIe completer does for an Unsupported Request or a Completer Abort: the read drains as a
  failed read, the stream ends in error, and the tag comes back without a timeout. Lines of status 1 and 2
  keep their meaning. The interface's *Completion timing* and *Requests that meet* give every case, a
  Murphi model of the read tag's life (`make model`) checks the hazards, and eight new bench tests cover
  it. The patch adds 34 registers and changes the next state of two; their cones were copied whole from
  the resynthesized patched RTL into the routed partition, the old cones swept, the new flops stitched
  into the scan chains, and only the touched nets routed again, with every 1.1 cell locked.
- **All 19 `scan_out` bits are low outside test mode** (`mse_top`). An AND2 on `test_mode` now sits
  ahead of the port of each of the strip's three chains, as the partition's chains have in the strip's
  clamp, and the top's equivalence now compares `scan_out` with `test_mode` held at 0.

| Figure | 1.1 | 1.2 |
|---|---|---|
| Partition: cells placed | 51,620 | 52,002 |
| Partition: hold cells | 3,323 | 3,341 |
| Partition: utilization after routing | 59.8% | 59.9% |
| Partition: power, leakage at SS on the workload | 61.71 mW, 1.862 mW | 61.78 mW, 1.865 mW |
| Partition: worst setup (SS), hold (FF) | +120.0 ps, +10.4 ps | +119.7 ps, +10.4 ps |
| Partition ECO: cells added, removed, resized, moved | not in 1.1 | 724, 342, 0, 0 |
| Partition ECO: nets routed again | not in 1.1 | 1,967 |
| Top: cells placed, hold cells | 8,855, 2,174 | 8,858, 2,174 |
| Top: power in all | 64.80 mW | 64.87 mW |
| Top: worst setup (SS), hold (FF) | +241.6 ps, +12.1 ps | +241.7 ps, +12.1 ps |
| Top ECO: cells added, removed, resized, moved; nets routed again | not in 1.1 | 3, 0, 0, 0; 8 |
| Flat: worst setup (SS), hold (FF), every mode | +119.5 ps, +11.2 ps | +119.3 ps, +11.2 ps |
| Scan chains: partition flops, longest chain | 13,160, 823 | 13,194, 832 |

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

- A far side that fails a read with a line of status 1 or 2 must still send every other line of that
  read, or end it with a line of status 3. A status-3 line must name a line index that the far side has
  not sent, and no line of the read may follow it: a late line is dropped only until the drain frees the
  tag, and once the tag is issued again (7 or 8 cycles after the status-3 line) it would be taken as a
  line of the new read. A read left short without a status-3 line times out, and its tag stays
  quarantined until the partition's next reset.
- The bench does not run the status-3 cases with READ_TIMEOUT = 0 or 0xFFFF, and sends a status-3 line
  for one quarantined tag, not for all 32.
- When a power-down cuts a completion line between its two beats, the receiver sets protocol_error, as
  in release 1.1. The interface does not say what should happen there, and the bench only notes it.
- ECO 1 copies each changed register's cone whole, back to registers, macros and ports: 700 cells where
  about 200 would do the change, and 1,358 nets routed again. Cutting the cones at nets that matched on
  random simulation was tried, and sign-off's equivalence failed it (run record *Functional ECO 1*).
- The 34 flops that ECO 1 adds lengthen four of the partition's chains to 831 and 832 flops, so a full
  load takes 8.32 us instead of 8.23 us, and the patterns made for release 1.1 no longer fit.
- Three of the partition's 30 sampled mutants survive: a clock inversion at the metadata macro, which no
  zero-delay simulation can see but sign-off timing would fail, a compared constant that `merge_phase`
  never takes, and a reset value that the sender never reads before it is rewritten. The bench's notes
  (`tb/README.rst`) give the reasoning, which no formal proof backs.
- If a stream's next descriptor is loaded right after it ends and `rst_n` comes within 13 cycles of that
  descriptor's last acknowledgment, the second descriptor sets neither DONE nor ERR. The interface states
  it, and the bench's reset sweep starts at 20 cycles.
- The NAK-to-beat latency is exactly the 8-cycle limit, with no margin.
- A newly ready stream can be picked ahead of one that was already waiting, by at most two reads.
- The top holds 8,858 cells against its limit of 10,000. Its 391 scan stitches across leaves carry 328
  hold cells; its chains are not stitched along the leaves as the partition's are.
- The partition's worst hold at FF is +10.4 ps, 0.4 ps above the +10 ps kept for the chip, on a path of
  1.1's that the ECO did not touch. The layout tool's timer read it as +11.2 ps on the same extraction, so
  the ECO's 1 ps allowance is spent. With the rails at opposite limits, hold into the partition fell
  from +15.1 to +13.9 ps after the ECO; we have not traced which path moved.
- The top's 1.1 flow times on the layout tool's own extraction, which put about 10% more capacitance on
  the strip's nets than sign-off's. The ECO's steps read OpenROAD's extraction at both levels.
- The DRC deck ran on sampled windows, the kit has no antenna rules, and every figure through an SRAM
  rests on typical-only macro views. No power-aware tool has read the UPF.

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
| `model/` | Murphi models of the link protocol, the ack tracker pipeline and the read tag's life (`make model`) |
| `constraints/` | SDC of both levels, every mode |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and ECO scripts; `flow/eco1/` holds functional ECO 1's steps |
| `eco/` | Functional ECO 1: the RTL and bench patches, and the make include that applies them to copies |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations of both levels, for release 1.1 and for ECO 1 (`*_eco1`) |
| `scripts/`, `tests/` | The project's own checks and their test inputs |
| `tools/` | Tool-specific make include, synthesis script and notes |

## Building and testing

The sign-off command `signoff` must be installed, together with the design tools listed in
`tools/README.rst`. `make test` is the test command that CI runs (650 s at `c4ee335`): the bench,
coverage and mutants through the sign-off command at both levels of ECO 1 (the patched copies), synthesis
and release 1.1's partition flow through global placement, equivalence of that netlist with the RTL, the
early constraint checks of both levels and the floorplan check, and the planted faults of the SLVT and
`scan_en` checks. `make -k signoff` rebuilds every level from a clean checkout to GDS, release 1.1 and
then ECO 1 on it, runs the sign-off command on the four configurations one at a time (`mse_core`,
`mse_top`, `mse_core_eco1`, `mse_top_eco1`) and then the project's own checks on the ECO'd design (`make
own-checks-eco1`; about 80 minutes on 8 cores); it runs outside CI. `SIGNOFF_FLAGS=--record` writes the
figures to `runs/signoff.csv`. It was run so from a clean checkout at `c4ee335` (`runs/eco1.rst`); `make
hold-census` sums up each 1.1 level's hold cells on such a build. `make model` runs the three protocol
models (Debian package `rumur`), outside CI.

`make handoff` writes the views for the chip team into `build/handoff/` from the ECO'd final databases
and the ECO runs' sign-off extraction, checks them and lists them in `MANIFEST.tsv`. `make handoff-fails` runs the planted
faults of those checks (`doc/handoff.rst`). Both need a finished `make signoff` build.
