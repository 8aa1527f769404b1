Spare cells
===========

Release 1.2 had no spare cells, so a fix found after its base layers were released could not have been
made in metal alone. Release 1.3 adds the groups that the specification's section *Spare cells* plans to
release 1.2's final databases of both levels, in one all-layer step, and signs that layout off as the base
layers to release. ECO 1's RTL, bench, patches and scripts are unchanged, and ``make`` still builds and
signs off releases 1.1 and 1.2.

The step
--------

``flow/spares/spares.tcl`` runs on each level's ECO 1 final database (``make spares``). It reads the plan
(``flow/spares/plan.tcl``), computes the group centres by the grid rule and prints them, removes the
fillers within 7 um and 2.16 um of each centre, creates the groups there with their inputs on the group's
tie-low net, and legalizes with every other cell locked. It then checks that no cell of release 1.2 moved
and that every spare lies within the group radius, marks the spares and tie nets ``dont_touch``, routes
only the tie nets incrementally, fills again and saves. The repair and final steps are ECO 1's
(``flow/eco1/repair.tcl``, ``final.tcl``) on OpenROAD's extraction, which repair only below ECO 1's
margins and hold every existing cell, spares included. The partition's views are written one corner a
session, and the top reads them.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Fillers removed and refilled
     - Nets routed
     - Repair
   * - ``mse_core``
     - 36
     - 612 (540 logic, 36 TIELO, 36 TIEHI)
     - 8,895
     - 75: the 36 tie nets, and 39 neighbours that the router moved
     - none needed: setup +119.3 ps, hold +11.2 ps
   * - ``mse_top``
     - 6
     - 102 (90 logic, 6 TIELO, 6 TIEHI)
     - 1,647
     - 6, the tie nets
     - none needed: setup +241.0 ps, hold +12.1 ps

The timing in the last column is the layout tool's timer on OpenROAD's extraction of the step's routed
layout; sign-off's figures are below. The router's detailed route ended with no violation at either level.

The floorplan check (``make check-spares``, ``scripts/check_spares.tcl``) recomputes the grid and holds
the layouts to the plan:

.. code-block:: text

   PASS mix: 36 groups of 17 cells (the grid rule gives 36), 612 spare cells; incomplete: none
   PASS group_radius: farthest cell 2.89 um from its group's centre and 3.29 um from its grid point (at most 8.0 um)
   PASS domain: 612 spare cells in the rows on VDDM and VSS; outside: none; wrong supply: none
   PASS keep_outs: 9 macros with a 2.0 um halo, 0 placement blockages; spares inside: none
   PASS reach: 52002 cells, worst 29.86 um (_047429_ to the nearest flop) over 17 kinds of spare in 36 groups, at most 32.0 um
   PASS tied: 1224 spare inputs on their groups' tie nets, every other spare output open; faults: none
   PASS chains: 36 spare flops; on a chain: none

At the top the same items pass: 6 groups of 17 in the strip's rows on ``VDD``, farthest cell 1.79 um from
its group's centre, worst reach 29.16 um (``input415`` to the nearest XOR2). The worst reach in the
partition lies in the pocket below the metadata macro, between the moved group at x = 210.96 um and the
channel group at x = 235.15 um, which the plan's derivation had not named. The check fails on a faulty
copy, one planted fault for each item (``make check-spares-fails``), and in CI it runs on the spare step
over the placed partition (``make check-spares-placed``).

Spare flops and sign-off
------------------------

