Deep-window derivative
======================

The derivative doubles the reorder window to 512 lines in two banks of four 256x128 macros and the tags to
64, for source devices whose read round trip runs up to about 1 us (specification, section *Deep-window
derivative*). It is built from the released function, ``rtl/`` with the three functional ECOs' patches, with
``deep/rtl.patch`` and ``deep/tb.patch`` on top, into ``build/deep`` (``deep/deep.mk``). This record covers the
first pass: the trial synthesis, the floorplan, both levels to GDS and the first whole sign-off runs.

Trial synthesis
---------------

Both levels were synthesized unit by unit at 1 ns, as the 1.2 GHz grade is (``make deep-synth``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um²)
     - Synthesis's estimate of the layout
   * - ``mse_core``
     - 52,125
     - 15,124
     - 8,348.9
     - met with 1 ps to spare
   * - ``mse_top``
     - 5,462
     - 1,818
     - 810.1
     - met with 227 ps to spare

The cells of both levels come to 9,159 um², against the plan's estimate of 9,100 um² and above the 8,793 um²
that the stacked floorplan needs (the plan's 8,436 um² left out the 1.1 um that the partition's pins keep free
below the south-east pair). The floorplan is therefore the plan's, not a new one. The partition has 15,124 flops
against the 15,023 that the review estimated, because synthesis by unit keeps about 50 registers that a flat
build merges and the tag table takes 42 bits a tag, not 41.

The synthesizer's own slack figure, with an ideal clock and no buffers, was -432 ps, on a path from
``tick_count[0]``, which drives the 64 tags' timeout stamps and the age subtractor through one inverter. Its
estimate of the layout, and the placement below, meet the period, so the RTL was not changed for it.

Floorplan
---------

The outline follows the released rule: (8,348.9 + 810.1 + 17,556) / 0.48 = 55,656 um², a die of 288.904 x
192.370 um and a partition of 284.904 x 170.370 um at (2, 20). The north row holds eleven macros and the second
retry data pair stands in the south-east corner, 1.248 um below the row. The partition has 1,171 pins on M5 at a
0.240 um pitch, 211 of them under the corner pair, and the top has 1,048 ports at 0.268 um. Twelve M7 fabric bands
cross the die, and the top has 24 bumps on the 50 um array (``flow/deep/bumps.csv``).

Three runs decided the arrangement. All reached global route without overflow. Slacks are the flow's at SS, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement
     - Global route (TNS)
     - Edges over adjusted capacity
     - M6 over the corner pair, mean and edges over 75%
   * - deep-fp1
     - the plan as written
     - +24.8
     - -80.2 (-157.7)
     - 1,263
     - 27%, 744
   * - deep-fp2
     - both corner macros face west
     - +35.8
     - +36.2 (0)
     - 581
     - 20%, 100
   * - deep-fp3
     - and the reorder pairs formed by column
     - +6.3
     - +73.7 (0)
     - 123
     - 19%, 52

In deep-fp1 the worst paths ended at the write pins under the corner pair:

.. code-block:: text

   Startpoint: wr_data[218]$_DFF_P_
   Endpoint: wr_data[218] (output port clocked by clk)
            -80.15   slack (VIOLATED)

About 630 nets crossed the pair's west macro on M6, the only free horizontal layer over it (259 write data nets
from the realigner, 145 from the sender and the macros' own read data), and the router detoured them. Turned to
face west, that macro has its pins on the logic band, and the write paths met. In deep-fp2 about 590 nets crossed
each macro in the middle of the north row, most of them write data that bank 0 and bank 1 of one column share and
bank 0's read data to the drain's select. Pairing the two banks of each column in one channel keeps that traffic
local. Deep-fp3's worst path at placement lies inside the realigner's CRC (+6.3 ps, +92 ps after the clock tree).
The paths that the review asked to watch, at deep-fp3's placement:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - inside the reorder unit
     - +140.4
   * - reorder macros to the select registers
     - +534.5
   * - into the reorder macros
     - +429.4
   * - reorder unit to the realigner
     - +581.2
   * - ack pins to their flops
     - +126.2
   * - ack flops to the scoreboard
     - +72.0
   * - base advance in the ack tracker
     - +81.7
   * - ack tracker to the metadata macro
     - +204.4
   * - metadata macro to the sender's address flops
     - +63.6
   * - sender to the write flops
     - +194.8
   * - write flops to the write pins
     - +112.7

