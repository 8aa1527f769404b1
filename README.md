# Turnstone-MSE: migration stream engine

The migration stream engine copies a device's state from one PCIe endpoint to another during live
migration. It reads the source in tagged reads of up to 512 bytes, puts the completions back in order in
a 256-line reorder window, shifts the bytes to the destination offset, adds a CRC-32C to each chunk and
sends sequenced 64-byte writes that stay in a 256-line retry window until the far side acknowledges them.
It is built in ASAP7 for a 1.0 GHz core clock, with about 50,000 standard cells and nine SRAM macros, in
two levels: `mse_core`, the datapath on the switched migration rail (`VDDM`), and `mse_top`, the always-on
strip on `VDD` with the APB registers, synchronizers, power controller, clamps and port boundary flops.
The chip places four copies of `mse_top`, one for each port group; `doc/integration.rst` tells its team
what each copy needs. The same design also comes as a 1.2 GHz speed grade for the DPU's faster part
(release 1.4): the same RTL, pins, outline and bumps, laid out again at an 833 ps core period
(`mse_core_fast`, `mse_top_fast`; specification, section *1.2 GHz speed grade*).

![mse_top, the whole block: the partition's routed layout above, the strip along the south edge, the nine SRAM outlines in white and the spare-cell groups in yellow](doc/images/mse_top_block.png)

The picture is drawn from release 1.6's merged GDS, its spare-step levels, which release 1.6.1 keeps (`make image`): signal layers M2 to M7,
the M8 and M9 straps left out, and a yellow box around each of the 42 spare-cell groups (enlarged to be
seen). The gaps in the M7 routing over the partition are the fabric bands.

## Status

**Release 1.6.1** changes the bench and the documents, not the design. The bench's sustained workload now
answers at a constant round trip, every read's last beat exactly the round trip after its request, so
that sign-off's rate goals measure the rate at the round trip that they name; the rate is measured over 40
workloads, and the documents give the bounds at which 99% holds with a margin (section *Release 1.6.1*).
The layouts are release 1.6's. Each configuration was signed off again on them with the new bench, one
`signoff run --record` at a time (run record *Release 1.6.1*, `runs/sustained.rst`):

| Configuration | Verdict |
|---|---|
| `mse_core_eco4`, `mse_top_eco4` (release 1.6.1, 1.0 GHz) | PASS, 29 passed; **OPEN**, 29 passed, on `goals` alone: the sustained workload's read and write rates at a constant 490-cycle round trip (97.94% and 98.27% against 99%), listed in `signoff/pending` |
| `mse_core_fast`, `mse_top_fast` (1.2 GHz grade) | PASS, 29 and 30 passed |
| `mse_core_deep`, `mse_top_deep` (deep-window derivative) | PASS, 27 passed; **OPEN**, 28 passed, on `goals` alone: the read rate at a constant 980-cycle round trip (98.83% against 99%), listed in `signoff/pending` |

Release 1.6.1 is therefore **not signed off in full**. At 1.0 GHz the top misses the requirement's rate on
the sustained workload, a miss that lies in the plan's 32 tags of eight window lines and that no change
within the release's function meets. The derivative misses its own 99% at 980 cycles, short reads again
holding a tag each for the whole round trip; why its margin ends 94 cycles short of its mid-stream bound,
against 32 on the release, was not looked into. The grade is signed off.
Release 1.2 stays the last release signed off in full. Release 1.6's own checks and hand-off views stand,
since they read only the layouts, which did not change; they were not run again.

**Deep-window derivative.** The derivative (`mse_core_deep`, `mse_top_deep`) doubles the reorder window
to 512 lines in two banks of four macros and the tags to 64, so that full rate holds to about twice the
released read round trip (specification, section *Deep-window derivative*). It is built from the released
function with one RTL patch and one bench patch (`deep/`), applied after ECO 4's, into `build/deep`. Its
**RTL freeze** was declared at commit `7865288`, with 8,348.9 um² of cells in `mse_core` and 810.1 um² in
`mse_top` at that freeze, which 3:2 at 48% with the 13 macros draws as a die of 288.904 x
192.370 um. At its constant 980-cycle round trip the sustained workload misses 99%: 98.83% read at
sign-off (a listed miss), 98.08% to 99.10% over 40 workloads. 99% each way holds with the margin to 920
cycles without NAKs, and with the workload's NAKs at no round trip. Open: the outline's goal is not yet
among the locked limits; the derivative has no spare cells and no hand-off views yet; and the review's row
D6 (the bank select reached by no manufacturing test) stays open.

![mse_core_deep, the derivative's routed partition: the north row of eleven macros (the reorder banks paired by column, the first retry pair and the metadata macro), the second retry pair in the south-east corner, and the fabric bands](doc/images/mse_core_deep.png)

**RTL freeze** is declared at commit `82de104`, the last change to `rtl/`, which the lock has held since
release 1.1; the four ECOs' RTL changes are patches in `eco/`, and the lock holds the first three with
their bench patches and, as at release 1.4, `constraints/`. The die outline of the frozen netlist is
250.024 x 166.45 um, 3:2 at 48.1% of the synthesized cells and the macros, as derived in the
specification's section *Floorplan*, and release 1.6 keeps it.

The reading of the round-trip requirement is derived in the specification's section *Read round trip*. We
read the 512 ns read round trip as the time a read holds its window lines; the engine's own stages take 10
to 11 cycles of it. Reads of 512 bytes then keep full rate to 502 cycles port to port, but with streams that
start and end, as in the sustained workload, 99% each way holds with a margin only to 470 cycles, and with
the workload's NAKs and lost line at no round trip.

Targets of the 1.0 GHz design against results. The 1.6.1 column comes from release 1.6.1's sign-off of
`mse_core_eco4` and `mse_top_eco4` on release 1.6's build, and from release 1.6's `make own-checks-eco4`
and `make handoff` on that build, whose layouts 1.6.1 keeps. The 1.5 column
is release 1.5's (ECO 2's partition and ECO 3's top, the same figures as release 1.3.1's run at `8a6fbf5`;
`runs/eco2.rst`, `runs/eco3.rst`), with the bench of its time.

| Target | Limit | 1.6.1 | 1.5 | Run |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +155.8 ps (`mse_core_eco4`), +236.4 ps (`mse_top_eco4`) | +119.7 ps, +240.8 ps | sign-off, both levels |
| Setup margin at SS | +100 ps kept, both levels and flat | held (flat +165.6 ps) | held (+119.3 ps flat) | as above |
| Hold at FF | at least 0, and +10 ps kept for the chip's own timing | +11.2 ps (`mse_core_eco4`), +11.4 ps (`mse_top_eco4`) | +10.4 ps, +12.6 ps | sign-off, both levels |
| Hold between `clk` and `pclk` in shift | at least 0, +10 ps kept | +11.4 ps at FF, +35.4 ps at SS | not checked (cut by the constraints) | sign-off `slack`, the top |
| Flat timing across both levels, every mode | at least 0 | worst setup +165.6 ps (SS), worst hold +11.3 ps (FF), TNS 0 | +119.3 ps, +11.2 ps | `make own-checks-eco4` (flat timing) |
| Hold with the rails at opposite limits | at least 0, +10 ps kept | +13.0 ps into, +16.5 ps out of the partition | +13.8 ps, +14.4 ps | `make own-checks-eco4` (mixed rails) |
| Port registers' insertion delay | within 30 ps of the level's mean | within 5.4 ps (strip) and 13.5 ps (partition) at SS | 2.3 ps, 8.8 ps | `make own-checks-eco4` (port clocks) |
| Read rate (completion bytes) | at least 99% on the sustained workload | **97.94%, missed** at a constant 490-cycle round trip; 97.76% to 98.23% over 40 workloads | 99.64% (counted mid-stream, another far side) | bench `+test=workload`, sign-off `goals`; `make sustained-rate-table` |
| Write rate (write bytes, retransmits included) | at least 99% | **98.27%, missed**; 98.09% to 98.58% over 40 workloads | 99.76% (mid-stream) | as above |
| Longest round trip with 99% sustained | reported | 470 cycles without NAKs, in either order; with the workload's NAKs none, the write rate staying about 99.2% (40 workloads, a margin of four standard deviations) | not measured | `make sustained-rate-table`, `make check-sustained-figures` |
| Rate at a 511 ns port-to-port round trip | reported only | 96.00% read, 96.48% write (mid-stream, constant round trip) | 96.9%, 96.8% | bench `+test=rate511` |
| A line before its tag's request | dropped with protocol_error | dropped, at every lead from 10 cycles to 1, both slot phases, on unused, drained, ended and awaited tags | taken from 3 cycles before | bench `+test=early_line`, `make check-eco4-bench-fails` |
| Write data with `wr_valid` low | 0 | 0 in every cycle of every run, 12 link falls included | data for 4 cycles after a power-down, 1 after `rst_n` | bench (every run), `+test=wr_fall` |
| A line cut between its beats by a power-down | no protocol_error | clear at every offset, both slot phases | the same | bench `+test=cut_power` |
| NAK to first retransmitted beat | at most 8 cycles | 8 cycles | 8 cycles | bench `+test=workload` |
| Read timeout | at the cycle that the specification gives | every timeout at its cycle, at all 16 tick phases, also with status-3 lines, READ_TIMEOUT 0 and 0xFFFF (to 20,000 cycles) | the same | bench `+test=timeout`, `end_timeout`, `end_zero`, `end_max` |
| Cells (synthesis, both levels) | about 50,000 | 45,881 + 5,775 = 51,656, by unit | 44,465 + 5,346 | sign-off `size` |
| Cells placed and routed | at most 90,000 and 10,000 | 53,857 (`mse_core_eco4`), 9,944 (`mse_top_eco4`), spares included | 52,614, 8,894 | the layout, sign-off `size` |
| Spare cells | about 1% of each level, every cell within reach | 612 and 102, worst reach 29.6 and 28.8 um of 32 | 612 and 102, 29.9 and 29.2 um | `make own-checks-eco4` (spares) |
| Spare step | no cell of the routed level moved or removed | 0 moved, 0 removed; 576 and 96 counted added | the same | sign-off `frozen`, `goals` |
| Equivalence | proved | proved at both levels | 13,192 of 13,194 registers (`tool:` row) | sign-off `equiv`, `rtl` |
| Partition utilization after routing | below 1.0's 61.9% | 60.3% | 60.1% | sign-off `size` |
| SLVT share | at most 28% of cells | 1.1% (`mse_core_eco4`), 0.1% (`mse_top_eco4`), routed | 0.7%, 0.1% | `scripts/vt_share.tcl` |
| Die outline | 41,500 to 41,700 um², 3:2 at 48% | 41,616 um², 250.024 x 166.45 um | the same | sign-off `goals` |
| Signal layers | M1 to M7, a third of M7 kept for fabric buses | no net above M7, bands of 8 um in every 24 um free, open in the abstract | the same | sign-off routing, floorplan and abstract checks |
| Power at SS on the workload | reported | 64.53 mW (`mse_core_eco4`, macros 43.43 mW), 67.92 mW in all | 61.78 mW, 64.88 mW | sign-off `power` |
| Leakage at SS | reported | 1.887 mW (`mse_core_eco4`), 0.098 mW (strip) | 1.871 mW, 0.095 mW | sign-off `power` |
| Static drop, `mse_core` | 0.6% | `VDDM` 0.33%, `VSS` 0.25% | the same | sign-off `ir` |
| Static drop, `mse_top` | 1.8% per rail | `VDD` 0.38%, `VDDM` 0.66%, `VSS` 0.49% | `VDD` 0.35%, `VDDM` 0.63%, `VSS` 0.51% | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's | pass at both levels, no router violation (DRC on sampled windows) | the same | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100% / 99.8% (`mse_core_eco4`), 99.1% / 98.8% (`mse_top_eco4`) | 100% / 99.8%, 99.1% / 98.8% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 27/30 and 20/20 (`mse_core_eco4`; the same three survivors as 1.1), 30/30 and 20/20 (`mse_top_eco4`) | 27/30 and 20/20, 30/30 and 20/20 | sign-off `mutants` |
| Scan shift | every chain | 19 chains shifted and captured, longest 831; spare flops in no chain | 19 chains, longest 832 | `make own-checks-eco4` (scan) |
| Rail off, four states | outputs and strip flops known, traffic resumes; `scan_out` low outside test mode | held at every edge, two power-ups; all 19 `scan_out` bits low | the same | `make own-checks-eco4` (rail off) |
| MBIST on the routed netlists | all nine macros | 9 of 9 pass | the same | `make own-checks-eco4` (MBIST) |
| Power-on with clk started late | outputs and strip flops known | known from the first edge after the resets; the run with `presetn` released 30 cycles early fails on `mse_cdc` | passed | `make own-checks-eco4` (power-on) |
| Liberty models against flat timing | within 10 ps at every port | within 2.0 ps at SS and FF | 2.6 ps | `make handoff` |
| Hand-off SDC read back | sign-off's worst slacks within 1 ps | setup within 0.08 ps, hold exact, every mode at SS and FF | 0.37 ps, exact | `make handoff` |

Estimates: power, drop and every path through an SRAM rest on the kit's typical-only fakeram views.

The static-drop requirement is 3% per rail at 1.25 times the workload, which is 2.4% at the workload's own
power; the specification shares it out as 0.6% to the partition and 1.8% to the top.

Targets of the 1.2 GHz speed grade against results, from release 1.6.1's sign-off of `mse_core_fast` and
`mse_top_fast` on release 1.6's build, and release 1.6's own checks and `make handoff-fast` on that build,
with the grade built from ECO 4's RTL. The limits are the grade's (specification, section *1.2 GHz speed grade*); where a target is
the 1.0 GHz design's, it stays. Release 1.5's figure follows where it differs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 1.2 GHz (833 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +57.5 ps (`mse_core_fast`), +58.4 ps (`mse_top_fast`); 1.5: +50.3 ps, +76.6 ps | sign-off, both levels |
| Setup margin at SS | +25 ps kept, both levels and flat | held (flat +57.4 ps) | as above, `make own-checks-fast` |
| Hold at FF | at least 0, +10 ps kept | +18.1 ps (`mse_core_fast`), +11.4 ps (`mse_top_fast`), flat +11.4 ps; 1.5: +15.9 ps, +11.5 ps, +11.6 ps | sign-off, `make own-checks-fast` |
| Hold between `clk` and `pclk` in shift | at least 0, +10 ps kept | every path at least +11.4 ps at FF; 1.5: not checked | sign-off `slack`, the top |
| Hold with the rails at opposite limits | at least 0, +10 ps kept | +14.7 ps into, +14.8 ps out of the partition (1.5: +15.1 ps, +18.5 ps) | `make own-checks-fast` (mixed rails) |
| Port registers' insertion delay | within 30 ps of the level's mean | within 5.3 ps (strip) and 7.9 ps (partition) at SS | `make own-checks-fast` (port clocks) |
| Read rate | at least 82.5% (99% of 32 GB/s) | 82.88% on the sustained workload at a constant 588-cycle round trip; 82.42% to 83.05% over 40 workloads, so some fall below (1.5: 84.80% mid-stream) | bench `+test=workload`, sign-off `goals` |
| Write rate | at least 82.5% | 83.16%; 82.66% to 83.44% over 40 workloads (1.5: 85.44%) | as above |
| Rate at a 511 ns round trip | reported only | 80.00% read, 80.32% write (mid-stream) | bench `+test=rate511` |
| NAK to first retransmitted beat | at most 8 cycles | 8 cycles | bench `+test=workload` |
| Bench runs | every run passes | 12 of 12 at both levels, and on the netlists (`gatesim` 24 of 24) | sign-off `bench`, `gatesim` |
| Coverage and mutants | as at 1.0 GHz | lines and branches 100% / 99.8% (`mse_core_fast`), 99.1% / 98.8% (`mse_top_fast`); mutants 27/30 and 20/20 (partition, the three survivors of every 1.x partition), 30/30 and 20/20 (top) | sign-off `coverage`, `mutants` |
| Cells (synthesis, both levels) | about 50,000 | 46,016 + 5,800, by unit | sign-off `size` |
| Cells placed and routed | at most 90,000 and 10,000 | 62,833 (`mse_core_fast`), 9,015 (`mse_top_fast`), spares included | sign-off `size` |
| SLVT share | at most 28% of each level's cells | 2.9% and 0.1%, routed | `scripts/vt_share.tcl` |
| Die outline | the 1.0 GHz design's | 41,616 um², 250.024 x 166.45 um | sign-off `goals` |
| Spare step | the plan's groups; no cell of the routed grade moved or removed | 576 and 96 counted added, 0 moved, 0 removed | sign-off `frozen`, `goals`; `make own-checks-fast` (spares) |
| Synthesis by unit | a change inside one unit leaves the others' gates | one term in `mse_cpl_rx`: every other unit the same gate for gate (release 1.5's run; `make fast-synth-units` was not run again) | `make fast-synth-units` |
| Power at SS on the workload | reported | 74.65 mW (`mse_core_fast`, macros 51.79 mW), 78.37 mW in all | sign-off `power` |
| Static drop | 0.6% (partition), 1.8% per rail (top) | `VDDM` 0.40%, `VSS` 0.30% (partition); `VDDM` 0.76%, `VDD` 0.42%, `VSS` 0.57% (top) | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's | pass at both levels, no router violation (DRC on sampled windows) | sign-off `drc`, `lvs` |
| Scan shift | every chain | 19 chains shifted and captured | `make own-checks-fast` (scan) |
| Rail off and MBIST on the routed netlists | as at 1.0 GHz | rail off held, all 19 `scan_out` bits low outside test mode; MBIST 9 of 9 | `make own-checks-fast` |
| Hand-off views | checked as the 1.0 GHz block's | 17 views; models within 2.1 ps of flat timing at SS and FF, every SDC read back within 1 ps of sign-off, every planted fault failing | `make handoff-fast` |

## Releases

A release is named by its commit; the repository holds no tags.

| Release | Commit | Built and signed off at | Record |
|---|---|---|---|
| 1.0 | `e510bf9` | `fb509bc` | `runs/closure.rst` |
| 1.1 | `58b09a4` | `a8bc3d0` | `runs/hold_repair.rst` |
| 1.2 | `28de364` | `c4ee335` | `runs/eco1.rst` |
| 1.3 (not signed off: two configurations open) | `330f6ba` | `4a48e62`, the ECO 2 top again at `3776a1d` | `runs/spares.rst`, `runs/eco2.rst` |
| 1.3.1 (not signed off: `mse_core_eco2` open on its row, `mse_top_eco2` on `levels`) | `1cf43cf` | `8a6fbf5` | `runs/eco2.rst` |
| 1.4, with the 1.2 GHz grade (not signed off: the grade open on its reset runs, ECO 2 as in 1.3.1) | `aa0093e` | `67e5f32` | `runs/fast.rst` |
| 1.5, functional ECO 3 and the grade signed off (ECO 2 and ECO 3 open on ECO 2's equivalence row and the top's `levels`) | `d2fdb2d` | `b74c2af` | `runs/eco3.rst`, `runs/fast.rst` |
| 1.6, functional ECO 4 and hold in shift, laid out afresh; the grade and the derivative signed off (`mse_top_eco4` open on the sustained rate goals) | `51ad1c4` | sign-off at `9d55d3e`, own checks and hand-off on the same build at `51ad1c4` | `runs/eco4.rst` |
| 1.6.1, the sustained rate at a constant round trip (bench and documents); the grade signed off (`mse_top_eco4` and `mse_top_deep` open on their rate goals) | `337289e` | sign-off at `04a60e7`, `809cfe6` and `3b55699` on release 1.6's build | `runs/sustained.rst` |

In each release the commits after the build change only documentation (`runs/`, `doc/`,
`tools/README.rst` and this README); the commit after each release's own commit only writes its name into
this table. In release 1.3 one commit after the build, `3776a1d`, also adds two pending rows and the check that
stands in for them, and `mse_top_eco2`'s run was repeated on it (run record *Functional ECO 2*).

### Release 1.6.1

Release 1.6.1 measures the sustained rate again, at the round trips that the goals name, and changes no
logic (run record *Release 1.6.1*, `runs/sustained.rst`):

- **A constant round trip.** The bench's far side (`eco/tb5.patch`) puts the last beat of every read on the
  port exactly the round trip after its request, with the read's lines back to back before it, and fails a
  run in which a read ends at another round trip. Release 1.6's far side answered each line by a deadline
  drawn up to 64 cycles before the bound, so most reads ended early and the rates were higher.
- **Bounds with a margin.** `make sustained-rate-table` runs 40 workloads at each round trip of a grid, and a
  bound is the longest round trip at which the lowest of them and the mean less four standard deviations
  both reach 99% each way. `make check-sustained-figures` runs 20 further workloads at every figure that
  the specification states and passes; on release 1.6's figures it fails (`make
  check-sustained-figures-fails`, part of `make test`).
- **The misses, listed.** Both tops' rate goals are rows of `signoff/pending`, with the figures of the
  targets above; the specification (sections *Read round trip*, *Round trip at 64 tags* and *Known
  deviations*), the interface and the integration notes give the bounds. With the workload's NAKs, one line
  in 300, and a lost acknowledgment, the write rate stays about 99.2% at every round trip, too close to 99%
  for the margin, so no round trip keeps 99% each way with them.
- The derivative's workload is judged by sign-off's goals, and in the run only with `+judge_rate`, as the
  release's is, because a failing run leaves sign-off's coverage and mutants without a clean bench.

### Release 1.6

Release 1.6 mends three faults of release 1.5, each in every configuration that carries it, and lays out
the 1.0 GHz design, the 1.2 GHz grade and the deep-window derivative once more (run record *Release 1.6*,
`runs/eco4.rst`):

- **A completion line before its tag's request** (`mse_core`, ECO 4). The reorder window opened a tag to
  the completion receiver when the chunker issued it, three cycles before the request is on `rreq_valid`,
  so a line on the port up to three cycles before the request was written as a line of the new read,
  under a CRC that matched its wrong bytes. A tag now opens in the cycle in which a line sent at its
  request reaches the receiver, and an earlier line is dropped with protocol_error, as *Requests that
  meet* says for a tag that is not outstanding.
- **The write port with `wr_valid` low** (`mse_top`, ECO 4). When the link states fell, the strip's port
  flops still showed the beats that the partition went on sending, for up to four cycles after a
  power-down and one after `rst_n`. `wr_data`, `wr_be` and `wr_parity` are now registered through the term
  that gates `wr_valid`.
- **Hold between `clk` and `pclk` in shift** (`mse_top`). The constraints cut hold between the clocks in
  every mode, while a capture pulses both on one tester edge. The locked constraints now keep the check in
  shift, and the top's flow meets it: buffers at `pclk`'s root bring its tree within about 12 ps of
  `clk`'s at FF, and a stage on the routed top puts delay cells right after each launching `pclk` flop
  that still misses.

ECO 4's RTL and bench changes are patches in `eco/` on a copy, as the earlier ECOs' are. The 1.0 GHz levels
are no longer ECOs on release 1.1's databases: both are synthesized unit by unit from the RTL with the four
patches and laid out afresh at the released outline, with the spare step on top (`mse_core_eco4`,
`mse_top_eco4`, built by `make eco4` into `build/eco4`). The scripts of ECO 2's metal edit and ECO 3's cone
copy, their own checks and the release 1.1 to 1.5 configurations stay in the tree outside the build and CI,
and run at commit `a9f17cb`.

The bench's workload now runs sustained, with its streams loaded again as they end, so that streams start
and end while it counts. The release then misses the 99% target at a 490-cycle round trip. The cause is in
the plan: each read holds a tag and its eight window lines however short it is, and a stream at an
unaligned offset starts and ends with a short read. Release 1.6.1 measures the miss again at a constant
round trip.

### Release 1.5

Release 1.5 is functional ECO 3, one change of `mse_cdc` for both grades, made by patches on copies as
the earlier ECOs were (`eco/rtl3.patch`, `eco/tb3.patch`). Its run, one `make -k signoff
SIGNOFF_FLAGS=--record` from a clean checkout at `b74c2af` (262 minutes), signed off the 1.2 GHz grade and
the six 1.0 GHz configurations of releases 1.1 to 1.3, and left `mse_core_eco2`, `mse_top_eco2`,
`mse_core_eco3` and `mse_top_eco3` open on ECO 2's equivalence row (a `tool:` row) and the tops' `levels`.
Those configurations and their rows run at `a9f17cb`. A core reset no longer loses a stream's report:

- **Reports across a reset** (`mse_top`). The clk halves of the command and event handshakes are reset
  by `presetn`, through a clk synchronizer, and not by `rst_n`, and the clk side keeps each stream that
  owes a report in flops that `rst_n` does not clear. When `rst_n` or a power-down cuts them, the clk
  side sets their error events itself, and a load behind a running stream reports rejected. Every
  accepted descriptor now ends in exactly one report, with no window (interface, section *Resets at the
  ports*). At power-on `presetn` must still be asserted at clk's first rising edge.
- **A model first.** A Murphi model of both crossings with free clock edges and resets at any step
  (`make model`) finds both of release 1.4's corners on the released logic and none on ECO 3's
  (`make check-model-cdc-fails`).
- **A design review** of the change found four faults, fixed before any layout (`doc/design_review.rst`,
  rows E1 to E4, and E6, found while the bench was written), among them a reset taken by two flops one
  edge apart, which `make check-eco3-reset-split` forces on the RTL.
- **The bench** sweeps pclk over four phases and a 10.37 ns period, holds each reset at its minimum, and
  checks one report per descriptor; its changed runs fail on releases 1.3.1 and 1.4 (`make
  check-eco3-bench-fails`).
- **At 1.0 GHz** the change is a scripted stage on ECO 2's routed top (`make eco3`, `flow/eco3/`). It
  needs 16 flops and the strip's spares hold 6, so it adds cells, and no start cell moves. The partition
  keeps ECO 2's layout.
- **The 1.2 GHz grade** is built again from ECO 3's RTL (`make fast`); only its top changes.

| `mse_top` at 1.0 GHz | ECO 2 (1.3.1) | ECO 3 |
|---|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0 | 233, 299, 0, 0 (at most 300 added, none moved) |
| Nets routed again | 0 | 785 by sign-off's count |
| Cells synthesized, placed | 5,450, 8,960 | 5,346, 8,894 |
| Worst setup (SS), hold (FF) | +241.4 ps, +12.1 ps | +240.8 ps, +12.6 ps |
| Flat: worst setup (SS), hold (FF), every mode | +119.3 ps, +11.2 ps | +119.3 ps, +11.2 ps |
| Mixed rails: hold into, out of the partition | +13.9 ps, +15.2 ps | +13.8 ps, +14.4 ps |
| Scan chains of the strip | 654, 655, 545 flops | 655, 660, 497 flops |
| Power in all; static drop `VDD`, `VDDM`, `VSS` | 64.88 mW; 0.35%, 0.63%, 0.51% | 64.88 mW; 0.35%, 0.63%, 0.51% |

### Release 1.4

Release 1.4 adds the 1.2 GHz speed grade of both levels and changes nothing of the 1.0 GHz design: its
eight configurations rebuild with their recorded figures. The grade is the released RTL with both ECOs'
patches at an 833 ps core period. The constraints take the period from one setting (`MSE_CORE_PERIOD`,
1000 ps by default), and the crossing bounds and the partition's port split follow it. What else differs
is in the grade's own settings (`flow/fast/`) and make include (`fast/fast.mk`):

- **Synthesis by unit**, so that a change inside one unit leaves every other unit's gates as they were,
  shown on one term changed in `mse_cpl_rx` (`make fast-synth-units`, and its failing flat counterpart).
- **Setup repair aimed at +45 ps**, the grade's +25 ps and 20 ps for extraction, and hold repair at +20 ps,
  since sign-off's reference clock pin for the port budgets stood 6.4 ps from the flow's at FF. The
  partition keeps the 1.0 GHz outline.
- **The top's scan chains restitched along its clock leaves**: 50 stitches across leaves with 36 hold
  cells, against 391 and 328 at 1.0 GHz.
- **A grade bench**: one more patch on a copy of the bench sets the workload's floor at 99% of the link's
  32 GB/s, 82.47% of the line rate at 833 ps, and ties four expectations written for a 1 ns clock to the
  clock ratio. Two reset runs fail at 833 ps on the design itself and stay in as listed misses.
- **Hand-off views of the grade** (`make handoff-fast`), named `mse_top_fast*` and `mse_core_fast*`.

The grade's block keeps the outline, macro places, grid and fabric bands, and at the README's scale its
picture (`doc/images/mse_top_fast_block.png`, `make fast-image`) looks like the one above; only the cells
and wires inside differ. In release 1.4 the commits after the build add only documentation and the record's
excerpts, census and picture.

The run record is `runs/fast.rst`.

### Release 1.3.1

Release 1.3.1 changes no design, layout or patch of release 1.3; it changes how ECO 2 is signed off.

- **The top's ECO 2 configuration** (`signoff/mse_top_eco2.toml`) signs off the top that is handed off:
  the spare-cell top's layout, which ECO 2's top run writes again unchanged, read with ECO 2's partition
  views and GDS. It has no `frozen` table and no ECO goals, since there is no edit to compare; the
  metal-only claim stands on the partition's, and the top's identity on `make check-eco2-top-unchanged`.
  The two `tool:` rows on the top went.
- **A fifth attempt on the partition's equivalence**: synthesis built like ECO 1's synthesis, whose netlist
  sign-off proved against the same trees (`make eco2-equiv-like-eco1`), left three registers undecided, one
  more than the synthesis built like 1.1's, which stays. `make eco2-cones` shows how each synthesis groups
  the undecided registers' XOR trees against the routed partition's (run record *Functional ECO 2*).

### Release 1.3

Release 1.3 is release 1.2 with spare cells in the base layers of both levels, and functional ECO 2 made in
metal alone on them. Releases 1.1's and 1.2's RTL, bench, constraints, scripts and patches are unchanged,
and `make` still builds and signs off both.

- **Spare cells** (both levels). The specification's section *Spare cells* plans them: groups of 15 logic
  cells (two INVx1, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1,
  XOR2x2, XNOR2x2 and an SDFHx1 scan flop) with a tie-low cell that holds every input and a tie-high cell
  left free, on a grid that puts a spare of each kind within 32 um of every cell, derived from the wire
  delay at SS. The plan's review found eight faults, each fixed and covered as `doc/design_review.rst` lists. A scripted step
  (`flow/spares/`) places them into the gaps of release 1.2's routed levels with every cell locked, routes
  only the tie nets, and needed no repair. The floorplan check holds the layout to the plan
  (`make check-spares`), and CI runs it on the spare step over the placed partition (run record
  `runs/spares.rst`).
- **A line cut between its beats by a power-down sets no protocol error** (`mse_core`, ECO 2). A first beat
  whose second beat the link states' fall cuts off is dropped without `protocol_error`; any other first beat
  without its second still sets it. The interface's *Requests that meet* gives the exact cycles. The patch
  ANDs the register's old next state with `link_up_q`, and the edit (`flow/eco2/`) wires the nearest spare
  AND2 into it: four nets routed again on M1 to M6, no cell added, removed, resized or moved, and the M7 to
  M9 layers untouched. Six new bench tests, and `end_power` tightened, fail on release 1.2's netlists where
  the outcome changed (`make check-eco2-bench-fails`; run record `runs/eco2.rst`).

| Figure | 1.2 | 1.3 spare cells | 1.3 ECO 2 |
|---|---|---|---|
| Partition: cells placed | 52,002 | 52,614 | 52,614 |
| Partition: spare cells (by function, each ×36) | none | 612: INVx1 72, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2, XNOR2x2, SDFHx1 36 each | the same, one AND2x2 in use |
| Partition: tie cells of the spares | none | 36 TIELOx1, 36 TIEHIx1 | the same |
| Partition: utilization after routing | 59.87% | 60.06% | 60.06% |
| Partition: power, leakage at SS on the workload | 61.777 mW, 1.8653 mW | 61.783 mW, 1.8714 mW | 61.783 mW, 1.8714 mW |
| Partition: worst setup (SS), hold (FF) | +119.7 ps, +10.4 ps | +119.7 ps, +10.4 ps | +119.7 ps, +10.4 ps |
| Top: cells placed | 8,858 | 8,960 | 8,960 |
| Top: spare and tie cells | none | 102: the same mix ×6, 6 TIELOx1, 6 TIEHIx1 | the same, none in use |
| Top: power in all, strip leakage | 64.873 mW, 0.0944 mW | 64.880 mW, 0.0955 mW | the same |
| Top: worst setup (SS), hold (FF) | +241.7 ps, +12.1 ps | +241.4 ps, +12.1 ps | +241.4 ps, +12.1 ps |
| Flat: worst setup (SS), hold (FF), every mode | +119.3 ps, +11.2 ps | +119.3 ps, +11.2 ps | +119.3 ps, +11.2 ps |
| Mixed rails: hold into, out of the partition | +13.9 ps, +15.1 ps | +13.9 ps, +15.2 ps | +13.9 ps, +15.2 ps |
| Step, partition: cells added, removed, resized, moved; nets routed again | ECO 1: 724, 342, 0, 0; 1,967 | 576 counted (612 placed), 0, 0, 0; 75 | 0, 0, 0, 0; 4 |
| Step, top: the same | ECO 1: 3, 0, 0, 0; 8 | 96 counted (102 placed), 0, 0, 0; 6 | 0, 0, 0, 0; 0 (layout unchanged) |
| Layers that the step touched | all | M1 to M7 (tie nets and 39 neighbours), cells and fill | M1 to M6 and the vias between them; no cell, fill, M7, M8 or M9 |

Every 1.3 figure comes from release 1.3's run (`runs/spares.rst`, `runs/eco2.rst`); the sign-off figures
from `runs/signoff.csv`.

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
- Completion beats on the port in the last two cycles before the link states fall are dropped without a
  flag, although the link state at the pins is still high (the interface now says so). ECO 2 keys on
  `link_up_q` in the cycle after a first beat, so a lone first beat (a far-side fault) exactly three cycles
  before a power-down is not flagged either.
- READ_TIMEOUT = 0xFFFF is run only up to 20,000 cycles: a timeout of 1,048,560 cycles and the tick's wrap
  lie beyond the bench's watchdog.
- A fix that needs a flop must hang the spare flop on a clock leaf, which changes the clock tree; the
  spare flops are tied off and in no chain.
- Sign-off counts 576 and 96 added cells for the 612 and 102 spare cells placed, one a group fewer. The
  difference is exactly the groups' free tie-high cells, the only spare cells that no net reaches (`make
  spare-census`); the report does not name the cells it counts, so the rule is inferred from the counts.
- Release 1.6's chains are stitched afresh, with up to 831 flops in the partition's, so patterns made for
  earlier releases do not fit them.
- Three of the partition's 30 sampled mutants survive: a clock inversion at the metadata macro, which no
  zero-delay simulation can see but sign-off timing would fail, a compared constant that `merge_phase`
  never takes, and a reset value that the sender never reads before it is rewritten. The bench's notes
  (`tb/README.rst`) give the reasoning, which no formal proof backs.
- The NAK-to-beat latency is exactly the 8-cycle limit, with no margin.
- A newly ready stream can be picked ahead of one that was already waiting, by at most two reads.
- The top holds 9,944 cells against its 10,000, among them 194 delay cells for hold between the clocks in
  shift and the 102 spare cells.
- Synthesis by unit keeps 50 unloaded port flops (`ack_data_q[14..63]`) that a flat build drops, in
  release 1.6 as in the grade.
- At power-on `presetn` must still be asserted at clk's first rising edge, because the clk halves of
  the handshakes are reset only through it. The power-on check (`make check-power-on`, one of ECO 3's own
  checks) starts clk late on the routed netlists and passes at that minimum. The rule was 3 clk cycles
  until this check showed that one edge is enough.
- An MBIST run that a reset or a power-down cuts after it has started sets no bit, as before ECO 3.
- The model of `mse_cdc` leaves out MBIST, test mode, stream numbers of 5 and more, and a reset taken by
  flops one edge apart, and assumes at least two clk edges between pclk edges. The split reset has its
  own forced RTL run; the other cases rest on the bench.
- Hold keeps little over the +10 ps kept for the chip: +11.2 ps in the partition and +11.4 ps at the top at
  FF, +11.3 ps flat, and +13.0 ps into the partition with the rails at opposite limits.
- The top's flow times on the layout tool's own extraction, which put about 10% more capacitance on the
  strip's nets than sign-off's; the spare step reads OpenROAD's extraction. The shift stage aims 3 ps above
  the +10 ps kept, since sign-off read one crossing 1.3 ps below the stage.
- The DRC deck ran on sampled windows, the kit has no antenna rules, and every figure through an SRAM
  rests on typical-only macro views. No power-aware tool has read the UPF.
- Release 1.5's partition broke M4's 40 nm end-to-end spacing (M4.S.2) at the pin edges of the macros at x =
  104.544 and 156.816 um, 68 and 66 markers: the macro grid's via on a rail sits 24 to 33 nm from the
  router's pin access wire where an M5 strap crosses the edge. Sign-off's DRC sampled no window there. A
  probe with the kit's deck found them while the derivative's top failed on the same fault (run record
  *Deep-window derivative*). Release 1.6's partition and the grade's keep the released floorplan and grid,
  so by that reasoning they carry the same vias; no probe was run on them, and only the derivative's
  floorplan leaves those vias out.
- The plan's full-rate bounds (502 cycles port to port, 1,014 on the derivative) count reads of 512 bytes.
  With streams that start and end, at a constant round trip, 99% each way holds with a margin of four
  standard deviations over 40 workloads only to 470 cycles (920 on the derivative) without NAKs, and at no
  round trip with the workload's NAKs and lost line, so the release misses the 99% target at 490 cycles and
  the derivative at 980, both listed. The bounds rest on one far side's credit and acknowledgment timing (1
  to 6 cycles, 50 to 150 cycles) and one NAK rate; other timing was not measured.
- The 1.2 GHz grade's sign-off workload reads 82.88% against its 82.5% goal, but over 40 workloads the read
  rate runs from 82.42%, so some workloads fall below the goal; the grade's sign-off passes on its one
  workload.
- The derivative's line-cut cases (`cut_reset`, `cut_power`), `first_alone` and `edges_tag_in_flight` run on
  bank 0's tags alone, because they restart the link, which clears the quarantine that steers reads to bank 1.
- The derivative's bank select and the banks' chip enables are reached by no manufacturing test: MBIST
  compares each macro's own output and scan masks the macro outputs (review row D6).
- Two of the derivative top's 30 sampled mutants survive: the power controller's clock-gate test enable
  held at 1, and bit 56 of the chunker's issue mask held set, which release 1.6.1's run drew for the first
  time. The bench's notes give the reasoning that neither changes an output, and a scratch run of the
  second beside the design's logic; no formal proof backs either.
- A tag opens to the completion receiver a fixed three cycles after its issue, the count of the request's
  and the completions' flops between the chunker and the receiver. A stage added on either path must
  change the count, and `+test=early_line`, which sends lines from 10 cycles before the request to one
  after it, fails if the count is one off either way.
- Hold between the clocks in shift rests on the delay at `pclk`'s root, which leaves `pclk`'s tree about
  12 ps shorter than `clk`'s at FF and takes the same from the paths from `clk` to `pclk`, and on delay
  cells on the crossings that still miss. A chip that clocks a capture's two domains from skewed tester
  edges must keep them within that margin.
- In the first four cycles of a power-down the write header fields show the lines that the partition
  still sends without `wr_valid` (the interface says so); only data, byte enables and parity are masked.

## Documents

- `doc/specification.rst`: the plan of the block, with its floorplan, clocking, power sequence and budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/integration.rst`: what the chip needs to place, supply, clock, constrain and test each copy.
- `doc/design_review.rst`: the faults found in the plan and the test or run that covers each.
- `doc/handoff.rst`: the views handed to the chip team, how they are checked and their limits.
- `runs/`: the table of layout runs and a record of each run that decided something; `runs/fast.rst` is
  the 1.2 GHz grade's, `runs/deep.rst` the deep-window derivative's and `runs/sustained.rst` release
  1.6.1's measurement of the sustained rate.
- `tools/README.rst`: which tool runs each step, with versions.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sram/` | Simulation models of the two SRAM macros |
| `upf/` | Power intent |
| `tb/` | Top-level testbench, far-side models and reference model |
| `model/` | Murphi models of the link protocol, the ack tracker pipeline, the read tag's life and `mse_cdc`'s crossings (`make model`) |
| `constraints/` | SDC of both levels, every mode |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and ECO scripts; `flow/spares/` the spare-cell plan and step, `flow/eco4/` release 1.6's settings, `flow/fast/` the 1.2 GHz grade's, `flow/deep/` the derivative's; `flow/eco1/` holds functional ECO 1's steps, which the spare step still uses, and `flow/eco2/` and `flow/eco3/` the metal edit and cone copy of ECOs 2 and 3, outside the build |
| `eco/` | The four functional ECOs: the RTL and bench patches (`rtl.patch` and `tb.patch` to `rtl4.patch` and `tb4.patch`), release 1.6.1's bench patch (`tb5.patch`) and the make includes that apply them to copies; `eco4.mk` builds release 1.6 |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations of both levels, for release 1.6 (`*_eco4`), the 1.2 GHz grade (`*_fast`) and the deep-window derivative (`*_deep`), and the pending list; those of release 1.1, ECO 1 (`*_eco1`), the spare cells (`*_spares`), ECO 2 (`*_eco2`) and ECO 3 (`*_eco3`) run at `a9f17cb` |
| `fast/` | The 1.2 GHz grade: its make include, bench patch, hand-off list and the synthesis-by-unit run |
| `deep/` | The deep-window derivative: its RTL and bench patches and its make include; its layout settings and floorplan are in `flow/deep/` |
| `scripts/`, `tests/` | The project's own checks and their test inputs |
| `tools/` | Tool-specific make include, synthesis script and notes |

## Building and testing

The sign-off command `signoff` must be installed, together with the design tools listed in
`tools/README.rst`. `make test` is the test command that CI runs (23.9 minutes from a clean clone at
`641be4d` on a 15-core machine, with an empty HOME): the bench, coverage and mutants through the
sign-off command at both levels of release 1.6, the grade's bench on `mse_core_fast`, release 1.6's
synthesis and partition flow through global placement, equivalence of that netlist with the RTL, the early
constraint checks of both levels, the floorplan check, the spare step on the placed partition with its
check and planted faults, the planted faults of the SLVT and `scan_en` checks, the same function, flow
and early runs of the derivative, and the sustained-rate figures of the specification judged on 20
workloads that the table did not run, with release 1.6's figures, which must fail.

`make -k signoff` rebuilds every level that is handed off from a clean checkout to GDS and signs it off, one
sign-off run at a time: first the 1.2 GHz grade (`make fast`, `mse_core_fast`, `mse_top_fast`) with its own
checks, floor check and synthesis-by-unit runs, then release 1.6 (`make eco4`, `mse_core_eco4`,
`mse_top_eco4`) with its own checks (`make own-checks-eco4`), ECO 4's and ECO 3's benches on the releases
before them, the split-reset run and the model's planted corners, and last the derivative (`make deep`,
`mse_core_deep`, `mse_top_deep`) with its own checks and MBIST faults. It runs outside CI; release 1.6's
six sign-off runs took about 125 minutes on a 15-core machine, with 8 sign-off threads and the layout steps on 4,
and each configuration's layout about 10 minutes. `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`. `make check-sustained-rate` runs the release's workload at 490 cycles and the
derivative's at 980 judged against 99% in the run itself, and fails (listed misses). `make
sustained-rate-table` runs 40 workloads at each round trip of a grid, at a constant round trip, for the
release and the derivative (3,360 runs, about 25 minutes with 7 at a time), and `make midstream-rate-table`
the release's rate in the middle of long streams. `make hold-census` and `make spare-census` read the
levels of releases 1.1 to 1.5 and run at `a9f17cb`.

The deep-window derivative has targets of its own: `make deep` builds both of its levels to GDS, `make
signoff-core-deep` and `signoff-top-deep` sign them off, `make own-checks-deep` runs the project's own
checks on them, `make check-deep-mbist-faults` plants a stuck cell in each of its 13 macros, and `make
deep-rate-table` simulates the workload's rate around the full-rate bounds in the middle of long streams.
`make model` runs the four protocol models (Debian package `rumur`), outside CI.

`make handoff` writes the views for the chip team into `build/handoff/` from release 1.6's spare-step
levels and their runs' sign-off extraction, checks them and lists them in `MANIFEST.tsv`. `make
handoff-fails` runs the planted faults of those checks (`doc/handoff.rst`). Both need a finished `make
signoff` build. `make handoff-fast` and `handoff-fast-fails` do the same for the grade, into
`build/handoff-fast/`, with each file named for the grade (`mse_top_fast.gds` and so on).
