1.2 GHz speed grade
===================

The grade is the released function, release 1.1's RTL with both functional ECOs' patches, built again
at an 833 ps core period and signed off as ``mse_core_fast`` and ``mse_top_fast``. ``make fast`` runs the
Makefile's own stages in ``build/fast`` with ``MSE_CORE_PERIOD=833``, the grade's settings
(``flow/fast/``), synthesis by unit and the spare step on the routed levels; the 1.0 GHz levels and their
eight configurations build as before. The specification's section *1.2 GHz speed grade* derives the
budgets, rates and margins that this record measures against.

Every layout run below took about two minutes a level on four threads, so each idea was judged on a
routed and extracted layout rather than at placement.

Synthesis by unit
-----------------

The record of ECO 2 showed that one term changed in ``mse_cpl_rx`` regrouped the CRC's XOR trees in
``mse_realign`` in the flat synthesis. The grade's synthesis keeps each unit that a level instantiates
(eight in the partition, six in the strip) with its own ports, and saves the times at the units' ports.
Holding a unit to those times is what keeps its neighbours: without them, the one-term change still
rebuilt ``u_reorder`` (14 cells gone, 28 added), because that unit had been built for the port times
that ``u_cpl_rx`` left it.

``make fast-synth-units`` builds the grade's partition and a copy with ``|| !tag_open[cpl_tag]`` added to
``mse_cpl_rx``'s ``line_fail`` term (``fast/cpl_rx_term.patch``), held to the grade's port times, and
compares every unit gate for gate (``scripts/compare_units.py``):

.. code-block:: text

   Unit            Cells before  Cells after  By cone  Gone  Added  Changed  Result
   u_ack_tracker   3155          3155         31       0     0      0        same
   u_chunker       1590          1590         1        0     0      0        same
   u_cpl_rx        2453          2459         300      5     11     2448     different, as changed
   u_mbist         1834          1834         2        0     0      0        same
   u_realign       20685         20685        0        0     0      0        same
   u_reorder       8743          8743         16       0     0      0        same
   u_sender        3540          3540         1        0     0      0        same
   u_stream_table  2092          2092         173      0     0      0        same
   (top)           1756          1756         0        0     0      0        same
   PASS: only u_cpl_rx differs

The "by cone" cells are the level's own inverters that feed one unit alone, counted with it. Twelve of
the 300 in front of ``u_cpl_rx`` changed, so an ECO there touches them too. ``make
fast-synth-units-fails`` runs the same comparison on two flat builds of the same pair and must fail: every
unit differs, and the partition went from 45,070 to 44,186 cells for the one term. A later ECO to the
grade must be built with the grade's ``borders.txt``, as ECO 2 was built with 1.1's choices.

.. list-table:: Synthesis at 833 ps, flat against by unit
   :header-rows: 1

   * - Level
     - Build
     - Cells
     - Standard-cell area (um²)
     - Estimate after layout
   * - ``mse_core``
     - flat
     - 45,070
     - 7,327.6
     - missed by 17 ps
   * - ``mse_core``
     - by unit
     - 45,871 (+1.8%)
     - 7,350.5 (+0.3%)
     - missed by 11 ps
   * - ``mse_top``
     - flat
     - 5,443
     - 817.8
     - missed by 22 ps
   * - ``mse_top``
     - by unit
     - 5,678 (+4.3%)
     - 839.1 (+2.6%)
     - met by 138 ps

