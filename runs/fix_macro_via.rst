Partition: vias onto the macros' M4 rails
=========================================

The DRC deck on the top's GDS, with the partition's GDS merged, failed one rule 4,535 times, every
marker in the partition's macro row:

.. code-block:: text

   fail rule/M4.W.3: 4535 of 'M4 vertical width may not be an even integer multiple of its minimum width'

Cause
-----

Each SRAM macro brings its supplies as horizontal M4 rails 96 nm tall, and the macro grid joins them to
the M5 straps that cross them. pdngen draws the M4 of each such via over the whole crossing, 216 nm by
96 nm, and fits two rows of cuts in it (``via4_5_216_96_2_1_250_58``, 14,131 of them). Where a strap
only partly covers the end of a rail, it used an array of the kit's default vias with the same 96 nm
of M4 instead (``VIA45_1_3_58_58``, 219 of them). 96 nm is four times the 24 nm minimum width of M4,
which rule M4.W.3 bars. The macros have no layout in the GDS, so the via's own M4 is what the deck sees.
The partition's own DRC did not report them, because it samples windows and takes each macro as its
LEF pins.

pdngen's own options did not help. With ``-max_rows 1`` the via kept its 96 nm of M4 (one row of cuts
with 36 nm of enclosure), because pdngen sizes the enclosure to the crossing, and the partial crossings
show that it does the same for an array of the kit's fixed vias. ``-cut_pitch`` was not tried.

Fix
---

The floorplan replaces each via whose M4 shape is an even multiple of 24 nm, right after pdngen, with
one that keeps a single row of cuts in 72 nm of M4 (three times the minimum width), centred on the
rail. The cut (216 nm by 24 nm) is unchanged, and its enclosure by M4 grows to 24 nm above and below. The
new vias are ``macro_rail_via45_0`` (from the via rule) and ``macro_rail_via45_1`` (the partial
crossings). The placement, routing and timing do not change, and the partition's abstract and Liberty
views came out byte for byte the same as before.

The kit flow's KLayout deck was run on a window of 60 um by 87 um over the macro row (x from 140 to
200 um, y from 58 um to the top edge), which holds two macros, a channel and 219 partial crossings.
The other rules that fire in such a window, most of them the via rules marked AUX, gave the same
counts before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M4.W.3 markers in the window, floorplan GDS
     - 8,760
     - 0
   * - Markers of every other rule in the window, floorplan GDS
     - same
     - same
   * - M4.W.3 markers in the window, final GDS
     - not run
     - 0
   * - Setup WNS, slow corner (flow, final)
     - +115.4 ps
     - +115.4 ps
   * - Hold WNS, fast corner (flow, final)
     - +8.0 ps
     - +8.0 ps
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Cell and macro area
     - 21,354 um²
     - 21,354 um²

Sign-off's DRC of the partition's new GDS (``--only drc``) passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 990 s
         note: the deck ran on 75 of the die's 375 windows; --seed draws others

It samples windows and takes the macros as their LEF pins, so it says little about this rule, and the
window above is the check that covers the macro row. The top's DRC, on the top's GDS with the new
partition GDS merged, passed too, also on sampled windows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 757 s
         note: the deck ran on 89 of the die's 442 windows; --seed draws others

The partition's layout and timing sign-off groups and the top's LVS were not run again.
