Whole sign-off of both levels
=============================

Both levels were rebuilt from a clean checkout and run through the sign-off command in full, the
partition first and then the top, each with ``--record``, followed by the project's own checks
(``make -k signoff SIGNOFF_FLAGS=--record``). The partition passed at commit ``a4dbabf``. The top then
failed one check, ``electrical``:

.. code-block:: text

   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11],
        scan_out[12], scan_out[13], scan_out[14] and 11 more

The scan clamp had just been moved onto ``test_mode`` (case 7 of the *Design review*). The functional
mode's case analysis then holds ``scan_out[18:3]`` constant, and port buffering in the top's placement
passes over constant outputs, so the clamps' AND gates drove the ports. The placement stage now buffers
every output that a gate still drives. Only the top was rebuilt and run again, at commit ``ce3ab2d``,
on the same partition run, and it passed. Excerpts of both reports are in ``excerpts/``
(``scripts/signoff_excerpt.py`` writes them from each run's ``report.json``), and the recorded figures
are in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mse_core``
     - ``mse_top``
   * - Verdict
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 29 checks passed, ``levels`` included
   * - Setup at SS, worst mode
     - +127.3 ps
     - +238.0 ps
   * - Hold at FF, worst mode
     - +7.1 ps
     - +4.3 ps
   * - Power at SS on the workload
     - 62.3 mW (macros 43.1 mW)
     - 65.4 mW (partition 62.3 mW)
   * - Static drop at SS
     - ``VDDM`` 0.33%, ``VSS`` 0.25% (limit 0.6%)
     - ``VDD`` 0.34%, ``VDDM`` 0.63%, ``VSS`` 0.48% (limit 1.8%)
   * - Router violations, DRC deck
     - 0, 0 judged (75 of 375 windows)
     - 0, 0 judged (89 of 442 windows)
   * - Cells, synthesis and placed
     - 44,316 and 54,205
     - 5,450 and 8,284
   * - Coverage, lines and branches
     - 100% and 99.8%
     - 99.1% and 98.7%
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 29 of 30, 20 of 20

Not checked by these runs: the DRC deck ran on sampled windows only, the kit has no antenna rules, and
every path, power and drop figure through an SRAM rests on the kit's typical-only fakeram views. The
``record`` check was not applicable, because these runs wrote ``signoff.csv``. Later whole runs are
held to it within 2%.

Own checks
----------

The same clean build then ran the project's own checks (``make own-checks``), all passing, and each of
their planted faults failed as it should. Flat timing used sign-off's own parasitics of both levels.

.. list-table:: Flat timing across both levels (ps, TNS 0 everywhere)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func
     - +144.9
     - +21.6
     - +326.6
     - +4.3
   * - off (strip only, partition unpowered)
     - +237.9
     - +21.6
     - +326.6
     - +4.3
   * - shift
     - +502.8
     - +21.6
     - +710.6
     - +4.3
   * - mbist
     - +144.9
     - +21.6
     - +326.6
     - +4.3

.. list-table:: Other own checks
   :header-rows: 1

   * - Check
     - Result
   * - Mixed rails (strip FF with partition SS, and the reverse)
     - hold +15.6 ps into and +15.0 ps out of the partition
   * - Port registers' insertion delay
     - every level's port registers within 30 ps of their level's mean at SS and FF
   * - Scan shift, both levels
     - 19 chains (16 of 823 or 815 flops, 654, 655 and 545 in the strip) shifted and captured once
   * - Rail off with every partition net unknown
     - every output and strip flop known at every edge, traffic resumed after both power-ups
   * - MBIST on the routed netlists
     - 9 of 9 macros, 2,563 cycles, no mismatch
   * - SLVT share
     - 0.9% (``mse_core``), 0.1% (``mse_top``)
   * - Floorplan checks, both levels
     - no failure, die 250.0 x 166.45 um at 48.1%
