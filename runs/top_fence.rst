Top: a fence around the strip
=============================

The first top floorplan put every standard cell of ``mse_top`` into a group in an inclusive region over
the strip, so that the placer would keep them there. The strip holds every row of the top (rows above
it are removed, because no cell may stand beside or over the partition), and global placement stopped:

.. code-block:: text

   [INFO GPL-0014] Region name: strip.
   [ERROR GPL-0303] Region top-level has no free row area for its instances.

The placer closes the rows of a region that holds a group to every cell outside the group, and the
buffers that repair and the clock tree add later belong to none. With all rows in the region there is
nowhere left for them.

We keep the region, because it is the domain of the strip's ``VDD`` grid, and give it no group. The
rows themselves keep the cells in the strip: there are none above 14.85 um. The top's own floorplan
check holds every cell to the strip after placement.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Global placement
     - Cells outside the strip
   * - Group in a region over all rows
     - GPL-0303
     - not placed
   * - Region without a group, rows only in the strip
     - placed, 29% of the strip
     - 0
