==========================================
Migration stream engine hand-off views
==========================================

The chip places four copies of ``mse_top`` as a hard block. ``make handoff`` writes everything the chip
team needs into ``build/handoff/``: the layout, its abstract, timing models, netlists, parasitics,
constraints, power intent and the bump map. Since release 1.6 every view comes from the final databases
of its spare step (``build/eco4/spares``), the levels laid out afresh from the RTL with the four functional
ECOs' patches. Sign-off ran them as ``mse_core_eco4`` and ``mse_top_eco4``, and no layout stage runs again.
Up to release 1.5 the views were those of ECO 3's top and ECO 2's partition. The netlists and the GDS
hold the spare cells (``spare_g<group>_<cell>``), as the integration notes describe them. The folder's ``MANIFEST.tsv`` names each file with
its size, SHA-256, the make target that wrote it and a note, under the commit that built it.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``mse_top.gds``
     - Both levels, the partition's own layout merged in. The fakeram macros have no layout in the
       kit and stay empty cells of their own names (``fakeram_256x128``, ``fakeram_256x64``).
   * - ``mse_top.lef``
     - Abstract. Signal pins on M5 at the south edge, supply pins on M9, M1 to M8 blocked over the
       block except the fabric bands on M7.
   * - ``mse_top_SS.lib``, ``_TT``, ``_FF``
     - Liberty models in functional mode, one corner a session, from the final database, the flow's
       extraction and the partition's view at that corner, without input drivers.
   * - ``mse_top.v``, ``mse_core.v``
     - Netlists without supply pins or physical cells, for timing and simulation.
   * - ``mse_top.supply.v``, ``mse_core.supply.v``
     - Netlists with supply pins and every cell, taps, decaps and fill included, for LVS.
   * - ``mse_top.spef``, ``mse_core.spef``
     - Parasitics of each level, the partition's to be read under ``u_core``.
   * - ``mse_top_func.sdc``, ``_off``, ``_shift``, ``_mbist``
     - Constraints of each mode as the timer holds them on the built clock tree.
   * - ``mse_top.upf``
     - Power intent: ``VDD`` always on, ``VDDM`` switched at the chip's regulator, ``VSS`` shared.
   * - ``mse_top_bumps.csv``
     - Bump map: pad name, rail, pad centre and the source points under each pad.

The fabric bands are 8 um wide and start at x = 8 um, every 24 um in die coordinates, so the chip can
route its buses on M7 over x = 8 to 16 um, 32 to 40 um and so on up to the last band, which the east
edge cuts at 250.024 um.

Parasitics and constraints
==========================

The kit has one set of extraction rules, so each level has one SPEF for all corners. We hand off the
sign-off run's extraction. Sign-off sets the via resistances before it extracts, and its timing is what
the block was accepted on. The ECOs' and the spare step's final steps read OpenROAD's extraction with the same via
resistances at both levels, so each level's own SPEF equals sign-off's: 94,649 fF and 22.47 Mohm in the
partition, 7,460 fF and 2.50 Mohm in the top, no net different (release 1.3 run). In release 1.1 the
top's flow still extracted with the layout tool, whose SPEF had 10.6% more capacitance than sign-off's.
The Liberty models come from the flow's extraction of each level, as the partition's own views do.

Each SDC is written by the timer from ``constraints/mse_top.sdc`` in its mode, after the clock tree is
built. It needs neither this repository nor an environment variable. The port budgets count from the
clock pin of the strip register nearest the mean clock arrival at both SS and FF, so every delay is a
number with a ``-reference_pin``. That pin lies inside the block, so the SDC is read on the hand-off
netlist, and at the chip the model's arcs stand in for it. ``set_driving_cell`` names the cell without
its library, so the same file serves every corner. The MBIST SDC equals the functional one, because the
MBIST case analysis acts inside the partition only.

Checks
======

