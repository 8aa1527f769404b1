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

Functional ECO 1 review
=======================

Change 1 of the first functional ECO lets a completion line of status 3 end
its read, and change 2 holds the strip's three scan outputs low outside test
mode. Both were reviewed against the ECO's RTL patch and the texts of the
interface and the specification that come with it, by working cases through
them from the ports. No simulation was run for this review. The last column
gives the test or run that now covers each row, as release 1.2's run made
them, and says where a case is left open.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A far side that reorders the lines of one read, as the interface's
       Completion timing allows, puts line 5 of a read on the port after the
       read's status-3 line for line 2. With that read the oldest and line 2
       its last line, the drain frees the tag, and the chunker can issue it
       again 7 or 8 cycles after the status-3 line's second beat, before the
       new request is on ``rreq_valid``. Line 5 then passes the lookup as a
       line of the new read, and its bytes go to the new read's destination
       with a CRC taken over them, so nothing flags it. The specification's
       Read failures says that the receiver's drop of later lines keeps them
       out of a reissued tag, but the drop lasts only until the tag is freed.
     - high
     - The rule belongs to the far side and must be stated at the port.
       Completion timing says that no line of a read may be on ``cpl_valid``
       after beat 1 of its status-3 line, whatever the order of its other
       lines. Requests that meet gets a row for a line of an ended read that
       comes after its tag is issued again (taken as the new read's line,
       never allowed). Read failures calls the drop a check only, and the
       integration notes' table of the far side's rules carries the rule. The
       RTL is unchanged.
     - ``+test=end_late``: a line of an ended read 0 to 8 cycles after its
       status-3 line, at both write-slot phases, each dropped with
       protocol_error and its credit returned, and the tag's next read
       completing with its own data. The read-tag model (specification,
       Protocol models) shows that with the chunker's reissue delay no late
       line within the rules reaches a reissued tag. A line after the tag is
       issued again is outside the rules and not tested, since the engine
       cannot tell it apart.
   * - Completion timing lets a status-3 line carry any line index that its
       read touches. A far side that has sent lines 0 to 2 of an 8-line read
       and ends it with a status-3 line for line 0 (the request's first line)
       sends a duplicate. The receiver drops it with protocol_error, and the
       read waits for lines 3 to 7, which never come. It times out and its
       tag is quarantined until reset. Thirty-two such reads stop every
       stream.
     - medium
     - The status-3 line must carry the index of a line of its read that the
       far side has not sent. The ``cpl_status`` row and Completion timing say
       so in place of "any line index that the read touches". The RTL is
       unchanged, because ending a read on a filled slot would need an end
       mark without a window write.
     - ``+test=end_late``: a status-3 line on an index that has arrived is
       dropped with protocol_error, and the read goes on with its other
       lines. Every other status-3 line of the bench names a line not yet
       sent.
   * - The two timeout rows of Requests that meet time a status-3 line
       against cycle 16 (s + T) - 3 of its read and say that a later line
       times the read out and quarantines its tag. Only the oldest read is
       timed. With READ_TIMEOUT = 4, a status-3 line for the second-oldest
       read 10 cycles after its own 16 (s + T) - 3 ends that read, which
       leaves without a timeout once the oldest read drains. A reference
       model built from the rows quarantines that tag and predicts another
       tag for the next read. With READ_TIMEOUT = 0 the rows quarantine every
       read that a status-3 line ends, where the RTL quarantines only reads
       that were the oldest before their line came.
     - medium
     - The rows hold for a read that is the oldest by cycle 16 (s + T) + 3.
       A new row gives a status-3 line for a read that is not the oldest: it
       ends the read whenever it comes, and the read can no longer time out.
       For a read that becomes the oldest after its timeout has passed, the
       table gives the cycle counted from the older read's last line, or says
       that the order is free within a stated window.
     - ``+test=end_timeout``: the oldest read's status-3 line in the last
       cycle that beats the timeout and in the next, at each of the 16 tick
       phases, and a younger read's status-3 line 1 to 10 cycles after its
       own 16 (s + T) - 3 while an older read of another stream waits
       (READ_TIMEOUT = 4): the younger read ends and its tag comes back.
       Open: READ_TIMEOUT = 0.
   * - The late timeout row says that a status-3 line whose beat 0 was looked
       up before the timeout is taken without a flag. The lookup lies inside
       the partition, 2 cycles behind the port, and cannot be seen at the
       ports. By our count on the RTL, beat 0 on the port from 16 (s + T) - 2
       to 16 (s + T) + 1 is taken without a flag, and from 16 (s + T) + 2 on
       it is dropped with protocol_error. Data lines have the same four
       cycles, where Completion timing says that every line for the tag
       after the timeout is dropped and flagged.
     - low
     - The row and Completion timing give the port cycles.
     - ``+test=end_timeout`` (status-3 lines) and ``+test=timeout`` (data
       lines) judge beat 0 at 16 (s + T) - 2 and + 1 (no flag, tag
       quarantined) and at + 2 (protocol_error), at each of the 16 tick
       phases. The RTL gives exactly the rows' cycles.
   * - Completion timing says that after a line of status 1 or 2 the far
       side must send every line of the read, and also that a status-3 line
       may end any read. A completer that fails part of a read with one
       error completion and then aborts the rest has no rule. The RTL ends
       the read.
     - low
     - After a line of status 1 or 2, or a parity mismatch, the far side
       sends every other line of the read or ends it with a line of
       status 3.
     - ``+test=end_order``: a status-1, a status-2 and a bad-parity line,
       each followed by a status-3 line of the same read. Each read ends
       without a timeout, its stream ends in error once, and no protocol
       error is raised.
   * - The integration notes still tell the chip team that a read ended by a
       single error completion times out and loses its tag until reset, give
       no rule for status 3, and say that nothing holds ``scan_out[2:0]`` low
       outside test mode. A team that builds its completer from them either
       maps Unsupported Request and Completer Abort to status 1 or 2 and loses
       a tag at each, or uses status 3 without the rules of the first two
       rows.
     - medium
     - The completion row of the far side's rules says: end a read early only
       with one line of status 3, on a line not yet sent, and put no line of
       that read on the port after it. The Test section says that all 19 scan
       outputs are low outside test mode and gives the chain lengths after
       the ECO.
     - Not covered by a tool. The integration notes now carry both rules and
       the chain lengths after the ECO.
   * - Change 2 is in no patch of the ECO. The RTL ties ``scan_out[2:0]`` to
       0 and the strip's chains are stitched in the layout, so the three AND2
       gates can only be added by the top's layout ECO after stitching. RTL
       simulation shows 0 with or without them, and the equivalence check
       runs with the scan outputs removed, so neither notices them missing.
       The interface's ``scan_out`` row still says that only bits 18:3 are
       low while ``test_mode`` is low.
     - low
     - The top's ECO script places the three AND2 gates (``test_mode`` and
       the chain's last flop) beside the ``scan_out`` pins, and the
       ``scan_out`` row says that every bit is low while ``test_mode`` is low.
     - The top's ECO script adds the gates. ``make own-checks-eco1``: the
       four-state rail-off run asserts all 19 bits low at every edge while
       ``test_mode`` is low (release 1.1's netlists fail it, and
       ``check-netlist-scan-out-fails`` holds one new gate open and fails),
       and the scan shift passes through the three gates. Sign-off
       ``equiv`` of the ECO'd top compares ``scan_out`` with ``test_mode``
       held at 0.
   * - The patch adds 34 flops to the partition (``tag_ended``, ``line_end``
       and ``first_status_end``). Copied into the routed partition as plain
       flops, they lie outside every chain, and a stuck ``tag_ended`` bit
       cannot be tested. Stitched in, they change the chain lengths that the
       specification's Test and the integration notes give (823 and 815,
       13,160 in all) and every pattern made for release 1.1.
     - medium
     - The ECO swaps the new flops for scan flops and stitches them into the
       nearest chains, with hold repair to the ECO's 11 ps. The chain tables
       are restated from the scan check's trace.
     - The 34 flops are scan flops, each stitched ahead of a flop of the
       routed partition, the one on the shortest chain among the 40
       nearest (chains of 815 to 832 flops, 823 before).
       ``make own-checks-eco1`` shifts every chain (13,194 partition
       flops), and sign-off ``equiv`` proves the ECO'd partition against
       the patched RTL.
   * - If ``pending_end`` or the ``tag_ended`` term of ``tag_open`` were lost,
       a later line of an ended read would be written into a slot that
       drains as poisoned anyway, and if status 3 were read on beat 1 alone,
       a far side that sets one status on both beats would not notice. No
       data and no stream outcome changes. Only IRQ_STATUS.protocol_error,
       or a read that is not ended, shows it, so a bench that checks data and
       stream outcomes alone lets these mutants survive.
     - low
     - None in the RTL. The bench checks the protocol-error event after each
       such line, and drives the two beats with different statuses, which
       the interface decides.
     - ``+test=end_late`` checks the protocol-error event after each late
       line, 0 to 8 cycles after the status-3 line at both phases, and fails
       with either check of the receiver removed. ``+test=end_order`` sends
       status 3 on beat 0 alone and on beat 1 alone. Sign-off ``mutants``
       samples the patched RTL.

