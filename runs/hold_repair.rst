Hold repair in the partition
============================

Release 1.0 put 12,142 hold cells into the partition, one cell in five of its 60,465 placed cells, for
44,316 cells of logic. This record reads where they went, fixes the causes that the paths show, and
follows each run that decided something. The census is ``make hold-census`` (``scripts/hold_census.tcl``
reads a routed level's database; ``scripts/hold_census.py`` sums it up and reads the scan flops'
figures from the Liberty). The margins stay as in 1.0: setup at SS at least +100 ps and hold at FF at
least +10 ps, at both levels, flat and in every mode.

Diagnosis: the 1.0 build
------------------------

Run *census-1.0*: release 1.0 (commit ``e510bf9``) rebuilt from a clean checkout in this job, then the
census on each level's final database with the flow's own extraction. The flow's worst slacks were the
same as in 1.0's records (partition +127.8 / +13.5 ps in the ECO's report, sign-off +129.0 / +12.9 ps).

Hold cells of the partition by the endpoint that they delay and by the stage that put them in. A cell
that buffers a net to several endpoints counts once, under all their classes.

.. code-block:: text

   class                                     all   clock tree   global route   ECO
   scan stitch (SI)                         6075         5757            318     0
   partition boundary (input port)          2488         2021            467     0
   logic gate input                         1209         1086            123     0
   macro input pin                          1036          830            206     0
   functional D                              790          226            564     0
   functional D + scan stitch (SI)           482          478              4     0
   logic gate input + scan stitch (SI)        62           57              5     0
   all                                     12142        10455           1687     0

   cells: BUFx2 8906, BUFx4 3236 (the delay cells HB1-HB4 were barred by the don't-use list)

*Logic gate input* is a cell ahead of a gate (an AO21 or AO32 before a macro's data pin, mostly), so on a
functional path. No hold cell sat on a clock-gate enable or an output port.

Scan stitches by clock relation, at FF on extracted wires. *Skew* is the launch clock's arrival less the
capture clock's, after the reconvergence credit (below 0 the capture clock is later). *Without cells* is
the slack with a stitch's hold cells taken out and its wire kept (present slack less the cells' delay).

.. code-block:: text

   relation              stitches  with cells  cells  skew mean  skew min  skew max  need a cell at +10 ps
   same leaf net            10235        4339   4422       -0.3      -2.6      +1.9                      0
   different leaf nets       2909        1984   2197       -7.4     -33.5      +4.1                    675

   stitches by hold slack without their cells (ps):
     below +10: 675    +10 to +15: 2293    +15 to +20: 7243    +20 and above: 2933

The scan flops at FF, from the Liberty (clock slew 15 ps, SI slew 10 ps; clock-to-QN rise/fall):

.. code-block:: text

   cell      CLK->QN at 1 fF   at 4 fF     at 8 fF     SI hold
   SDFHx1    31.8 / 30.0       41.1 / 39.5 51.3 / 49.4  5.8
   SDFHx2    34.5 / 33.2       40.2 / 39.3 46.5 / 45.8  6.2
   SDFHx3    39.3 / 38.4       43.7 / 43.1 48.5 / 48.2  7.7
   SDFHx4    28.9 / 27.5       31.7 / 30.4 35.2 / 33.9  3.5

So a stitch between two flops on one leaf, with no skew, has hold time 5.8 ps + uncertainty 10 ps
against a clock-to-QN of at least 30 ps: it meets hold by +14 ps on its own, +4 ps above the +10 ps margin,
and more with a longer wire or a heavier QN. The census agrees: every same-leaf stitch meets +10 ps
without its cells, the bulk at +14 to +18 ps. Yet 4,339 of them carried a cell. Two causes:

- The repair aimed at 15 ps on the placement's estimates, above where these stitches sit.
- The layout tool's hold repair also pads ends that meet the margin narrowly, unless told not to. The
  top's scripts told it so; the partition's did not.

Stitches across leaves see the leaves' skew, up to 33.5 ps, and 675 of them miss +10 ps without cells.
There were 2,909 of them because the chains were stitched after the first placement, before the tree
existed, in columns that cut across its leaves. Input ports and macro pins need 30 to 50 ps each at FF
(the macros' hold time is 50 ps), which took three to six plain buffers each.

The placement's estimates against the extracted wires, over the 6,821 stitches that carried no cell at
either stage: extracted less estimated, mean +1.1 ps, 1st percentile -2.4 ps, 5th -1.0 ps. At the top,
over 1,082 such stitches: mean -0.1 ps, 1st percentile -1.7 ps, worst -3.8 ps.

The top's hold cells in 1.0 (2,986): scan stitches 1,433 (1,013 of them on same-leaf stitches that met
+10 ps without them; the top's margin was also 15 ps), strip flops that take the partition's outputs
with the rails apart 541 (the boundary stage) plus 212 other functional D pins, the top's input ports
797 and partition pins 3.

Fixes, all in one run
---------------------

- The chains are stitched again after the clock tree, before any repair (``flow/restitch.tcl``): each leaf
  net's flops stay together, the leaves are taken west to east and cut into 16 columns of about equal
  count, and a chain climbs the west half of its column and comes down the east half, so chain *i* still
  runs from ``scan_in[i]`` to ``scan_out[i]`` near the south edge.
- The kit's delay cells HB1xp67 to HB4xp67 (LVT) are free for hold repair, as at the top; other cells
  of those weak sizes stay barred.
- Hold repair aims at 13 ps on estimates: the +10 ps margin and 3 ps for the estimates' scatter (the 1st
  percentile above, -2.4 ps). It adds nothing where an end meets that (the layout tool's option sits in
  ``tools/``). The ECO aims at 11 ps on extracted wires: the +10 ps margin and 1 ps for the wires of the
  cells that it adds, which it sees as estimates.
- The clock tree's skew is left as it is: on one leaf the stitches see -2.6 to +1.9 ps, so the leaves'
  own skew costs no cells; the skew between leaves is what the new stitching avoids.

Runs
----

*hold-repair-1* (partition, the fixes above). Judged at global route: setup +93.1 ps at SS, below the
+100 ps margin, hold +13.0 ps. The worst paths were input ports such as ``cpl_data[235]``: hold repair had
resized the port's buffer to HB1xp67 and added an HB3xp67, 207 ps at SS for some 40 ps of hold at FF,
and the slower slew raised the flop's setup time from 18 to 30 ps. The delay cells are about twice as slow
at SS as at FF (HB4xp67: 67 ps at SS, 38 ps at FF). Hold cells 2,950.

*hold-repair-2* (commit ``8339c7f``): hold repair keeps setup above +120 ps (the release's +100 ps and 20
ps for the change from the tree's estimate to the extracted result, which was -12.7 ps in 1.0) and the
ECO above +105 ps. At global route: setup +115.7 ps, hold +13.0 ps, 100 gcell edges over their adjusted
capacity by 100 tracks with free tracks on all of them (1.0: 88 and 90), so detailed routing went ahead:
no router violation, wire 535,984 um (1.0: 537,798 um). ECO report: +116.1 / +11.6 ps. Hold cells 2,955,
cells 51,268 placed. The top, rebuilt on these views with its own margins at 13 and 11 ps as derived
above, placed 8,919 cells.

Sign-off of the partition on this build: setup +120.6 ps, power 61.67 mW, leakage 1.86 mW,
utilization 59.7%, and hold +9.2 ps at FF, below the +10 ps margin, at a macro pin
(``u_realign.sd_data[431]`` to ``u_sender.g_data[3].u_data.u_macro/wd_in[47]``), where the flow had
seen +12.9 ps. The run's only failed check was ``record``, since the figures had changed. The top's
``--only slack`` on it gave +222.9 / +11.5 ps. Cause: the layout tool's extraction. Timed by the
layout tool with sign-off's SPEF, every hold end of the partition came out as in sign-off (+9.18 ps at
that pin); with its own SPEF, 0.46 ps better on average and up to 3.7 ps better at macro pins, 7.1 ps at
one stitch. Its nets carried 14% more capacitance than sign-off's. Sign-off extracts with OpenROAD and
the platform's via resistances; the same extraction, run by the flow, gave sign-off's SPEF to the byte
but for its date.

*eco-extraction* (commit ``372d584``): the partition's ECO and final stage read OpenROAD's extraction of
their input (``flow/extract.tcl``). Before the ECO, hold was +0.5 ps on it (the layout tool's extraction
had said +4.5 ps); the ECO added 4 hold cells and resized some port buffers, and the final stage read
setup +110.2 ps and hold +11.2 ps. Hold cells 2,959.

*hold-repair-3*: the leaf-wise stitching of hold-repair-2 cut its columns at whole leaves, so the chains
ran 807 to 840 flops instead of 823, and the longest chain sets the shift time. The leaves are now
ordered west to east and cut at exactly 823 flops (the last chain 815), a leaf split only where it
straddles a cut: 773 stitches cross leaves. Judged at global route: setup +105.9 ps after repair (+106.1
before it), hold +13.0 ps; the final stage read setup +88.1 ps on OpenROAD's extraction, below the margin.
The worst paths were again input ports: hold repair had resized the port's buffer (``input4337`` of
``cpl_data[192]``) to HB1xp67, which then drove the long wire to the port's flop in 105 ps at SS, and
added an HB4xp67 (114 ps at SS), against +121.2 ps on the clock tree's estimate. The setup floor held
on the estimate; the estimate missed the weak cell's long wire. Hold cells 2,980.

