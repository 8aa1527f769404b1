Stream count from the first synthesis
=====================================

The requirement plans eight streams and lets trial synthesis set the count from 4 to 12 with the rate
unchanged, and the block is planned at about 50,000 cells. We synthesized ``mse_core`` at 4, 5, 6 and 8
streams and ``mse_top`` (with the partition as a black box) at 5 and 8, at SS and 1.0 ns, with the
first full RTL. A stream costs about 1,700 cells, most of them the realigner's 615 flops of residue and
state.

.. list-table::
   :header-rows: 1

   * - Streams
     - ``mse_core`` cells
     - ``mse_top`` cells
     - Both levels
   * - 4
     - 41,961
     - about 6,050 (not synthesized)
     - about 48,000
   * - 5
     - 44,089
     - 6,097
     - 50,186
   * - 6
     - 45,604
     - about 6,170 (not synthesized)
     - about 51,800
   * - 8
     - 48,897
     - 6,301
     - 55,198

Five streams come nearest 50,000, so ``STREAMS`` is 5. The bench's rate runs use every stream, and the
workload still reaches 99.64% read and 99.76% write. After the later RTL fixes the counts are 44,316
and 6,099.