The plan ties the spare flops' clocks low and keeps them out of the chains. Sign-off took them so:
``equiv`` and ``rtl`` passed against ECO 1's synthesized netlist, which has no spares, ``structure``
passed with no entry, ``clocks`` and ``constrained`` passed, and ``frozen`` noted that its exception
allowed 36 changes to the clock tree and 36 to the logic at the partition (the flops' tied clock pins).
The project's own checks first failed on them: the chain trace counted 13,194 of 13,230 scan flops in
chains, flat timing found 42 registers without a clock, and the rail-off simulation saw the strip's spare
flops unknown while the rail was off:

.. code-block:: text

   FAIL partition chains hold 13194 of 13230 scan flops; outside every chain: spare_g00_flop, ...
   flat timing func SS: FAIL (42 registers without a clock, such as spare_g00_flop/CLK ...)
   netlist rail-off: FAIL: 31470 unknown values, first strip flop spare_g00_flop.int_fwire_IQN (rail off)

A flop with a tied clock never loads, so it stays unknown in a four-state simulation, and it drives
nothing. The three checks now count the flops named with the spare prefix apart and print their number,
and the chain trace fails if one of them is in a chain. With that the own checks on the spare-cell levels
pass (``make own-checks-spares``).

Mixed-rails hold into the partition
-----------------------------------

Release 1.2 moved the mixed-rails hold into the partition (strip at FF, partition at SS) from +15.1 to
+13.9 ps. We traced it with ``REPORT_PATHS=1`` on both builds. In 1.1 the worst path ended at
``u_core/cpl_parity[31]`` (+15.07 ps); in 1.2 it ends at ``u_core/cpl_data[13]`` (+13.86 ps), from
``u_port_regs.core_cpl_data[13]`` through an inverter and a hold buffer. The strip's side of that path is
the same in both. The partition's SS view asks 2.3 to 3.0 ps more hold at ``cpl_data[13]`` in 1.2
(117.1 against 114.8 ps in the first entry of its fall table), and inside the partition the pin's path
(``input4279``, ``hold7220``, ``cpl_data_q[13]``) arrives 5.0 ps earlier at SS:

.. list-table::
   :header-rows: 1

   * - Inside the partition, SS
     - 1.1
     - 1.2
   * - Input delay's reference (a clock pin of ``u_realign.rotate_data``)
     - 205.55 ps (``[460]``, behind ``clockgate$_273``)
     - 202.65 ps (``[432]``, behind ``clockgate$_272``)
   * - ``input4279`` (BUFx2) into its net
     - 9.84 fF, 35.87 ps
     - 9.21 fF, 34.70 ps
   * - ``hold7220`` (HB4xp67)
     - 77.72 ps
     - 76.89 ps
   * - Arrival at ``cpl_data_q[13]/D``, capture clock
     - 325.62 ps, 247.25 ps
     - 320.57 ps, 247.42 ps

So 2.9 ps come from the register that the port's input delay is referenced to, whose leaf ECO 1 loaded
with its new flops, and 2.0 ps from the input buffer's net, which ECO 1's router shortened while routing
its own nets. Neither is a fault. Neither the spare step nor ECO 2 moves the path: the mixed-rails check reads
+13.90 ps on the spare-cell levels and +13.91 ps on ECO 2's, on the same path to ``cpl_data[13]``, and
+15.2 ps out of the partition on both (+15.1 ps in 1.2).

Results
-------

Release 1.3's run (a clean checkout, ``make -k signoff SIGNOFF_FLAGS=--record``) gave for the spare-cell
levels:

Release 1.3's run (a clean checkout at ``4a48e62``, ``make -k signoff SIGNOFF_FLAGS=--record``, 158
minutes) gave SIGNOFF PASS for both spare-cell levels, after the four configurations of releases 1.1 and
1.2, which passed again with their recorded figures:

.. code-block:: text

   SIGNOFF PASS mse_core_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mse_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (``mse_core_eco1``, ``mse_top_eco1``)
     - Spare cells
   * - Partition: cells placed, cell area
     - 52,002, 9,042.9 um²
     - 52,614, 9,111.6 um²
   * - Partition: utilization after routing
     - 59.87%
     - 60.06%
   * - Partition: power, leakage at SS on the workload
     - 61.777 mW, 1.8653 mW
     - 61.783 mW, 1.8714 mW
   * - Partition: worst setup (SS), hold (FF)
     - +119.7 ps, +10.4 ps
     - +119.7 ps, +10.4 ps
   * - Top: cells placed, cell area of the strip
     - 8,858, 1,216.5 um²
     - 8,960, 1,228.0 um²
   * - Top: power in all, strip leakage
     - 64.873 mW, 0.0944 mW
     - 64.880 mW, 0.0955 mW
   * - Top: worst setup (SS), hold (FF)
     - +241.7 ps, +12.1 ps
     - +241.4 ps, +12.1 ps
   * - Frozen: cells added, removed, resized, moved; nets routed again (partition)
     - not in 1.2
     - 576, 0, 0, 0; 75
   * - Frozen: the same at the top
     - not in 1.2
     - 96, 0, 0, 0; 6

The plan's 612 and 102 cells are all in the final netlists; sign-off's ``cells_added`` counts one cell a
group fewer (576 and 96), and its report does not say which. The ``frozen`` check's own files in its
folder (its listings of the start and final layouts, cell by cell with master and place, and the netlists
that it writes of both) list all 612 and 102 spare cells and mark none as left out, so which cell of a
group goes uncounted is still not known (read in release 1.3's build, for release 1.3.1). Leakage grew by 0.006 mW in the partition
and 0.001 mW in the strip, against the plan's estimate of 0.007 mW. Flat timing over both spare-cell levels
is +119.3 ps setup at SS and +11.2 ps hold at FF in every mode, as in 1.2, and the rest of the own checks
passed (``make own-checks-spares``: 16 and 19 chains shifted, longest 832; rail off with ``scan_out`` low;
MBIST 9 of 9; port clocks within 2.3 ps in the strip and 8.8 ps in the partition; SLVT 0.7% and 0.1%).
Excerpts of the reports are in ``excerpts/``.
