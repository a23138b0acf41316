Trial synthesis
===============

Both levels were synthesized at full size for the 888.9 ps clock at the slow corner (ASAP7 SS, LVT, RVT and SLVT, adder extraction off, ABC for delay), the top with the processing tile as a black box. The figures are before the scan swap.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Flops
     - Clock gates
     - SLVT
     - Area (um2)
   * - processing_tile
     - 24,711
     - 20,351
     - 6,538
     - 135
     - 13.8%
     - 3,794
   * - stowage_dfe (own cells)
     - 46,750
     - 36,666
     - 8,538
     - 160
     - 15.2%
     - 6,234

With four tiles the slice holds about 145,600 cells, against the plan's 60,000 and the 50,000 of the requirements. Every added tile costs about 24,700 cells, so NUM_TILES stays at its minimum of 4, which comes nearest the figure. The design is neither padded nor cut. The planned size is corrected in the plan, and the die grows from about 162 x 324 um to about 234 x 468 um at 53% starting utilization.

Where the cells go:

- In the tile, the metric multipliers take about 7,000 cells and the word buffer about 4,500. The flops are the floor: each context holds about 640 bits (a 192-bit word buffer, a 161-bit excursion, a 161-bit report slot, C and E, configuration and fill count).
- In the top, the resampler takes about 17,700 cells (its eight multiplies pipelined for 1.125 GHz), the converter receive with its 8 x 128-bit FIFO 5,100, the tile switch 3,300 and the output scheduler 6,700.

Both levels stay inside sign-off's size bar, 1.5 times the planned cells with buffers aside (tile 20,351 of 27,000, top 36,666 of 72,000).

Not run: the whole slice flat, and a mapping with the hold and scan overheads, which placement adds.
