Top ECO 2: delay cells for hold, stopped by the router
======================================================

This run took the detailed route of route-top-4 again through the top's ECO stage at commit
01bbfe1, which added three steps to it: SLVT swaps on paths through tile pins under 10 ps of setup
slack, a delay cell (HB1xp67, RVT) ahead of every endpoint still under the hold margin after the
threshold swaps, with 16 ps at tile inputs, and a detailed route of the changed nets in which
every router V1 that stands diagonal to a cell's own V1 closer than the deck's 23 nm is blocked.

The margin at tile inputs comes from flat timing. On route-top-4 the tile input
read_return_data[59] of tiles[0] had 10.8 ps of hold slack at FF at the top, with the flow's
extracted parasitics and the tile's fast view, and -0.4 ps flat through the routed tile
(signoff-top-5 with signoff-tile-3).

What ran
--------

The swaps gave the same result as in route-top-4 (one SLVT swap for setup, 84 hold swaps). The
delay cells went in at 66 endpoints, 61 of them tile inputs and five the scan inputs of the
baseband FIFO that swaps cannot slow. Each kept at least 378 ps of setup slack::

   eco:   hold buffer at baseband.fifo.memory[7][4]$_DFFE_PP_/SI, hold -2.3 to 4.4 ps, setup 678.2 to 656.2 ps
   eco:   hold buffer at tiles[0].processor/read_return_data[59], hold 10.8 to 21.6 ps, setup 702.8 to 675.9 ps
   eco: 66 hold buffers of 66 endpoints under 8 ps, or 16 ps at a tile pin

The figures after insertion are only a guide. A net that loses a pin also loses its extracted
parasitics, and one of them, the link into tiles[1].processor/scan_in[0], then read -10.0 ps
because its wire delay was gone. Legalization moved the 66 cells by 1.9 um at most.

The V1 scan found the one marker of signoff-top-5 and no other, among 154,189 V1 cuts inside
cells of 114 masters::

   eco: route round 1, 1 router V1 cuts under 23 nm corner to corner from a cell's V1
   eco:   clknet_leaf_9_clk_converter at (169596 10980) beside _79164__clone5, 10 nm across and 18 nm up

Detailed routing of the 133 changed nets walked the whole die. Pin access took 8.8 min, the
first pass 26 min and left 340 markers, and the second 68. The third stopped::

   [ERROR DRT-1231] Pin baseband.fifo.memory\[3\]\[1\]$_DFFE_PP_/SE does not have access point

The flop sits beside the delay cells of the baseband FIFO's scan inputs, and the router found no
access to its SE pin once a new cell abutted it. The stage failed after 1 h 13 min, and nothing
was kept.

What follows
------------

The delay cells are left out of the stage for now, and the V1 repair runs alone (eco-top-3). The
tile inputs' hold margin at the top stays open in signoff/pending under flat_timing. A later form
needs a site of padding beside each new cell so that its neighbours keep their pin access, and
the wires of those neighbours' nets cut as well, and it costs a route of the whole die, about an
hour, each time.
