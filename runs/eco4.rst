Release 1.6: functional ECO 4 and hold in shift
===============================================

Release 1.5 had three faults that needed the RTL or the constraints changed. A completion line on the port
up to three cycles before its tag's request was taken as a line of the new read, the write port showed the
partition's data, byte enables and parity with ``wr_valid`` low when the link states fell, and the top's
constraints cut hold between ``clk`` and ``pclk`` in shift too, where a capture pulses both clocks on one
tester edge. The 1.2 GHz grade and the deep-window derivative carried all three. This record covers the
repair, the new layout of every configuration that is handed off and their sign-off, and the sustained
workload, which the same pass measured with streams that start and end inside the count.

Repairs
-------

``eco/rtl4.patch`` holds both RTL repairs. ``mse_reorder`` opened a tag to the completion receiver
(``tag_open``) in the cycle after the chunker issued it, three cycles before the request is on
``rreq_valid``, and a beat reaches the receiver's lookup two cycles after the port. A three-stage copy of the
issue now arms the tag (``tag_armed``), so that the first line that a read takes has its beat 0 on the port in
the request's cycle. The same arming covers the first issue after reset, the reissue after a drain, the
reissue after a status-3 end and both banks of the derivative, whose patch (``deep/rtl.patch``) carries onto
the new base unchanged. ``mse_port_regs`` now registers ``wr_data``, ``wr_be`` and ``wr_parity`` through the
term that gates ``wr_valid`` (``rst_n``, the link state and the partition's valid), so they are 0 in every cycle
in which ``wr_valid`` is low.

The bench's new runs (``eco/tb4.patch``) fail on release 1.5's RTL and pass on ECO 4's, at 1 ns and at
833 ps, and on the derivative without and with ECO 4 (``make check-eco4-bench-fails``, 22 targets):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5's RTL
     - ECO 4's RTL
   * - ``early_line``
     - fails, 51 errors: lines with beat 0 one to three cycles before the request written under a matching
       CRC, at both slot phases, on unused tags, after a drain, after a status-3 end and on a tag that the
       chunker waits for, with streams left incomplete and, in some waiting cases, no protocol_error
     - passes
   * - ``wr_fall``
     - fails, 12 errors, one for each fall: 4 cycles with data after a power-down, 1 after ``rst_n``
     - passes
   * - ``power``, ``reset_clk``
     - fail on the new write-port check alone, once each
     - pass
   * - ``bank_early`` (derivative)
     - fails on tags 39 to 41, 51 to 53 and 56
     - passes

Hold in shift
-------------

The locked constraints now cut hold between the clocks outside shift only. The first top layouts on ECO 4's
RTL, with the flow as it was, missed hold in shift on about 230 paths from ``pclk`` flops to ``clk`` flops,
46 of them into ``u_cdc``'s synchronizers and the rest through the take-over logic: by up to 130.8 ps on
release 1.6's top, 123.8 ps on the grade's and 203.0 ps on the derivative's, each at SS. The paths from ``clk``
to ``pclk`` had 99 to 135 ps to spare. At FF the ``clk`` tree's mean arrival at the strip's flops was about
105 ps and ``pclk``'s about 40 ps.

A new stage on the routed top (``flow/mse_top/shift_hold.tcl``, after the ECO stage) times the shift mode and
puts delay cells on the branch right after each launching ``pclk`` flop that misses, so that no path
launched by ``clk`` gets slower. Alone, with one cell per miss and round, it did not converge in six rounds
(worst +10.4 ps, +7.5 ps and -0.5 ps). Sizing a chain of cells to each miss converged in three or four rounds,
but took 978, 894 and 1,463 delay cells, which put the release's and the derivative's tops over 10,000
cells. The clock stage now adds buffers at ``pclk``'s root after the tree is built, which the paths from
``clk`` to ``pclk`` can give up. Runs on the three tops, slacks in ps in shift at the worst corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Delay at ``pclk``'s root (FF)
     - ``pclk`` to ``clk`` before the stage
     - ``clk`` to ``pclk`` before the stage
     - Delay cells
     - Top cells
   * - shift-1, release 1.6
     - none
     - -130.8
     - +104.8
     - 978
     - 10,659
   * - shift-1, grade
     - none
     - -123.8
     - +99.1
     - 894
     - 9,607
   * - shift-1, derivative
     - none
     - -203.0
     - +134.7
     - 1,463
     - 10,882
   * - shift-2, release 1.6
     - 50 ps
     - -38.9
     - +44.9
     - 437
     - 10,164
   * - shift-2, derivative
     - 50 ps
     - -110.2
     - +74.6
     - 745
     - 10,152
   * - shift-3, release 1.6
     - 75 ps (79.7)
     - -5.4
     - +15.1
     - 160
     - 9,911
   * - shift-3, grade
     - 75 ps (79.6)
     - -2.2
     - +9.3
     - 99
     - 8,978
   * - shift-3, derivative
     - 110 ps (119.5)
     - -0.1
     - -1.3
     - 59
     - 9,534

The delay in parentheses is what the buffers added to ``pclk``'s mean arrival at FF. After the stage every
path between the clocks holds by at least +11.0 ps in the flow. Top cells count the spare cells of the
release's and the grade's spare steps. The root delay is a setting of the top (``pclk_root_delay``), larger on
the derivative, whose ``clk`` tree is longer over its larger die.

Sustained workload
------------------

The workload had counted a 2,500-cycle window in which no stream started or ended, so every read in it was a
whole 512-byte read. It now keeps five streams of 32 to 34 KB at unaligned offsets going, each loaded again
as soon as it ends, and counts 20,000 cycles from 4,000 cycles after the first load. A stream at an unaligned
source offset starts with a read up to the next 512-byte boundary and ends with a short one, and each holds a
tag and eight window lines as long as a whole read does, so the 32 tags no longer carry a line every two
cycles at the bound derived for whole reads.

.. list-table:: The workload on ECO 4's RTL (sign-off's bench, seed 1)
   :header-rows: 1

   * - Configuration
     - Round trip
     - Read
     - Write
     - Target
   * - Release 1.6
     - 490 cycles
     - 98.23%
     - 98.55%
     - 99% (missed)
   * - 1.2 GHz grade
     - 490 ns
     - 83.63%
     - 83.96%
     - 82.47%
   * - Derivative
     - 980 cycles
     - 99.01%
     - 99.22%
     - 99%

