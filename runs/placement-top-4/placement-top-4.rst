Top placement 4
===============

The top was placed on commit 643b6c5, which shortened the resampler's partial-product add: the low product by the six low bits of mu dropped its own six low bits, which the floor after the add discards anyway, so the add became 6 bits shorter (266,598 random and full-scale outputs matched the previous datapath, and bench, coverage and mutants passed). Floorplan, settings and tile views were those of the third top placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3
     - Placement 4
   * - setup WNS
     - -51.4 ps
     - -133.0 ps
   * - setup TNS
     - -847 ps
     - -9,938 ps
   * - cells, SLVT
     - 51,118, 11.1%
     - 52,582, 8.4%
   * - delay-line read
     - +125.3 ps
     - +131.2 ps

The add got shorter, but synthesis mapped the final add of the multiply by mu as a ripple of majority gates, and the whole resampler was placed differently::

   resampler.datapath.mu_6[7]/QN              69.24
   _59575_/Y (MAJx2_ASAP7_75t_SL)            721.23
   _59576_/Y (MAJx2_ASAP7_75t_SL)            751.86
   _59577_/Y (MAJx2_ASAP7_75t_SL)            780.08
   resampler.datapath.h1_low_7 ...            967.12   slack -132.97 (VIOLATED)

The stream-select paths into the resampler's position registers also moved, from -22.5 ps to -99.4 ps. The change was reverted (commit e5fecb6), so the RTL is again that of the third top placement.

What we take from it: the resampler's placed timing moves by tens of picoseconds with small changes, because its cells are spread over the middle of the die, far from the converter pins and from each other. The next run fences the resampler into the south band beside the converter receive before any further RTL change to it, and judges the result at placement.

.. image:: placed.png