*hold-repair-4* (commit ``a8bc3d0``): hold repair leaves the buffers that placement put at the ports as
they are, so the delay cells go in beside the port's flop and the port's buffer keeps driving the wire.
Global route: setup +105.9 ps after repair, hold +13.0 ps, on a logic path of the chunker
(``u_chunker.plan_src[10]``), not a port. ECO: hold +3.0 ps before it on OpenROAD's extraction, +12.0 ps
after it on the layout tool's. Final stage, on OpenROAD's extraction: setup +119.5 ps (a logic path from
``u_realign.merge_select[0]``), hold +11.2 ps. Chains 823 each and 815. Hold cells 3,323, cells 51,629.
The top on these views: 8,856 cells, setup +251.7 ps, hold +11.0 ps, and with the rails apart +15.0 ps
into the partition and +15.4 ps out of it.

Release run
-----------

*release-1.1*: a clean checkout at commit ``a8bc3d0`` with an empty environment, run once through ``make
-k signoff SIGNOFF_FLAGS=--record`` and then ``make handoff`` and ``make handoff-fails`` on the same build,
nothing rebuilt by hand. SIGNOFF PASS for ``mse_core`` (27 passed) and for ``mse_top`` (29 passed, levels
and goals included, die 41,616 um²). Every own check passed and each planted fault failed; the hand-off
checks passed and their planted faults failed. ``runs/signoff.csv`` is as the run wrote it; excerpts of
both reports and the census of both levels (``make hold-census`` on the same build) are in
``excerpts/``. The figures of 1.0 are those of its closure run (``runs/closure.rst``) and, for hold cells,
of the census of 1.0 rebuilt in this job.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 1.0 (``e510bf9``, built at ``fb509bc``)
     - 1.1 (built at ``a8bc3d0``)
   * - Partition: hold cells
     - 12,142 (BUFx2 and BUFx4)
     - 3,323 (3,110 HB1 to HB4, 213 BUFx2 and BUFx4)
   * - Partition: cells placed (sign-off ``size``)
     - 60,465
     - 51,620
   * - Partition: standard-cell area, utilization after routing
     - 9,756.9 um², 61.9%
     - 9,004.3 um², 59.8%
   * - Partition: power at SS on the workload (sign-off ``power``)
     - 62.87 mW (macros 43.09 mW)
     - 61.71 mW (macros 43.09 mW)
   * - Partition: leakage at SS
     - 1.982 mW
     - 1.862 mW
   * - Partition: worst setup at SS, worst hold at FF
     - +129.0 ps, +12.9 ps
     - +120.0 ps, +10.4 ps
   * - Top: cells placed, hold cells
     - 9,682, 2,986
     - 8,855, 2,174
   * - Top: power in all, leakage of the strip
     - 66.05 mW, 0.097 mW
     - 64.80 mW, 0.094 mW
   * - Top: worst setup at SS, worst hold at FF
     - +224.8 ps, +14.0 ps
     - +241.6 ps, +12.1 ps
   * - Flat, both levels: worst setup at SS, worst hold at FF, every mode
     - +150.4 ps, +12.9 ps
     - +119.5 ps, +11.2 ps
   * - Rails at opposite limits: hold into, out of the partition
     - +16.3 ps, +18.2 ps
     - +15.1 ps, +15.5 ps
   * - Scan chains in the partition
     - 15 of 823 flops and one of 815
     - the same lengths; 773 stitches cross leaves (2,909)