In layout the by-unit partition came out faster, not slower: with the same settings, the flat netlist
routed to +33.6 ps and the by-unit one to +51.2 ps (runs fast-1 and fast-2 below, flow's extraction). The
by-unit partition keeps 50 port flops ``ack_data_q[14..63]`` that the flat build dropped, because the ack
tracker's port keeps the reserved bits; they have no load, and sign-off's ``structure`` now finds those
inputs read, so the grade's configuration no longer lists them as unread.

Closure
-------

We read the worst path of every class on each routed partition (``make fast-slack-classes``,
``scripts/slack_classes.py``, one path per endpoint at SS on the flow's extraction, which sign-off's
equals to within 1 ps on these runs). The first layouts (fast-1 flat, fast-2 by unit) had the 1.0 GHz
settings but for the hold repair's setup floors, which were the grade's from the start. Their setup repair
stops at 0 ps, because 1.0 GHz leaves over 100 ps everywhere. fast-2 was built again after fast-3, from
the grade's settings less the setup margin, for this comparison:

.. list-table:: Worst setup slack by class (ps), partition, SS
   :header-rows: 1

   * - Class
     - fast-2
     - fast-3
     - fast-4 (signed off)
   * - Window advance in the ack tracker (``base_q`` to ``base_q``, ``count_q``)
     - +51.2
     - +72.0
     - +96.0
   * - Metadata macro read into the sender (``u_meta`` to ``addr_q``)
     - +51.2
     - +90.1
     - +93.1
   * - Realigner merge and CRC (``merge_select``, ``u_crc``)
     - +61.6
     - +96.0
     - +78.2
   * - Reorder window ages (``cur_stamp`` to ``age``)
     - +63.5
     - +85.8
     - +103.0
   * - Registered outputs (``wr_parity`` and the rest)
     - +70.8
     - +77.6
     - +83.2
   * - Input ports to their flops
     - +86.7
     - +104.7
     - +49.4

Each change answered a class:

- fast-3: setup repair aims at +45 ps (+25 ps kept and 20 ps for estimates against extracted wires) and
  stops hold repair from taking setup below that. This answered the logic classes, all within 25 ps of
  one another at fast-2: the ack tracker's one-cycle window advance, the metadata read and the
  realigner's merge. The partition routed to +72.0 ps in the flow, and sign-off gave +72.5 ps. SLVT came
  to 1.4% of cells; repair by sizing was enough, and no class needed more.
- fast-3's sign-off also showed the outline had grown to 35,781 um² (246.78 x 144.99 um), because the
  floorplan sizes the die from the synthesized cells, which synthesis by unit adds to. The grade now keeps
  the 1.0 GHz partition, 246.024 x 144.45 um, and so the die of 41,616 um². Utilization rose from 60% to
  62%, and the realigner's class lost 18 ps.
- fast-3's hold at sign-off was +5.8 ps on input ports (``scan_in[4]``, ``cpl_data[244]``) where the flow
  read +12.2 ps on the same paths. The ports' budgets count from the clock pin nearest the mean arrival;
  the flow, with both corners loaded, picks it over both corners, sign-off picks it at FF alone, and the
  two pins stood 6.4 ps apart at FF. fast-4 aims hold repair 7 ps higher (20 ps, and 18 ps in the ECO
  step). That answered the input ports' hold, at the cost of their setup, which fell to +49.4 ps behind
  the added delay cells and is still above the +45 ps floor that bounds them.

.. list-table:: Sign-off of the partition at each step (SS setup, FF hold)
   :header-rows: 1

   * - Run
     - Change
     - Setup
     - Hold
     - Die (um²)
   * - fast-1
     - flat synthesis, 1.0 GHz settings
     - +33.6 (flow)
     - +11.1 (flow)
     - not signed off
   * - fast-2
     - synthesis by unit
     - +51.2 (flow)
     - +11.2 (flow)
     - not signed off
   * - fast-3
     - setup repair aimed at +45 ps
     - +72.5
     - +5.8 (input ports)
     - 35,781 (outline grew)
   * - fast-4
     - outline kept, hold aimed at +20 ps
     - +50.3
     - +15.9
     - 35,538 (partition)

The top needed no timing change of its own beyond the restitched chains below: at fast-4 it signed off at
+72.1 ps setup and +10.2 ps hold (``--only slack,size``), and with the scan-output clamps of the next
section at +71.9 ps and +10.1 ps.

Scan chains of the top
----------------------

The 1.x top stitched its three strip chains by location after placement, and its 391 stitches across
clock-tree leaves carried 328 hold cells. The grade's top stitches them again along the built clock tree's
leaves (``flow/mse_top/restitch.tcl``, set by ``flow/fast/mse_top.tcl``), one clock a chain, both ends
near the scan pins. The hold census of the grade's signed-off top (``make hold-census`` in ``build/fast``;
``runs/excerpts/hold_census_fast_mse_top.txt``):

.. list-table:: The top's scan stitches and hold cells
   :header-rows: 1

   * - Top
     - Stitches across leaves
     - Their hold cells
     - Hold cells on all stitches
     - Hold cells in all
   * - 1.x (1.0 GHz, release 1.3.1)
     - 391
     - 328
     - 433
     - 2,174
   * - Grade (833 ps)
     - 50
     - 36
     - 115
     - 1,948

The strip's scan outputs
------------------------

