===================================
Migration stream engine integration
===================================

The chip places four copies of ``mse_top``, one for each Gen5 x8 port group.
Each copy is a hard block of 250.024 x 166.45 um with its origin at the
south-west corner. It holds the always-on strip on ``VDD`` along its south edge
and, north of a 5 um channel, the hardened partition ``mse_core`` on the
switched rail ``VDDM`` with all nine SRAM macros. Every signal port is on the
south edge on M5, the supplies are reached on M9 straps, and 20 bumps land on
those straps. The copies share nothing: each has its own ports, bumps, power
handshake, APB target and scan chains.

What the ports and registers do is specified in the *Migration stream engine
interface*, and how the engine works inside in the *Migration stream engine
specification*. These notes give what the chip needs to place, supply, clock,
constrain and test the block. Unless a row names another run, a figure comes
from the release 1.3 run of functional ECO 2's top (run release-1.3-top in *Runs*, record
*Functional ECO 2*) or from the final DEF of that build, whose pins and grid
are the same as in every build since the outline was frozen.

Views
=====

Every view is made by ``make`` from the signed-off databases of both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - Contents
     - How it is made
   * - GDS
     - ``mse_top`` with the partition's own layout merged in at ``u_core``.
       The nine fakeram macros are empty cells, because the kit has no SRAM
       layouts.
     - KLayout streams the top's final DEF with the kit's cell layouts and
       puts the partition's final GDS in place of its abstract.
   * - LEF
     - Abstract of ``mse_top``: outline, the 1,040 signal pins on M5, the
       supply pins on M9, and obstructions over every layer in use, with the
       eleven M7 fabric bands left open.
     - The layout tool writes the abstract from the final database, and the
       M7 obstruction is cut at the bands.
   * - Liberty
     - Timing model of ``mse_top`` at SS (0.63 V, 100 C), TT and FF, one file
       a corner. The port arcs include the block's own clock insertion delay.
     - The timing tool writes each model from the final database and its
       extracted parasitics, one corner a session, under the functional
       constraints less their driving cells.
   * - Netlist
     - Final netlist of ``mse_top``, with ``u_core`` as an instance of
       ``mse_core``, and the final netlist of ``mse_core``. Each comes without
       supply pins (simulation, timing) and with them (power-aware tools).
     - The layout tool writes both forms from the final databases, without the
       physical cells (taps, fill and decaps).
   * - SPEF
     - Extracted parasitics of both levels
     - The final extraction of each level
   * - SDC
     - One file for each mode: ``func``, ``off``, ``shift`` and ``mbist``
     - The timing tool reads the top's constraints in each mode and writes
       them out, so that the file holds standard commands with plain values
       and needs nothing from our flow.
   * - UPF
     - Supplies ``VDD``, ``VDDM`` and ``VSS``, domains ``PD_TOP`` and
       ``PD_CORE`` (``u_core``), the isolation strategy that describes the
       clamps, and the power states RUN and MIGRATION_OFF
     - Written by hand with the RTL. No tool of our flow reads it, and the
       rail-off simulation of the routed netlists checks the behaviour that
       it describes.
   * - Bump map
     - The 20 bumps with their nets and centres, and the points on the M9
       straps under each pad at which sign-off feeds each rail
       (``flow/mse_top/bumps.csv``)
     - Written by the layout tool from the floorplan's straps, and held to
       the layout by the top's floorplan check

The block holds no power switch and no isolation cell. The UPF's isolation
strategy names the clamps (AND2 gates of ordinary cells in the strip), so a
power-aware tool must not insert cells for it.

Checks of the views
-------------------

