Top ECO 4: V1 repair by moving the via
======================================

This run took the detailed route of route-top-4 through the top's ECO stage with the repair of
flow/eco_route.tcl in its final form. The threshold swaps are those of eco-top-3 (one SLVT swap on
a path through a tile pin, 84 hold swaps). The repair then finds the one router V1 that stands
diagonal to a cell's own V1 closer than the deck's 23 nm, and moves it along its own M2 wire::

   eco: 114 cell masters with their own V1, 154189 such cuts placed
   eco: 1 router V1 cuts under 23 nm corner to corner from a cell's V1
   eco:   clknet_leaf_9_clk_converter via moved from (169605 10989) to (169592 10989) beside _79164__clone5
   eco: 1 vias moved, 0 router V1 cuts left under the corner rule

The via is a VIA12 where the net's M2 wire, coming from the east on the track at y = 10.989 um,
drops onto the top stub of the clock gate's CLK pin. The gate's own V1 on that pin lies 10 nm to
the east and 18 nm below. Moved 13 nm west, the cut is 23 nm across from it (29 nm corner to
corner). Before the move the step checked that the via's M1 stays on the pin's stub
(169.573 to 169.642 um), that no M2 of another net, pin or obstruction comes within 18 nm of the
longer wire end, and that no V1 comes within 23 nm of the moved cut. The net's wire was encoded
back unchanged first and matched its stream, and then encoded with the one point moved, which
lengthens the M2 wire by 13 nm. No other net changed, and nothing was routed.

The stage took about 13 min, most of it in two passes over every wire (the scan for the marker
and the search for neighbouring shapes).
