Functional ECO 3
================

Release 1.4 left the 1.2 GHz grade open on two bench runs that failed on ``mse_cdc`` at 833 ps. Both came
from the pclk half's view of ``rst_n``: it learned of a clk-side reset one to three pclk cycles late and
reported as aborted only the streams it had seen busy or loading, inside windows timed in pclk cycles. ECO 3
moves the reports to the clk side (specification, section *Reports across a reset*): the clk halves of both
handshakes are reset by ``presetn`` through a clk synchronizer, the clk side keeps each stream that owes a
report in flops that ``rst_n`` does not clear, and ``rst_n`` or a power-down makes it set their error events
itself. The change is ``eco/rtl3.patch`` and touches ``mse_cdc`` alone.

Model
-----

``model/mse_cdc.m`` models both crossings of the released logic and of ECO 3's, with free clk and pclk edges
(at least two clk edges between pclk edges), both resets at any step, one power-down and an abstract
partition (specification, section *Protocol models*). On ECO 3's logic ``make model`` explores 2,399,659
states in 144 s on two threads and finds no error. ``make check-model-cdc-fails`` runs three copies that must
each fail, on one thread so that each trace is a shortest one:

.. list-table::
   :header-rows: 1

   * - Copy
     - States
     - Check that fails
   * - Release 1.4, ended
     - 201,026
     - a stream that ends sets one of its bits
   * - Release 1.4, cut
     - 111,592
     - a running stream cut by ``rst_n`` reports its error
   * - ECO 3 without the reject behind a running stream
     - 124,446
     - every outcome reported

The first trace: stream 0 runs descriptor A and ends, A's done goes up the handshake, descriptor B is loaded
on stream 0 at once and ends two clk cycles after the pclk edge that reports A, so B's done waits behind A's
handshake. ``rst_n`` falls in the next clk cycle and clears the waiting event with the handshake. When pclk
sees the reset, the stream is still in its abort view, but A's report of three pclk edges before masks the
abort, so B sets neither bit. The second: a descriptor is taken 0 to 1 clk cycle after a pclk edge, the
partition shows the stream busy 2 cycles later, and ``rst_n`` falls before the next pclk edge. The abort view
was high only between two pclk edges, so pclk never saw the load, and after the release the command still
requested is taken again and refused: rejected alone. Both are cases of the bench's crossing runs below. The
third shows that the model sees the rule that a load behind a running descriptor reports rejected.

While the model was built it also showed three assumptions that ECO 3 needs and the design meets: at least
two clk edges between pclk edges (with one, ``presetn`` can clear the held stream number while a take is
due, in either logic), the link low for at least one clk edge after ``rst_n`` is released (the power-up
takes more than 60), and the loss of reports decided up to the first clk edge after ``presetn`` rises, which
the interface now states.

Design review
-------------

The planned change was reviewed by working cases through the patched RTL, and four faults were shown in
directed simulations (*Design review*, rows E1 to E4). The first was the most serious: ``rst_n`` asserts
asynchronously and is a synchronous reset, so the clamp flop may take it one edge before ``busy_q``, and the
clk side then reported DONE for a stream that the reset cut. The fixes (partition outputs taken only while
``rail_on`` is high, ``status_q`` without reset, stream numbers of 5 and more refused at the take, an MBIST
start's own flag) went into the patch before any layout was built, and a sixth case (E6, a load behind a
running descriptor) was found while the bench was written. ``make check-eco3-reset-split`` forces the split
reset both ways on the RTL and fails on two planted copies.

Bench
-----

``eco/tb3.patch`` takes pclk's period and phase from plusargs (10 ns and 2.7 ns by default), repeats the
crossing runs at four pclk phases a quarter of a clk cycle apart and at a 10.37 ns pclk, holds each reset
exactly its minimum on its own clock, checks one report per accepted descriptor including rejected, and adds
``reset_done``, which starts ``end_then_reset`` at the first end. The twelve runs stay twelve. The table
counts the failing cases of the three changed runs with the error limit lifted, on the released RTL and on
ECO 3's (scratch copies of the bench with ``error_limit`` raised, ``build/eco3/phase_table``):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3.1, 1 ns, pclk 10 ns and 10.37 ns
     - Release 1.4 grade, 833 ps, pclk 10 ns and 10.37 ns
     - ECO 3, 1 ns and 833 ps
   * - ``reset_clk,end_reset,cut_reset``
     - 26 (second descriptor and test-mode cases)
     - 36
     - 0, 0
   * - ``reset_pclk,first_alone,reset_done``
     - 144, 76
     - 175, 91
     - 0, 0
   * - ``reset_sweep``
     - 56, 17
     - 73, 24
     - 0, 0

