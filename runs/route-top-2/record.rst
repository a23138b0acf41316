Top routing 2
=============

The top of run placement-top-7 (RTL a7863e5, flow a4740dd) was carried on through the tree, global and detailed routing, the final stage and the GDS, in its own work folder and driven straight through the flow's stages, with the tile views of run route-tile-2 (written from that routed tile, one corner a session) and that tile's GDS merged in. The die is the outline's, 238.68 x 473.04 um. This is the top's first GDS.

Figures at SS with 5% OCV and the 10% SRAM derate (an estimate) for setup, and FF for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold
     - Notes
   * - placement, before repair
     - -30.5 ps
     - -624 ps
     - -35.5 ps
     - 46,674 cells
   * - clock tree, after repair
     - -3.0 ps
     - -6.9 ps
     - met, 10 ps margin
     - 332 hold buffers inserted, 2,871 endpoints before; hold buffers 4.64% of cell area, SLVT 10.1%
   * - global route, after repair
     - -2.1 ps
     - -3.3 ps
     - met, 10 ps margin
     - 2 more hold buffers; no overflow, M3 20.1%, M7 7.9%
   * - final (the flow's report)
     - -26.7 ps
     - -131 ps
     - 3 endpoints
     - 15 setup endpoints; 94 slew misses up to 541 ps against 320 ps; fmax of clk_core 1,092 MHz

Detailed routing reached zero markers in seven passes, 2 h 22 min on eight threads (15,274, 1,447, 838, 41, 1, 1 and 0 markers). The first two passes took 53 and 58 minutes. The route has 577,455 um of wire and 533,614 vias. Cells: 53,004, of them 4,003 hold buffers (5.01% of 8,117.6 um2) and 5,346 SLVT (10.1%), from flow/check_cells.tcl on the final database.

What the final report shows
---------------------------

The setup misses appeared only after detailed routing, and they are long top nets driven by weak cells. The worst is the output scheduler's report_ready to tile 1, whose SDFHx1 drives 25.6 fF through an INVx1 across the die::

   scheduler.report_ready[1]$_SDFF_PP0_/QN    (25.6 fF, 332.7 ps slew)   882.42
   _43147_/Y (INVx1)                          (14.9 fF, 234.8 ps slew)  1123.17
   tiles[1].processor/report_ready                                      1129.25
   slack                                                                 -26.74 (VIOLATED)

The 94 slew misses are of the same kind. Global routing's parasitics had not shown them, and the flow does no repair after detailed routing. They want a repair of the routed database as a scripted ECO stage (repair_design, then incremental global and detailed routing).

The clock tree
--------------

The tree builder balanced the top's registers to the tiles' own latency, which their views give as 368 to 391 ps, and inserted 302 delay buffers for clk_core to do so. At the clock-tree stage (placement parasitics, SS) the tiles' clock pins are reached at 261 to 303 ps and the top's registers at 473 to 866 ps (mean 722 ps), the SRAM clock pins at 688 to 879 ps. The other clocks are short: clk_converter 71 to 179 ps, clk_baseband 176 to 254 ps, clk_ring 159 to 246 ps. clk_core is twice the specification's 350 ps, and only a tile tree of about 200 ps with a short top trunk brings it inside. That is the next clock work.

Not run here: any repair after detailed routing. The sign-off run on this database is signoff-top-1.

.. image:: final.png
