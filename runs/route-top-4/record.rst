Top routing 4
=============

The top was run again from the placement of route-top-3 (flow of commit 305b502, the tile of
route-tile-4), with two changes from commit df0a2f4: clock tree leaves of at most 20 sinks within
40 um, and hold swaps in the top's ECO (flow/eco_hold.tcl). It answers the two items that
signoff-top-2 left open, clock slew at TT and hold at FF.

The tree
--------

In route-top-3 the leaf buffer clkbuf_leaf_100_clk_core_regs drove 31 sinks spread over
34 x 86 um after legalization, against the 60 um asked for, and sign-off read 82.3 ps of clock
slew at TT on nine of its registers. With leaves of 20 sinks within 40 um the tree has 279 leaf
nets instead of 220, and no register leaf is among the widest. At the tree stage, with placement
parasitics at TT, the clock pins over 60 ps went from 15 to 8, one clock gate and seven registers
of the ring node, which sign-off had read at no more than 54.5 ps on the routed route-top-3. On
the routed database, with the flow's extracted parasitics at TT, the slowest register clock pin
is ring.node_id[3] at 54.5 ps, and the slowest of the core registers is at 51.3 ps.

A hold margin of 20 ps in the repair after the tree and after global routing was tried as well,
to cover the scan links that lost up to 17 ps from the global-route estimate to the extracted
route. At the tree stage it found 8,997 endpoints under the margin against 2,211 at 10 ps, and
after 3,470 iterations it had inserted 1,211 buffers with one tile input pin (read_grant) stuck
at -32.8 ps, where the repair at 10 ps inserts 154 in all. It was stopped, and the run went on
from the tree and global route made at 10 ps. A hold buffer on every scan input under 20 ps after
global routing was ruled out on the same count (6,271 of the 8,279 endpoints under 20 ps on
route-top-3, with placement parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-3
     - route-top-4
   * - Leaf nets of the trees
     - 220
     - 279
   * - Hold buffers at the tree stage
     - 2,238 (2,095 endpoints)
     - 154 (2,211 endpoints)
   * - Hold buffers after global routing
     - 107
     - 279
   * - Setup after global routing
     - +0.14 ps
     - +1.05 ps
   * - Global route overflow
     - 0
     - 0 (11.6% of the resources used)

Routing and the ECO
-------------------

.. image:: final.png

Detailed routing reached zero markers in five passes in 1 h 14 min on eight threads (13,134,
1,436, 902, 20 and 0 markers), with a peak of 30 GB. The ECO stage then ran on the detailed
route::

   eco: before
   worst slack max -17.4
   worst slack min -3.3
   eco: 19 slew and 0 capacitance violations
   eco: 17 slew drivers swapped to SLVT, 2 violating pins with no swap
   eco: round 1, 5 failing endpoints, 18 cells swapped to SLVT
   eco: after
   worst slack max 1.2
   worst slack min -3.3
   eco: hold round 1, 18 endpoints under 4 ps, 14 cells to a slower threshold, hold -3.2 ps after
   eco: hold round 2, 6 endpoints under 4 ps, 0 cells to a slower threshold, hold -3.2 ps after
   eco: 14 hold swaps kept of 18 tried

The first form of the hold step kept or undid the swaps of a round together. On this database
its first round of 15 swaps took the worst hold slack from -3.3 to -6.7 ps and was undone,
because a slower cell also gives a slower edge at the flop it drives, whose hold time grows with
it, and a slower flop needs a longer hold time on its own inputs. The step now keeps a swap only
when its path gains and neither worst slack falls, and it takes a flop only while its inputs keep
10 ps of hold slack.

The six endpoints left under 4 ps are scan inputs fed from scan_in ports (five chains' first
flops in the baseband FIFO, and a tile's scan_in pin), each through one to two RVT buffers, so no
swap can slow them. The worst, scan_in[2] into baseband.fifo.memory[7][4], is at -3.2 ps, because
its flop's clock arrives 34 ps after the mean that the port's delay counts from. These paths need
their margin from the hold repair before routing.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, extracted parasitics)
     - route-top-3
     - route-top-4
   * - Setup at SS
     - +8.66 ps
     - +1.24 ps, none failing
   * - Hold at FF
     - 7 violations, worst -7.0 ps
     - 1 violation, -3.2 ps (scan_in[2])
   * - Slew and capacitance violations
     - 0
     - 0
   * - Wire length
     - 575,524 um
     - 576,374 um
   * - Cells, cell area (flow/check_cells.tcl)
     - 50,331, 7,904.7 um2
     - 50,682, 7,957.2 um2
   * - Hold buffers
     - 3.03% (2,345 cells)
     - 3.37% (2,628 cells)
   * - SLVT cells
     - 7.8%
     - 7.91%

The scan shift simulation passes through all 16 chains of the routed top, with the routed
tiles' netlists in place (make scan-shift-stowage_dfe SCAN_STAGE=6_final, 397 s, longest chain
3,316 flops). flow/check_floorplan.tcl passes on the final database (52.6% starting utilization on the
floorplan database, keep-out empty of cells, routing and grid, chains whole). The clock report
ran flat on the flow's extracted parasitics of this top with the routed tile of signoff-tile-3::

   clk_core         34718     226.8     444.1     377.4     217.4     217.4
   clk_converter     1177     117.0     134.0     125.0      17.0      17.0
   clk_baseband       169     149.2     155.6     152.6       6.4       6.4
   clk_ring           177     158.8     177.4     168.8      18.6      18.6
   group delay_line_read: 12 pins, planned +0.0 ps, measured -127.6 to -83.1 ps from the mean, 12 outside 15 ps FAIL
   group accumulator: 280 pins, planned +0.0 ps, measured -0.7 to +60.8 ps from the mean, 234 outside 15 ps FAIL

