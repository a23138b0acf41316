Mutants 4
=========

A twelfth bench run, load, was written from the specification against three of the top's survivors in runs/mutants-3 (28, 29 and 106), and both levels' mutant checks ran again on the RTL of commit 065269b with it (top: `signoff run signoff/stowage_dfe.toml -j 4 --only lock,design,bench,mutants`; tile: the same with coverage, on a machine shared with the top's detailed route).

The run puts tiles near their limits, with every report checked against the model and STATUS.DROP clear:

- Tile 3 has three contexts on a stream at the input rate with a shift of 10, so that E^2 is near 2^15, and thresholds chosen by tb/gen_vectors.py where 16384 M exceeds T E^2 by at most 2^15. A wrong carry of the metric tree (29) now gives 20 report errors.
- Tiles 2 and 0 run one and two contexts on streams at the input rate, so that a tile goes idle between samples that can come four core cycles apart. The extra reload of 106 lets the next update overwrite a value that the previous one still needs, and a lane-7 sample's index comes out 8 too high (16 report errors). The record before said that 106 shows only above 97% load, which was wrong.
- Tile 1 carries five contexts, context 7 among them, at RATE 1.125, 97% of its updates. The cycle model (model/throughput.py) gives a queue of at most two samples and no drop, and the generator refuses to write the case otherwise. With 28's toggling flag context 7 stalls on every other update whenever a run covers several lanes, the queue overflows and STATUS.DROP is set.

.. list-table::
   :header-rows: 1

   * - Bar
     - Tile, mutants-3
     - Tile, this run
     - Top, mutants-3
     - Top, this run
   * - all (at least 26 of 30)
     - 30
     - 30
     - 28
     - 30 (2 proved equivalent, 1 set aside and redrawn)
   * - control (at least 14 of 20)
     - 19
     - 19
     - 15
     - 16

Survivors, with the reason each one is not seen at the ports as far as it is known:

- Tile 91 (pick_valid set at the end of a clear): one extra delay-line read after each restart, whose data lands only in buffer halves that are refilled before the fill count lets them into a sum. Its only trace at the top's ports is one cycle of read-port time.
- Top 90 (input_reserved stuck at 1): the extra queue writes come only for samples discarded while no context of the tile is enabled, and enabling a context takes a ring write hundreds of cycles later, when the queue has drained.
- Top 92 (the output scheduler's settling delay): it shows only for a capture report taken exactly three core cycles before its own stream's restart reaches the output scheduler. Both times are set inside the block by synchronizers and the FIFO crossing, and no bench run is tuned to them.
- Top 93 (input_restart && input_valid): a stream restart never comes in the same cycle as a sample, so the term is always false.
- Top 105 (a start capture without a crossing): the extra captures come only while a context is idle, and every excursion's own start overwrites them before a report reads them.

The twelve runs took 38.2 s in the top's bench check and 37.7 s in the tile's, both under the load of the top's detailed route, and 44.1 s inside the top's mutant check, where sign-off notes that this is over 40 s. No quiet-machine figure was taken. The load run takes about 1.3 s by itself.
