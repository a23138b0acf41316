Top placement 7
===============

The top was placed on the RTL of commit a7863e5 with the flow of commit a4740dd, in the flow's own work folder but driven straight through its stages, because the Makefile would have rebuilt the tile from synthesis first. The tile views are those of run route-tile-2, written from the routed tile. Three RTL changes in the resampler's datapath are new since placement 6:

- Each multiply by mu ends its stage as a sum vector and a carry vector from a tree of 3:2 compressors (commit 11f3e83). The product-sum stage after it adds the two, and that stage held only a two-operand add before.
- The I and Q copies of mu are made in kept processes (commit 8a297fa). Placement 6 still had one flop per bit, because the keep attribute sat on the signals, and synthesis had merged the registers behind them. A synthesis of the datapath alone now keeps the 36 copies.
- The data registers of the datapath load on every cycle, so synthesis puts no clock gate on its stages (commit a7863e5). Run route-top-1 found gated stages of the resampler built 185 ps apart by the tree builder.

Figures at SS with ideal clocks and placement parasitics, before timing repair (make report-stowage_dfe):

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 6
     - Placement 7
   * - setup WNS
     - -158.7 ps
     - -30.5 ps
   * - setup TNS
     - -5,250 ps
     - -624 ps
   * - hold WNS (FF)
     - -21.1 ps
     - -35.5 ps
   * - cells, SLVT
     - 51,227, 8.8%
     - 46,674, 6.7%
   * - standard-cell area
     - 7,529 um2
     - 7,210 um2
   * - delay-line read
     - +115.6 ps
     - +129.1 ps

The multiplies no longer appear among the failing paths. The worst path is now the update of a phase accumulator, which starts at the converter word split's select register. That register drives 27 loads through two placement buffers with a 151 ps slew at its own output::

   receive.split_select[1]$_SDFFCE_PP0P_/QN      121.17  (15.0 fF, 150.7 ps slew)
   place9656/Y (BUFx10)                          240.95  (fanout 27)
   resampler.position[89]$_SDFFE_PP1P_/D         858.62
   slack                                         -30.50 (VIOLATED)

The other misses are the same accumulator from other bits, and the converter port register receive.port_data[126]. The placed top is now within 5% of the period (44 ps), the placed-timing target of the trial netlist. The cell count fell by 4,553, mostly the enable multiplexers and clock gates of the datapath's stages. The hold misses are before repair, which the clock tree stage does.

.. image:: placed.png
