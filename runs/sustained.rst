Release 1.6.1: the sustained rate at a constant round trip
==========================================================

Release 1.6 listed its sustained-rate miss with bounds that came from a far side that answered each line by
its own deadline, drawn up to 64 cycles before its read's bound, and from the lowest rate of three
workloads. Most reads therefore ended before the round trip that the run named, and a bound found that way
lay within hundredths of 99%, so other workloads fell below it. This record covers the bench's new far side,
the measurement over 40 workloads, the check of the stated figures on further workloads, and sign-off of the
six configurations again on release 1.6's layouts. The design did not change.

The far side
------------

``eco/tb5.patch`` gives the workload and the rate runs a far side whose round trip is constant. When a
request comes, its read's lines get their cycles: in sending order (index order with ``+lines_in_order``,
else a random order) the last line has its beat 1 on the port exactly the round trip after the request, and
each line before it takes the latest two free cycles ahead of the line after it, so that a later read's
lines that would collide with an earlier read's go earlier. A read that ends at another round trip fails
the run, and no run of this record had one (every log reports its shortest and longest round trip equal).
Request and write credits come back 1 to 6 cycles after use, ACKs 50 to 150 cycles after their line and
NAKs 5 to 30. ``+shuffle=N`` keeps the old far side for the rate runs, and ``+rate_min=R`` fails a rate run
below R percent. The derivative's bench patch was regenerated on the new base, and its workload is now
judged by sign-off's goals, and in the run only with ``+judge_rate``, as the release's is. All twelve bench
runs of each of the three configurations passed in the simulator before sign-off.

With sign-off's workload (seed 1) the new far side gives:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Round trip
     - Read
     - Write
     - Release 1.6's far side
   * - Release
     - 490 cycles
     - 97.94%
     - 98.27%
     - 98.23%, 98.55%
   * - 1.2 GHz grade
     - 490 ns (588 cycles)
     - 82.88%
     - 83.16%
     - 83.63%, 83.96%
   * - Derivative
     - 980 cycles
     - 98.83%
     - 99.04%
     - 99.01%, 99.22%

The table
---------

``make sustained-rate-table`` ran 40 workloads (seeds 1 to 40) in each cell: round trips of 340 to 490 cycles
on the release and 840 to 1,000 on the derivative, a read's lines in order or in any order, with and
without the workload's NAKs and lost answer, 3,360 runs in all with 7 at a time. A cell keeps 99% with a
margin where the lowest of the 40 and the mean less k standard deviations both reach 99% each way. Excerpts
(lowest / mean / standard deviation of each rate, in percent):

.. list-table::
   :header-rows: 1

   * - Block, case
     - Round trip
     - Read
     - Write
   * - Release, no NAKs, in order
     - 470
     - 99.16 / 99.28 / 0.046
     - 99.17 / 99.25 / 0.035
   * - Release, no NAKs, in order
     - 480
     - 98.95 / 99.14 / 0.073
     - 98.94 / 99.13 / 0.068
   * - Release, no NAKs, any order
     - 470
     - 99.14 / 99.25 / 0.046
     - 99.15 / 99.23 / 0.041
   * - Release, NAKs, any order
     - 340
     - 99.39 / 99.57 / 0.101
     - 99.06 / 99.25 / 0.095
   * - Release, NAKs, any order
     - 470
     - 98.69 / 98.88 / 0.099
     - 99.03 / 99.19 / 0.094
   * - Release, NAKs, any order
     - 490
     - 97.76 / 97.98 / 0.131
     - 98.09 / 98.30 / 0.131
   * - Derivative, no NAKs, any order
     - 920
     - 99.29 / 99.61 / 0.085
     - 99.08 / 99.32 / 0.058
   * - Derivative, no NAKs, any order
     - 940
     - 98.96 / 99.50 / 0.121
     - 98.82 / 99.29 / 0.103
   * - Derivative, NAKs, any order
     - 900
     - 99.17 / 99.38 / 0.099
     - 99.10 / 99.28 / 0.084
   * - Derivative, NAKs, any order
     - 980
     - 98.08 / 98.86 / 0.229
     - 98.36 / 99.12 / 0.228

With the workload's NAKs the write rate stays near 99.25% at every round trip of the release's grid, with a
standard deviation near 0.09, so its mean less three or four standard deviations lies below 99% at any round
trip; without them it is 99.3% with a deviation of 0.03. The derivative behaves alike from 840 cycles.