The grade's first run of its own checks failed the rail-off simulation: ``scan_out[0]`` to ``[2]`` were
unknown at every edge with ``test_mode`` low. Functional ECO 1 holds the strip's scan outputs low outside
test mode by an AND2 on ``test_mode`` that it adds to the routed top (``flow/eco1/top_edits.tcl``), and
the grade, laid out afresh from the 1.1 flow, had lost it. The grade's clock stage now puts the same
clamps in after the restitch (``flow/mse_top/scan_clamp.tcl``). With them the top's ``equiv``, which
compares ``scan_out`` with ``test_mode`` held low, passes, and the rail-off check finds all 19 bits low.
The open-gate fault of ``check-netlist-scan-out-fails`` is planted on ``scan_clamp1``.

The same run found that the scan check's fault planting failed on the by-unit netlist's escaped net names,
which it had read as a replacement pattern; it now takes the name literally.

Bench
-----

The grade's bench is the released bench with ``fast/tb.patch`` applied to a copy. It sets the workload's
floor at 99% of the lesser of the line rate and the link's 32 GB/s, 82.47% at 833 ps and still 99% at
1 ns, and changes four expectations that were written for a 1 ns clock, each of which we traced in the
bench's own waveforms:

- ``protocol_ack_orders`` waited 40 cycles before clearing a protocol-error bit. The second of two flags
  raised in consecutive clk cycles reaches IRQ_STATUS one pclk handshake (60 ns) after the first, so the
  wait is now 40 ns.
- ``test_errors`` and ``test_mbist`` need a stream still busy when an APB access lands. The streams are
  sized in bytes, so in cycles, while their loads take pclk time, and at 833 ps the stream ended first
  (stream 1 went idle one cycle before the MBIST start arrived). Their lengths now scale by 1 / period.
- ``end_then_reset`` starts its reset offsets 20 cycles after the second descriptor's last
  acknowledgment, which at 1 ns is 54 ns after the first end. The window in which the first end's report
  may stand for both is timed in pclk cycles from the first end, so the first offset keeps its 54 ns
  (31 cycles at 833 ps).

At 1 ns the patched bench gives every run's output line for line as before. ``make check-fast-floor-fails``
runs the grade's workload at the 511 ns round trip, 613 cycles, where it must fail on both rates with the
floor's messages (81.48% and 81.68% against 82.47%), and it does.

Two runs fail at 833 ps on the design itself, and stay in as listed misses (``signoff/pending``;
specification, section *1.2 GHz speed grade*, *Resets*):

- ``reset_clk``: a done event waiting in ``mse_cdc`` behind the previous end's handshake is lost when
  ``rst_n`` falls in the cycle it was due to cross, 37 to 48 cycles after the second descriptor's last
  acknowledgment, and the stream sets neither DONE nor ERR (20 errors). At 1 ns the same case falls only
  inside the documented window.
- ``reset_sweep``: a descriptor reset 7 cycles after the clk side took it has issued a read, but pclk never
  saw its load, so it reports rejected alone (1 error).

Both need a change to ``mse_cdc``: keep a stream in the abort view while its done or error event is
pending on the clk side, and hold a load in it for at least one pclk period in flops that ``rst_n`` does
not clear. The grade may not change the RTL, so ``coverage`` and ``mutants``, which need every run to
pass, cannot run on the grade either; the same RTL has both at 1 ns.

Release run
-----------

Release 1.4 was built by one ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout at
``67e5f32``, which signs off the grade first. Both grade configurations end SIGNOFF OPEN with 25 checks
passed, on the rows of ``signoff/pending`` alone (excerpts in ``runs/excerpts/mse_core_fast.txt`` and
``mse_top_fast.txt``; the top's ``levels`` follows the partition's open verdict):

.. code-block:: text

   SIGNOFF OPEN mse_core_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN mse_top_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels

.. list-table:: The grade at sign-off
   :header-rows: 1

   * - Figure
     - ``mse_core_fast``
     - ``mse_top_fast``
   * - Setup at SS, hold at FF
     - +50.3 ps, +15.9 ps
     - +71.9 ps, +10.1 ps
   * - Cells synthesized, placed
     - 45,862, 62,796
     - 5,677, 8,967
   * - Utilization, SLVT share
     - 61.9%, 1.2%
     - strip, 0.1%
   * - Power at SS on the workload
     - 72.56 mW (macros 51.43 mW, leakage 1.93 mW)
     - 76.08 mW in all
   * - Static drop
     - ``VDDM`` 0.39%, ``VSS`` 0.30%
     - ``VDDM`` 0.74%, ``VDD`` 0.41%, ``VSS`` 0.59%
   * - Spare step: added, moved, removed
     - 576, 0, 0
     - 96, 0, 0
   * - DRC, LVS
     - pass, no router violation
     - pass, no router violation

