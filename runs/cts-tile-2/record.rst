Tile clock tree trials 2
========================

The tile's tree of run route-tile-3 reached its registers at 314 to 374 ps at SS, and the top adds its own trunk in front of it. The structure was port, three buffers, the tile's own gate, three buffers, a synthesis gate, and three more buffers: two gate levels, each with a tree under it. These trials ran the tree builder on the placed tile of route-tile-3 (placement parasitics, SS, the port driven by the BUFx2 of the limits), with the flow of commit 3707679 and each change applied to the database in the trial script. The figures are the arrival at the tile's 6,627 registers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates
     - Min, mean, max (ps)
     - Clock cells
   * - I2
     - nested, ICGx8DC SLVT, a tree under each gate
     - 281.5, 309.5, 339.4
     - 1,542
   * - m1
     - one level: 109 synthesis gates moved to the root clock, enables ANDed
     - 262.8, 282.9, 312.3
     - 1,517
   * - s32
     - one level, gates over 40 sinks cloned by location, 32 a clone
     - 223.5, 244.8, 257.8
     - 1,587
   * - s24
     - one level, clones of 24, a tree under each gate
     - 222.5, 247.6, 257.1
     - 1,554
   * - n24
     - one level, clones of 24, a tree only from the port to the gates
     - 191.3, 218.7, 234.5
     - 127

In m1 the slowest path still crossed five delay buffers that the builder put in to balance one gate's subtree against another. Cloning the gates by location takes the large subtrees away, and leaving no tree under the gates takes away the two buffer levels that the builder puts even under a gate of 17 registers. A gate of 24 to 32 registers is driven straight by the ICGx8DC at about 50 ps of slew at SS. The last row is what the flow now does (flow/clock_gates.tcl, flow/clock_pre.tcl).

Trials of the tree builder's own options on the one-level tile, on the placed database of route-tile-4, changed little:

.. list-table::
   :header-rows: 1

   * - Options
     - Min, mean, max (ps)
   * - BUFx12f, BUFx8, BUFx4f (the tile's settings)
     - 194.5, 218.8, 230.6
   * - BUFx16f and BUFx12f, BUFx16f root, 100 um, leaves of 30 within 60 um
     - 188.5, 213.8, 223.2
   * - BUFx16f and BUFx12f, BUFx16f root, leaves of 50 within 80 um
     - 192.6, 218.4, 229.7

The port's own stage takes 49 ps of each figure, so the tile's tree is about 180 ps from its pin at placement. The tile keeps its settings.