The margin was first three standard deviations. ``make check-sustained-figures``, which runs 20 further
workloads at every stated figure, then failed once in 220 runs: seed 1007 read 99.19% at 340 cycles in any
order with the NAKs, where the rule had stated 99.2%, 3.8 standard deviations below the mean. The rates fall
further below their mean than above it, so the margin became four standard deviations, the figures were
taken again from the same 40 workloads, and the check took new workloads (seeds 2001 to 2020), which no
earlier run had used. With four the bounds are 470 cycles on the release and 920 on the derivative, in
either order, without NAKs, and none with them; the lowest rates that the margin gives at set round trips
stand in the specification's table *Lowest sustained rate at a round trip*.

``make check-sustained-figures`` on the specification as committed: 220 runs, all meeting their figures (59
seconds with 7 at a time). ``make check-sustained-figures-fails`` on release 1.6's figures
(``tests/cases/sustained_figures_r16.rst``): 171 of 280 runs below them, every one of the 14 figures failing
on some workload (from 2 of 20 at 476 cycles in any order without NAKs to 18 of 20 at 490 cycles), each run
on a rate alone.

The 1.2 GHz grade, 40 workloads at 833 ps: 82.42% to 83.05% read (mean 82.76%) and 82.66% to 83.44% write
(mean 83.06%), so some workloads fall just below the grade's 82.5% goals, which sign-off's workload meets.

Mid-stream
----------

``make midstream-rate-table`` (new) and ``make deep-rate-table DEEP_RATE_NAKS=0`` ran the streams loaded
once over a 20,000-cycle window without NAKs. At a constant round trip with a read's lines in order the
release keeps 100% to 502 cycles (99.61% at 503, 97.34% at 516) and the derivative to 1,014 (99.81% at
1,016), as the specification's derivations give. With a read's lines in any order the release keeps it to
485 cycles (99.68% at 490, 97.59% at 502) and the derivative to 1,000 (99.65% at 1,004). The old shuffled far
side gives 99.83% at 490, 98.94% at 497 and 98.22% at 502 on the release, where release 1.6's specification
gave 100%, 99.9% and 99.5% from a bench with other credit and acknowledgment timing.

Sign-off
--------

Each configuration ran alone with ``--record``, on release 1.6's layouts and the new bench: ``mse_core_fast``
at ``04a60e7``, ``mse_top_fast`` at ``809cfe6`` and the others at ``3b55699`` (the commits between change only
tests and documents), the pending rows with the keys of ``04a60e7`` and, from ``mse_top_eco4`` on, the reasons
that ``337289e`` commits. The six runs took 148 minutes, slower than release 1.6's 125 because the table, CI
and the checks above ran beside them on the other cores.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Rates (sign-off's workload)
     - Power
     - Mutants
   * - ``mse_core_fast``
     - PASS, 29
     - 82.88%, 83.16%
     - 74.65 mW
     - 27 of 30
   * - ``mse_top_fast``
     - PASS, 30
     - 82.88%, 83.16% (goals 82.5%)
     - 78.37 mW
     - 30 of 30
   * - ``mse_core_eco4``
     - PASS, 29
     - 97.94%, 98.27%
     - 64.53 mW
     - 27 of 30
   * - ``mse_top_eco4``
     - OPEN, 29 passed, ``goals`` open (both rates, pending)
     - 97.94%, 98.27%
     - 67.92 mW
     - 30 of 30
   * - ``mse_core_deep``
     - PASS, 27
     - 98.83%, 99.04%
     - 86.61 mW
     - 28 of 30
   * - ``mse_top_deep``
     - OPEN, 28 passed, ``goals`` open (the read rate, pending)
     - 98.83%, 99.04%
     - 89.90 mW
     - 28 of 30

Every timing, size, layout, drop and coverage figure equals release 1.6's, since the layouts are the same;
``runs/signoff.csv`` differs from release 1.6's only in the bench's figures and in power, which the new
workload's activity moved by less than 0.3%. Two of ``mse_top_deep``'s drawn mutants survive: the clock gate's
test enable, as in release 1.6, and bit 56 of the chunker's issue mask held set, which this run drew for
the first time. The derivative's bench notes give the reason that neither changes an output.

The goals of the two open runs as the runs printed them, each pending row's reason cut to "...", and
their last lines (excerpts of all six reports in ``runs/excerpts/``)::

    OPEN  goals        6 of 8 items passed, 0 s
            fail bench_read_rate_pct: 97.94 (at least 99) [open: ...]
            fail bench_write_rate_pct: 98.27 (at least 99) [open: ...]
    SIGNOFF OPEN mse_top_eco4 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_read_rate_980_pct: 98.83 (at least 99) [open: ...]
    SIGNOFF OPEN mse_top_deep (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Not run again for this release: the layouts (the RTL did not change, and each stage's inputs hash the
same), the project's own checks and ``make handoff``, which read only the layouts and sign-off's
extraction, and the censuses. ``make check-eco4-bench-fails`` ran again on the new bench, its 22 targets as
before, and ``make check-fast-floor-fails`` too.
