Runs
====

Each row is a run that decided something, in the order in which they were made, and the Level column
names the level that it ran on: the partition (``mse_core``), the top (``mse_top``, with the
partition's views from its routed database), or both. WNS and hold are the worst setup slack at the
slow corner and the worst hold slack at the fast corner, positive where they are met, from the flow's
own reports except in the sign-off rows. Overflow counts gcell edges over their real capacity, DRC the
router's markers. Area is that of the partition's standard cells and macros in an ``mse_core`` row and
that of the strip's standard cells in an ``mse_top`` row. A figure that the run did not produce is
marked not run or not timed, and one that the run produced but that neither this table nor its record
kept is marked not recorded. The records do not repeat every figure of this table, for example the
top's areas before top-boundary.

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 8 8 8 8 10 8 8

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - stream-count
     - both
     - synthesis of the partition at 4, 5, 6 and 8 streams and of the top at 5 and 8, SS, 1.0 ns
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - stream_count.rst
   * - grid-before
     - ``mse_core``
     - global route
     - +110.2
     - 0
     - +7.1
     - 0
     - not run
     - 21,305
     - grid.rst
   * - grid-after
     - ``mse_core``
     - global route
     - +60.9
     - 0
     - +7.1
     - 0
     - not run
     - 21,318
     - grid.rst
   * - route-fill
     - ``mse_core``
     - detailed route (fill failed)
     - not reported
     - not reported
     - not reported
     - 0
     - 0
     - 21,318
     - route.rst
   * - route-1
     - ``mse_core``
     - final files
     - +59.6
     - 0
     - +4.9
     - 0
     - 0
     - 21,318
     - route.rst
   * - route-2
     - ``mse_core``
     - final files, GDS, views
     - +115.4
     - 0
     - +8.0
     - 0
     - 0
     - 21,354
     - route.rst
   * - signoff-layout
     - ``mse_core``
     - sign-off of layout and timing on route-2
     - +122.4
     - 0
     - +7.5
     - 0
     - 0
     - 21,218
     - signoff_layout.rst
   * - signoff-decks
     - ``mse_core``
     - sign-off DRC and LVS on route-2's GDS
     - not timed
     - not timed
     - not timed
     - 0
     - 0 judged
     - 21,218
     - signoff_layout.rst
   * - top-fence
     - ``mse_top``
     - global placement (GPL-0303)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not placed
     - top_fence.rst
   * - top-hold-1
     - ``mse_top``
     - detailed route
     - +60.0
     - 0
     - +7.3
     - 0
     - 0
     - 1,360
     - top_hold.rst
   * - top-hold-2
     - ``mse_top``
     - detailed route
     - +55.2
     - 0
     - +5.8
     - 0
     - 0
     - 1,183
     - top_hold.rst
   * - top-eco
     - ``mse_top``
     - ECO, final files, GDS
     - +174.0
     - 0
     - +3.2
     - 0
     - 0
     - 1,184
     - top_eco.rst
   * - top-drop
     - ``mse_top``
     - final files, drop estimated with M9 straps of 3.9 um
     - +174.0
     - 0
     - +3.2
     - 0
     - 0
     - 1,184
     - top_drop.rst
   * - top-signoff-1
     - ``mse_top``
     - sign-off of layout and timing on top-drop
     - -1,517.7
     - -800,700
     - +4.6
     - 0
     - 0
     - 1,180
     - top_signoff.rst
   * - top-signoff-2
     - ``mse_top``
     - sign-off of layout and timing, crossings bound by register
     - +240.1
     - 0
     - +3.3
     - 0
     - 0
     - 1,172
     - top_signoff.rst
   * - top-decks
     - ``mse_top``
     - sign-off DRC and LVS on top-signoff-2's GDS
     - not timed
     - not timed
     - not timed
     - 0
     - 4,535 (M4.W.3, partition vias)
     - 1,172
     - top_signoff.rst
   * - macro-via
     - ``mse_core``
     - final files, GDS, views, vias of 72 nm M4 on the macros' rails
     - +115.4
     - 0
     - +8.0
     - 0
     - 0
     - 21,354
     - fix_macro_via.rst
   * - top-boundary
     - ``mse_top``
     - final files, GDS, boundary hold repair with the rails apart
     - +219.5
     - 0
     - +4.6
     - unchanged
     - 0
     - 1,258
     - boundary_hold.rst
   * - logic-checks
     - both
     - sign-off logic and gate-simulation groups on the final layouts, unread inputs and crossings
       listed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - logic_checks.rst
   * - top-ir
     - ``mse_top``
     - sign-off power and drop on top-boundary's layout, partition at 61.8 mW: ``VDD`` 0.33%,
       ``VDDM`` 0.59%, ``VSS`` 0.66%
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - top_ir.rst
   * - signoff-whole
     - ``mse_core``
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +127.3
     - 0
     - +7.1
     - 0
     - 0
     - 21,204
     - signoff.rst
   * - top-whole-1
     - ``mse_top``
     - whole sign-off from a clean checkout, electrical failed (16 unbuffered scan outputs)
     - +237.9
     - 0
     - +4.3
     - not recorded
     - 0
     - 1,196
     - signoff.rst
   * - top-whole-2
     - ``mse_top``
     - whole sign-off with every output buffered, SIGNOFF PASS
     - +238.0
     - 0
     - +4.3
     - 2 tracks on 2 edges, routed clean
     - 0
     - 1,197
     - signoff.rst
   * - own-checks
     - both, flat
     - the project's own checks on the whole sign-off build, flat timing in every mode at SS and FF
     - +144.9
     - 0
     - +4.3
     - not run
     - not run
     - not recorded
     - signoff.rst
   * - mutants
     - both
     - bench, coverage and mutants only: 27 of 30 and 30 of 30 caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants.rst
   * - hold-margin
     - ``mse_core``
     - detailed route and ECO, sign-off slack only
     - +129.0
     - 0
     - +12.9
     - 0
     - 0
     - 21,695
     - hold_margin.rst
   * - hold-margin
     - ``mse_top``
     - detailed route and ECO, sign-off slack only
     - +224.8
     - 0
     - +14.0
     - 2 tracks on 2 edges, routed clean
     - 0
     - 1,268
     - hold_margin.rst
   * - closure-core
     - ``mse_core``
     - whole sign-off from a clean checkout at ``fb509bc``, SIGNOFF PASS
     - +129.0
     - 0
     - +12.9
     - 0
     - 0
     - 21,695
     - closure.rst
   * - closure-top
     - ``mse_top``
     - whole sign-off from the same checkout, SIGNOFF PASS with the outline goal
     - +224.8
     - 0
     - +14.0
     - 2 tracks on 2 edges, routed clean
     - 0
     - 1,268
     - closure.rst
   * - closure-own
     - both, flat
     - the own checks and the hand-off views with their checks, on the same build
     - +150.4
     - 0
     - +12.9
     - not run
     - not run
     - not recorded
     - closure.rst
   * - census-1.0
     - ``mse_core``
     - 1.0 rebuilt from a clean checkout to the final files; hold census
     - +127.8
     - 0
     - +13.5
     - 0
     - 0
     - 21,831
     - hold_repair.rst
   * - census-1.0
     - ``mse_top``
     - 1.0 rebuilt on that partition to the final files; hold census
     - +233.3
     - 0
     - +13.0
     - 2 tracks on 2 edges, routed clean
     - 0
     - not recorded
     - hold_repair.rst
   * - hold-repair-1
     - ``mse_core``
     - global route judged (setup +93.1 ps), then ECO: +101.0 / +11.2 ps
     - +93.1
     - 0
     - +13.0
     - 0
     - 0
     - 21,059
     - hold_repair.rst
   * - hold-repair-2
     - ``mse_core``
     - ECO, on the layout tool's extraction
     - +116.1
     - 0
     - +11.6
     - 0
     - 0
     - 21,059
     - hold_repair.rst
   * - hold-repair-2
     - ``mse_core``
     - whole sign-off on that build: fails only ``record``; hold +9.2 ps
     - +120.6
     - 0
     - +9.2
     - 0
     - 0
     - 20,923
     - hold_repair.rst
   * - hold-repair-2
     - ``mse_top``
     - final files on those views, top margins 13 and 11 ps; sign-off slack only
     - +222.9
     - 0
     - +11.5
     - not recorded
     - 0
     - not recorded
     - hold_repair.rst
   * - eco-extraction
     - ``mse_core``
     - final files, ECO on OpenROAD's extraction
     - +110.2
     - 0
     - +11.2
     - 0
     - 0
     - 21,059
     - hold_repair.rst
   * - hold-repair-3
     - ``mse_core``
     - final files, chains of equal length
     - +88.1
     - 0
     - +11.2
     - 0
     - 0
     - not recorded
     - hold_repair.rst
   * - hold-repair-4
     - ``mse_core``
     - final files, port buffers held from hold repair
     - +119.5
     - 0
     - +11.2
     - 0
     - 0
     - not recorded
     - hold_repair.rst
   * - release-1.1-core
     - ``mse_core``
     - whole sign-off from a clean checkout at ``a8bc3d0``, SIGNOFF PASS
     - +120.0
     - 0
     - +10.4
     - 0
     - 0
     - 20,942
     - hold_repair.rst
   * - release-1.1-top
     - ``mse_top``
     - whole sign-off from the same checkout, SIGNOFF PASS with the outline goal
     - +241.6
     - 0
     - +12.1
     - 2 tracks on 2 edges, routed clean
     - 0
     - 1,216
     - hold_repair.rst
   * - release-1.1-own
     - both, flat
     - the own checks and the hand-off views with their checks, on the same build
     - +119.5
     - 0
     - +11.2
     - not run
     - not run
     - not recorded
     - hold_repair.rst
   * - eco-cones-1
     - ``mse_core``
     - ECO 1 final files with cones cut at nets matched by random simulation; sign-off's equivalence
       failed on 10 new registers
     - +119.5
     - 0
     - +11.2
     - not recorded
     - 0
     - not recorded
     - eco1.rst
   * - eco-cones-2
     - ``mse_core``
     - ECO 1 final files with whole cones; sign-off's parasitics and power failed on bare bus-bit names
     - +119.3
     - 0
     - +11.2
     - not recorded
     - 0
     - not recorded
     - eco1.rst
   * - release-1.2-base
     - both
     - whole sign-off of release 1.1's two levels from a clean checkout at ``c4ee335``, SIGNOFF PASS
       with 1.1's recorded figures
     - +120.0, +241.6
     - 0
     - +10.4, +12.1
     - as 1.1
     - 0
     - 20,942, 1,216
     - eco1.rst
   * - release-1.2-core
     - ``mse_core``
     - whole sign-off of ECO 1's partition from the same checkout, SIGNOFF PASS with the frozen check and
       the ECO's goals
     - +119.7
     - 0
     - +10.4
     - not recorded
     - 0
     - 20,981
     - eco1.rst
   * - release-1.2-top
     - ``mse_top``
     - whole sign-off of ECO 1's top from the same checkout, SIGNOFF PASS with the frozen check, the
       ECO's goals and the outline goal
     - +241.7
     - 0
     - +12.1
     - not recorded
     - 0
     - 1,217
     - eco1.rst
   * - release-1.2-own
     - both, flat
     - the own checks on the ECO'd design and the hand-off views with their checks, on the same build
     - +119.3
     - 0
     - +11.2
     - not run
     - not run
     - not recorded
     - eco1.rst
   * - spares-1
     - both
     - spare step on release 1.2's final databases (36 and 6 groups, no cell moved, no repair), then a
       whole sign-off of each level: everything passed but ``record`` (no row yet) and, at the top,
       ``levels``, which follows the partition's verdict
     - +119.7, +241.4
     - 0
     - +10.4, +12.1
     - not recorded
     - 0
     - 21,050, 1,228
     - spares.rst
   * - spares-own-1
     - both, flat
     - the own checks on the spare-cell levels: the chain trace, flat timing and the rail-off simulation
       failed on the tied-off spare flops; they count them apart since
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - spares.rst
   * - eco2-inverter
     - ``mse_core``
     - ECO 2 with ``link_up_q`` taken through the group's spare inverter from its QN net: same level
       timing, QN net 14.1 to 77.5 um and two spares, not kept
     - +119.3
     - 0
     - +11.2
     - not recorded
     - 0
     - not recorded
     - eco2.rst
   * - eco2-layers
     - ``mse_core``
     - ECO 2's first sign-off configuration listed the layers that the change may use; ``frozen`` holds
       the listed layers and failed on 11 of them
     - not run
     - not run
     - not run
     - not run
     - 0
     - not recorded
     - eco2.rst
   * - eco2-equiv-1 to 4
     - ``mse_core``
     - ``equiv`` of ECO 2 against its resynthesized netlist: 3 CRC registers undecided as built, with
       ``patience = 4`` and with them listed as retimed; 2 once synthesis was built like 1.1's. The
       equivalence tool on the whole final netlist ended inconclusive after 694 s
     - not run
     - not run
     - not run
     - not run
     - 0
     - not recorded
     - eco2.rst
   * - release-1.3-base
     - both
     - whole sign-off of releases 1.1 and 1.2 (four configurations) from a clean checkout at ``4a48e62``,
       SIGNOFF PASS with their recorded figures
     - +120.0, +241.6; +119.7, +241.7
     - 0
     - +10.4, +12.1; +10.4, +12.1
     - as before
     - 0
     - as before
     - spares.rst
   * - release-1.3-spares
     - both
     - whole sign-off of the spare-cell levels from the same checkout, SIGNOFF PASS with the frozen check
       (576 and 96 cells counted added, none moved) and the goals
     - +119.7, +241.4
     - 0
     - +10.4, +12.1
     - not recorded
     - 0
     - 21,050, 1,228
     - spares.rst
   * - release-1.3-core
     - ``mse_core``
     - whole sign-off of ECO 2's partition from the same checkout: SIGNOFF OPEN, 28 passed, ``equiv`` open on
       its ``tool:`` row (two CRC registers undecided); frozen passed with 0 cells changed, 4 nets routed
     - +119.7
     - 0
     - +10.4
     - not recorded
     - 0
     - 21,050
     - eco2.rst
   * - release-1.3-top
     - ``mse_top``
     - whole sign-off of ECO 2's top: failed ``frozen`` and ``goals`` at ``4a48e62`` (the layout equals its
       start); at ``3776a1d`` on the same build SIGNOFF OPEN, 27 passed, on ``tool:`` rows, ``levels`` open
     - +241.4
     - 0
     - +12.1
     - not recorded
     - 0
     - 1,228
     - eco2.rst
   * - release-1.3-own
     - both, flat
     - the spare check, ECO 2's bench on 1.2's netlists, the pending rows' stand-ins, the own checks on the
       spare-cell and ECO 2 levels and the hand-off views with their checks, on the same build
     - +119.3
     - 0
     - +11.2
     - not run
     - not run
     - not recorded
     - eco2.rst
   * - eco2-equiv-5
     - ``mse_core``
     - ``equiv`` of ECO 2 against its synthesis built like ECO 1's (``make eco2-equiv-like-eco1``, 33 of
       35 operators followed): 3 CRC registers undecided, against 2 built like 1.1's
     - not run
     - not run
     - not run
     - not run
     - 0
     - not recorded
     - eco2.rst
   * - eco2-order-a to c
     - ``mse_core``
     - synthesis only: ECO 1's RTL again (ECO 1's netlist byte for byte), from another folder (the same),
       and with ECO 2's term alone at ECO 1's line numbers (ECO 2's netlist byte for byte)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - eco2.rst
   * - eco2-cones
     - ``mse_core``
     - ``make eco2-cones``: supports of the routed partition's CRC trees shared by each synthesis (1.1 all,
       ECO 1 all but 3, ECO 2 about nine in ten)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - eco2.rst
   * - release-1.3.1
     - both
     - ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout at ``8a6fbf5``, then the hand-off:
       six configurations SIGNOFF PASS, ``mse_core_eco2`` OPEN on ``equiv`` (2 undecided), ``mse_top_eco2``
       OPEN on ``levels`` alone; own checks and hand-off pass; figures as release 1.3's
     - +119.7
     - 0
     - +10.4
     - not recorded
     - 0
     - not recorded
     - eco2.rst
   * - fast-1
     - ``mse_core``
     - the grade's RTL synthesized flat at 833 ps, routed with the 1.0 GHz settings but the grade's hold
       setup floors; die sized from the cells
     - +33.6
     - 0
     - +11.1
     - not recorded
     - 0
     - 21,189
     - fast.rst
   * - fast-2
     - ``mse_core``
     - synthesis by unit, otherwise as fast-1 (built again after fast-3 for the class table)
     - +51.2
     - 0
     - +11.2
     - not recorded
     - 0
     - 21,221
     - fast.rst
   * - fast-3
     - both
     - setup repair aimed at +45 ps; sign-off of the partition: +72.5 ps setup, +5.8 ps hold on input
       ports, die grown to 35,781 um² (partition)
     - +72.0
     - 0
     - +11.2
     - not recorded
     - 0
     - 21,257
     - fast.rst
   * - fast-4
     - both
     - the 1.0 GHz outline kept, hold repair aimed at +20 ps; sign-off ``--only slack``: partition +50.3 ps
       and +15.9 ps, top +72.1 ps and +10.2 ps; the top's chains restitched along its clock leaves (50
       stitches across leaves, 36 hold cells)
     - +49.4
     - 0
     - +18.1
     - not recorded
     - 0
     - 21,845
     - fast.rst
   * - fast-synth-units
     - ``mse_core``
     - ``make fast-synth-units``: the grade's RTL and a copy with one term of ``mse_cpl_rx`` changed, by unit
       and held to the grade's port times; every other unit the same gate for gate; the flat pair differs in
       every unit (``fast-synth-units-fails``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - fast.rst
   * - fast-bench
     - both
     - the grade's bench at 833 ps (``--only lock,design,bench``): 13 of 15 runs pass, workload 84.80% read
       and 85.44% write, NAK latency 8; ``reset_clk`` and ``reset_sweep`` fail on ``mse_cdc``; the floor
       fails the workload at 511 ns (``make check-fast-floor-fails``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - fast.rst
   * - fast-5
     - ``mse_top``
     - the strip's scan outputs clamped low outside test mode after the restitch (the grade had lost ECO
       1's top edit; the own checks' rail-off run found it); ``equiv`` passes
     - +71.9
     - 0
     - +10.1
     - not recorded
     - 0
     - not recorded
     - fast.rst
   * - release-1.4
     - both
     - ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout at ``67e5f32``, grade first:
       ``mse_core_fast`` and ``mse_top_fast`` OPEN on the two reset runs' rows; the eight 1.0 GHz
       configurations as in release 1.3.1 with their recorded figures; own checks and both hand-offs pass
     - +50.3
     - 0
     - +10.1
     - not recorded
     - 0
     - not recorded
     - fast.rst
   * - eco3-top
     - ``mse_top``
     - functional ECO 3 on ECO 2's routed top by cone copy (``make eco3``): 233 cells added, 299 removed, 0
       moved; partial sign-off: every logic, layout and timing check and ``drc``, ``lvs`` pass
     - +240.8
     - 0
     - +12.6
     - not recorded
     - 0
     - not recorded
     - eco3.rst
   * - fast-eco3
     - ``mse_top``
     - the grade's top rebuilt from ECO 3's RTL (``make fast``; the partition unchanged); partial sign-off:
       every layout, timing, power and deck check passes
     - +76.6
     - 0
     - +11.5
     - not recorded
     - 0
     - not recorded
     - fast.rst
   * - eco3-bench
     - both
     - ECO 3's bench on ECO 3's RTL at 1 ns and 833 ps: all twelve runs pass; the three changed runs fail on
       releases 1.3.1 and 1.4 (``make check-eco3-bench-fails``); ``make model`` and
       ``check-model-cdc-fails`` pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - eco3.rst
   * - eco3-signoff
     - both
     - whole sign-off runs on the development build, one at a time: ``mse_core_fast`` and ``mse_top_fast``
       PASS (30 each), ``mse_core_eco3`` OPEN on ``equiv`` (ECO 2's row), ``mse_top_eco3`` OPEN on
       ``levels``; the final bench's ``bench``, ``gatesim``, ``coverage`` and ``mutants`` again on the three
       runs that began before it; own checks and both hand-offs pass
     - +240.8
     - 0
     - +12.6
     - not recorded
     - 0
     - not recorded
     - eco3.rst
   * - release-1.5
     - both
     - ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout at ``b74c2af``, grade first, then
       ``make handoff``, ``handoff-fast`` and their planted-fault runs on that build: ``mse_core_fast`` and
       ``mse_top_fast`` PASS; the six released 1.0 GHz configurations PASS; ``mse_core_eco2`` and
       ``mse_core_eco3`` OPEN on ``equiv`` (ECO 2's row), ``mse_top_eco2`` and ``mse_top_eco3`` OPEN on
       ``levels``; every recorded figure unchanged; own checks and both hand-offs pass
     - +240.8
     - 0
     - +12.6
     - not recorded
     - 0
     - not recorded
     - eco3.rst
   * - deep-fp1
     - ``mse_core_deep``
     - global route, the plan's floorplan as written
     - -80.2
     - -157.7
     - +1.1
     - 0
     - not run
     - not recorded
     - deep.rst
   * - deep-fp2
     - ``mse_core_deep``
     - global route, both corner macros facing west
     - +36.2
     - 0
     - +10.0
     - 0
     - not run
     - not recorded
     - deep.rst
   * - deep-fp3
     - ``mse_core_deep``
     - global route, reorder pairs by column
     - +73.7
     - 0
     - +13.0
     - 0
     - not run
     - 28,180
     - deep.rst
   * - deep-1
     - both
     - both derivative levels to GDS in 4 min 41 s, then sign-off: ``mse_core_deep`` FAIL on the released
       bench, then PASS (27) with the derivative's bench; ``mse_top_deep`` FAIL on ``drc`` alone (M4.S.2 at
       two macros' pin edges)
     - +88.8
     - 0
     - +11.1
     - 0
     - 40
     - 28,184
     - deep.rst
   * - deep-2
     - both
     - the macro grid's vias at pin edges left out, both levels to GDS in 5 min 9 s, sign-off at ``0b393ef``:
       ``mse_core_deep`` PASS (27), ``mse_top_deep`` PASS (29); own checks pass
     - +88.8
     - 0
     - +11.1
     - 0
     - 0
     - 28,184
     - deep.rst
   * - r16-shift-1
     - ``mse_top`` (release 1.6, grade, derivative)
     - the first tops on ECO 4's RTL, routed; the shift stage sized to each miss, no delay at pclk's root:
       978, 894 and 1,463 delay cells, 10,659 and 10,882 cells on two tops
     - +249.6
     - 0
     - +11.0
     - 0
     - 0
     - not recorded
     - eco4.rst
   * - r16-shift-2
     - ``mse_top`` (release 1.6, derivative)
     - 50 ps at pclk's root: 437 and 745 delay cells
     - +249.6
     - 0
     - +11.1
     - 0
     - 0
     - not recorded
     - eco4.rst
   * - r16-shift-3
     - ``mse_top`` (release 1.6, grade, derivative)
     - 75 ps at pclk's root (110 ps on the derivative): 160, 99 and 59 delay cells; sign-off of
       ``mse_top_eco4`` read +9.7 ps of hold in shift at FF
     - +236.9
     - 0
     - +9.7
     - 0
     - 0
     - 1,285.6
     - eco4.rst
   * - r16-1
     - both (release 1.6, grade, derivative)
     - the shift stage's margin raised to 13 ps (194, 137 and 78 delay cells), sign-off with
       ``--record``: ``mse_core_eco4`` PASS (29), ``mse_top_eco4`` OPEN on the sustained rate goals
       (29 passed), ``mse_core_fast`` PASS (29), ``mse_top_fast`` PASS (30), ``mse_core_deep``
       PASS (27), ``mse_top_deep`` PASS (29)
     - +155.8
     - 0
     - +11.4
     - 0
     - 0
     - 21,147.5
     - eco4.rst
   * - r161-1
     - both (release 1.6.1, grade, derivative)
     - release 1.6's layouts with the bench at a constant round trip, sign-off with ``--record``:
       ``mse_core_eco4`` PASS (29), ``mse_top_eco4`` OPEN on the sustained rate goals (29 passed),
       ``mse_core_fast`` PASS (29), ``mse_top_fast`` PASS (30), ``mse_core_deep`` PASS (27),
       ``mse_top_deep`` OPEN on its read rate goal (28 passed)
     - +155.8
     - 0
     - +11.4
     - 0
     - 0
     - 21,147.5
     - sustained.rst
