Runs
====

Each row is a run of the partition's flow (``mse_core``) that decided something. WNS and hold are the
worst setup slack at the slow corner and the worst hold slack at the fast corner, positive where they
are met, from the flow's own reports except in the sign-off row. Overflow counts gcell edges over their
real capacity, DRC the router's markers, and area the standard cells and macros of the partition.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 8 10 10 8 12 10

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - grid-before
     - global route
     - +110.2
     - 0
     - +7.1
     - 0
     - not run
     - 21,305
     - grid.rst
   * - grid-after
     - global route
     - +60.9
     - 0
     - +7.1
     - 0
     - not run
     - 21,318
     - grid.rst
   * - route-fill
     - detailed route (fill failed)
     - not reported
     - not reported
     - not reported
     - 0
     - 0
     - 21,318
     - route.rst
   * - route-1
     - final files
     - +59.6
     - 0
     - +4.9
     - 0
     - 0
     - 21,318
     - route.rst
   * - route-2
     - final files, GDS, views
     - +115.4
     - 0
     - +8.0
     - 0
     - 0
     - 21,354
     - route.rst
   * - signoff-layout
     - sign-off of layout and timing on route-2
     - +122.4
     - 0
     - +7.5
     - 0
     - 0
     - 21,218
     - signoff_layout.rst
   * - signoff-decks
     - sign-off DRC and LVS on route-2's GDS
     - not timed
     - not timed
     - not timed
     - 0
     - 0 judged
     - 21,218
     - signoff_layout.rst
   * - macro-via
     - final files, GDS, views, vias of 72 nm M4 on the macros' rails
     - +115.4
     - 0
     - +8.0
     - 0
     - 0
     - 21,354
     - fix_macro_via.rst
   * - signoff-whole
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +127.3
     - 0
     - +7.1
     - 0
     - 0
     - 21,204
     - signoff.rst

Top level
---------

Runs of the top's flow (``mse_top``), on the partition's views from its routed database. The columns are
as above, and area is that of the strip's standard cells.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 8 10 10 8 12 10

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - top-fence
     - global placement (GPL-0303)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not placed
     - top_fence.rst
   * - top-hold-1
     - detailed route
     - +60.0
     - 0
     - +7.3
     - 0
     - 0
     - 1,360
     - top_hold.rst
   * - top-hold-2
     - detailed route
     - +55.2
     - 0
     - +5.8
     - 0
     - 0
     - 1,183
     - top_hold.rst
   * - top-eco
     - ECO, final files, GDS
     - +174.0
     - 0
     - +3.2
     - 0
     - 0
     - 1,184
     - top_eco.rst
   * - top-drop
     - final files, drop estimated with M9 straps of 3.9 um
     - +174.0
     - 0
     - +3.2
     - 0
     - 0
     - 1,184
     - top_drop.rst
   * - top-signoff-1
     - sign-off of layout and timing on top-drop
     - -1,517.7
     - -800,700
     - +4.6
     - 0
     - 0
     - 1,180
     - top_signoff.rst
   * - top-signoff-2
     - sign-off of layout and timing, crossings bound by register
     - +240.1
     - 0
     - +3.3
     - 0
     - 0
     - 1,172
     - top_signoff.rst
   * - top-decks
     - sign-off DRC and LVS on top-signoff-2's GDS
     - not timed
     - not timed
     - not timed
     - 0
     - 4,535 (M4.W.3, partition vias)
     - 1,172
     - top_signoff.rst
   * - top-boundary
     - final files, GDS, boundary hold repair with the rails apart
     - +219.5
     - 0
     - +4.6
     - unchanged
     - 0
     - 1,258
     - boundary_hold.rst
   * - top-whole-1
     - whole sign-off from a clean checkout, electrical failed (16 unbuffered scan outputs)
     - +237.9
     - 0
     - +4.3
     - 0
     - 0
     - 1,196
     - signoff.rst
   * - top-whole-2
     - whole sign-off with every output buffered, SIGNOFF PASS
     - +238.0
     - 0
     - +4.3
     - 0
     - 0
     - 1,197
     - signoff.rst
