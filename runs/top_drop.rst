Top: static drop from the bumps
===============================

The top's grid was first built with 1.6 um straps on M9, power and ground every 10 um, and the rails fed
at three points under each 16 um pad. An estimate with the layout tool's own solver, sources at the
bump map's points, the strip's cells at an input activity of 0.3 and the partition taken as 120 mW
at SS (before its sign-off figure was known), gave the first three rows below. The partition's
sign-off then gave 61.8 mW at the workload, and the last row takes that.

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD``
     - ``VDDM``
     - ``VSS``
   * - M9 1.6 um every 10 um, 3 points a strap under each pad
     - 0.66%
     - 3.15%
     - 3.35%
   * - M9 3.9 um every 10 um, a point every 2 um under each pad
     - 0.56%
     - 1.70%
     - 1.96%
   * - and the partition's M8 pins 1.7 um wide in place of 0.8 (a trial copy of its abstract)
     - not run
     - 1.04%
     - 1.21%
   * - M9 3.9 um, partition at 61.8 mW, its M8 pins as built
     - 0.56%
     - 0.87%
     - 1.22%

The limit at the top is 1.8% on every rail. Most of the drop lies in carrying the partition's current
sideways to the bumps. M9 carries it north and south. East and west, only the partition's own M8 pins
carry it, because M8 over the partition is the partition's. The 3.9 um straps leave the 1.0 um gap that
M9 needs beside wide metal, so M9 cannot do more. At the partition's measured power both rails pass
with the 3.9 um straps. Wider M8 pins in the partition (1.7 um at the same 5.4 um pitch, still under
the 1.805 um at which M8 needs double cuts) would take another third off, should its power grow.

These are estimates. Sign-off computes the drop at the workload's own power, from the same sources.
