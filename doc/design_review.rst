=============
Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it: ordinary traffic, limits and mode changes, and the
budgets. Every fault below was shown with a failing case. The fixes are part
of the *Migration stream engine specification* and the *Migration stream
engine interface*.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two streams with source offset 0 and destination offset 32 take turns.
       Each 512-byte chunk spreads over nine destination lines, so 16 cycles
       of reads give 18 cycles of writes and both ports fall to 89%.
     - high
     - The realigner keeps a residue of up to 63 bytes per stream and merges
       it into the stream's next chunk. The CRC is taken per chunk on the
       source-ordered bytes and travels with the line that holds the chunk's
       last byte. The residues enlarge the die, as the specification's
       Floorplan derives.
     - ``+test=workload``, with every stream's destination offset different
       from its source offset modulo 64 and modulo 32
   * - R2
     - ``rst_n`` falls in mid-traffic. The crossbar still spends its
       completion credits into flops in reset, an ack cannot be refused, and
       after the reset the engine restarts credits and sequence numbers while
       the far side still counts the old ones. A rail-off has the same fault.
     - high
     - Each data interface has a link-state output from a strip flop, low
       while the logic behind it is in reset or off. The far side sends
       nothing and drops its credits while it is low. On its rise credits
       start again and the sequence restarts at 0.
     - ``+test=reset_clk``, ``+test=reset_pclk``, ``+test=reset_sweep``,
       ``+test=power``, and ``+test=edges`` for an access in the first cycle
       after each link state rises
   * - R3
     - With a port-to-port round trip of 500 ns and about 10 cycles in the
       engine, a tag is held 510 cycles or more. At 511 ns port to port the
       32 tags can no longer keep full rate.
     - medium
     - The requirement's round trip is read as the time a read holds its
       window lines. The specification counts the engine's stages one by one
       and gives the switch the rest of the 512 cycles as its port-to-port
       round trip.
     - ``+test=workload`` at the port-to-port bound with completions out of
       order, ``+test=rate511``
   * - R4
     - Power and drop computed at the typical corner read about 2.8% at SS,
       0.63 V, for a grid that shows 2.4% there, which is 3.5% at 1.25 times
       the workload. Adding 5 mW and 3 mW to the macros' Liberty power counts
       them twice.
     - medium
     - Power and drop are computed at SS at both levels. The macros get
       2.2 mW (256x128) and 0.2 mW (256x64) on top of their Liberty power.
     - sign-off power and drop, both levels
   * - R5
     - The kit's SRAM models OR a write into the old word and keep their
       contents through a power-off. After power-up a line of zeros written
       over unknown data stays unknown, and a March test fails on a good
       array.
     - medium
     - We write our own models of both macros. A write replaces the word and
       the array goes unknown while the rail is off. They are the macro
       models in every simulation.
     - ``+test=power`` and ``+test=mbist`` on the routed netlists of both
       levels, with every partition net unknown while the rail is off
       (``make check-netlist-xsim``, ``make check-netlist-mbist``), and
       ``make check-sram-models``, which fails on the kit's model
   * - R6
     - A strip grid with 2.1% drop meets the requirement (2.4% at the
       workload's power) but fails the top's 1.8%, which is set for
       ``VDDM``'s share.
     - low
     - No change. The drop limit binds every net of a level alike, and the
       strip's estimated drop from one bump row is below 1.8%. A strip that
       misses 1.8% but meets 2.4% is listed as a miss with its figure.
     - sign-off power and drop, both levels

Checked and holding: the pin count against the south edge, the strip's
fill, the macro row and its pin channels, partition-edge and port timing at SS,
the NAK-to-beat path against 8 cycles, the one-cycle base advance and the
time sharing of both single-port windows.

Second review
=============

The chunking, link and stream changes went through the same review. It found
the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Status
     - Fix
     - Covered by
   * - 1
     - After a short reset, completions and acks sent before it reach the
       restarted engine and match its new tags and sequence numbers.
     - fixed
     - The link states stay low until the far side's ``cpl_idle`` and
       ``ack_idle`` have both been seen high after the fall.
     - ``+test=edges``, ``+test=reset_clk``
   * - 2
     - A stream whose source starts late in a 512-byte block makes reads that
       cross a 4 KB boundary or need nine window lines.
     - fixed
     - A stream's first read ends at the next 512-byte source boundary, and
       every later read starts on one.
     - ``+test=edges``
   * - 3
     - A stream is loaded again while lines of its previous transfer are
       unacknowledged, and a retransmission rebuilds its address from the new
       descriptor.
     - fixed
     - A stream stays busy until its last line is retired, and a descriptor
       for a busy stream is rejected.
     - ``+test=edges``
   * - 4
     - A short final chunk ends in the line that already holds the previous
       chunk's end, so one line would need two CRCs.
     - fixed
     - The line is sent as two partial writes with their own sequence
       numbers and disjoint byte ranges.
     - ``+test=edges``
   * - 5
     - One failed or lost read blocks the drain order and stops every stream.
     - fixed
     - An error completion or a read timeout fails only that read's stream.
       A timed-out tag is quarantined until the partition's next reset.
     - ``+test=errors``
   * - 6
     - The strip and the partition run on separate rails. With ``VDD`` at one
       tolerance limit and ``VDDM`` at the other, a path between them can
       fail hold, and the per-level timing runs both at one voltage. Timed
       so, the routed top missed hold by 7.5 ps into the partition (strip
       fast, partition slow) and by 64.4 ps out of it (strip slow, partition
       fast).
     - fixed
     - A layout stage times the routed top with the strip and the partition
       at opposite corners and pads the partition's pins with delay cells
       until every boundary path has 15 ps of hold there. The constraints
       are unchanged.
     - the mixed-rail timing check of the top (both pairings), which also
       fails on a planted hold fault

Final-netlist runs
==================

The simulations of the routed netlists found one more case before RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Case
     - Failing case
     - Status
     - Fix
     - Covered by
   * - 7
     - After the first power-on reset, ``scan_out[18:3]`` is unknown in
       functional mode, because every partition chain ends on a flop without
       a reset and the scan clamp opened with the power controller's clamp
       enable.
     - fixed
     - The scan clamp opens with ``test_mode`` alone, so the partition's
       scan outputs are low outside test mode.
     - ``make check-netlist-xsim``, which holds every output port known at
       every edge from the first power-down to the end of the run

Closure findings
================

These cases were found after the plan review, while the design was being
closed and handed over.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The runs table opened by calling every row a run of the partition.
       The top's runs stood in a second table without a level, and four
       runs with a record had no row: the top's drop with the partition's
       power, the logic checks, the stream-count trial and the flat own
       checks.
     - low
     - One table in run order with a Level column, and a row for each of the
       four runs with the figures that its record gives (not recorded where
       it gives none).
     - *Runs*
   * - The specification's Power grid and static drop counted the bumps on
       the die of the 8-stream trial and gave no count by rail. The
       Floorplan section kept that die's pin spacing (about 0.25 um) and a
       strip cell area of 1,175 um² that no whole sign-off run gave, and Rate
       and the two windows cited a run of eight streams, which the
       five-stream RTL cannot make.
     - low
     - The bumps are restated from the bump map (four rows of five: 3
       ``VDD``, 8 ``VDDM``, 9 ``VSS``), with the map's 0.19 um offset from
       the frozen die's centre line. The pin spacing is 0.233 um, the strip
       holds 1,197 um² (whole sign-off of the top), and the rate is that of
       the five-stream workload at sign-off (99.64% and 99.76%).
     - the top's floorplan check (bumps and source points), the whole
       sign-off runs
   * - Hold at FF was +4.3 ps at the top and in flat timing, and +7.1 ps
       in the partition, each on a scan stitch between neighbouring flops
       with no logic between them. A chip team that times the block again
       with its own parasitics and clock would find no room there.
     - medium
     - Hold repair aims at 15 ps after the clock tree and on the global
       routes, and at 13 ps on the extracted wires of the ECO, at both
       levels. The stitching order stays, since flops of one leaf are what
       keep the chains short. The partition then read +12.9 ps and the top
       +14.0 ps, with setup above +129 ps (*Runs*, hold margin).
     - sign-off slack at both levels and the flat timing at FF, at least
       +10 ps
   * - The timing check with the rails at opposite limits ran in an open
       timing tool by name, where every other timing check runs in the
       layout tool.
     - low
     - The check runs in the layout tool through the same make variable as
       the flat timing. On one build the two tools agreed within 3 ps.
     - ``make check-mixed-rails`` and its planted late partition clock
   * - The README showed the partition alone, and the top's picture drew
       the partition as a bare abstract, though the block handed over is
       ``mse_top``.
     - low
     - A picture of the whole block from the merged GDS, with the
       partition's routed layout in place and the SRAM outlines drawn from
       their LEF, opens the README.
     - ``make image``
   * - The UPF named the power controller's ``clamp_n`` as the isolation
       signal of all five clamps, while the clamp on the scan outputs opens
       with ``test_mode`` alone since case 7.
     - low
     - The scan outputs have an isolation strategy of their own on
       ``test_mode``. No power-aware tool reads the UPF, so the two
       strategies were compared with the RTL by hand.
     - not covered by a tool
   * - Five sampled mutants survived the bench: four in the partition and
       one at the top. One was the reset value of the read timer's tick
       count, which no test could see while the interface gave the read
       timeout as a 16-cycle window.
     - medium
     - The specification gives the exact cycle of a read timeout, the
       reference model predicts it, and ``+test=timeout`` holds the RTL to
       it at all 16 tick phases. A reset sweep in ``+test=reset_clk`` kills
       the top's survivor. Three survive in the partition, for reasons that
       the bench's notes give cycle by cycle: a clock inversion at the
       metadata macro (invisible at zero delay; sign-off timing fails such a
       netlist), a constant that ``merge_phase`` never takes, and a reset
       value that the sender never reads before it is rewritten. The RTL is
       unchanged.
     - sign-off ``mutants`` at both levels: 27 of 30 and 30 of 30 in the
       closure run
   * - The top's merged GDS held two copies of 78 cells (kit cells and vias), the partition's
       renamed ``NAME$1`` by the merge.
     - low
     - The merge folds each copy that is drawn exactly as its original into
       it. The hand-off GDS check fails on any copy left.
     - ``make handoff`` and its planted renamed copy
   * - The top's timing models were written with the partition as a black
       box, so the partition's scan inputs had no arcs and ``scan_en`` was
       29 ps off flat timing at SS.
     - low
     - Each model session reads the partition's view at its own corner.
     - the models against flat timing in ``make handoff``, within 2.5 ps

Release 1.1 findings
====================

These cases were found while the partition's hold repair was taken back
(record *Hold repair in the partition*).

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A fifth of the partition's cells were hold cells (12,142), 4,422 of
       them on scan stitches between flops of one clock leaf, which meet
       the +10 ps margin on the flops' own clock-to-QN. The repair aimed
       at 15 ps and the layout tool padded ends that met it; the chains
       were stitched before the tree, across its leaves.
     - medium
     - The chains are stitched again along the built tree's leaves, hold
       repair uses the kit's delay cells, aims at 13 ps on estimates and
       11 ps in the ECO, and pads nothing beyond. 3,323 hold cells remain.
       The earlier reasoning that the stitching order keeps chains short
       held for wire, but not for hold.
     - ``make hold-census`` on the release 1.1 build
   * - The flow's extraction put about 14% more capacitance on the
       partition's nets than sign-off's, so the ECO saw hold 2 to 7 ps
       better than sign-off did; with the old padding it did not show.
       A first run ended at +9.2 ps in sign-off.
     - medium
     - The partition's ECO and final stage read OpenROAD's extraction,
       which equals sign-off's. The top's flow still uses the layout
       tool's, and its sign-off hold came out above the flow's.
     - sign-off slack of the partition, +10.4 ps at FF
   * - Hold repair resized input ports' buffers to the weakest delay cell,
       which then drove the long wire to the port's flop slowly at SS:
       setup +88.1 ps at the final stage against +121.2 ps on the tree's
       estimate.
     - medium
     - Hold repair leaves the port buffers as they are, and keeps setup
       above a floor of +120 ps on estimates and +105 ps in the ECO.
     - sign-off slack of the partition, +120.0 ps at SS
