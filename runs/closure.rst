Closure and release run
=======================

Both levels were rebuilt from a clean checkout at commit ``fb509bc`` with an empty environment, and run
once through ``make -k signoff SIGNOFF_FLAGS=--record`` (synthesis, both layouts to GDS, the sign-off
command on the partition and then on the top, and the project's own checks), then through ``make
handoff`` and ``make handoff-fails`` on the same build. Nothing was rebuilt by hand in between. Both
levels gave SIGNOFF PASS, the top's ``levels`` check accepted the partition's run, and the top's goals,
the die outline among them, passed. Every own check passed and each planted fault failed for its own
reason. The only change in the checkout after the run was ``signoff.csv``, which ``--record`` wrote and
which is committed as it came out. Excerpts of both reports are in ``excerpts/``.

.. code-block:: text

   SIGNOFF PASS mse_core: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals die_area_um2/min 41616 (at least 41500)
   goals die_area_um2/max 41616 (at most 41700)

Against the first whole runs (partition at ``a4dbabf``, top at ``ce3ab2d``), hold repair now aims at
15 ps and the ECOs at 13 ps (record *Hold margin on scan stitches*), the bench pins every read timeout
to its cycle and checks the end of a stream across a reset (record *Both levels: mutants of the
bench*), and the top's GDS folds the partition's copies of kit cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mse_core``
     - ``mse_top``
   * - Setup at SS, worst mode
     - +129.0 ps
     - +224.8 ps
   * - Hold at FF, worst mode
     - +12.9 ps
     - +14.0 ps
   * - Power at SS on the workload
     - 62.9 mW (macros 43.1 mW)
     - 66.1 mW (partition 62.9 mW)
   * - Static drop at SS
     - ``VDDM`` 0.33%, ``VSS`` 0.25% (limit 0.6%)
     - ``VDD`` 0.35%, ``VDDM`` 0.64%, ``VSS`` 0.49% (limit 1.8%)
   * - Router violations, DRC deck
     - 0, 0 judged
     - 0, 0 judged
   * - Cells, synthesis and placed
     - 44,316 and 60,465
     - 5,450 and 9,682
   * - Utilization after routing
     - 61.9%
     - die 41,616 um², 250.024 x 166.45 um
   * - Coverage, lines and branches
     - 100% and 99.8%
     - 99.1% and 98.7%
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 30 of 30, 20 of 20

The partition's three survivors are the clock inversion at the metadata macro (mutant 6), a constant
that ``merge_phase`` never takes (20) and a reset value that the sender never reads before it is
written (28). The bench's notes give the reasoning for each, and the *Design review* lists them.

Own checks
----------

Flat timing of both levels ran on sign-off's own parasitics, TNS 0 in every mode.

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func
     - +150.4
     - +33.6
     - +321.4
     - +12.9
   * - off
     - +225.2
     - +39.5
     - +321.4
     - +14.0
   * - shift
     - +491.9
     - +33.6
     - +713.5
     - +12.9
   * - mbist
     - +152.1
     - +33.6
     - +321.4
     - +12.9

With the rails at opposite limits the boundary keeps +16.3 ps of hold into the partition (strip FF,
partition SS) and +18.2 ps out of it (strip SS, partition FF). The port registers of both levels lie
within 10 ps of their level's mean insertion delay at SS and FF. The scan shift through all 19 chains,
the rail-off four-state simulation of the routed netlists and MBIST of all nine macros on them passed,
and the SLVT share of the routed cells is 0.8% in the partition and 0.1% at the top.

Hand-off views
--------------

``make handoff`` built the 17 views from the same databases, its steps taking 88 s in all. The SS and FF models
agree with flat timing at every synchronous port within 2.5 ps (largest: hold at ``scan_in[7]``, SS),
where 10 ps is allowed. Each mode's SDC, read back alone on the hand-off netlist and SPEF, gives
sign-off's worst hold exactly and its worst setup within 0.14 ps. The planted faults (the layout tool's
own abstract over the fabric bands, a model from the clock tree's database, a 5 ps longer input budget,
an empty partition in the GDS and a renamed copy of a kit cell) each failed their check.

Not checked by this run: the DRC deck ran on sampled windows, the kit has no antenna rules, and every
path, power and drop figure through an SRAM rests on typical-only fakeram views. The TT model is not
compared with flat timing, and the six asynchronous ports, bounded by ``set_max_delay`` alone, are left
out of the model comparison.
