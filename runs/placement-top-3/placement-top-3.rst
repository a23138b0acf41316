Top placement 3
===============

The top was placed again on the RTL of commit 652c359, which closes the causes found in the first top placement: the delay-line grant is registered, each Farrow multiply by mu is split into two registered partial products, the stream select of the split is a registered one-hot copy, the core reset reaches each unit through its own registered copy, and config_address is copied per tile. The floorplan and the settings are those of the first top placement, and the tile views come from tile placement 4. Figures are at SS with 5% OCV, the 10% derate on the SRAMs' typical-only model (an estimate), the 26.7 ps setup uncertainty, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 3
   * - setup WNS
     - -168.0 ps
     - -51.4 ps
   * - setup TNS
     - -44,812 ps
     - -847 ps
   * - hold WNS (fast, before repair)
     - -182.7 ps
     - -175.7 ps
   * - cells, SLVT
     - 51,519, 9.7%
     - 51,118, 11.1%
   * - standard cell area
     - 7,315 um2
     - 7,442 um2
   * - delay-line read
     - +148.2 ps
     - +125.3 ps

Every remaining miss is in the resampler. The worst is the add of the two partial products with the next coefficient, about 33 bits in one stage::

   resampler.datapath.h3_high_3[0][7]/CLK              0.00
   _58335_/Y (MAJx2_ASAP7_75t_R)                      651.60
   resampler.datapath.s2_4[0][19]/D                   885.54   slack -51.43 (VIOLATED)

and the partial products themselves follow at -41 ps (mu_2 into h3_low_3). The low partial product can drop its six low bits, which the floor after the sum discards anyway, and that shortens the add to about 26 bits. This is left for the next RTL change, together with the tile's stream_restart path. The top is 7.4 ps short of the 44 ps (5% of the period) that the next stage waits for. No timing repair has run yet, because the flow repairs setup only after the clock tree.

The hold figure still rests on the tile's placement-stage views, whose clock pin is an unbuffered net, so it is not a measure of the design.

The delay-line read still needs no clock offset.

.. image:: placed.png