Checked and holding: the receiver's lookup, the window's ended mark and the
drain's probe agree cycle by cycle. The status-3 line's filled bit and the
ended mark are set by one window write, and its failure no later, so no
missing line drains as data. Every line that follows the status-3 line in the
cycle or two before that write meets the receiver's pending check. An ended
read drains one line per read slot, holds no completion credit, and its mark
clears at the tag's next issue and at the partition's reset, so a power-down
or ``rst_n`` with a status-3 line accepted but not yet written leaves nothing
behind. The read round trip, the credit loops and the rate of the completion
port gain no stage. The added logic, 34 flops and about 200 gates by our
count (not synthesized), lies beside the lookup's existing 8-bit slot compare
and the 256-way filled-bit select, on paths that the partition closed with
+120 ps at SS. These cases are covered as follows, two of them in part:

* ``+test=end_sustained``: sustained traffic with status-3 reads, every tag
  back and no timeout. Each status-3 test also ends with a stream of 32 reads
  that must use every tag not quarantined.
* ``+test=end_late``: a status-3 line for a quarantined tag is dropped with
  protocol_error and its credit returned. One tag is quarantined there, not
  all 32.
* ``+test=end_late`` and ``+test=end_timeout``: the tag of an ended read is
  issued again as the lowest free tag, and its read completes with its data.