At 1 ns the released logic fails ``reset_done`` at every pclk phase (80, 26, 27 and 26 cases at settings 0
to 3) and ``reset_sweep`` at every phase too (18, 14, 12, 12), so the 1.0 GHz design had the same corners
with pclk at another phase than the bench's fixed 2.7 ns. ``make check-eco3-bench-fails`` runs the three
changed runs on both releases, where each must fail with only its expected messages, on ECO 3 at both
periods, where each must pass, and on a planted ECO 3 without the reject behind a running stream, which
fails ``reset_sweep`` with 23 errors. All twelve runs pass on ECO 3's RTL in 15.9 s of simulator time at
1 ns and 18.1 s at 833 ps (13.4 s and 14.9 s before the last two additions).


Layout stage at 1.0 GHz
-----------------------

ECO 3 changes only ``mse_cdc``, so both levels are synthesized again from the RTL with the three patches,
built like ECO 2's synthesis (release 1.1's operator choices, ``make eco3-synth``). The partition's netlist
comes out as ECO 2's byte for byte (``make check-eco3-core-unchanged``), and the partition keeps ECO 2's
routed layout and views. At the top, 58 registers of the old netlist are gone (the pclk half's reset view
``u_sync_clk_reset``, ``clk_reset_q``, ``u_sync_abort_view``, ``loaded_d1`` to ``d3``, ``ended_d1`` to ``d4``,
and the clk side's ``abort_view`` and ``load_pending``), 16 are new (``u_sync_presetn``, ``u_sync_rst_seen``,
``load_flight``, ``load_owed``, ``mbist_flight``, ``flight_killed``), and 71 keep their cells but read a new
next state: the clk halves of both handshakes, now reset through ``u_sync_presetn``, ``status_q``, now off
``rst_n``, and ``IRQ_STATUS``'s done and error bits, which no longer see ``rst_n``. The figures below are for
``eco/rtl3.patch`` at sha256 ``3db8ee69`` with ``eco/tb3.patch`` applied. The patch changed twice while the
stage was built, and each time the stage was rerun from synthesis as it is scripted.

The change does not fit the spare cells. The strip has six groups of 15 logic cells, one flop each, and four
of them lie within reach of ``mse_cdc``'s cells: 4 flops and 56 gates against 16 flops and 207 gates in the
copied cones. So the ECO adds cells and the base layers change. We left the spares free: taking some of them
in a change that adds cells anyway would keep no mask, and they are the reserve for a later fix in metal.

The stage (``eco/eco3_layout.mk``, ``make eco3``) runs on ECO 2's final top:

#. ``flow/eco3/cones.py`` extends ECO 1's cone copy. It matches registers by name without the suffix that
   synthesis gives a register's reset kind, removes the registers that only the routed netlist has, and
   hangs each new flop on a leaf of its own clock port. A copied cone stops only where a net of the new
   netlist has the same root and polarity as one of the routed netlist, through buffers and inverters: a
   register, a port, a partition pin, or a gate of a module that synthesis keeps whole (the clamps, the reset
   synchronizers).
#. ``flow/eco3/edit.tcl`` makes the edits on the routed database, closes each removed flop's place in its
   scan chain, places the new cells with every other cell locked, stitches each new flop ahead of one of the
   40 nearest flops of its own clock on the shortest chain, checks that no cell of ECO 2 moved, and routes
   only the touched nets.
#. ECO 1's repair step (``flow/eco1/repair.tcl``), on OpenROAD's extraction.
#. ``flow/eco3/boundary.tcl``, the hold at the partition's pins with the rails at opposite limits, which the
   repair step does not time. Endpoints under +10 ps get a delay cell sized as the top's boundary stage
   sizes them, with every other cell locked.