``make handoff`` runs these before it writes the manifest. ``make handoff-fails`` feeds each a planted
fault that it must report.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Rule
     - Planted fault
   * - GDS (``check_handoff_gds.py``)
     - one top cell of the die's size; every component of both levels' DEF placed in its cell; no
       empty cell but the two macros; no renamed copy of a kit cell
     - the partition cell emptied; a kit cell in the partition renamed ``$1``
   * - Abstract (``check_abstract.tcl``)
     - outline and pins as in the layout; the bands blocked in the layout and open on M7 in the
       abstract; M1 to M8 blocked elsewhere
     - the tool's abstract, blocked on M7 over the whole block
   * - Models (``model_ports.tcl``, ``compare_model.tcl``)
     - worst setup and hold slack at every port, SS and FF models against flat timing of both routed
       netlists, within 10 ps
     - an SS model made from the clock tree's database
   * - SDC read-back (``sdc_readback.tcl``)
     - each SDC alone on the hand-off netlist and SPEF at SS and FF gives sign-off's worst setup and
       hold within 1 ps
     - far-side input budgets 5 ps longer

On release 1.6's levels (``make handoff`` on the sign-off build at ``51ad1c4``, run record *Release
1.6*), the models' largest differences were +1.6 ps and -2.0 ps at SS and +1.5 ps and -1.8 ps at FF, every
mode's SDC read back within 0.08 ps of sign-off's setup and exactly its hold, and ``make handoff-fails``
saw every planted fault fail. ``make handoff-fast`` on the same build read at most 2.1 ps, and its
planted-fault run passed. Release 1.5's run at ``b74c2af`` read +2.0 ps and -2.6 ps at SS and +1.2 ps and
-1.5 ps at FF on ECO 3's levels.

Results of the release 1.3 run at commit ``4a48e62`` (the ECO 2 top's sign-off repeated at ``3776a1d`` on
the same build), which release 1.3.1's run at ``8a6fbf5`` repeated (its SDC read-back differences and
parasitics equal these, and its model comparison passed; the models' largest differences were not read
out again for this record); model differences are model
minus flat, read-back differences read-back minus sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - SS
     - FF
   * - Models, largest setup difference
     - +2.0 ps (``scan_in[5]``)
     - +1.2 ps (``scan_in[12]``)
   * - Models, largest hold difference
     - -2.6 ps (``scan_in[3]``)
     - -1.5 ps (``scan_in[11]``)
   * - SDC read-back, setup (func, off, mbist)
     - +0.369 ps
     - -0.219 ps
   * - SDC read-back, setup (shift)
     - 0.000 ps
     - 0.000 ps
   * - SDC read-back, hold (every mode)
     - 0.000 ps
     - 0.000 ps

The model made from release 1.1's clock tree database missed flat timing by more than 10 ps in 1,439 port
checks, and the planted SDC moved setup by 5.0 ps. Each planted GDS and the tool's own abstract failed
their checks.

The 1.2 GHz speed grade
=======================

``make handoff-fast`` builds the same views for the grade from its spare-step levels (``build/fast/spares/``)
and the runs ``mse_core_fast`` and ``mse_top_fast``, checks them with the same checks, and copies them to
``build/handoff-fast/`` under names that carry the grade: ``mse_top_fast.gds``, ``mse_top_fast_SS.lib``,
``mse_core_fast.v`` and so on, listed in that folder's own ``MANIFEST.tsv``. ``make handoff-fast-fails``
runs the planted faults on them. The cells inside keep their names (``mse_top``, ``mse_core``), since the
chip places one grade or the other. The views differ from the 1.0 GHz block's in timing alone: the SDC
has the 833 ps period and the 0.833 ns crossing bounds, and the models and parasitics are the grade's.
The bump map and UPF are the same files.

Limits
======

- The six asynchronous ports (``rst_n``, ``presetn``, ``pwr_good``, ``pwr_off_req``, ``pwr_off_ack``,
  ``pwr_idle``) are bounded by ``set_max_delay -ignore_clock_latency`` and have no hold check. A Liberty
  model holds no such bound, so the model comparison leaves them out, and the chip's constraints must
  carry the 1 ns bound (0.833 ns for the grade).
- The TT model is written like the others but not compared with flat timing.
- The merge of the top's GDS folds the partition's copies of kit cells into the kit's cells where they
  are drawn alike, and the GDS check fails on any copy left.
- The models are made in functional mode only.
