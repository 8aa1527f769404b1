Hold margin on scan stitches
============================

The signed-off layouts met hold at FF by +7.1 ps in the partition and +4.3 ps at the top, and the flat
timing of both levels showed the same +4.3 ps. Every one of the worst paths was a scan stitch between
neighbouring flops with no logic between them, such as ``u_port_regs.wr_data[250]`` to
``wr_data[251]`` on SI. Hold repair aimed at 5 ps on estimated wires and, on the extracted wires of the
ECO, at 0 ps in the partition and 3 ps at the top, so a stitch ended wherever the last repair left it.
A chip team that times the block again with its own parasitics and clock would find no room there.

We raised the aim of hold repair to 15 ps after the clock tree and on the global routes, and to 13 ps in
the ECO on extracted wires, at both levels. The stitching order stays as it is: a stitch that is short
in hold is short because both flops sit on one leaf of the tree, which is what keeps the chains short
in wire.

Figures before are those of the whole sign-off runs (partition at a4dbabf, top at ce3ab2d). Figures
after come from ``signoff run --only slack`` on each level at f2f8c6e and from ``make
check-flat-timing`` on the flow's own extraction, on the same build.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers (tree / routes / ECO)
     - Cells placed
   * - ``mse_core``
     - before
     - +127.3
     - +7.1
     - 4,315 / 1,579 / 0
     - 54,214
   * - ``mse_core``
     - after
     - +129.0
     - +12.9
     - 10,455 / 1,794 / 0
     - 60,474
   * - ``mse_top``
     - before
     - +238.0
     - +4.3
     - 473 / 4 / 150
     - 8,285
   * - ``mse_top``
     - after
     - +224.8
     - +14.0
     - 1,412 / 547 / 482
     - 9,683
   * - flat, func
     - after
     - +143.3
     - +13.5
     - 
     - 

The partition's utilization after routing rose from 60.5% to 62.0%, under its limit of 65%. The top
now holds 9,683 cells against its limit of 10,000, so little room is left there for another repair.
The top's boundary repair, which works with the rails at opposite limits, padded 545 endpoints in one
round, where it needed three before.