#. ECO 1's final step, the GDS with ECO 2's partition and the top's timing views.

The removed registers are removed, not left unconnected. The crossing check reads structure, so a
``u_sync_clk_reset`` left in place would still be a pclk view of ``rst_n``. Removing them also leaves the
final netlist with the same registers as ``files.synth``, and the pclk chain closes over them. The gates
that then drive nothing go too.

Two first runs, on the first version of the patch, failed. In the first, the cones stopped at any net of the
routed netlist whose value agreed with the needed one on 4,096 random states, and sign-off's ``equiv``
failed on all ten ``irq_done`` and ``irq_error`` bits. The hold term of each bit (``irq_done &
~(irq_clear & pwdata)``) equals ``irq_done`` on random states, because a write to ``IRQ_STATUS`` is a rare
decode, so the cone took the register's own output in place of the term:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 38 s
           fail registers: 10 of 1816 registers' next states differ from the synthesised netlist:
           u_apb_regs.irq_done[0], u_apb_regs.irq_done[1], u_apb_regs.irq_done[2], ...

The cones now stop only at traced roots. In the second, the mixed-rails check failed out of the partition
(strip at SS, partition at FF). ``status_q`` lost its reset, so its new D is the clamp's output, and the cone
had copied the clamp's AND2 instead of reading it. The old cone's delay cells from the top's boundary stage
were swept with it:

.. code-block:: text

   mixed rails: strip SS, partition FF, hold out_of the partition: -12.6 ps
   Endpoint: u_cdc.status_q[3]$_SDFF_PP0_   u_core/engine_idle -> eco3_cell403/B (AND2x2_ASAP7_75t_SL)

Cones now stop at kept gates, and the boundary step puts a delay cell in front of each of the four
``status_q`` flops. On the current patch it read -11.9 ps at ``status_q[3]`` before and +15.2 ps after, at
``busy_q[1]``, on the layout tool's extraction.

