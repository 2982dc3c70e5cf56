# SPARE CELLS
# One group is a small set of the cells that the netlist uses most, with a flip-flop of the
# design's kind. Every placeable point of the core must lie within spare_reach of each cell
# of some group. Groups start on a staggered grid and more are added where a point is left
# out.
set spare_group {
    sg13g2_inv_1 sg13g2_inv_1
    sg13g2_nand2_1 sg13g2_nand2_1
    sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_xnor2_1 sg13g2_mux2_1
    sg13g2_buf_2 sg13g2_buf_8
    sg13g2_sdfrbpq_1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8                  ;# inputs on one tie cell, the kit's fanout limit
set spare_reach 150.0                   ;# um
set spare_grid_x 216.0                  ;# um, columns of the staggered grid
set spare_grid_y 187.0                  ;# um, rows of the staggered grid
set spare_window 40.0                   ;# um, first search around a group's point
set spare_coverage_step 10.0            ;# um, spacing of the points that the coverage check takes
set spare_reach_limit 200.0             ;# um, no point may lie farther from a whole group
