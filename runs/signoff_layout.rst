Sign-off of the partition's layout and timing
=============================================

The sign-off command checked route-2's layout and timing (``signoff run signoff/mse_core.toml --only
layout,timing``) from the final DEF, the GDS and the synthesized netlist, with four cores in 40
minutes. It extracted the wires itself, timed the three modes at SS, TT and FF, and took the power
from the top level's workload run on the partition's final netlist. Every check of the two groups
passed, and the verdict was SIGNOFF PARTIAL because the other groups were left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (route-2)
     - Sign-off
   * - Setup slack, func, SS
     - +115.4 ps
     - +122.4 ps
   * - Hold slack, FF
     - +8.0 ps
     - +7.5 ps
   * - Router markers
     - 0
     - 0
   * - Static drop, ``VDDM`` and ``VSS``
     - 0.31% (uniform activity 0.2, estimate)
     - 0.33% and 0.25%
   * - Power
     - 63 mW (uniform activity 0.2)
     - 61.8 mW, of which the macros 43.1 mW
   * - Utilization
     - 60%
     - 60.3%
   * - Clock latency, skew (SS)
     - 229 to 255 ps, 26 ps
     - mean 231 ps, skew 26 ps, port registers within 15 ps of the mean

Report lines::

    drop/VDDM  0.32778 % (at most 0.6), 2.06 mV at u_reorder.g_bank[0].u_sram.u_macro (8.36, 102.624)
    setup/func/SS  0.12243 ns (at least 0), u_chunker.plan_src[9]$_DFFE_PP_/QN to u_stream_table.src[1][63]$_DFFE_PP_/D
    hold/func/SS  0.025202 ns (at least 0), u_reorder.out1_data[410]$_DFFE_PP_/QN to u_reorder.out0_data[433]$_DFFE_PP_/SI
    rules  0 violations

The worst drop now sits at the westmost reorder macro, which lies mostly under the first fabric band
and gets its current through M5 and M6 from the M7 straps east of the band. It has 45% of the budget
in hand, so the grid stays as it is.

Nothing in these groups needed a fix. The sign-off notes that the two multicycle paths from
``scan_en`` (constraints, lines 33 and 34) rest on the project's own proof, which no test gives yet.
Paths through the macros, power and drop rest on the kit's typical-only SRAM views and are estimates.
A second run (``--only drc,lvs``, 16 minutes) checked the GDS that KLayout streamed from the final DEF.
LVS passed, which shows that the streamed GDS keeps its vias and cells, and DRC passed on 75 of the
die's 375 windows of 10 um, with 132,045 markers in the 12 rules that stock blocks break too and that
are not judged. Equivalence, the gate-level simulations and the other groups were not run here.