``make sustained-rate-table`` runs the workload at a range of round trips, with a read's lines in order, in any
order and shuffled as in the workload, with and without the NAKs and the lost line, and takes the lowest rate
over three seeds. The longest round trips at which both rates reach 99% are 476 cycles in order and 462 in any
order with the NAKs (488 and 476 without) on the release, and 988 and 976 (1,000 and 988) on the derivative.
The specification's bounds of 502 and 492 cycles, and the derivative's 1,014 and about 1,000, hold in the
middle of long streams only. No change of the RTL within the release's function meets 99% at 490 cycles, so
the miss is listed (``signoff/pending``) and the documents state the measured bounds. The derivative's 980
cycles pass with seed 1 and fail with seed 3 (98.98% read).

The workload reports its rates, and sign-off's goals judge them. A run that fails its own bar would leave
sign-off's coverage and mutants without a clean bench, as a trial run showed (both ended as errors), so the
run judges its rates only with ``+judge_rate``, which ``make check-sustained-rate`` sets.

After shift-3, sign-off of ``mse_top_eco4`` read +9.7 ps of hold in shift at FF, from ``u_cdc.hold_len[19]``
to ``desc_len[19]``, where the stage had read +11.0 ps: under the +10 ps kept for the chip. The stage now
aims at +13 ps (``shift_hold_margin``), and the three tops were laid out again from it with 194, 137 and 78
delay cells. Those are the signed-off layouts.

Sign-off
--------

Each configuration ran alone, with ``--record``, the partitions at ``58a3c1d`` to ``9d55d3e`` and the tops at
``9d55d3e`` (the later commits change only tests and documents). The six runs took about 125 minutes, and
the release's top ran once more after the shift margin, 17 minutes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Cells placed
     - Power
   * - ``mse_core_eco4``
     - PASS, 29
     - +155.8 ps
     - +11.2 ps
     - 53,857
     - 64.60 mW
   * - ``mse_top_eco4``
     - OPEN, 29 passed, ``goals`` open (98.23% and 98.55%)
     - +236.4 ps
     - +11.4 ps
     - 9,944
     - 68.00 mW
   * - ``mse_core_fast``
     - PASS, 29
     - +57.5 ps
     - +18.1 ps
     - 62,833
     - 74.84 mW
   * - ``mse_top_fast``
     - PASS, 30
     - +58.4 ps
     - +11.4 ps
     - 9,015
     - 78.58 mW
   * - ``mse_core_deep``
     - PASS, 27
     - +95.5 ps
     - +11.2 ps
     - 61,135
     - 86.71 mW
   * - ``mse_top_deep``
     - PASS, 29
     - +197.2 ps
     - +10.3 ps
     - 9,552
     - 90.01 mW

Items of ``mse_top_eco4``'s report, and its last line (excerpt in ``runs/excerpts/mse_top_eco4.txt``)::

    slack hold/shift/FF: 0.011371 ns (at least 0), u_cdc.hold_dst[52]$_DFFE_PP_/QN to u_cdc.desc_dst[52]$_SDFFE_PP0P_/D
    goals bench_read_rate_pct: fail, 98.23 (at least 99), pending
    goals bench_write_rate_pct: fail, 98.55 (at least 99), pending
    SIGNOFF OPEN mse_top_eco4 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The project's own checks passed on all three (``make own-checks-eco4``, ``own-checks-fast``,
``own-checks-deep``), each planted fault failing: flat timing of release 1.6 in every mode +165.6 ps of
setup at SS and +11.3 ps of hold at FF, the rails at opposite limits +13.0 ps into and +16.5 ps out of the
partition, the port registers within 5.4 ps (strip) and 13.5 ps (partition) of their mean at SS, 19
chains shifted, the rail off held, MBIST 9 of 9 (13 of 13 on the derivative), and the power-on check. Two
planted runs needed their plant moved, since ECO 4 changed what they lean on: the rail-off check's open
clamp moved from ``wr_data[0]``, which the strip now masks while the link is down, to ``wr_seq[0]``, and the
grade's floor check now asks the workload to judge its rate. ``make handoff`` and ``make handoff-fast``
built and checked their views, within 2.1 ps of flat timing and 0.08 ps of sign-off's slacks, and both
planted-fault runs passed once ``handoff-fails`` took the release's early top view.

Not run for this record: ``make fast-synth-units`` and the hold and spare censuses, which read the levels
of releases 1.1 to 1.5. The DRC deck ran on sign-off's sampled windows only, so the M4.S.2 markers that a
probe found at two macro pin edges of release 1.5's partition were not looked for on release 1.6's or the
grade's, which keep that floorplan and grid.
