Top ECO 3: V1 repair by a route, which opened a port net
========================================================

This run took the detailed route of route-top-4 once more through the top's ECO stage, now
without the delay cells of eco-top-2 (flow of commit 01bbfe1 with flow/eco_hold.tcl cut back,
eight threads). The stage swaps thresholds as before, then repairs the one marker that
signoff-top-5 found, a router V1 diagonal to the CLK pin's own V1 inside clock gate
_79164__clone5 (ICGx8DC), which breaks the deck's 23 nm corner rule (V1.S.2). The kit's technology
LEF has no such rule, so detailed routing cannot see it.

The repair
----------

flow/eco_route.tcl places every cell's own V1 cuts (154,189 of them, in cells of 114 masters) and
compares every router V1 with them. A router cut that stands diagonal to a cell cut closer than
23 nm gets a blockage on V1 over it, its net loses its wires, and detailed routing routes the net
again in its guides. The blockages are removed afterwards, and the scan runs again::

   eco: route round 1, 1 router V1 cuts under 23 nm corner to corner from a cell's V1
   eco:   clknet_leaf_9_clk_converter at (169596 10980) beside _79164__clone5, 10 nm across and 18 nm up
   eco: 1 nets routed again
   eco: 0 router markers after the route
   eco: route round 2, 0 router V1 cuts under 23 nm corner to corner from a cell's V1

The router walks the whole die even for one net. Pin access took 9 min, and the first pass 27 min.
That pass read 64 spacing markers on M1 and M2 between existing wires, which the full route had
not reported, and the second pass kept them. The guide passes cleared them (8, then 0), so a few
nets besides the clock net were routed again: the wire length went from 576,374 to 576,234 um.
The route took 53 min, and the whole stage 1 h 23 min with a peak of 31 GB.

Results
-------

The flow's final report on the extracted route (6_report)::

   worst slack max 1.10
   baseband.fifo.memory[7][4]$_DFFE_PP_/SI   -2.41   slack (VIOLATED)

The setup figure is 0.14 ps below route-top-4's, and the hold figure is the scan input of
route-top-4, which sign-off read at +0.4 ps (signoff-top-5).

Sign-off (signoff-top-6, stopped after 16 checks) passed slack, corners, electrical and grid,
and failed its parasitics check at every corner::

   fail SS: 1 of 53069 loaded nets have no or partial parasitics (unrouted or open?): clk_baseband

The router had taken up clk_baseband, whose buffers sit among the spacing markers above, and
routed it again between its two buffers only. The branch of 144 um on M6 and M7 to the port on
the north edge was gone, which is the 140 um of wire that the route lost. The router reported no
marker, and the stage has no check for opens.

What follows
------------

A route of the whole die for one via costs an hour and can change nets far from it, here a port
net, so the repair no longer routes. It moves the router's via along its own M2 wire, by
encoding the net's wire again with the one point changed (eco-top-4). The decoder's patch
rectangles have no Tcl binding, so their deltas are read from the wire's stream, and each wire
is first encoded back unchanged and compared with its stream.
