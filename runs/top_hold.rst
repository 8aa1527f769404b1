Top: hold buffers against the cell budget
=========================================

The first top to reach detailed routing had 9,907 cells against the limit of 10,000, of them 2,499
hold buffers. Two repairs added them.

After the clock tree, 377 endpoints missed hold, nearly all input flops of the completion and
acknowledgment ports. Their inputs have a minimum delay of 0 from the tree's mean arrival, and at the
fast corner the flops sit up to 26 ps after the reference register, with 10 ps of uncertainty and the
5% derates on the branches that they do not share. Repair took about three ``BUFx2`` cells an
endpoint (1,136 in all), each giving 10 to 14 ps.

On the global routes, repair of setup resized 108 cells although nothing failed, most of them the
clamps between the partition's outputs and the boundary flops. The faster clamps broke hold on 441
paths out of the partition, and hold repair then added 1,363 buffers:

.. code-block:: text

   [INFO RSZ-0051] Resized 108 instances: 94 up, 0 up match, 1 down, 13 VT
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1275 hold buffers.

Three changes followed. The kit's delay cells ``HB1xp67`` to ``HB4xp67`` are freed for hold repair at
the top (the weak sizes stay barred otherwise). Hold repair pads only the endpoints that miss its
margin. Setup is repaired on the global routes only where it misses.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers (tree / routes)
     - Cells
     - Setup WNS (global routes)
     - Hold WNS
   * - First
     - 1,136 / 1,363
     - 9,907
     - +60 ps
     - +7.3 ps
   * - Delay cells, missed ends only, setup left alone
     - 600 / 1
     - 8,027
     - +55 ps
     - +5.8 ps

A tighter skew limit on the tree (15 ps in place of 30) gave 750 hold buffers, and 45 ps built the same
tree as 30, so the limit stays at 30 ps.