* ``+test=end_reset`` and ``+test=end_power``: ``rst_n`` and a power-down
  with the link falling from before a status-3 line's beat 0 to after its
  write, an access in the first cycle after, then a status-3 read and a good
  stream.
* The status-3 tests run with READ_TIMEOUT = 4,096 cycles, and each ended
  read must go idle within its round trip and 600 cycles. READ_TIMEOUT =
  0xFFFF was not run.
* The ECO's sign-off slack of the partition and the top at SS and FF
  (release 1.2's run, run record *Functional ECO 1*).

Spare-cell plan review
======================

The specification's section *Spare cells* was reviewed from the requirements
and that section alone, while the spare step was being written, by working
the plan's cases on the layout and the kit's views. The rows give what was
changed and the run or check that now covers each, from release 1.3's runs.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A spare flop with its clock tied low is an unclocked register to the
       timer. The project's flat timing fails on any unclocked register
       outside the unpowered partition, so the 36 and 6 spare flops fail it
       in every mode, and sign-off's timing checks may do the same.
     - high
     - The flat timing and the chain trace count the flops named with the
       spare prefix apart, and print their number; the trace fails if one is
       in a chain. Sign-off was run on both spare levels with the flops tied
       low before the plan was kept.
     - ``make own-checks-spares`` and ``own-checks-eco2`` (flat timing in
       every mode, chain trace), and sign-off's ``clocks``, ``constrained``,
       ``equiv`` and ``rtl`` on the spare-cell levels
   * - The spares and tie nets are ``dont_touch`` in the database, and the
       database refuses to disconnect a pin of such a cell or net. The plan
       said that a fix connects spares by hand without saying how.
     - medium
     - The specification gives the procedure: the fix lifts the mark on
       exactly the spares and tie net that it rewires and sets it again.
       DEF does not carry the mark, so every later step starts from the
       database.
     - functional ECO 2's edit, which rewires one spare AND2 and its tie
       net this way
   * - The fix of a power-down between a line's beats needs
       ``link_up_q`` in true polarity, and the flop has only QN. The nearest
       true-polarity net may lie far from the group.
     - low
     - The specification states the polarity rule. The mix keeps two
       inverters a group. ECO 2 takes an existing inverter's output, and its
       tap and leg lengths are in its run record.
     - ``equiv`` of ``mse_core_eco2`` against the patched RTL, and the
       change's own timing check in the flow
   * - The reach derivation gave the wire's resistance in the wrong unit,
       called AND2x2 an x1 gate, and left out slower spares (XOR2x2 and
       NAND2x1 take 53 to 61 ps into 6.5 fF). Two spares in series cost 100
       to 120 ps against the +119.7 ps margin, and the leg from the tapped
       net is not bounded by the grid.
     - medium
     - Units and figures corrected; one spare costs 65 to 80 ps. The
       specification now says that two spares in series, or a tap farther
       than the reach, need their own timing, and the flow times every fix
       on its extraction and stops on a miss.
     - the ECO 2 step's timing check and sign-off ``slack``
   * - The reach was measured to a group's centre, and a group's cells may
       lie up to 8 um from it, so a spare of one kind could lie 37 um away.
       The worst cell, in the pocket below the metadata macro, was not in the
       derivation.
     - low
     - The floorplan check measures every standard cell to the nearest spare
       of each kind. The pocket is in the specification with its measured
       figure. The radius stays at 8 um because the groups spread 3 um.
     - ``make check-spares``: worst 29.9 um in the partition and 29.2 um at
       the top, at most 32 um
   * - The grid rule could be read in several orders (edge clamp, halo move,
       drop), which give 35 or 36 groups or groups in other places, so the
       step and the check could disagree.
     - medium
     - The specification and the plan file state the order. The step
       prints every centre, and the check recomputes the grid by the same
       rule and fails on another count.
     - ``make check-spares`` (36 and 6 groups) and its planted fault with a
       group removed
   * - A fix could join a strip spare to a partition net before the clamps,
       which leaves a ``VDD`` gate on a floating net while ``VDDM`` is off.
     - medium
     - The specification restricts partition spares to partition nets and
       strip spares to strip nets after the clamps.
     - the rail-off four-state simulation and the mixed-rails check on the
       ECO 2 netlists
   * - Smaller errors: the leakage cost was taken over the macros' leakage
       too (1% of the standard cells costs about 0.007 mW, not 0.02 mW), the
       channels are 18.70 um wide, and the fix's layers were given as M1 to M7
       where signals use M2 to M7.
     - low
     - Corrected in the specification.
     - the power figures in the run record *Spare cells*

Functional ECO 3 review
=======================

The change to ``mse_cdc`` (specification, section Reports across a reset) was
reviewed before it was built into a layout, by working cases through the
patched RTL: pclk at other phases and ratios, both resets at their minimum
lengths alone and together, a power-down with an event pending or a load in
flight, MBIST starts, a DESC_GO in the first cycles after ``presetn``, and the
new synchronizers at power-on and in test mode. Faults E1 to E4 were each
shown in a directed RTL simulation, with the released ``mse_cdc`` beside it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - ``rst_n`` asserts asynchronously and is used as a synchronous reset,
       so the clamp flop may take it one clk edge before ``busy_q`` and
       ``link_up``. In that cycle a busy stream's clamped busy bit reads 0
       with ``stream_error`` clamped too, so the clk side reports DONE for a
       stream that ``rst_n`` cut. A finished MBIST run whose ``status_q``
       copy was cleared first reports ``mbist_done`` again.
     - high
     - The partition's outputs count only while ``rail_on`` (the flop behind
       the clamps) is high, and ``status_q`` follows the clamped inputs with
       no reset.
     - ``make check-eco3-reset-split``, which forces the split both ways, and
       its two planted copies (``check-eco3-reset-split-fails``)
   * - E2
     - A DESC_GO for stream 7 or 15, or an MBIST start, cut by ``rst_n`` one
       to four cycles after the take. The command is no longer taken again
       after the reset, and there is no stream bit to report, so it sets no
       bit.
     - medium
     - A stream number of ``STREAMS`` or more is refused at the take. An
       MBIST start in flight has a flag of its own and reports rejected when
       it is cut.
     - ``+test=reset_sweep`` (streams 7 and 15) and ``+test=mbist`` (starts on
       an idle and a busy engine), with ``rst_n`` swept across the command
   * - E3
     - At power-on ``presetn`` is released before clk starts (for example
       before a PLL locks). The clk halves of the handshakes are then never
       reset, and IRQ_STATUS stays unknown after a clear.
     - medium
     - A requirement on the chip, stated in the interface and the integration
       notes: ``presetn`` is still asserted at clk's first rising edge. The
       rule first asked for 3 clk cycles. The power-on check showed that the
       synchronizer needs the one edge, and the rule was corrected to it.
     - ``make check-power-on`` on the routed netlists (four states, clk
       started late, ``presetn`` released just after clk's first edge) and
       ``check-power-on-fails`` (``presetn`` released 30 ns before clk
       starts), among ECO 3's own checks
   * - E4
     - In test mode the clamps stay open while ``rst_n`` resets the strip,
       and the partition runs on until its own reset lands. A finished
       MBIST run reports ``mbist_done`` again, and a zero-length descriptor
       cut two or three cycles after the take reports both error and
       rejected.
     - low
     - As E1: ``rail_on`` is low in test mode from the first reset edge.
     - ``+test=reset_clk`` in test mode, with a finished MBIST run and a
       zero-length descriptor cut at each offset
   * - E6
     - Found while the bench was written, from the RTL: a DESC_GO for a
       stream still running, cut by ``rst_n`` after the take and before the
       partition rejects it, left only the running stream's error, so the
       second descriptor had no report of its own.
     - medium
     - A load in flight to a running stream reports rejected beside the
       stream's error when both are cut.
     - ``+test=reset_sweep`` (a second DESC_GO for a running stream, swept
       across ``rst_n`` and a power-down) and its planted copy in
       ``make check-eco3-bench-fails``
   * - E5
     - Smaller points: the documents still described the pclk half's reset
       view and the 37-cycle ``rst_n`` of the 1.2 GHz grade, the ``presetn``
       minimum now also needs clk running, the "both resets" outcome holds
       only while ``presetn`` reaches the clk halves first, and DESC_GO is
       first accepted in the fifth pclk cycle after ``presetn`` rises, two
       cycles after the first normal APB transfer. In test mode the clk
       halves take their reset through a synchronizer, not straight from the
       pin.
     - low
     - Corrected in the specification, the interface and the integration
       notes. The synchronizer in test mode is left as it is, because its
       flops are on the scan chains and the tester loads them like any
       other.
     - the documents

Review of the deep-window derivative
====================================

The *Deep-window derivative* plan's design review found D1 and D2 before the
derivative was specified, and the plan was fixed. The derivative as specified
(*Migration stream engine specification*, section Deep-window derivative, and
the derivative's sections of the interface and the integration notes) was then
reviewed against its RTL patch, the trial synthesis of both levels and the
partition's floorplan script, by working the cases of each section with
numbers. D1 and D2 were checked again on those figures, and D3 to D7 are new.
The derivative had no bench patch, no recorded layout run and no sign-off run
at the time. The Covered by column names the runs made since, from the run
record *Deep-window derivative*, and says not yet run where none was made.
Figures marked as from a trial placement were timed at SS with ideal clocks
on a placement of the partition made while its floorplan was being written,
and are no run record.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A north row of ten macros (x = 0 to 261.2 um) and a south-east group
       of the second retry pair and the metadata macro (x = 196.9 to
       284.6 um) stand 2.4 um apart where they overlap, so nothing fits
       between the two halves of the retry window. At a 0.270 um pitch,
       318 pins lie under the group (every acknowledgment bit and the upper
       251 write bits). With M1 to M4 blocked, they and the group's own buses
       need about 970 of the 1,312 M6 tracks across its west edge before any
       strap. The retransmit loop has no spare stage, so a flop forced by
       that crossing breaks the 8-cycle NAK bound.
     - high
     - The metadata macro stands at the north row's east end, facing a
       6.8 um channel, and only the second retry pair stands in the corner
       (x = 232.4 to 284.6 um, 1.25 um below the row). The sender and ack
       tracker sit at the band's east end. This needs a die at least
       191.3 um tall, so at least 8,793 um² of cells, and the trial
       synthesis gives 9,159 um². Checked again on the trial floorplan: 211
       of the partition's 1,171 pins lie under the pair (65 acknowledgment
       and 146 write pins), and 189 of the 1,048 ports. With both corner
       macros facing west, about 477 nets cross the pair's west edge (those
       pins and the east macro's 266 signals), nearly all on M6 over the west
       macro. That is half of the about 950 M6 tracks that the straps leave
       of 1,313, or 65% if the metadata macro's 138 signals also leave
       through the pocket below it.
     - global route of run deep-fp3, 123 edges over adjusted capacity, no
       overflow and +73.7 ps at SS; the retransmit loop's worst paths at
       its placement, +63.6 ps at worst (metadata macro to the sender's
       address flops); ``nak_latency_cycles`` 8 in the workload at 980 ns;
       sign-off ``slack`` of both derivative levels
   * - D2
     - The plan kept 16 partition chains. Thirty-two more tags (about 41
       flops each), 256 more filled bits and 261 more bits of drain order take the
       partition from 13,194 to at least 15,023 flops, so a chain holds 939
       and a load takes 9.39 us against the released 8.32 us. Chains of at
       most 832 flops need 19, which widens ``scan_in`` and ``scan_out`` from
       19 to 22 bits and gives 1,048 ports, not 1,042. Found after the pin
       order was written, it would move every pin east of the test group and
       every view that follows that order.
     - high
     - 19 partition chains (``CORE_CHAINS`` 19), 22 scan bits each way and
       1,048 ports, set in the port table before the pin order. Checked
       again: the trial synthesis gives 15,124 partition flops, so 796 a
       chain and a 7.96 us load (946 and 9.46 us with 16 chains). Traced by
       connection in the routed partition of a layout in progress, the 19
       chains hold exactly 796 flops each. The synthesized top has 1,048
       ports, and the top's trial floorplan sets them 0.240 or 0.288 um
       apart, 0.268 um on average.
     - the floor checks of both levels (``make deep-floor-checks``: pin
       count, sides and order, chains), and scan shift through every chain
       on the derivative's routed netlists (``make own-checks-deep``), 19
       chains of 796 flops
   * - D3
     - The chunker takes the lowest free tag, so tags 32 to 63, and with
       them bank 1, are used only while more than 32 reads are in flight,
       which needs a port-to-port round trip above about 500 cycles. The
       released bench runs its directed tests at round trips of 4 to 400
       cycles, or with 25 reads held in flight, and its sustained workload
       has no failed read. A mutant of ``mse_cpl_rx`` that compares
       ``line_slot[7:3]`` with ``cpl_tag[4:0]`` for a status-3 line waiting
       for its write slot agrees with the RTL on every tag below 32, so it
       survives every status-3 case. So does a mutant that sets the ended,
       failed or quarantine mark of a tag by its low five bits.
     - medium
     - The derivative's bench runs its status-3, timeout, quarantine, reset
       and edge cases with tags 0 to 31 held busy (a read whose lines are
       held back, or a round trip above 512 cycles), so that each case
       reaches a tag in bank 1 as well as one in bank 0. Sign-off's mutants
       sample the derivative's RTL.
     - the derivative's bench (``bank_tags``, ``bank_ends``,
       ``bank_resets``, ``end_behind``), each seen to fail on a planted
       fault, the twin-tag part of ``bank_tags`` on the low-five-bit
       mutant; sign-off ``mutants`` of ``mse_core_deep``, 28 of 30 with
       the released partition's two survivors. The line-cut cases,
       ``first_alone`` and ``edges_tag_in_flight`` still reach bank 0 alone
   * - D4
     - The workload runs at a port-to-port round trip of 980 cycles, 24
       cycles inside the derived shuffled bound of about 1,004 and 33 inside
       1,013 in order, and neither bound was simulated on the derivative. An
       engine share 20 cycles longer, or a shuffle that costs 30 cycles
       instead of 10, still passes at 980, while the interface gives the
       switch about 1,013 cycles in order and 1,004 shuffled. The released
       bench ran 2 cycles inside its shuffled bound (490 against 492), with
       simulated rates on both sides of both bounds.
     - medium
     - The derivative's rate table is simulated as Latency budgets gives the
       released one (in order at 1,013 to 1,016 cycles, shuffled at 1,000 to
       1,008), and the judged workload runs 2 cycles inside the simulated
       shuffled bound. Otherwise the interface gives the switch the tested
       980 cycles. The run at 1,023 ns gets a test and figure name.
     - ``read_rate_980_pct`` 99.80 and ``write_rate_980_pct`` 99.76 in the
       workload; the rate table (``make deep-rate-table``) measured 1,014
       cycles in order and about 1,000 with a read's lines in any order or
       shuffled, which the specification and interface now give the
       switch; ``+test=rate1023`` with ``read_rate_1023_pct`` 98.44. The
       locked goals keep the workload at 980 ns, 20 cycles inside
   * - D5
     - The bank select flop (``data_bank``) is loaded by the edge that
       launches the macros' read data, not before it, and drives about 1,024
       select inputs. Synthesis merges the select into the output buffer's
       two AO32 levels behind three INVx8 of about 342 loads each. Its buffer
       tree therefore reaches the multiplexers after the macro outputs, and
       the drain's worst path can start at this flop, which the specification
       does not name among the paths to judge. On a trial placement the
       select arrived 474 ps after the edge and its path to ``out0_data`` had
       377 ps of slack, against 240 ps and 535 ps for the macro data.
     - low
     - The specification names both starts of the drain's read path, the
       macros and the select flop with its fanout, and the report of the
       drain's worst paths at placement includes paths from ``data_bank``.
       The RTL is unchanged, since both paths have more than 350 ps in hand.
     - the drain's worst paths at deep-fp3's placement (+534.5 ps from the
       macros) and sign-off ``slack`` of ``mse_core_deep`` (54 of 54); the
       paths from ``data_bank`` were not reported apart
   * - D6
     - The new logic between the macros and the flops (the banks' chip
       enables, ``data_bank`` and the 512-bit select) is reached by no test.
       MBIST drives the macros from the wrappers' BIST side and compares each
       macro's own output, and a scan pattern masks the macro outputs unless
       it writes them first. A fault that holds the root of ``data_bank``'s
       tree at its bank-0 value passes both, and in use every line of bank 1
       then drains with the data of bank 0's line at its address.
       The realigner takes the CRC after the select, so the far side finds
       the CRC right.
     - low
     - The integration notes ask for test patterns that write a line into
       each bank through the functional path, with different words, and read
       both back through the select, as the Test section's rule on written
       macros allows. The RTL is unchanged.
     - not yet run; no such pattern exists, and neither MBIST nor the bench
       is a manufacturing test
   * - D7
     - Neither the derivative's section nor its layout flow mentions spare
       cells. The derivative is laid out afresh without release 1.3's spare
       step, and ``make check-spares`` is not among its own checks, so a
       fault found after its base layers are released needs new base layers.
       The released grid does not carry over either. Its columns follow the
       released 52.27 um pair pitch, its cell band is 58.4 um tall with two
       rows of ten groups, and one point moves below the metadata macro at
       x = 209 um, where the derivative has an 85 um band, a corner pair
       around an enclosed channel and a pocket at the east edge.
     - low
     - The specification says whether the derivative carries spare cells. If
       it does, the grid is derived again for the derivative's floorplan and
       ``make check-spares`` runs on its levels.
     - the specification now says that the first layout carries no spare
       cells; ``make check-spares`` on the derivative's levels: not yet run

