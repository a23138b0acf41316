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

Results
-------

.. image:: final.png

The flow's final report on the extracted route (6_report) gives the figures of route-top-4,
since no wire but the one via moved::

   worst slack max 1.24
   -2.26 Startpoint: scan_in[2] (input port clocked by clk_core) Endpoint: baseband.fifo.memory[7][4]$_DFFE_PP_

flow/check_cells.tcl and flow/check_floorplan.tcl pass on the final database::

   hold buffers: 2628 cells, 268.16 of 7957.20 um2, 3.37% (limit under 10%) PASS
   SLVT cells: 4013 of 50682, 7.92% (limit 25%) PASS
   FLOORPLAN PASS

The clock report (flow's parasitics, with the routed tile of signoff-tile-3) is unchanged from
route-top-4::

   clk_core         34718     226.8     444.1     377.4     217.4     217.4
   clk_core insertion: max 444.1 ps, 26512 sinks over 335 ps (limit 350 ps) FAIL
   clk_core skew: 217.4 ps over 34426 unscheduled sinks (limit 80 ps) FAIL

Flat timing on sign-off's netlists and parasitics (signoff-top-7 with signoff-tile-3) reads the
same misses as on signoff-top-5::

   setup func slow: WNS -0.1 ps, TNS -0.1 ps, 1 violating endpoints FAIL
   hold func fast: WNS -0.4 ps, TNS -0.7 ps, 2 violating endpoints FAIL
   hold shift fast: WNS -0.4 ps, TNS -0.7 ps, 2 violating endpoints FAIL

The setup miss is the path from tiles[3].processor enable_delayed into
switch.line_second_valid[3]. The ECO's setup step took the three paths through a tile pin that the
flow read under 10 ps, and this one was not among them, so flat timing reads it more than 10 ps
below the top's own figure. The tile launches it behind its six delay buffers of the skew
schedule, about 200 ps of clock inside the tile, and 5% of that is already 10 ps. The margin at
tile outputs must be set from flat timing, path by path, and not from a single figure.

The scan shift simulation passes through all 16 chains of this top, with the routed tiles'
netlists in place (make scan-shift-stowage_dfe SCAN_STAGE=6_final, 378 s).
