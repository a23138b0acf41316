Top routing 3
=============

The top was rebuilt by make from synthesis, on the tile of run route-tile-4 (its views written from the routed tile, one corner a session), with the flow of commit 305b502: one-level clock gates cloned by location and by spread, one tree per clock with the top's own buffer settings (runs cts-top-1), scan chains that begin and end beside their ports, 20% repair margins on slew and capacitance, the ECO stage, and the power grid with the narrower macro halo and the 2.0 um mesh. The RTL is that of commit 065269b. The die is 238.14 x 471.96 um, 0.54 um narrower than route-top-2's because the tile is.

Placement and the tree
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-2
     - route-top-3
   * - Clock gates
     - 148 nested
     - 72 moved up a level, 280 clones, largest load 43 sinks
   * - Longest scan chain
     - 2,892 flops, chains of one tile chain
     - 3,316 flops, every chain with its own first and last flop
   * - Setup at detailed placement (SS)
     - -30.5 ps (placement-top-7)
     - -22.7 ps
   * - clk_core tree
     - 302 delay buffers, registers 473 to 866 ps
     - 242 buffers in two trees, four levels, 1 delay buffer
   * - Hold buffers at the tree stage
     - not recorded
     - 2,238 (2,095 endpoints)
   * - Setup after global routing
     - -3.0 ps
     - +0.14 ps, no slew or capacitance violation
   * - Global route overflow
     - 0
     - 0 (11.6% of the resources used)

The scan shift simulation passes through all 16 chains on the placed top, with the tiles' netlists in place (make scan-shift-stowage_dfe SCAN_STAGE=3_place, 345 s).

The clock report ran flat at the tree stage, with this top's netlist and placement parasitics (clock wires at M6) and the routed tile's netlist and parasitics from signoff-tile-3::

   clock            sinks    min ps    max ps   mean ps   skew ps spread ps
   clk_core         34718     260.0     472.4     401.8     212.4     212.4
   clk_converter     1177     122.4     135.4     129.7      13.0      13.0
   clk_baseband       169     200.5     204.5     202.9       4.0       4.0
   clk_ring           177     210.5     235.2     220.4      24.8      24.8
   clk_core insertion: max 472.4 ps, 26508 sinks over 335 ps (limit 350 ps) FAIL
   clk_core skew: 212.4 ps over 34426 unscheduled sinks (limit 80 ps) FAIL

The maximum fell from 737.9 ps (signoff-top-1) to 472.4 ps. The tiles' registers make the late end, and the top's own registers the early one, because the tree builder no longer delays the top's registers to the tiles' level. The delay-line macros are 95 to 118 ps ahead of the mean and the accumulators up to 65 ps behind it, which the clock report counts against their planned 0 ps. The 2,238 hold buffers are the price of the same skew on the paths from the top into the tiles.

Routing and the ECO
-------------------

.. image:: final.png

Detailed routing reached zero markers in five passes in 1 h 24 min on eight threads (12,609, 1,176, 730, 9 and 0 markers), against seven passes and 2 h 30 min for route-top-2, with a peak of 31 GB. The ECO stage then ran on the detailed route::

   eco: before
   worst slack max -14.1
   worst slack min -7.0
   eco: 15 slew and 0 capacitance violations
   eco: 12 slew drivers swapped to SLVT, 3 violating pins with no swap
   eco: round 1, 1 failing endpoints, 7 cells swapped to SLVT
   eco: SLVT 3938 of 50314 cells, 7.8%
   eco: after
   worst slack max 8.7
   worst slack min -7.0
   eco: 0 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, extracted parasitics)
     - route-top-2
     - route-top-3
   * - Setup at SS
     - -26.7 ps, 15 endpoints
     - +8.66 ps, none failing
   * - Hold at FF
     - 3 violations
     - 7 violations, worst -7.0 ps, on clk_baseband FIFO paths (read_acknowledge into read_gray)
   * - Slew and capacitance violations
     - 94 slew
     - 0
   * - Wire length
     - 577,460 um
     - 575,524 um
   * - Cells, cell area
     - 53,004, 8,117.6 um2
     - 50,331, 7,904.7 um2
   * - Hold buffers (flow/check_cells.tcl)
     - 5.01%
     - 3.03% (2,345 cells)
   * - SLVT cells
     - 10.1%
     - 7.8%

flow/check_floorplan.tcl passes on the final database (53.3% utilization counted as sign-off counts it, keep-out empty of cells, routing and grid, chains whole). The clock report ran flat on the flow's extracted parasitics of this top (6_final.spef for both corners) with the routed tile of signoff-tile-3::

   clk_core         34718     225.5     441.5     370.2     216.0     216.0
   clk_converter     1177     116.8     133.5     125.0      16.7      16.7
   clk_baseband       169     149.2     155.6     152.6       6.4       6.4
   clk_ring           177     158.9     177.3     169.0      18.4      18.4
   clk_core insertion: max 441.5 ps, 26508 sinks over 335 ps (limit 350 ps) FAIL
   clk_core skew: 216.0 ps over 34426 unscheduled sinks (limit 80 ps) FAIL

clk_core is 296 ps shorter at its latest sink than in signoff-top-1, and the other three clocks pass. The flat timing script was not run on this database, because it reads sign-off's parasitics of both corners. Sign-off of this database is signoff-top-2.