Checked and holding: the outline, (8,348.9 + 810.1 + 17,556) / 0.48 =
55,656 um², gives a 288.904 x 192.370 um die around a 284.904 x 170.370 um
partition (48.1%). The north row is 5 x 52.144 + 5 x 0.128 + 16.72 =
278.08 um with 18.70 um pair channels and a 6.82 um east channel, and the
corner pair lies at x = 232.416 to 284.560 um and y = 1.104 to 85.104 um,
1.248 um below the row. The least partition height of 169.29 um gives a
191.3 um die and needs 8,793 um² of cells. At that die the partition is
282.9 um wide with 18.27 um channels, so the height binds and not the width.
Twelve fabric bands take 96 of the 288.9 um (33%), and the 24 bumps give
``VDD`` 3, ``VDDM`` 9 and ``VSS`` 12.

The round trip holds as counted. 64 x 16 = 1,024 cycles, and E stays at 10 or
11 cycles because the patch changes only widths in the issue, the lookup, the
probe, the decision and the release, so E + P is at most 991 at 980 cycles
and the 1,023 ns report should give about 1,024 / 1,033 = 99.1% in order.
The drain's read path meets 1 ns. Even with bank 0 west of bank 1, as first
planned, its data arrives by about 500 ps at SS against about 930 ps
required after 30 ps of uncertainty and up to 44 ps of setup. That is 240 ps
from the macro (the kit's typical-only 218 ps with the 10% derate), 60 to
150 ps of wire from the farther bank's macro 104.5 um away, and two AO32
levels of about 55 ps each. With the pairs holding one column of both banks,
as now specified, the trial placement gave it 535 ps of slack, and the
metadata macro's read into ``addr_q`` on the retransmit loop 68 ps. A read timeout of 65 or more lets
every read through at full rate (none fails while P <= 16T - 19 cycles), and
the reset value gives 4,096 cycles.

``rst_n``, ``presetn``, both, and a power-down in mid-traffic with lines and
tags in both banks hold as released. The partition's reset clears the 64
tags, the 512 filled bits and the 69-entry drain order in one cycle, its
2-cycle tree fits in the 16 cycles of ``core_rst_n`` with the clock running,
no line is read before it is written, and ``data_bank`` needs no reset
because each read loads it. MBIST runs the 13 macros in parallel, 2,560
operations with done at 2,563 cycles, with a compare for each macro, so a
fault in any macro of either bank or in the metadata macro sets mbist_fail.
Scan holds 796 flops a chain (7.96 us) and 1,814 strip flops in three chains,
and the derivative's top layout places the clamps on the strip's scan
outputs itself. Power counts 63 mW of macros at sign-off, about 85 mW in the
partition and 88 mW in the block, and ``VDDM`` drops about 1.1% of the 2.4%.