Worst hold paths at FF in sign-off, before and after:

.. code-block:: text

   1.0 mse_core  +12.9 ps  u_realign.end_crc[2][10]/QN to wr_crc[18]/SI (a scan stitch)
   1.1 mse_core  +10.4 ps  u_cpl_rx.line_data[251]/QN to u_reorder.g_bank[1].u_sram.u_macro/wd_in[123]
                           (a macro data pin; func and shift; mbist +11.3 ps at u_realign.in_data[371]/D)
   1.0 mse_top   +14.0 ps  u_apb_regs.cmd_len[11]/QN to u_apb_regs.cmd_src[52]/SI (a scan stitch)
   1.1 mse_top   +12.1 ps  u_cdc.timeout_last[17]/QN to u_cdc.status_q[3]/SI (a scan stitch)

The partition's hold cells in 1.1, by class (census on sign-off's extraction): input ports 1,251,
scan stitches 755 (368 on same-leaf stitches, 405 on the 773 stitches across leaves), macro pins 752,
functional D 469, logic gate inputs 78, shared 18. The input ports now take more cells than in
hold-repair-2 (839), since their buffers are held and each port's flop gets its own delay cell.

The top's hold cells in 1.1 (2,174; census on the layout tool's extraction, which the top still uses):
its input ports 775; functional D pins 701, of which 538 were put in by the boundary stage in front of
strip flops that take the partition's outputs with the rails at opposite limits (the partition fast and
the strip slow); scan stitches 433 (328 on the strip's 391 stitches across leaves); partition pins 265,
for hold into the partition against its timing view (3 in 1.0). We have not traced that rise; the likely
cause is that the partition's input paths now carry less of the padding that 1.0's repair left there. The strip's chains are not stitched along the leaves: the top met its target without
it, and its 391 stitches across leaves are where more could be taken back.

What stayed open
----------------

- The partition's worst hold is +10.4 ps at FF, 0.4 ps above the margin; the layout tool's timer read the
  partition's worst hold as +11.2 ps on the same extraction, so the ECO's 1 ps allowance is spent. Flat timing, on the
  layout tool's timer, reads +11.2 ps.
- The partition's setup fell from +129.0 to +120.0 ps, on a logic path of the realigner; it stays above
  the +100 ps margin.
- The top's flow still times on the layout tool's extraction; its sign-off hold (+12.1 ps) came out above
  the flow's (+11.0 ps).
- The estimate of a stitch's slack without its cells takes the wire as 2 ps; it is not a re-timing of the
  netlist without them.
