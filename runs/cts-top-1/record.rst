Top clock tree trials 1
=======================

These trials ran the tree builder on a placed top of this flow (clock gates moved to one level and cloned by location, commit 1280702 before the top's own settings), with the tile's views of its clock-tree stage, whose slow view gives the tile 129 to 140 ps from its pin. Each row applies its change in the trial script and reads arrivals at SS with placement parasitics. The last column adds the tile's 135 ps to the latest tile pin, which is about where the tiles' registers land flat.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_core registers, min, mean, max (ps)
     - Tile pins (ps)
     - SRAM pins (ps)
     - Tile registers, about (ps)
   * - c
     - the tile's settings (BUFx12f, BUFx8, BUFx4f)
     - 328.5, 366.0, 508.4
     - 335.9 to 359.9
     - 371.4 to 557.4
     - 495
   * - a
     - c, and gates cloned until each clone's sinks lie within 40 um
     - 321.2, 351.0, 455.2
     - 324.6 to 346.1
     - 337.7 to 368.7
     - 481
   * - b
     - a, with BUFx16f and BUFx12f, a BUFx16f root, repeaters 60 um apart
     - 277.1, 309.4, 412.3
     - 282.3 to 301.8
     - 298.2 to 322.2
     - 437
   * - h
     - b with clones within 30 um, repeaters 100 um apart, leaves of 30 sinks within 60 um, M6 wire
     - 270.8, 292.9, 356.2
     - 274.2 to 284.9
     - 267.2 to 316.8
     - 420
   * - g
     - h with clk_core moved up to y 169.5 um
     - 259.0, 281.2, 344.4
     - 262.5 to 273.3
     - 255.6 to 305.2
     - 408
   * - p
     - h with a BUFx16f at each clock port
     - 282.3, 303.8, 367.6
     - 284.6 to 295.4
     - 277.6 to 327.2
     - 430
   * - trunk
     - h with the tile pins taken off the tree and fed by repeater trunks of their own (BUFx16f every 50 um)
     - 314.9, 335.6, 409.1
     - 199.0 to 311.3
     - 306.0 to 351.2
     - 475

Two rows with an M7 wire estimate (e and f) read 20 to 30 ps less than h. They are left out, because the clocks route on M6 and M7 and M6 is the resistive one.

In c the delay-line gate, with 15 sinks that include three SRAM clock pins 130 um apart, put 163 ps of wire between the gate and its farthest register, and the SRAMs came at up to 557 ps. Cloning by spread (a) fixed that. In g the clock reaches the tile column this way::

   port clk_core
   clkbuf_0_clk_core/Y           BUFx16f   126.3
   clkbuf_2_3_0_clk_core/Y       BUFx16f   174.4
   clkbuf_3_7__f_clk_core/Y      BUFx16f   218.8
   clkbuf_leaf_54_clk_core/Y     BUFx16f   265.9

The port's own stage and the unbuffered wire to the root buffer at the sinks' centre take 126 ps, and each level after it about 47 ps. A buffer at the port (p) or trunks of repeaters to the tiles (trunk) made it worse: the port then drives more load, every register comes later, and a repeated M6 line costs 0.5 to 0.6 ps per um at SS, so the farthest tile pin, about 380 um from the port, is still reached at 311 ps. Moving clk_core up the west edge (g) gains 12 ps, but at y 169.5 um the pin sits beside a macro. The gap between banks 1 and 2 would gain about 6 ps, and the port stays where the plan puts it.

The flow takes h for the top (flow/stowage_dfe/config.mk). With the routed tile's 164 ps, its tiles' registers are expected near 450 ps flat, against 350 ps. This is the third well-founded attempt at the insertion limit (after the stock trees of route-top-2 and the one-level gating of cts-tile-2), and the cause is the die's size: 238 x 472 um for 145,594 cells, where the plan had 162 x 324 um for 50,000.
