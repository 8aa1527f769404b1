Partition grid and static drop
==============================

The first estimate of the partition's static drop on ``VDDM`` read 2.1% at SS, against the 0.6% that
the specification gives ``mse_core``. It came from the power-grid analysis of the layout tool on the
clock-tree database, fed over every M8 strap as sign-off feeds a block over its pins, with an
activity of 0.2 set on the inputs and propagated through the logic.

Cause
-----

The drop map had one spot of 13 mV, a 10 um square at (200, 26) in the write half of the logic band,
while the rest of the band stayed between 1 and 2 mV. The cells there are a dense cluster of full
adders and XOR gates (parity and CRC trees) that drew 4.2 mW in 100 um². The propagated activity
was the fault: an XOR passes on the sum of its inputs' toggle rates, so deep trees reached 28 to 65
transitions per cycle, which no circuit does::

    _053452_/A  3.94e+10  0.500 propagated
    _053452_/Y  6.47e+10  0.500 propagated

With the same activity on every pin, the old grid read 0.42% at 0.2 and 0.50% at 0.5 per cycle, so
it met the budget, but with little margin for the macros' added power and a busier workload. Changing
one layer at a time on the same placement showed that the drop lies in the straps from M5 to M7, not
in M8, which only feeds them:

.. list-table:: Worst ``VDDM`` drop, uniform activity 0.2, one change at a time
   :header-rows: 1

   * - Change
     - Drop
   * - none (M5 0.12 um at 2.16 um, M6 0.288 um at 4.32 um, M7 two pairs in each free 16 um)
     - 0.42%
   * - M8 twice as wide, or twice as dense
     - 0.41%, 0.40%
   * - M7 twice as wide
     - 0.39%
   * - M7 four pairs
     - 0.34%
   * - M6 at 2.16 um
     - 0.31%
   * - M5 0.216 um wide
     - 0.36%

Fix
---

M5 straps are 0.216 um wide at the same pitch, M6 straps repeat every 2.88 um, and M7 carries four
pairs in each free 16 um between the fabric bands, spread evenly with equal margins to the bands. The
bands stay free. The wider M5 straps also reach the macros' M4 rails at the channel edges, where 220
vias had been left out (PDN-0110).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid, same placement
     - New grid, flow run again
   * - Drop, propagated input activity 0.2 (unphysical)
     - 2.10%
     - 1.15%
     - 0.99%
   * - Drop, uniform activity 0.2
     - 0.42%
     - 0.25%
     - 0.31%
   * - Drop, uniform activity 0.5
     - 0.50%
     - 0.28%
     - 0.36%
   * - Gcell edges over the adjusted capacity at global route (all with free tracks)
     - 48
     - not routed
     - 53
   * - Overflow at global route
     - 0
     - not routed
     - 0
   * - Sign-off drop at the workload's power (61.8 mW, macros 43.1 mW)
     - not run
     - not run
     - 0.33% (2.06 mV)

The last column comes from later netlists, whose placements differ: its estimates from the clock
tree of route-1, its global route and sign-off figures from route-1 and route-2 (see *Runs*). The old
grid was never run through sign-off. All figures rest on the kit's abstract SRAM model and are
estimates.
