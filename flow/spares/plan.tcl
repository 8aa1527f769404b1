# Spare-cell plan (specification, section Spare cells). The spare step places it and the floorplan check
# holds the layout to it; both read this file, so the plan has one statement.

# Every spare and tie cell, and every tie net, is named with this prefix: spare_g<group>_<cell>
set spare_prefix spare_

# One group: a tie-low cell that holds every spare input, a tie-high cell left free for a fix that needs a
# one, and the logic spares. Counts by function come from functional ECO 1's copied cones and from what a
# small fix needs; the flop is the level's own scan flop.
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_mix {
  inv1   INVx1_ASAP7_75t_L
  inv2   INVx1_ASAP7_75t_L
  buf2   BUFx2_ASAP7_75t_L
  buf4   BUFx4_ASAP7_75t_L
  nand2  NAND2x1_ASAP7_75t_L
  nor2   NOR2x1_ASAP7_75t_L
  and2   AND2x2_ASAP7_75t_L
  or2    OR2x2_ASAP7_75t_L
  aoi21  AOI21x1_ASAP7_75t_L
  oai21  OAI21x1_ASAP7_75t_L
  aoi22  AOI22x1_ASAP7_75t_L
  oai22  OAI22x1_ASAP7_75t_L
  xor2   XOR2x2_ASAP7_75t_L
  xnor2  XNOR2x2_ASAP7_75t_L
  flop   SDFHx1_ASAP7_75t_L
}

# Reach: the Manhattan distance from the centre of any standard cell of the level to the centre of its
# nearest group. A group's cells lie within spare_group_radius of the group's centre.
set spare_reach 32.0
set spare_group_radius 8.0

# Grid of group centres, in microns of the level's own coordinates. A point within the group radius of
# the core's edge moves inward to that distance. A point inside a macro's halo moves out along x to the
# halo's nearer side, plus half the group radius, where that side is within half a column pitch; else it
# is dropped. The legalizer then puts the group's cells on the nearest free sites of the rows, which lie
# outside every macro's halo.
#   mse_core: columns at the five channel centres and midway between them (pitch 26.135 um, half the
#   macro-pair pitch), rows every 30 um from 15 um; above the cell band at 58 um only the points in
#   channels remain.
#   mse_top: one row along the middle of the strip (the VDD region), six columns 41.67 um apart.
set spare_grid(mse_core) {x0 -0.065 dx 26.135 columns 10 y0 15.0 dy 30.0 rows 5}
set spare_grid(mse_top) {x0 20.835 dx 41.67 columns 6 y0 7.965 dy 0 rows 1}

# Fillers around each grid point that the step removes before placing the group there, and fills again
set spare_window {x 7.0 y 2.16}
