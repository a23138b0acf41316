Tile views at the top's transitions, trial 1
============================================

The tile's slow view is now written with 70 ps of transition on its clock pin and 170 ps on its inputs, the largest that the top gave at the clock pins and on the worst round trip in release-2, and the top's flow gives the tile's clock pin 30 ps of setup uncertainty beyond the 3% for the derate behind a tile input (runs/release-2). The trial ran the top from synthesis through global routing with eight threads on the routed tile of release-2, whose views were written again. Detailed routing, sign-off and flat timing were not run.

The slow view's setup arc at read_grant grows from 206.3 ps to 225.2 ps, and the clock-to-output arcs by about 10 ps. The top's repair then works against the round trips through the switch that flat timing found:

.. list-table:: Top, release-2 against this trial (flow's figures)
   :header-rows: 1

   * - Stage
     - release-2
     - tile-views-1
   * - Setup after the clock stage's repair
     - -25.6 ps at tiles[3] read_grant
     - -40.9 ps at tiles[2] read_grant
   * - Hold buffers at the clock stage
     - 1,690
     - 1,627
   * - Global route overflow, usage
     - 0, 11.4%
     - 0, 11.45%
   * - Global route wire length
     - 665,343 um
     - 671,822 um
   * - Setup after global route repair
     - +0.72 ps
     - +0.18 ps
   * - Hold buffers after global route
     - 144
     - 139

Lines from the global route stage::

   Total          8656694        990903           11.45%             0 /  0 /  0
       final |       0 |       8 |       12 |      0 |     1 |    +0.0% |    0.178 |        0.0 |        0.0 |      0 | _79207_/ENA
   [INFO RSZ-0032] Inserted 139 hold buffers.

So the top closes at global route against a view that asks about 50 ps more on the worst round trip. Whether flat timing then passes is open until a routed run. The view is taken at one transition for every input, and 140 of the tile's 720 data inputs saw more than 320 ps in release-2, so the view holds only where the top keeps its transitions at tile pins within 170 ps. The top's constraints do not do that yet (a maximum transition on the tile's pins is refused by OpenSTA, STA-0100, and one for the whole design is the next change).