Placed timing is met at SS with the scan flops, clock gates, 5% OCV and the uncertainty in place, at both levels
(the partition +6.3 ps, the top +260 ps), so no long path needed a change in the RTL. The picture shows deep-fp3's
placement, the column pairs of the reorder banks at the west and the corner pair at the south-east.

.. image:: ../doc/images/mse_core_deep_place.png

First full pass
---------------

``make deep`` took both levels from synthesis to GDS in 4 min 41 s on four threads (run deep-1).

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup (ps)
     - Hold (ps)
     - Router
   * - ``mse_core``, detailed route
     - +79.1
     - +5.7
     - 0 violations
   * - ``mse_core``, final
     - +87.9
     - +11.1
     -
   * - ``mse_top``, final
     - +245.0
     - +11.0
     - 0 violations

The partition's 19 chains hold 796 flops each.

Bench
-----

The derivative's bench is the released bench with one more patch (``deep/tb.patch``). It takes its tag count
and width from ``mse_pkg``, so every released run covers all 64 tags. ``+test=workload`` runs the sustained
workload at a 980 ns port-to-port round trip with completions out of order, ``rate1023`` reports the rate at
1,023 ns, and ``workload490`` holds the released workload to its 99% at 490 ns. ``bank_tags`` puts every tag in
flight with status-3 lines and a read timeout in both banks, holds timeouts and status-3 lines to their exact
cycles on bank 1's tags while bank 0 is quarantined, and sends a data line right behind a status-3 line on the
tag 32 apart. ``bank_ends`` repeats ``end_order`` and ``end_late`` on bank 1. ``bank_resets`` takes each reset,
both together, and a power-down in mid-traffic while lines wait in both banks. The planted MBIST faults are in
``mse_sram_fault.sv``, outside the sign-off bench because it reaches inside the design: it sticks one cell of
the macro that ``+sram_fault`` names while MBIST runs.

Every run passes on the derivative's RTL in both simulators (seed 1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``read_rate_980_pct``, ``write_rate_980_pct``
     - 99.80, 99.76
     - at least 99
   * - ``nak_latency_cycles``
     - 8
     - at most 8
   * - ``read_rate_1023_pct``, ``write_rate_1023_pct``
     - 98.44, 98.56
     - reported
   * - ``read_rate_pct``, ``write_rate_pct`` (490 ns)
     - 99.87, 99.74
     - at least 99

At 980 ns, seeds 2 to 4 gave 99.68 to 99.88% read and 99.68 to 100% write, with a NAK latency of 8. Each new test
was seen to fail on a planted fault in a copy of the RTL: bank 1's MBIST compares dropped, quarantine only on tags
below 32, the drain's bank select forced to 0, a reset that leaves bank 1's tags busy, and the completion receiver
telling a pending status-3 line's tag by its low five bits (review row D3), which only the twin-tag part of
``bank_tags`` catches. The line-cut cases (``cut_reset``, ``cut_power``), ``first_alone`` and
``edges_tag_in_flight`` still run on bank 0's tags alone, because they restart the link, which clears the
quarantine that steers reads to bank 1.

Sign-off of the first pass
--------------------------

The partition's first whole run (deep-1, before the bench patch landed) failed only where the released bench
met 64 tags: ``bench`` (5 of 15 runs, "tag 0 reused while its completions are outstanding", the released
responder's 5-bit tags), and with it ``gatesim``, ``coverage``, ``mutants``, ``power`` and ``ir``, which run the
workload. Every physical check passed. With the bench patch the second run passed: ``SIGNOFF PASS
mse_core_deep: 27 passed`` (39 min 46 s on 8 threads). Its mutants caught 27 of 30. Two survivors are the
released partition's known ones (``mse_sram_256x64.sv:26``, the metadata macro's clock inverted, and
``mse_realign.sv:352``, see *Mutants*). The third, ``mse_reorder.sv:196``, let the issue of any tag clear tag
38's ended mark. No run had put a status-3 read on tag 38 and issued another tag while it waited to drain.
``+test=end_behind`` now does that for every tag, and a rerun of the mutants caught 28 of 30.

The top's first run failed one rule of ``drc``:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 996 s
           fail rule/M4.S.2: 40 of 'Min. horizontal spacing between M4 : 40nm' at (246.54, 167.47) in mse_top,
           (246.56, 167.47) in mse_top, (246.54, 172.08) in mse_top and 37 more; stock blocks have none
   SIGNOFF FAIL mse_top_deep (not signed off): 28 passed; failed: drc