The release 1.3 run at commit ``4a48e62`` (release-1.3-top and
release-1.3-own in *Runs*) checked the views as follows. The netlists, the UPF and the TT model
had no check of their own.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Check
     - Result
   * - GDS
     - Sign-off DRC and LVS on the merged GDS
     - pass (DRC on 89 of 442 sampled windows)
   * - GDS
     - Every component of both DEFs placed, only the fakeram macros empty,
       no renamed copy of a kit cell (``make handoff``)
     - pass: 23,559 and 137,826 instances
   * - LEF
     - Outline, the 1,040 signal pins, M1 to M8 blocked, the eleven M7
       bands open in the abstract and blocked in the layout
     - pass
   * - Liberty
     - SS and FF models against flat timing of both routed netlists at every
       synchronous port, input setup and hold and clock to output, 10 ps
       allowed
     - largest difference 2.6 ps (SS), 1.5 ps (FF)
   * - Netlist
     - Written from the same databases that sign-off's equivalence and LVS
       checks passed. The hand-off files were read by the SDC read-back.
     - not compared on their own
   * - SPEF
     - Annotation when read with the netlist
     - no driver left unannotated
   * - SDC
     - Each mode read back alone on the hand-off netlist and SPEF, against
       sign-off's worst setup and hold at SS and FF, 1 ps allowed
     - setup within 0.23 ps, hold equal
   * - Bump map
     - Every source point on a strap of its net (the top's floorplan check)
     - pass

Outline and pins
================

.. list-table:: Outline (final DEF)
   :header-rows: 1
   :widths: 30 30 40

   * - Region
     - From (x, y) to (x, y), um
     - Note
   * - Die
     - (0, 0) to (250.024, 166.45)
     - The 250.0 x 166.45 um of the specification, section Floorplan
   * - Strip rows
     - (0, 1.08) to (250.024, 14.85)
     - 51 rows, the top's only standard-cell rows
   * - Channel
     - (0, 15.0) to (250.024, 20.0)
     - No cells
   * - Partition ``u_core``
     - (2.0, 20.0) to (248.024, 166.45)
     - Placed R0, 246.024 x 144.45 um

The 1,040 signal pins lie on the south edge in the order of the *Migration
stream engine interface*, section Ports, least significant bit to the west.
Each pin is an M5 rectangle of 0.024 x 0.48 um from y = 0 on an M5 track, and
neighbouring pins are 0.192 or 0.240 um apart (4 or 5 tracks). The chip reaches
every pin from the south.

.. list-table:: Pins from west to east (centres in the final DEF)
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Pins
     - First pin, x (um)
     - Last pin, x (um)
   * - ``rreq_*``
     - 90
     - 3.980 (``rreq_valid``)
     - 24.716 (``rreq_up``)
   * - ``cpl_*``
     - 303
     - 24.956 (``cpl_valid``)
     - 95.324 (``cpl_up``)
   * - ``clk``, ``rst_n``
     - 2
     - 95.564
     - 95.756
   * - ``pclk``, ``presetn``, ``apb_*``, ``irq``
     - 84
     - 95.996 (``pclk``)
     - 115.340 (``irq``)
   * - ``pwr_*``
     - 4
     - 115.580 (``pwr_off_req``)
     - 116.300 (``pwr_idle``)
   * - ``test_mode``, ``scan_*``
     - 40
     - 116.492 (``test_mode``)
     - 125.612 (``scan_out[18]``)
   * - ``wr_*``
     - 450
     - 125.804 (``wr_valid``)
     - 230.396 (``wr_up``)
   * - ``ack_*``
     - 67
     - 230.636 (``ack_valid``)
     - 246.044 (``ack_up``)

The copies are meant to be placed R0. A mirrored copy reverses the pin order
and moves the fabric bands off their grid, and none of the views was checked
that way.

Layers and fabric bands
=======================

Signals use M2 to M7 (M1 only inside the cells), clocks M4 to M7, and M8 and
M9 carry power alone. No net of either level lies above M7.

A third of M7 is kept for the DPU's fabric buses, which cross the block north
to south. The bands are M7 routing blockages over the whole height of the die,
at the same positions in the partition, and the LEF leaves them open. Each
8 um band holds 125 tracks at the 64 nm M7 pitch.

.. list-table:: M7 fabric bands (final DEF)
   :header-rows: 1
   :widths: 30 70

   * - Band
     - x (um)
   * - 1 to 10
     - 8 + 24k to 16 + 24k, for k = 0 to 9 (8 to 16 up to 224 to 232)
   * - 11
     - 248.0 to 250.024, cut to 2.0 um by the east edge

Up to M9, the chip may route over the die only on M7 inside these bands. Every
other layer over the die belongs to the block.

Power grid
==========

The chip's grid meets the block on M9. The block's M9 straps are vertical,
3.9 um wide, one every 5 um with ground and power alternating, so each net
repeats every 10 um. They are the block's supply pins, and the bumps land on
them. A chip strap that crosses the block must lie on a strap of the same net
at the positions below. The chip routes nothing of its own on M8 or M9 over
the die.

.. list-table:: M9 straps (centres, final DEF and the top's grid settings)
   :header-rows: 1
   :widths: 12 34 30 24

   * - Net
     - x (um)
     - y (um)
     - Straps
   * - ``VSS``
     - 3 + 10k, k = 0 to 24 (3 to 243)
     - 1.071 to 166.32, joined across the channel
     - 25
   * - ``VDD``
     - 8 + 10k, k = 0 to 24 (8 to 248)
     - 1.071 to 14.85 (over the strip)
     - 25
   * - ``VDDM``
     - 8 + 10k, k = 0 to 24 (8 to 248)
     - 15.85 to 166.32 (over the partition)
     - 25

Under M9, the strip has horizontal M8 straps 1.6 um wide at a 5.4 um pitch,
which carry its current along the die to its three ``VDD`` bumps. The final DEF
gives them pins at the west edge as well. Over the partition, M8
holds the partition's own horizontal pins (0.8 um wide, 5.4 um pitch for each
net), which the top's M9 straps reach through vias. The chip does not connect
to them.

.. list-table:: M8 straps of the strip (final DEF)
   :header-rows: 1
   :widths: 14 40 46

   * - Net
     - y (um, centre)
     - x (um)
   * - ``VDD``
     - 3.08, 8.48, 13.88
     - 0 to 249.95
   * - ``VSS``
     - 5.78, 11.18
     - 0 to 244.95

Bumps and rails
===============

Bumps with 16 um pads lie on a 50 um array, four rows of five. The row over the
strip carries ``VDD`` and ``VSS``, and the rows over the partition ``VDDM`` and
``VSS``. The bump map names each bump B\ *rc* by its row r (from the south) and
column c (from the west). Its columns lie at x = 25.201 + 50c um, 0.19 um east
of the die's centre line, because the map was written while the die was
250.4 um wide (specification, section Power grid and static drop). Every source
point still lies on a strap of its net, which the top's floorplan check holds.

.. list-table:: Bumps (bump map)
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - Row
     - y (um)
     - x = 25.2
     - 75.2
     - 125.2
     - 175.2
     - 225.2
   * - 0
     - 8
     - B00 ``VDD``
     - B01 ``VSS``
     - B02 ``VDD``
     - B03 ``VSS``
     - B04 ``VDD``
   * - 1
     - 58
     - B10 ``VDDM``
     - B11 ``VSS``
     - B12 ``VDDM``
     - B13 ``VSS``
     - B14 ``VDDM``
   * - 2
     - 108
     - B20 ``VSS``
     - B21 ``VDDM``
     - B22 ``VSS``
     - B23 ``VDDM``
     - B24 ``VSS``
   * - 3
     - 158
     - B30 ``VDDM``
     - B31 ``VSS``
     - B32 ``VDDM``
     - B33 ``VSS``
     - B34 ``VDDM``

Both rails are 0.7 V, and sign-off works at the SS corner, 0.63 V. Power and
drop below were computed at SS on the bench's sustained workload, in the
release 1.3 runs of ECO 2's top (release-1.3-top) and partition
(release-1.3-core), which the spare cells changed by less than 0.01 mW.

.. list-table:: Rails
   :header-rows: 1
   :widths: 10 24 10 20 36

   * - Rail
     - Feeds
     - Bumps
     - Power at SS
     - Static drop at SS (limit)
   * - ``VDD``
     - The strip, always on
     - 3
     - about 3.1 mW (64.9 mW in all, less the partition)
     - 0.35% (1.8%)
   * - ``VDDM``
     - The partition and its SRAMs, switched off at the chip's regulator
     - 8
     - 61.8 mW, of which the macros 43.1 mW
     - 0.63% at the top and 0.33% in the partition, 0.96% together (2.4%
       shared between the levels)
   * - ``VSS``
     - Both, joined in M9 across the channel
     - 9
     -
     - 0.51% at the top and 0.25% in the partition

The drops count from the bumps. The requirement's 3% at 1.25 times the
workload, 2.4% at the workload itself, is shared between the two levels of the
block, so any drop in the chip's package and grid up to the bumps comes on top
of it and must be budgeted by the chip. Four copies migrating at once draw
4 x 64.9 = 260 mW at SS.

Clocks
======

The block has two clock ports and generates no clock. ``clk`` is the DPU's core
clock and ``pclk`` the chip's APB clock. They are asynchronous, and every
crossing between them lies in the strip. In scan test both come from the tester
at 100 MHz in phase. The constraints drive each clock port with a
``BUFx4_ASAP7_75t_L``. Inside, each clock is buffered only by strip cells from a
``BUFx12f_ASAP7_75t_L`` root, and the partition gets ``clk`` through the power
controller's clock gate in the strip.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Use
   * - ``clk``
     - 1.0 ns (10 ns in shift)
     - 30 ps, 10 ps
     - Datapath, port boundary flops, power controller
   * - ``pclk``
     - 10 ns
     - 300 ps, 10 ps
     - APB registers, the strip's third scan chain

The port budgets count from the mean clock arrival at the strip's boundary
flops, so the chip needs the block's insertion delay to those flops.

.. list-table:: Insertion delay from the clock port to the port registers, 5% OCV
   :header-rows: 1
   :widths: 10 10 26 54

   * - Clock
     - Corner
     - Mean arrival
     - Spread of the port registers (port-clock check, same build)
   * - ``clk``
     - SS
     - 255.1 ps
     - 250.5 to 260.5 ps over 912 registers
   * - ``clk``
     - FF
     - 149.8 ps
     - 147.4 to 153.0 ps
   * - ``pclk``
     - SS
     - 234.9 ps
     - 231.4 to 238.6 ps over 429 registers
   * - ``pclk``
     - FF
     - 137.9 ps
     - 135.5 to 140.8 ps

The mean arrivals come from sign-off's clock checks of release 1.6's top (``mse_top_eco4``) and are the same
in all four modes. The spreads come from the port-clock check (``make check-port-clocks``) of the same
build, which held every port register within 30 ps of its level's mean. ``pclk``'s tree carries about
80 ps of buffers at its root, so that it arrives within about 12 ps of ``clk`` at FF and a capture in
shift meets hold between the two domains. The Liberty models are written with propagated clocks, so
their arcs carry these delays and the chip's timing sees them without further constraints.

Port budgets
============

Each interface has a share of the cycle outside the block, given below for the
``func``, ``off`` and ``mbist`` modes. The SDC states each one as an input or
output delay on the interface's clock, with the budget as ``-max`` and 0 as
``-min``, counted from the mean clock arrival at the boundary flops above. Where
the chip's far-side flops are clocked at that same moment, the whole budget is
the chip's. Any skew between them and the block's port registers comes out of
it. The minimum of 0 means that an input must hold its value until the mean
arrival, and that an output may change as soon as the mean arrival has passed.

.. list-table::
   :header-rows: 1
   :widths: 32 10 20 20 18

   * - Ports
     - Clock
     - Budget outside the block
     - Driver (inputs)
     - Load (outputs)
   * - ``rreq_*`` (out), ``rreq_credit`` (in)
     - clk
     - 550 ps of 1 ns
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF
   * - ``cpl_*`` (in), ``cpl_credit``, ``cpl_up`` (out)
     - clk
     - 400 ps of 1 ns
     - ``BUFx2_ASAP7_75t_L``
     - 5 fF
   * - ``wr_*`` (out), ``wr_credit`` (in)
     - clk
     - 400 ps of 1 ns
     - ``BUFx2_ASAP7_75t_L``
     - 5 fF
   * - ``ack_*`` (in), ``ack_up`` (out)
     - clk
     - 550 ps of 1 ns
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF
   * - ``apb_*``, ``irq``
     - pclk
     - 4 ns of 10 ns
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (bits 1:0 and
       18:3)
     - clk
     - 400 ps
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF
   * - ``scan_in[2]``, ``scan_out[2]``
     - pclk
     - 400 ps
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF
   * - ``rst_n``, ``presetn``, ``pwr_off_req``, ``pwr_good`` (in),
       ``pwr_off_ack``, ``pwr_idle`` (out)
     - none
     - asynchronous, each path inside bounded to 1 ns, no hold check
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF

In the ``shift`` mode every port has 2 ns and every output carries 10 fF. Outside
``shift``, ``test_mode`` is held at 0 and ``scan_en`` has a multicycle path of
10 cycles (hold 9), because it may change only while the clocks run at 100 MHz.
The constraints apply a 5% derate early and late on every path. The budgets
are those of the interface, section Port timing.

The 1.2 GHz speed grade fits the same place in the chip. Its pins, outline,
bumps, grid and fabric bands are those of the 1 GHz block, and only the timing
differs. ``clk`` has an 833 ps period, the outside budgets above are unchanged,
so the block keeps 433 ps inside on the ``cpl_*`` and ``wr_*`` ports and 283 ps
on the ``rreq_*`` and ``ack_*`` ports. Paths between ``clk`` and ``pclk`` and
from the asynchronous inputs are bounded to 0.833 ns, and ``rst_n`` keeps its
32 cycles. The chip takes the grade's own timing views and insertion delays,
from its own layout (specification, section 1.2 GHz speed grade).

Power sequence
==============

The chip's power manager switches ``VDDM`` at its regulator and talks to each
copy through four pins. ``pwr_off_req`` and ``pwr_good`` are asynchronous
levels that pass two-flop synchronizers on ``clk``, and ``pwr_off_ack`` and
``pwr_idle`` come from ``clk`` flops. The power controller in the strip runs on
``clk``, so ``clk`` must run through every sequence.

#. The manager raises ``pwr_off_req``. The engine drops its link states,
   clamps the partition, resets it, stops its clock and raises
   ``pwr_off_ack``.
#. The manager switches ``VDDM`` off and drops ``pwr_good``. The strip and APB
   keep running.
#. The manager switches ``VDDM`` on and raises ``pwr_good`` once the rail is
   within tolerance.
#. The manager drops ``pwr_off_req``. The engine drops ``pwr_off_ack`` and
   powers the partition up.

Steps 3 and 4 may come in either order. ``pwr_good`` must stay low while the
rail is out of tolerance. If it falls without a request, the engine takes the
partition down in the same way but leaves ``pwr_off_ack`` low. ``pwr_idle``
is high while no stream is busy, and it is a hint only. Streams busy when the
link states fall are aborted and report errors.

While the rail is off, every partition output passes a clamp that holds it at
0, so every port and strip flop stays known. The clamps open with the power
controller's clamp enable, or with ``test_mode``, and the clamp on the
partition's scan outputs opens with ``test_mode`` alone.

The tables count ``clk`` edges from E1, the first edge at which the first
synchronizer flop samples the new level (counted on the RTL, as in the
specification, section Power sequence). Each row holds until the next, so
every cycle is covered. "Pins" is the level at the block's ports.

.. list-table:: Power-down after ``pwr_off_req`` rises
   :header-rows: 1
   :widths: 12 16 12 12 14 14 20

   * - Edge
     - Controller
     - Link states (pins)
     - Clamps
     - ``core_rst_n``
     - Partition clock
     - ``pwr_off_ack`` (pin)
   * - before E1
     - running
     - high
     - open
     - released
     - running
     - low
   * - E1
     - synchronizer, first flop
     - high
     - open
     - released
     - running
     - low
   * - E2
     - request seen
     - high
     - open
     - released
     - running
     - low
   * - E3
     - quiesce, streams aborted
     - high
     - open
     - released
     - running
     - low
   * - E4 to E6
     - quiesce
     - low from E4
     - open
     - released
     - running
     - low
   * - E7 to E10
     - clamp
     - low
     - on from E7
     - released
     - running
     - low
   * - E11 to E26
     - halt
     - low
     - on
     - asserted from E11
     - running
     - low
   * - E27 to E30
     - gate
     - low
     - on
     - asserted
     - last edge at E27
     - low
   * - E31
     - off
     - low
     - on
     - asserted
     - stopped
     - high from E31

.. list-table:: Power-up after ``pwr_off_req`` falls with ``pwr_good`` high
   :header-rows: 1
   :widths: 12 16 12 12 14 14 20

   * - Edge
     - Controller
     - Link states (pins)
     - Clamps
     - ``core_rst_n``
     - Partition clock
     - ``pwr_off_ack`` (pin)
   * - before E1
     - off
     - low
     - on
     - asserted
     - stopped
     - high
   * - E1, E2
     - synchronizer
     - low
     - on
     - asserted
     - stopped
     - high
   * - E3 to E18
     - settle
     - low
     - on
     - asserted
     - stopped
     - low from E3
   * - E19 to E50
     - reset
     - low
     - on
     - asserted
     - first edge at E20
     - low
   * - E51 to E54
     - unclamp
     - low
     - open from E51
     - asserted
     - running
     - low
   * - E55 to E62
     - start
     - low
     - open
     - released from E55
     - running
     - low
   * - E63
     - wait for the idles
     - low
     - open
     - released
     - running
     - low
   * - E64
     - run
     - low
     - open
     - released
     - running
     - low
   * - E65
     - run
     - high from E65
     - open
     - released
     - running
     - low

The partition's reset is held with its clock running for 16 cycles on the way
down and 32 on the way up. A power-down takes 31 cycles and a power-up at
least 65.

E65 is the earliest rise of the link states. They rise only once the partition
is out of reset and unclamped, and the boundary flops have seen ``cpl_idle`` and
``ack_idle`` both high in two consecutive cycles since the states fell. The
far side raises ``cpl_idle`` when no completion for this copy is in flight and
``ack_idle`` when no acknowledgment is, and the engine reads them only while the
link states are low. When the idles come last, with F1 the first edge at which
the boundary flops see both high, the link states rise at the pins at F5. After
the rise the engine advertises its eight completion credits, the far side
grants its request and write credits, and the link sequence restarts at 0.

Resets
======

``rst_n`` (``clk``) and ``presetn`` (``pclk``) are asserted asynchronously and
released through two-flop synchronizers in the strip. At power-on the chip
must assert both together, with ``test_mode`` already at its level, and hold
``presetn`` until ``clk``'s first rising edge at least, with ``clk`` running
from then on. The core side of the
APB crossings takes its reset from ``presetn`` alone, so releasing ``presetn``
before ``clk`` starts (for example before a PLL locks) leaves it unknown. In test mode
the synchronizers pass their pins straight through, so the tester controls the
resets.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles, ``clk`` running
     - The link states fall at the first ``clk`` edge, the partition is taken
       to its off state and powered up again after the release, and every
       stream that was busy or being loaded reports an error. Reports set
       before the reset still reach IRQ_STATUS. The APB registers keep their
       values.
   * - ``presetn``
     - 4 ``pclk`` cycles, ``pclk`` running
     - The APB registers return to their reset values. The datapath carries
       on.
   * - Both
     - Both lengths
     - Everything returns to its reset values.

The lengths are derived in the specification, section Clocks and resets. The
first APB transfer to complete normally starts in the third ``pclk`` cycle after
``presetn`` rises, and on the data ports the first transfer accepted is one in
the first cycle in which the link state is high (interface, section Resets at
the ports).

Test
====

We use full scan with clock gating. Each chain stays in one power domain and on
one clock, so no chain needs a lockup latch. The chains were stitched in the
layout, and their lengths below were traced from the routed netlists by the
scan check of the whole sign-off build, which shifted a pattern through every
chain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 14 12 52

   * - ``scan_in``, ``scan_out``
     - Level
     - Clock
     - Flops
   * - bit 0
     - strip
     - clk
     - 658
   * - bit 1
     - strip
     - clk
     - 657
   * - bit 2
     - strip
     - pclk
     - 497
   * - bits 3 to 17
     - partition
     - clk
     - 831 each
   * - bit 18
     - partition
     - clk
     - 829

That is 13,294 flops in the partition and 1,812 in the strip, stitched afresh in
release 1.6, so patterns made for earlier releases do not fit. The four flops of
the two reset synchronizers have an asynchronous reset and are not scanned,
and neither are the SRAM macros, so a pattern that captures their outputs must
write them first or mask them. The ASAP7 scan flop has only an inverted output,
so a chain may invert from ``scan_in`` to ``scan_out``. The polarity follows
the layout and must be taken from the hand-off netlist.

During the whole test ``test_mode`` stays high, which opens the partition's
clock gate and its clamps, and both clocks run at 100 MHz in phase, from one
tester edge. A capture pulses both, and every path between the two domains
holds by at least +11 ps at FF with the clocks in phase at the ports.
``scan_en`` is high while shifting and must stay low whenever ``test_mode`` is
low. At 10 ns a flop, a full load of the longest chain takes 8.31 us. Outside
test mode all 19 bits of ``scan_out`` are held low: the partition's chains by
the strip's clamp, and since release 1.2 the strip's three chains by an AND
gate on ``test_mode`` ahead of each port.

MBIST runs over APB at 1 GHz and tests all nine macros in parallel with March
C-. It needs the link states high and the engine idle.

.. list-table:: MBIST over APB
   :header-rows: 1
   :widths: 8 44 48

   * - Step
     - Access
     - Result
   * - 1
     - Write 1 to MBIST_CTRL (0x01C) bit 0
     - The start crosses to the core. Unless the link states are high, the
       engine is idle and no run is going, it is rejected and sets
       IRQ_STATUS.rejected (bit 30).
   * - 2
     - Poll STATUS (0x004), or enable IRQ_STATUS.mbist_done (bit 28) in
       IRQ_ENABLE
     - mbist_busy (bit 4) while the test runs, then mbist_done (bit 5). Done
       rises 2,563 ``clk`` cycles after the start is accepted.
   * - 3
     - Read STATUS again, for mbist_fail (bit 6)
     - 0 when every macro passed

The contents of both windows are undefined after a run, which needs no
clearing because every stream writes a line before it reads it. The MBIST
simulation of the routed netlists passed on all nine macros (*Whole sign-off of
both levels*, section Own checks).

Spare cells and metal fixes
===========================

Since release 1.3 both levels carry spare cells in their base layers, so that
a logic fix found after the base layers are released can be made in metal
alone. They are laid out as the *Migration stream engine specification*,
section Spare cells, plans them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Level
     - Groups
     - Where
   * - ``mse_core``
     - 36 (612 cells)
     - two rows of ten in the cell band below the macros (y = 15 and 45 um),
       three in each of the five macro channels (y = 75, 105 and 135 um), and
       one in the pocket below the metadata macro, all on ``VDDM``
   * - ``mse_top``
     - 6 (102 cells)
     - one row along the middle of the strip, 41.67 um apart, on ``VDD``

Each group holds two INVx1, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2,
AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2, XNOR2x2 and one SDFHx1 scan flop,
all LVT, with a TIELOx1 that holds every spare input low and a TIEHIx1 left
free. The outputs are open. The flop's clock, data, scan input and scan
enable are tied low, and it is in no scan chain. Every standard cell lies
within 32 um of a spare of each kind. Cells are named ``spare_g<group>_<cell>``
and tie nets ``spare_g<group>_lo``, so a query on ``spare_`` finds them all. In
the hand-off netlists they are ordinary instances. In the database they carry
``dont_touch``, so that no repair uses them.

A metal fix takes the spares of the group nearest the changed logic. It
disconnects their inputs from the tie net, connects them to the fix's nets and
routes only the changed nets on M2 to M7 (M1 inside the cells' pins), with
every cell, the fill and the M8 and M9 grid unchanged. A partition spare takes
only partition nets, and a strip spare only strip nets after the clamps. A fix
that needs a flop connects the spare flop's clock to the nearest leaf of its
clock tree and its scan pins into a chain, which changes the clock tree. The
chip's own metal fixes on these blocks can follow functional ECO 2, which is
made this way (run record *Functional ECO 2*).

What the far side must do
=========================

The engine relies on the switch for the rules below. Each is given in full in
the section of the interface named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Interface
     - Rule
     - Interface section
   * - All four
     - While a link state is low, send nothing on its interface and set its
       credits to zero. Raise ``cpl_idle`` and ``ack_idle`` only when nothing
       for this copy is in flight.
     - Link states and credits
   * - Read requests
     - Grant request credits after ``rreq_up`` rises, never more than 63
       unused.
     - Link states and credits
   * - Completions
     - Send a line only with a credit in hand, as two beats in consecutive
       cycles. A line that a power-down or ``rst_n`` cuts between its beats is
       dropped without protocol_error since release 1.3, and a first beat
       that is not followed by its second for any other reason still sets it. Send each line of a read once, and return every line that a read touches, as two beats, even where
       the read covers part of the line and even after an error line of
       status 1 or 2. To end a failed read early, send one line of status 3
       on a line index not yet sent, and no line of that read after it; the
       read then fails without a timeout and its tag comes back. A read that
       is left short without a status-3 line times out, and its tag stays out
       of use until the partition's next reset.
     - Completion timing
   * - Writes
     - Grant write credits after ``wr_up`` rises, never more than 255 granted
       and unused. Accept a line sent more than once (``wr_retry``) and treat
       the copy as a duplicate.
     - Link states and credits, Write timing
   * - Acknowledgments
     - Acknowledge every line on its own, in any order, because an ACK is
       not cumulative. A line left without one is sent again after the ack
       timeout. Keep no line or acknowledgment in flight for more than 7,600
       cycles, so that an old copy never meets a reused sequence number.
     - Acknowledgment timing

Full rate also needs the far side to keep its loops short: a port-to-port read
round trip of at most 470 cycles, with a read's lines in order or in any
order, a line's first beat within 10 cycles of a completion credit, and each
ACK within 503 cycles of its line's first beat. 470 cycles is the longest round
trip at which 40 sustained workloads without NAKs, each answered at a constant
round trip, keep 99% each way with a margin of four standard deviations. With
the workload's NAKs, one line in 300, and a lost acknowledgment, no round trip
keeps that margin: the write rate stays about 99.2% (the lowest of the 40
workloads 99.05%) up to 470 cycles, and at 470 cycles the block gives at least
98.4% read and 98.8% write. The block misses 99% at the 490 cycles that the
requirements name (97.8% to 98.2% read, 98.1% to 98.6% write). These bounds
and the two credit loops are given in the specification, sections Read round
trip and Credit loops.

What was not checked
====================

* The sign-off DRC deck ran on sampled windows of 10 um, 89 of the top's 442
  and 75 of the partition's 375, and judged no marker there. The rest of the
  die was checked only by the router, which reported no violation.
* The kit has no antenna rules, so no antenna check ran at either level.
* The kit has no SRAM layouts. The macros are empty cells in the GDS, so DRC
  and LVS did not see inside them, and the chip must merge their layouts when
  they exist and check the whole again.
* The kit's SRAM views are typical-only. Every path through an SRAM at SS and
  FF, the power and the drop rest on them and are estimates. The macro power
  adds the requirement's estimates (5 mW per 256x128 and 3 mW per 256x64
  macro).
* The top's drop analysis draws the partition's current at its pins as one
  block. The spread of current inside the partition is counted at its own level
  only.
* Hold at FF keeps +12.1 ps at the top (release-1.1-top), +10.4 ps in the
  partition alone (release-1.1-core) and +11.2 ps in flat timing of both
  levels (release-1.1-own), with the 10 ps hold uncertainty already counted.
  With the two rails at opposite tolerance limits the boundary kept +15.1 ps
  into and +15.5 ps out of the partition (mixed-rail check of the same build),
  and keeps +13.9 ps into and +15.2 ps out of it in release 1.3
  (release-1.3-own). The
  chip's own parasitics and clock may take some of that margin.
* No power-aware tool has read the UPF. Its two isolation strategies were
  compared by hand with the RTL: the power controller's ``clamp_n`` drives
  the four functional clamps, and ``test_mode`` drives the clamp on the scan
  outputs (case 7 of the *Design review*).
* The bump map's columns lie 0.19 um east of the frozen die's centre line, as
  noted under Bumps and rails.

Deep-window derivative
======================

At port groups whose sources answer reads slowly, the chip places
``mse_top_deep`` instead of ``mse_top``. It is the same engine with a reorder
window of 512 lines and 64 read tags, so that full rate holds to a read round
trip of 1,024 ns (*Migration stream engine specification*, section
Deep-window derivative). Its clocks, port budgets, power handshake, resets,
modes, layers and supplies are those of the sections above. The hand-off
names the block ``mse_top_deep`` in every view, as its LEF macro, Liberty
cell, GDS top cell and netlist top, and its partition ``mse_core_deep``, so
that one library can hold both blocks, whose pins differ.

.. list-table:: What the chip sees differently
   :header-rows: 1
   :widths: 24 32 44

   * - Item
     - ``mse_top``
     - ``mse_top_deep``
   * - Outline
     - 250.024 x 166.45 um
     - 288.904 x 192.37 um at the trial synthesis, fixed at RTL freeze
   * - Signal pins on M5
     - 1,040
     - 1,048 in the same order. The wider tag and scan ports move every
       pin east of them
   * - ``rreq_tag``, ``cpl_tag``
     - 5 bits, 32 reads in flight
     - 6 bits, 64 reads in flight
   * - ``scan_in``, ``scan_out``
     - 19 bits
     - 22 bits, the partition's 19 chains on bits 21:3
   * - M7 fabric bands
     - eleven, the last cut by the east edge
     - twelve whole, x = 8 + 24k to 16 + 24k um for k = 0 to 11
   * - Bumps
     - 20, four rows of five
     - 24 at the trial outline, four rows of six: ``VDD`` 3, ``VDDM`` 9,
       ``VSS`` 12
   * - SRAM macros
     - 9
     - 13, empty cells in the GDS as before
   * - Power at SS on the workload
     - 64.9 mW
     - about 88 mW (estimate), about 350 mW for four copies

A chip team that changes an engine to the derivative must:

* widen the switch's read tag to 6 bits and let it hold 64 reads of the
  engine in flight,
* keep the port-to-port read round trip within 920 cycles for 99% of full rate
  with streams that start and end and no NAKs (with the sustained workload's
  NAKs and lost line, at least 98.9% each way at 900 cycles), and program
  READ_TIMEOUT to 65 or more,
* connect 22 scan bits each way and constrain bits 1:0 and 21:3 on ``clk``
  and bit 2 on ``pclk``, as for the released bits,
* take the derivative's own bump map, pin positions, grid and timing views
  from its hand-off, because the outline, the pins and the bumps all move,
* and reference the views by the names ``mse_top_deep`` and
  ``mse_core_deep``.

The partition's 19 chains hold about 796 flops each in the trial synthesis,
so a full load takes about 7.96 us at 100 MHz. MBIST tests the thirteen
macros in parallel and finishes in the same 2,563 ``clk`` cycles. The figures
of this section come from the derivative's trial synthesis and floorplan and
from estimates scaled from release 1.3, and the derivative's own sign-off
runs and hand-off checks replace them.
