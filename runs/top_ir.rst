Top: drop on every rail with the partition's power
==================================================

The first sign-off of the top's drop read 0.00% on ``VDDM``, because the partition's timing views carry
no power and no whole partition run on the same layout existed to supply it. We gave the top the
partition's own sign-off figure at the workload (61.8 mW at SS, macros and their additions included) as
``macro_mw`` and ran the power and drop checks of the top again on its final layout, after the boundary
stage.

.. code-block:: text

   PASS  power        4 of 4 items passed, 56 s
   pass 0.33381 % (at most 1.8), 2.1 mV at clkbuf_0_clk (85.536, 14.31)
   pass 0.5919 % (at most 1.8), 3.73 mV at u_core (167.598, 82.95)
   pass 0.66302 % (at most 1.8), 4.18 mV at u_core (167.635, 82.901)

The three lines are ``VDD``, ``VDDM`` and ``VSS``. With the partition's own 0.33% on ``VDDM`` the rail
drops 0.92% in all, against the 2.4% that the requirement allows at the workload's power. The
partition's current is drawn at its pins as one block, so the spread of current inside it is counted at
its own level only. Power and drop rest on the typical-only SRAM views and are estimates.