The smaller leaves cost clk_core 2.6 ps at its latest sink. Sign-off of this database is
signoff-top-3.

Second ECO
----------

signoff-top-3 read hold at -0.8 ps on a switch scan link that the flow had at 4 ps or more, and
at -0.3 ps on the scan_in[2] path. The ECO was run again on the same detailed route (commit
b60bee2) with a target of 8 ps, the capturing flop tried at its other thresholds, and a swap
kept only when the total negative hold slack does not fall either::

   eco: hold round 1, 73 endpoints under 8 ps, 70 swaps kept, hold -2.1 ps after
   eco: hold round 2, 33 endpoints under 8 ps, 25 swaps kept, hold -2.0 ps after
   eco: 95 hold swaps kept of 124 tried

A first try without a stop rule ran four rounds of 73, 33, 43 and 59 endpoints, trading paths
near the target for each other, and was stopped. The rounds now end when the count no longer
falls. In the flow's timing one path is left below zero, scan_in[2] into
baseband.fifo.memory[7][4] at -2.0 ps, whose capturing flop now is RVT. Setup stays at +1.2 ps,
and SLVT falls to 7.83% of the cells.
The stages from fill to GDS were run in a copy of the build folder beside signoff-top-3 and the
results moved into the build folder, with the ECO and finish stamps rewritten from the committed
files.

Third ECO
---------

The sign-off run of the second ECO (signoff-top-4, stopped once its timing checks were in) read
one hold miss, -0.7 ps on the scan link switch.line_second_word[14] QN into
switch.line_second_tag[26] SI through a hold buffer, which the flow times at +6.7 ps because the
capturing flop's clock leaf (clkbuf_leaf_68_clk_core) reads 10 ps later in sign-off's
extraction. The path was under the 8 ps target, but the launching flop was never tried: the
check of a flop's input hold slack also read its clock pin, whose slack is that of the paths the
flop launches (6.7 ps, under the 10 ps floor). With the clock pin left out (commit 2e0e142)::

   eco: hold round 1, 73 endpoints under 8 ps, 71 swaps kept, hold -2.3 ps after
   eco: hold round 2, 16 endpoints under 8 ps, 11 swaps kept, hold -2.3 ps after
   eco: hold round 3, 7 endpoints under 8 ps, 2 swaps kept, hold -2.3 ps after
   eco: hold round 4, 5 endpoints under 8 ps, 0 swaps kept, hold -2.3 ps after
   eco: 84 hold swaps kept of 122 tried

In the flow's timing the one path left below zero is again scan_in[2] into
baseband.fifo.memory[7][4], at -2.3 ps, which sign-off read at +0.0 to -0.3 ps after the first
two ECOs. Setup stays at +1.2 ps, hold buffers at 3.37% of cell area and SLVT at 7.91% of the
cells. The stages from fill to GDS were again run in the copy and the results moved into the
build folder, and sign-off of this database is signoff-top-5. The scan shift simulation passes
again on this final database (445 s).