Results, from two partial runs of ``signoff/mse_top_eco3.toml``: *eco3-top-try* (the logic, layout and
timing checks and ``rtl``, 18 passed, goals open only on the bench's figures) and *eco3-top-decks* (``drc``
on 89 of the die's 442 windows and ``lvs``, both passed).

.. list-table::
   :header-rows: 1

   * - ``mse_top``
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets routed again
   * - ECO 3
     - 233 (limit 300): 223 by the edit, 16 of them flops, 6 buffers of the repair step (3 that sharpen
       edges on nets into or over the partition, 3 for hold) and 4 delay cells of the boundary step
     - 299: 58 registers and 241 gates, 4 of them the old ``status_q`` delay cells
     - 0
     - 0 (limit 0)
     - 462 by the edit, 785 by sign-off's count, which includes neighbours that the router moved

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 37 s
           note: placement: frozen.except allows 299 changes
           note: clock_tree: frozen.except allows 74 changes
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  crossings    17 of 17 items passed, 84 s

The clock trees change only at their leaves: 11 of the new flops hang on ``clknet_leaf_21_clk``, 4 on leaf
24 and one on leaf 18, and the removed flops leave their clk and pclk leaves. The new flops joined the two clk
chains, which now hold 655 and 660 flops (654 and 655 before), and the pclk chain holds 497 (545). Each new
flop sits ahead of an existing one, so every chain keeps its last flop and ECO 1's scan-output clamp. The
partition's ``mse_core_eco3`` keeps ECO 2's frozen table against the spare-cell layout: ``frozen`` passed 10
of 10 items, its goals passed, and ``equiv`` leaves the same two CRC registers undecided as ECO 2's.

Timing, sign-off at SS (setup) and FF (hold) unless marked, functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2 (release 1.3.1)
     - ECO 3
   * - Top setup, ``ack_data[21]`` to ``u_port_regs.core_ack_data[21]``
     - +241.4 ps
     - +240.8 ps
   * - Top hold
     - +12.1 ps, ``u_cdc.timeout_last[17]`` to ``u_cdc.status_q[3]`` (SI)
     - +12.6 ps, ``u_cdc.timeout_last[27]`` to ``u_cdc.u_sync_timeout.meta[23]`` (SI)
   * - Mixed rails, hold into and out of the partition (own check, the flow's parasitics)
     - +13.9 ps, +15.2 ps
     - +13.8 ps, +14.4 ps
   * - New clk flops, setup and hold (layout tool, ``make eco3-top-paths``)
     - not in ECO 2
     - +464.8 ps, +14.5 ps
   * - Event handshakes' clk half, setup and hold (layout tool)
     - +483.2 ps, +13.4 ps
     - +443.5 ps, +12.8 ps

The repair step read +240.1 ps and +7.7 ps on OpenROAD's extraction of the edit, the hold on a new stitch
into the chain, and its 3 hold buffers brought that to +12.8 ps. The own checks (``make own-checks-eco3
FLAT_SIGNOFF_DIR=``, on the flow's parasitics) passed, and each planted fault failed: flat timing in every
mode, with +119.3 ps setup at SS and +11.2 ps hold at FF in functional mode, as ECO 2's; port registers
within 3.2 ps (strip) and 8.8 ps (partition) of their mean at SS; 19 chains shifted, longest 832; rail off
with every ``scan_out`` bit low; MBIST 9 of 9; SLVT 0.7% and 0.1%.

Not run: the bench, gate-level, coverage and mutant checks of either level; the whole sign-off of either
level. The top's ``power`` and ``ir`` stop without the partition's whole run
(``build/signoff/mse_core_eco3/report.json``), and the own checks' flat timing and port clocks took the
flow's parasitics, not sign-off's.

Sign-off runs
-------------

Each configuration that ECO 3 adds or changes was signed off in one whole run on the development build,
one run at a time, 8 threads. The bench gained its reset-release checks (commit ``828f079``) after the
first three runs had started, so ``bench``, ``gatesim``, ``coverage`` and ``mutants`` of those three were
run again alone with the final bench, each in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree and bench
     - Verdict
   * - ``mse_core_fast``
     - ``4ad09b3``'s grade, bench of ``75edca1``
     - SIGNOFF PASS, 30 passed
   * - ``mse_core_eco3``, ``--record``
     - ``470ba30``, bench of ``75edca1``
     - SIGNOFF OPEN, 28 passed; ``equiv`` on ECO 2's carried-over ``tool:`` row
   * - ``mse_top_eco3``, ``--record``
     - ``de0e980``, bench of ``75edca1``
     - SIGNOFF OPEN, 29 passed; ``levels``, which follows the partition
   * - ``mse_top_fast`` (first run)
     - ``75edca1``
     - SIGNOFF FAIL on ``record`` alone: ``synth_cells`` 5,479 against 5,677 recorded, excepted endpoints
       21,666 against 23,102
   * - ``mse_top_fast``, ``--record``
     - ``de0e980``, final bench
     - SIGNOFF PASS, 30 passed
   * - ``mse_core_fast``, ``mse_core_eco3``, ``mse_top_eco3``, ``--only bench,gatesim,coverage,mutants``
     - ``de0e980``, final bench
     - every check passes on each: ``bench``, ``gatesim`` (24 of 24), ``coverage``, and ``mutants`` 27 of
       30 and 20 of 20 on both partitions, 30 of 30 and 20 of 20 on the top

.. code-block:: text

   SIGNOFF PASS mse_core_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN mse_core_eco3 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mse_top_eco3 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mse_top_fast: 30 passed; not applicable: antenna, rebuilt, faults, record

The mutant check on both tops left one survivor in the first runs, the first flop of the APB reset's
synchronizer held at 1, which releases the register block one pclk edge early. The bench let it pass
because no test started an APB transfer in the second pclk cycle after ``presetn``. ``reset_pclk`` now does,
in each of the first five cycles, and ``reset_clk`` times the link states' rise after ``rst_n`` for the same
mutant on the clk side; on planted copies each fails with 20 and 1 errors, and the grade's top then caught
30 of 30. The partitions keep the three survivors of every 1.x partition (a clock inverted at the metadata
macro, a compared constant that ``merge_phase`` never takes, a reset value that is rewritten before it is
read), which the bench's notes reason about.

.. list-table:: ECO 3 at sign-off
   :header-rows: 1

   * - Figure
     - ``mse_core_eco3``
     - ``mse_top_eco3``
   * - Setup at SS, hold at FF
     - +119.7 ps, +10.4 ps
     - +240.8 ps, +12.6 ps
   * - Cells synthesized, placed
     - 44,465, 52,614
     - 5,346, 8,894
   * - Cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 4 (ECO 2's)
     - 233, 299, 0, 0; 785
   * - Power at SS on the workload
     - 61.78 mW (macros 43.09 mW)
     - 64.88 mW in all
   * - Static drop
     - ``VDDM`` 0.33%, ``VSS`` 0.25%
     - ``VDD`` 0.35%, ``VDDM`` 0.63%, ``VSS`` 0.51%
   * - Bench, 1 ns
     - read 99.64%, write 99.76%, NAK 8 cycles; 96.88% and 96.80% at 511 ns
     - as the partition's
   * - Coverage, lines and branches
     - 100%, 99.8%
     - 99.1%, 98.8%

The own checks on ECO 3's levels with sign-off's parasitics (``make own-checks-eco3``) passed, and each
planted fault failed: flat timing in every mode (+119.3 ps setup at SS, +11.2 ps hold at FF in functional
mode), hold with the rails apart +13.8 ps into and +14.4 ps out of the partition, port registers within
3.2 ps (strip) and 8.8 ps (partition) of their mean at SS, all 19 chains shifted and captured, the
rail-off run, MBIST on 9 of 9 macros, SLVT 0.7% and 0.1%. ``make handoff`` built the 1.0 GHz views from
ECO 3's top and ECO 2's partition: the models lie within 2.6 ps of flat timing at SS and FF, every mode's
SDC reads back within 1 ps of sign-off, and ``make handoff-fails`` saw every planted fault fail.

Release run
-----------

Release 1.5 was built by one ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout at
``b74c2af`` into an empty build folder: the grade first (``make fast``, both grade runs, its own checks,
the floor check and the synthesis-by-unit runs), then release 1.1 and the four ECO and spare stages on it,
each configuration's sign-off one at a time with 8 threads, and the own checks of the spare-cell, ECO 2 and
ECO 3 levels. The layout steps ran on 4 threads, pinned, as in every earlier build. It started at 02:16
and ended at 06:38 UTC, 262 minutes on the 15-core machine, and make ended with exit 0. ``make handoff``,
``make handoff-fails``, ``make handoff-fast`` and ``make handoff-fast-fails`` then ran on the same
build, and all four ended with exit 0 (``handoff-fast`` and its planted faults ran beside the last sign-off
runs, on other cores). ``make model`` ran on that checkout afterwards and passed.

.. code-block:: text

   SIGNOFF PASS mse_core_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mse_top_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mse_core: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mse_core_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mse_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mse_core_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mse_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN mse_core_eco2 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mse_top_eco2 (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN mse_core_eco3 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mse_top_eco3 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

With ``--record`` the ``record`` check has nothing to compare and reads not applicable; the run writes
each configuration's figures to ``runs/signoff.csv`` instead, and it wrote that file byte for byte as it
was committed. So every recorded figure of all twelve configurations came out unchanged, the eight
1.0 GHz configurations of release 1.4 among them, and the grade's and ECO 3's figures equal those of the
development build's runs above. The excerpts in ``runs/excerpts/`` are this run's; apart from the
simulation's run time and the lock's file count (43, since the lock gained ``constraints/``), they differ
from the earlier excerpts only in ``mse_top_eco3``'s mutants, 30 of 30 with the final bench where the
excerpt of its first run had 29.

Both ``equiv`` rows were tried again in this run, on the same tools: the proof again leaves
``u_realign.u_crc.low_term[5]`` and ``[18]`` undecided, and ECO 2's ``tool:`` row stays.

.. list-table:: Release 1.5's run, worst slacks from sign-off
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
     - Cells synthesized, placed
     - Power at SS
   * - ``mse_core_fast``, ``mse_top_fast``
     - PASS, PASS
     - +50.3, +15.9 ps; +76.6, +11.5 ps
     - 45,862, 62,796; 5,479, 9,104
     - 72.56 mW; 76.06 mW in all
   * - ``mse_core``, ``mse_top`` (1.1)
     - PASS, PASS
     - +120.0, +10.4 ps; +241.6, +12.1 ps
     - 44,316, 51,620; 5,450, 8,855
     - 61.71 mW; 64.80 mW
   * - ``mse_core_eco1``, ``mse_top_eco1``
     - PASS, PASS
     - +119.7, +10.4 ps; +241.7, +12.1 ps
     - 44,509, 52,002; 5,450, 8,858
     - 61.78 mW; 64.87 mW
   * - ``mse_core_spares``, ``mse_top_spares``
     - PASS, PASS
     - +119.7, +10.4 ps; +241.4, +12.1 ps
     - 44,509, 52,614; 5,450, 8,960
     - 61.78 mW; 64.88 mW
   * - ``mse_core_eco2``, ``mse_top_eco2``
     - OPEN (``equiv``), OPEN (``levels``)
     - +119.7, +10.4 ps; +241.4, +12.1 ps
     - 44,465, 52,614; 5,450, 8,960
     - 61.78 mW; 64.88 mW
   * - ``mse_core_eco3``, ``mse_top_eco3``
     - OPEN (``equiv``), OPEN (``levels``)
     - +119.7, +10.4 ps; +240.8, +12.6 ps
     - 44,465, 52,614; 5,346, 8,894
     - 61.78 mW; 64.88 mW

The own checks in the same make call, each with its planted faults failing:

- The grade (``make own-checks-fast``): flat timing in every mode, +76.6 ps setup at SS and +11.6 ps
  hold at FF in functional mode; hold with the rails apart +15.1 ps into and +18.5 ps out of the
  partition; port registers within 3.5 ps (strip) and 12.9 ps (partition) of their mean at SS; 19 chains
  shifted and captured; the rail-off run; MBIST on 9 of 9 macros. ``check-fast-floor-fails`` and both
  synthesis-by-unit runs passed.
- ECO 3's levels (``make own-checks-eco3``): flat timing +119.3 ps setup at SS and +11.2 ps hold at FF;
  hold with the rails apart +13.8 ps into and +14.4 ps out of the partition; the scan, rail-off, MBIST,
  port-clock and SLVT checks as on the development build.
- The spare-cell and ECO 2 levels (``own-checks-spares``, ``own-checks-eco2``): flat +119.3 ps and
  +11.2 ps, rails apart +13.9 ps and +15.2 ps, as in release 1.3.1.
- ``check-eco3-core-unchanged`` (ECO 3's partition synthesis is ECO 2's byte for byte) and its planted
  fault; ``check-eco3-bench-fails`` (the three changed runs fail on release 1.3.1 at 1 ns with 26, 41
  and 42 errors and on release 1.4 at 833 ps with 36, 41 and 41, pass on ECO 3 at both periods, and the
  planted ECO 3 fails ``reset_sweep`` with 23); ``check-eco3-reset-split`` and its two plants;
  ``check-model-cdc-fails`` (201,026, 111,592 and 124,446 states to the three planted failures);
  ECO 2's bench, next-state and top-identity checks with their plants.
- ``make model``: all four models pass, ``mse_cdc`` with ECO 3 in 2,399,659 states.

Hand-off on that build: ``make handoff`` built the 1.0 GHz views from ECO 3's top and ECO 2's partition.
The models lie within 2.6 ps of flat timing at every port at SS and FF (largest: hold at SS, -2.6 ps at
``scan_in[3]``), and every mode's SDC reads back within 1 ps of sign-off. ``make handoff-fast`` is within
2.3 ps (hold at SS, ``scan_in[4]``) and 1 ps. In both planted-fault runs every fault failed its check.
The manifests name commit ``b74c2af`` with no uncommitted change, since the run's ``--record`` changed
nothing.

What stayed open or unchecked
-----------------------------

- ``mse_core_eco3``'s ``equiv`` stays open on ECO 2's ``tool:`` row, and ``mse_top_eco3``'s ``levels``
  follows it.
- The change is not metal-only, and its frozen table names removed gates by generated names.
- The model leaves out MBIST, test mode, stream numbers of 5 and more and the split reset; nothing starts
  clk after ``presetn``'s release at power-on.
- The block's picture was not drawn again. The change adds and removes a few hundred cells in the strip and
  moves no macro, band or strap.