The partition's power is 1.18 times the 1.0 GHz partition's 61.78 mW, as the specification estimated.
The own checks passed on the grade (``make own-checks-fast``): flat timing in every mode (worst setup
+71.6 ps at SS, hold +10.1 ps at FF), hold with the rails apart +13.6 ps into and +17.6 ps out of the
partition, port registers within 3.7 ps (strip) and 12.9 ps (partition) of their mean at SS, 19 chains
shifted, the rail-off simulation and MBIST on 9 of 9 macros, the spare check, each with its planted fault
failing. ``make check-fast-floor-fails`` and both synthesis-by-unit runs passed. ``make handoff-fast``
wrote the grade's 17 views to ``build/handoff-fast/`` on the same build: its models lie within 2.3 ps of
flat timing at every port at SS and FF, every mode's SDC reads back within 1 ps of sign-off's slacks, and
``make handoff-fast-fails`` saw every planted fault fail. The manifest names the build commit with
uncommitted changes, which are the run's own new rows of ``runs/signoff.csv``.

What stayed open or unchecked
-----------------------------

- The two reset runs above, and with them ``coverage``, ``mutants`` and ``gatesim``'s two runs on each
  level of the grade.
- ``rst_n``'s minimum length becomes 37 cycles at 833 ps, so that pclk sees three edges of it; the
  bench holds it for 32 cycles, and the reset runs failed the same way at 37 and 40.
- The top's hold at +10.1 ps is 0.1 ps above the +10 ps kept.
- The by-unit netlist's 50 unloaded port flops stay.

Rebuild on functional ECO 3
---------------------------

Release 1.5 builds the grade from ECO 3's RTL and bench (run record *Functional ECO 3*): ``fast/fast.mk``
applies ``eco/rtl3.patch`` and ``eco/tb3.patch`` before the grade's own bench patch, which loses its
``end_then_reset`` offset with the window it was written for. We rebuilt rather than changed the grade's
routed top by ECO, because the grade's flow takes 5 minutes for both levels and its top had no frozen
layout to keep: ``make fast`` synthesized the top again, and the partition's netlist came out byte for byte
as release 1.4's, so its floorplan, layout and views were not remade. The top's layout was built again
from its new netlist with the grade's settings unchanged.

.. list-table::
   :header-rows: 1

   * - ``mse_top_fast``
     - Release 1.4
     - ECO 3
   * - Cells synthesized, placed
     - 5,677, 8,967
     - 5,479, 9,104
   * - Setup at SS, hold at FF
     - +71.9 ps, +10.1 ps
     - +76.6 ps, +11.5 ps
   * - Power in all, static drop ``VDDM``, ``VDD``, ``VSS``
     - 76.08 mW, 0.74%, 0.41%, 0.59%
     - 76.06 mW, 0.74%, 0.43%, 0.57%
   * - Bench runs, coverage, mutants
     - 10 of 12; not run
     - 12 of 12; lines 99.1%, branches 98.8%; 29 of 30 and 20 of 20

The partition's sign-off is release 1.4's figure for figure (+50.3 ps, +15.9 ps, 72.56 mW, ``VDDM`` 0.39%,
``VSS`` 0.30%), and now also passes ``bench``, ``gatesim`` (24 of 24), ``coverage`` (100% of lines, 99.8% of
branches) and ``mutants`` (27 of 30, the same three survivors as every 1.x partition, and 20 of 20 in
control). ``mse_core_fast`` ended SIGNOFF PASS with 30 checks passed, and the grade's rows in
``signoff/pending`` are gone. The top's first whole run passed every check but ``record``, since its
synthesized cells and excepted endpoints moved with the change (5,677 to 5,479 and 23,102 to 21,666); its
figures were recorded again. The top's one surviving mutant holds the first flop of the APB reset's
synchronizer at 1; the bench now releases ``presetn`` and starts an APB transfer in each of the first pclk
cycles after it, which catches it.

Release 1.5's run (one ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout at ``b74c2af``,
run record *Functional ECO 3*, section *Release run*) built the grade first and signed it off: SIGNOFF
PASS for ``mse_core_fast`` (29 passed) and ``mse_top_fast`` (30 passed), every figure as recorded above
(``runs/signoff.csv`` was written again byte for byte), the top's mutants 30 of 30 with the final bench.
``make own-checks-fast``, ``check-fast-floor-fails``, both synthesis-by-unit runs, ``make handoff-fast``
(models within 2.3 ps of flat timing, every SDC read back within 1 ps) and ``make handoff-fast-fails``
passed on the same build.