The markers lay on two macros' pin edges, every 2.304 um up the edge. The router reaches a macro pin with M4
that starts 24 nm inside the edge. Where an M5 strap crosses that edge, the macro grid's via on the macro's M4
rail stands 24 to 33 nm from such a wire, against the 40 nm end-to-end spacing. The GDS holds no macro layout,
so the deck sees the via and the wire alone. The partition's own run had sampled other windows. The straps'
positions put a strap across the pin edge of a third macro (x = 173.536 um) that no window covered. A probe
outside sign-off then ran the kit's deck on 3 um windows over every pin edge, on the fixed partition and on
release 1.5's (M4.S.2 markers within 0.3 um of a pin edge):

.. list-table::
   :header-rows: 1

   * - Partition
     - Pin edges with M4.S.2
     - Markers
   * - derivative, deep-2 (fixed)
     - 0 of 13
     - 0
   * - release 1.5's ``mse_core``
     - 2 of 9 (x = 121.264 and 173.536 um)
     - 68 and 66

The floorplan now leaves out the macro grid's vias within 64 nm of a macro's pin edge (328 vias at three macros).
Each rail keeps its vias under the straps further in. The released partition has the fault at the same two
macros, whose positions it shares, and its sign-off runs drew no window over them. That is listed among the
README's weak points and is not fixed here.

Rate table and planted MBIST faults
-----------------------------------

Review row D4 asked for the full-rate bounds to be simulated. ``make deep-rate-table`` runs the workload at eleven
round trips from 980 to 1,023 cycles in three completion orders, its rate counted over 20,000 cycles. Without
NAKs (``DEEP_RATE_NAKS=0``), read rates in %, where the table's setting N places a read's last beat N - 1 cycles
after its request:

.. list-table::
   :header-rows: 1

   * - Setting
     - Reads and lines in order
     - A read's lines in any order
     - Shuffled as the workload
   * - 980 to 1,000
     - 100
     - 100
     - 99.97
   * - 1,004
     - 100
     - 99.65
     - 99.79
   * - 1,008
     - 100
     - 99.29
     - 99.53
   * - 1,013
     - 100
     - 98.93
     - 99.14
   * - 1,016
     - 99.81
     - 98.57
     - 98.89
   * - 1,023
     - 99.24
     - 98.01
     - 98.30

In order, full rate holds to P = 1,014 cycles, as derived. With a read's lines in any order it holds only to
about 1,000. The drain takes a read's lines in index order, so when line 0 arrives last the tag is freed 16 cycles
after it, and the engine's share is then about 24 cycles instead of 10 or 11. The specification and the interface
now give the switch 1,014 cycles in order and about 1,000 otherwise. The judged workload at 980 ns lies about 20
cycles inside. The released block's bound rests on the same count and was not measured this way.

``make check-deep-mbist-faults`` runs MBIST on the RTL clean, then with one cell stuck in each of the 13 macros in
turn: the clean run passes, and each planted run ends with "MBIST reports a failure" as its only error. A fault
name that is no macro stops the run, and a fault planted in a run where MBIST never starts fails it. With an MBIST
that ignored the metadata macro's compare, the metadata run failed the check as it should. All 16 cases take about
25 s.

Second pass and sign-off (deep-2)
---------------------------------

With the via fix (a change of the floorplan stage alone; placement is unchanged) ``make deep`` ran again in
5 min 9 s, and both levels were signed off, partition first, at commit ``0b393ef`` (the bench with ``end_behind``):

.. code-block:: text

   SIGNOFF PASS mse_core_deep: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mse_top_deep: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mse_core_deep``
     - ``mse_top_deep``
   * - Setup, worst at SS (ps)
     - +88.8 (``u_ack_tracker.base_q[4]`` to ``count_q[8]``)
     - +226.3
   * - Hold, worst (ps)
     - +11.1 at FF
     - +10.9
   * - Power at SS on the workload (mW)
     - 85.56 (macros 63.24)
     - 88.72
   * - Static drop (limit)
     - ``VDDM`` 0.33%, ``VSS`` 0.25% (0.6%)
     - ``VDDM`` 1.63%, ``VSS`` 1.45%, ``VDD`` 0.32% (1.8%)
   * - Coverage, lines and branches
     - 100%, 99.77%
     - 99.14%, 98.78%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - DRC markers judged
     - 0
     - 0
   * - Run time on 8 threads
     - 43 min 16 s
     - 17 min 22 s

