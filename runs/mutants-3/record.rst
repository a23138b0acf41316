Mutants 3
=========

The tile's sign-off run signoff-tile-1 left five survivors in the tile's own draw, and the top's draw left seven. The bench was sharpened from the specification against each of them (commit 375efa1), and both levels' mutant checks were run again on the RTL of commit a7863e5 with that bench (signoff run --only bench,mutants, three threads, on a machine loaded with two place-and-route runs).

.. list-table::
   :header-rows: 1

   * - Bar
     - Tile, signoff-tile-1
     - Tile, this run
     - Top, this run
   * - all (at least 26 of 30)
     - 28
     - 30
     - 28, 2 proved equivalent, 1 set aside and redrawn
   * - control (at least 14 of 20)
     - 15
     - 19
     - 15

What the bench gained:

- In the config case stream 3 runs at the input rate near full scale, and tile 3 carries four contexts on it, one with W = 2,048. A wrong window bit for context 6 (tile mutant 3), a stuck energy bit above 2^17 (mutant 24) and a stuck bit of a report field (mutant 7) now change reports.
- In the same case a fifth context of tile 3 is enabled for the time of one ring write, so the tile's queue backs up and runs hold more than one sample. A scheduler that ends no run (mutant 92) then repeats one lane and drops samples.
- In the mix cases the NR stream split over two tiles gives the first tile seven contexts, which needs more than half of the stream's read port. A pick that never clears (top draw, tiles[3]) makes that tile fall behind and its reports never come.

Survivors, with the reason each one is not seen at the ports as far as it is known:

- Tile 91 (pick_valid set at the end of a clear): it gives exactly one extra delay-line read after each restart. That read is granted ahead of every real one, and its data lands only in buffer halves that the fill count keeps out of every sum. It is visible on the tile's read port, not at the top's ports.
- Top 28 (wait_low of tiles[1] context 7 inverted): the flag toggles on idle cycles and costs at most one cycle of stall. A data error needs context 7 alone through a backlog of five or more samples across a batch boundary, which the ring cannot build without a drop, and a drop restarts the window.
- Top 29 (a carry of the metric tree in tiles[3]): it changes the compare only within 2^15 of T x E^2, and no threshold of the bench sits that close in tile 3.
- Top 90 (input_reserved stuck at 1): extra queue writes happen only for samples that every context discards, and those slots are written again before they are read.
- Top 92 (the output scheduler's settling delay): it matters only for a capture decided exactly two core cycles after its own stream restarts, which the ports cannot time.
- Top 93 (input_restart && input_valid): a restart never arrives with a sample, so the term is unreachable.
- Top 105 (a start capture without a crossing): it only adds captures while a context is idle, and every excursion's own start overwrites them before they are read.
- Top 106 (batch_gap): it reloads an index with the value it would have counted anyway and adds at most one stall cycle, which shows only above about 97% tile load.

The latency bounds of the pipeline are held by assertions in the RTL, which the mutant runs leave out, so a timing fault in the scheduler or word buffer shows only through a queue overflow. The bench took 43.7 s under load (29.1 s on a quiet machine), over the 40 s that the test plan allows; most of it is the ring run and the ring configuration at the start of each run.
