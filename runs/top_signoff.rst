Top: sign-off of layout and timing
==================================

The routed top, with the partition's views from its routed database and its GDS merged, was run through
sign-off's layout and timing groups (``--only layout,timing``). Every check passed but slack, which
failed in shift mode alone:

.. code-block:: text

   fail setup/shift/SS: -1.5177 ns (at least 0), scan_en to u_apb_regs.read_timeout[13]$_SDFFE_PP0P_/SE;
        546 of 6107 endpoints miss, by 800.7 ns in all
   fail output_setup/shift/SS: -1.1859 ns (at least 0), u_cdc.hold_dst[56]$_DFFE_PP_/QN to scan_out[2]

Both came from the bound on the clock crossings, which named the clocks. ``scan_en`` has an input delay
on ``clk`` and also drives the scan enables of the pclk flops, so its path counted as a crossing and
was held to 1 ns after a 2 ns input delay. The pclk chain's ``scan_out[2]`` had its output delay on
``clk`` and was caught the same way.

The bound now names the registers of each clock, so it covers the handshakes alone. The pclk chain's
``scan_in[2]`` and ``scan_out[2]`` are timed on ``pclk``. ``scan_en`` stays on ``clk``, and its paths to
the pclk flops are timed as an ordinary path between the two clocks, which in shift run at the same
100 MHz and in phase.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Setup (ns)
     - Hold (ns)
     - ``VDD`` drop
     - ``VSS`` drop
   * - Crossings bound by clock
     - slack failed in shift, 13 checks passed
     - -1.518
     - +0.005
     - 0.35%
     - 0.23%
   * - Crossings bound by register, pclk chain on pclk
     - 14 checks passed
     - +0.240
     - +0.003
     - 0.35%
     - 0.22%

The second run also gave a clock latency of 274 ps at SS and 2.3 ps of skew among the port registers,
no router violation, 57,481 um of signal wire and 3.0 mW for the strip at the workload.

``VDDM`` read 0.00%, because sign-off counted no current for the partition: its views carry no power,
and no whole sign-off run of the partition on its final GDS exists yet, from which the top would take
its power. The estimate in *Top: static drop from the bumps* gives 0.87% for ``VDDM`` and 1.22% for ``VSS`` at
the partition's 61.8 mW. The figure ``utilisation_pct`` (1,068%) divides the partition's area by the
strip's rows, which are the only core area at this level; the 48% of the die is held by the top's own
floorplan check.

DRC and LVS then ran on the top's GDS with the partition's GDS merged (``--only drc,lvs``). LVS passed.
DRC failed on one rule that stock blocks do not break:

.. code-block:: text

   fail rule/M4.W.3: 4535 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        at (164.19, 103.04) in mse_top, (164.41, 103.04) in mse_top, (173.05, 103.04) in mse_top and 4532 more

Every marker lies in the partition's macro row (from 80.7 um up) and none in the strip. Each is the
M4 enclosure of the partition's via ``via4_5_216_96_2_1_250_58``, which joins the macros' M4 rails to the
partition's M5 straps. Its M4 shape is 96 nm tall, four times the 24 nm minimum width. The partition's
own DRC does not report it, most likely because those vias lie inside the SRAM macros' outlines, which
are black boxes at that level. The via is the partition's to change. Function, equivalence, crossings
and the levels check were not run here.
