First routes of the partition
=============================

The partition was taken past the clock tree for the first time with five streams: global route with
repair, detailed route, fill, the ECO stage and the final files. Global route was judged first. It
met setup by 61 ps and hold by 7 ps with no overflow (53 gcell edges over the adjusted capacity, all
with free tracks), so detailed routing went ahead.

Fill of both thresholds (route-fill)
------------------------------------

Detailed routing ended with no marker in 14 s, and the stage then stopped at the fillers::

    [ERROR DPL-0050] No fillers found for SLVTN.

The filler list held LVT cells alone, and a gap beside an SLVT cell needs a filler of its implant. The
list now holds the decap and filler cells of both thresholds.

Hold after routing (route-2)
----------------------------

route-1 met timing on extracted wires (setup +59.6 ps, hold +4.9 ps), and the ECO stage had nothing
to do. The next netlist (changes to the ack tracker, completion receiver and realigner) routed with a
hold miss on one scan input, which the port's minimum input delay of 0 leaves little room on::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: rreq_addr[23]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    eco: setup 115.4 ps, hold -6.6 ps, 0 slew or load faults

The ECO stage repaired it on the routed database with 55 hold buffers, an incremental global route
and a detailed route of the 18 nets it touched (0 markers), in 17 s.

.. list-table:: route-2 by stage
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Area (um²)
     - Notes
   * - placement
     - +82.3
     - -13.2
     - 20,580
     - ideal clocks, 58% of the partition core
   * - clock tree
     - +62.9
     - +5.6
     - 21,216
     - latency 229 to 255 ps, skew 26 ps, 4,216 hold buffers
   * - global route, before repair
     - -32.9
     - -5.3
     - 21,216
     - TNS -44 ps
   * - global route
     - +110.3
     - +7.9
     - 21,350
     - 109 edges over the adjusted capacity, no overflow
   * - detailed route
     - +115.4
     - -6.6
     - 21,350
     - 0 markers, extracted
   * - ECO and final
     - +115.4
     - +8.0
     - 21,354
     - 55 hold buffers, 0 markers

The final layout holds 54,536 cells, 0.8% of them SLVT, at 60% of the partition core. Each stage's
run time on four threads: floorplan 2 s, scan 1 s, placement 18 s, clock tree 20 s, global route
18 s, detailed route 41 s, ECO 17 s, final files 8 s, the GDS 10 s and each timing view 6 s. Two
placements of the same netlist at four threads gave the same DEF.