The goals hold: ``read_rate_980_pct`` 99.80, ``write_rate_980_pct`` 99.76, ``nak_latency_cycles`` 8. The
``record`` check is not applicable under ``--record``, which wrote both runs' figures to ``runs/signoff.csv``.
The top's drop on ``VDDM`` (1.63%) is twice the estimate of the specification's section *Power and drop of the
derivative* (0.77%), worst at (144.8, 105.9) um over the partition, and within its share.

The top's mutants left two survivors and one control survivor. The control survivor (``mse_ack_tracker.sv:144``)
let the ack timer queue the base line in the cycle in which an ACK retires it. ``+test=ack_expiry`` now times the
ACK of a lone line to meet the timer's expiry at two ACK_TIMEOUT values and requires no retransmission. It fails
on the mutated copy ("seq 1 retransmitted 8 cycles after its ACK met the ack timer's expiry") and passes on the
RTL, and a rerun of the top's mutants (``--only lock,design,bench,coverage,mutants``) caught 20 of 20 control
mutants. The other two change no output, by the bench's reasoning. Survivor 20 holds the test enable of
``u_pwr_ctrl``'s clock gate at 1. That gate closes only in the off, settle and gate states, in which the clamps
hold every partition output and ``core_rst_n`` is asserted, so the extra clock edges give the partition only more
reset cycles behind closed clamps. Survivor 21 leaves tag 56 in ``free_now`` in the cycle after its issue. No
read can issue in that cycle (each issue waits at least one cycle), and by the next one the drain-order push has
cleared the tag. A scratch copy that compared the mutated choice with the design's on every issue found no
difference in three runs. Neither has a formal proof.

Both levels were signed off again at commit ``3b4fff1``, with the bench's ``ack_expiry``: ``SIGNOFF PASS
mse_core_deep: 27 passed`` (34 min 37 s) and ``SIGNOFF PASS mse_top_deep: 29 passed`` (14 min 20 s), the top's
mutants now 28 of 30 and 20 of 20. Their ``--record`` wrote ``runs/signoff.csv`` byte for byte as committed, so
every figure above holds at that commit. The excerpts in ``runs/excerpts/`` are from these runs.

Own checks
----------

``make own-checks-deep`` ran the released list of own checks and the power-on check on the derivative's levels,
with sign-off's parasitics, and passed (5 min 6 s; MBIST rerun after its expected macro count was made a setting):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floor checks, both levels (``make deep-floor-checks``)
     - 0 failed; every planted fault reported, the corner macro's included
   * - Scan shift through every chain
     - partition 19 chains, top 22 chains, longest 796 flops, 860 bits shifted each and captured once
   * - Flat timing across the hierarchy
     - every mode at SS and FF; func +87.9 ps setup at SS, +10.8 ps hold at FF
   * - Rails at opposite limits
     - pass, with the planted late partition clock failing
   * - Port clocks
     - clk strip ports spread 6.1 ps, 4.3 ps from the strip's mean (limit 30 ps)
   * - Four-state rail-off run
     - pass; 13 macros and 15,593 partition state elements forced unknown
   * - MBIST on the routed netlists
     - 13 of 13 macros in a full run of 2,563 cycles; the stuck cell in ``g_data[2]`` found
   * - Power-on, clk started late
     - pass; the planted early release fails
   * - SLVT share (planted)
     - the heavy netlist fails

RTL freeze
----------

No check of the first pass called for a change of the RTL: placed timing met at both levels, and every run
passed on the RTL. The derivative's RTL freeze is declared at commit ``7865288``, the last change of
``deep/rtl.patch``. Its synthesized cell areas are 8,348.9 um² (``mse_core``, 52,125 cells) and 810.1 um²
(``mse_top``, 5,462 cells), and 3:2 at 48% of them and the 13 macros gives (8,348.9 + 810.1 + 17,556) / 0.48 =
55,656 um², drawn on the row and site grid as a die of 288.904 x 192.370 um = 55,576 um² around a partition of
284.904 x 170.370 um (specification, section *Floorplan of the derivative*). The bench and the flow may still
change. Coverage runs in CI from here on.

The released configurations were held apart throughout. ``signoff run --only lock`` passes on all fourteen
configurations, and release 1.1's partition rebuilt from scratch at this state through placement
(``mse_core-place``, 4 threads) gives a netlist and floorplan, scan and placement DEFs byte for byte those of
release 1.5's build.

Not run in this pass: the derivative's hand-off views, its spare cells, a DRC over all windows (sign-off samples
116 of 580 on the top), and gate-level runs of ``end_behind``.
