Tile routing 4
==============

The tile was rebuilt by make from global placement to GDS with the clock gates of commit 1280702: one gate level, gates cloned by location to about 24 registers, every gate an SLVT ICGx8DC, and a tree only from the clock port to the gates (runs cts-tile-2). The RTL is that of commit 065269b, the same as route-tile-3 in function. The flow read the working tree between commits 3707679 and 1280702, and the database is the same as the committed scripts give: the scan chain list and the gate clones were checked to be identical.

.. image:: final.png

.. list-table::
   :header-rows: 1

   * - Figure
     - route-tile-3
     - route-tile-4
   * - Clock gates (after cloning)
     - 143
     - 355
   * - Clock buffers of the tree
     - about 1,500 in the trials of cts-tile-2
     - 110 and 6 delay buffers
   * - Hold buffers at the clock tree and global route
     - not counted in its record
     - 222 and 22
   * - Hold buffer area, share of cell area
     - 0.85%
     - 0.53%
   * - SLVT share of cells
     - 13.5%
     - 10.9%
   * - Cells
     - 27,099
     - 25,857
   * - Global route overflow
     - 0
     - 0 (M2 55.6%, M3 47.1%, M4 40.2%)
   * - Detailed route
     - ten passes, 3 h 45 min
     - five passes, 32 min (8,227, 1,218, 746, 23 and 0 markers)
   * - Wire length
     - 176,715 um
     - 167,489 um
   * - Flow's final setup slack at SS
     - 0.0 ps
     - +2.86 ps

The clock tree stage reached the registers at 194 to 230 ps at SS with placement parasitics, and the routed tile's slow view gives 164 to 166 ps from its clock pin, where route-tile-3's gave 368 to 391 ps.

The ECO stage ran for the first time on a tile. Its first version extracted the parasitics in the database that it then saved, and sign-off of that database (the first try of signoff-tile-3, stopped) failed routing with 7,582 M2 minimum-area markers and 1,383 M3 corner-spacing markers, and LVS and DRC with 10 wires missing from the GDS, where the router had left no marker. The extraction now runs in a process of its own on the saved route (flow/eco_extract.tcl), and the second try passes. The ECO's lines::

   worst slack max -0.7
   eco: round 1, 1 failing endpoints, 5 cells swapped to SLVT
   worst slack max 2.9

Sign-off (signoff-tile-3, `signoff run signoff/processing_tile.toml -j 6 --record`) gives SIGNOFF PASS: setup +3.5 ps at SS, hold +5.9 ps at FF, clock arrival 189.6 ps at SS from the port with its BUFx2 drive, skew 38.2 ps, clock slew 45 ps, IR drop 0.32%, no DRC marker outside the classes that stock blocks break. Power on the workload at TT is 6.53 mW against 5.11 mW in signoff-tile-2, of which 3.50 mW is clock power. The larger gates and their clones cost about 1.4 mW for each tile, 5.7 mW for the slice.
