CI 2
====

.ci/run was run from a fresh clone of commit 652c359, with an empty HOME, CI=true and only the machine's environment, the way CI runs it, on a machine shared with a top placement. It passed (exit 0) in about 32 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - model self-test and load model
     - 21 of 21, 3.495 updates per cycle, queue bound 1; the ten-context overload fails as intended
   * - lock, design, bench
     - pass, eleven runs in 71 s
   * - coverage
     - pass (3 of 3 items)
   * - mutants
     - pass (2 of 2 items), 757 s
   * - tile through global placement, top synthesis
     - pass
   * - flow and floorplan checks, with their bad inputs
     - pass, and the bad inputs fail as intended
   * - early sign-off, both levels
     - partial, nothing failed
   * - scan shift on the tile, and its bad input
     - SCAN PASS on four chains of 1,656 flops, SCAN FAIL on the broken chain
   * - cell shares on the tile, and the bad inputs
     - hold buffers 0.00%, SLVT 7.05%, CELLS PASS; CELLS FAIL on both bad inputs

The mutant step is half the time. On a machine to itself the whole run should stay near 25 minutes, above the 20 that CI aims at.
