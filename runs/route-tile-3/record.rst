Tile routing 3
==============

The tile was rebuilt from synthesis on the RTL of commit 75df93d (assertions only since route-tile-2) with the flow of commit a4740dd, which adds three things at the tile:

- Scan elements are grouped by the clock gate above them before the snake order (flow/scan_stitch.tcl). The tile's chains now have 144 such groups and 36.1 mm of links, against 19.9 mm in plain bands.
- Every clock gate is swapped to ICGx4 before the tree (flow/clock_gates.tcl), as at the top.
- Each chain's last flop drives its scan_out port through a BUFx4f placed at the port.

Figures at SS for setup and FF for hold, 5% OCV, with the flow's 10 ps hold margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-tile-2
     - Route 3
   * - placed setup WNS, before repair
     - -33.9 ps (placement-tile-4)
     - -31.6 ps, sample_valid into the scheduler
   * - endpoints with hold misses before repair, after the tree
     - 4,863 (tree 1)
     - 414
   * - hold buffers inserted after the tree, after global route
     - 5,030, 110
     - 33, 53
   * - setup WNS after the tree's repair
     - -35.1 ps, work_gate's enable
     - +0.9 ps
   * - setup WNS after global route
     - not recorded (-17.1 ps in the final database)
     - +0.6 ps
   * - hold buffers (flow/check_cells.tcl)
     - 10.01% at global route, 10.03% final
     - 0.85% at global route (399 cells)
   * - SLVT cells
     - 11.5% final
     - 13.5% at global route
   * - cells
     - 31,922 final
     - 27,099 at global route

At placement the accumulator's add and bypass has 109.3 ps of slack and needs no clock offset (make report-processing_tile).

The scan order is what removed the hold buffers: gate sizing alone had left the hold misses nearly as they were (run cts-tile-1). The setup miss on work_gate's enable from the reset and tile_enable ports was still there when the repair after the tree began (-20.1 ps, against -35.1 ps in tree 2), and this time the repair mended it. Why the repair reached it now and not before was not traced.

Global routing had no overflow (M2 58.6%, M3 48.4%, M4 43.9%).

Detailed routing and the final database
---------------------------------------

Detailed routing reached zero markers in ten passes, 3 h 45 min on eight threads (10,236, 1,685, 1,217, 149, 67, 11, 4, 3, 3 and 0 markers). The first three passes took about 35 minutes each, as in route-tile-2, and the last four were spent on three spacing markers on M2 and M3 in single regions. The route has 176,715 um of wire and 307,774 vias.

The flow's final report (one RC corner, SS for setup and FF for hold, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-tile-2
     - Route 3
   * - setup WNS
     - -17.1 ps, one endpoint
     - met (fmax of clk_core 1,134 MHz)
   * - hold violations
     - 2
     - 1
   * - slew, capacitance, fanout violations
     - 0
     - 0
   * - hold buffers (flow/check_cells.tcl)
     - 10.03%
     - 0.85%
   * - SLVT cells
     - 11.5%
     - 13.5%
   * - cells
     - 31,922
     - 27,099

The sign-off run on this database is signoff-tile-2. The top of run route-top-2 was built on the tile of route-tile-2, so this tile joins the top with the top's next build.

Tree trials on the placed tile
------------------------------

The tile's tree is still near the specification's 350 ps by itself. A script on a copy of the placed database built the tree with the flow's buffers and options and read the arrivals at every scan flop at SS with placement parasitics (the clock port's BUFx2 driving cell included, about 38 ps):

.. list-table::
   :header-rows: 1

   * - Tree
     - min, mean, max (ps)
   * - flow (ICGx4 RVT, sink clustering)
     - 313.6, 342.7, 374.0
   * - no sink clustering
     - 325.2, 347.4, 391.6
   * - -balance_levels, or -delay_buffer_derate 0
     - 313.6, 342.7, 374.0
   * - sink clusters of 40 within 80 um
     - 313.6, 344.0, 374.0
   * - gates clustered 16 within 100 um
     - 312.9, 339.5, 383.4
   * - gates ICGx4 SLVT
     - 285.2, 314.0, 360.4
   * - gates ICGx8DC SLVT
     - 281.5, 309.5, 339.4
   * - ICGx8DC SLVT, buffers every 40 um
     - 267.3, 307.2, 339.4

Only the gate cell moves the tree. The rest is structure: the deepest flops sit behind the tile's work_gate and a second gate, and each of the three nets on the way gets three levels of buffers from the tree builder (port 38 ps, three buffers 60 ps, gate 45 ps, three buffers 77 ps, gate 32 ps, three buffers 80 ps on the path traced). A tree within the chip's 350 ps, with the top's trunk in front of it, needs one gating level in the tile and fewer buffer levels per net, which is the next clock work.

.. image:: final.png
