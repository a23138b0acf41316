Tile sign-off 2
===============

Sign-off of processing_tile on the routed database and GDS of run route-tile-3 (flow of commit a4740dd, tile RTL of commit 75df93d). The first run was made with --record, which wrote the tile's figures to runs/signoff.csv. Commands: `signoff run signoff/processing_tile.toml -j 6 --record --out build/signoff/processing_tile`, and after the rows of signoff/pending that nothing failed under were removed, the same without --record.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-tile-1 (route-tile-2)
     - signoff-tile-2 (route-tile-3)
   * - slack
     - setup -20.3 ps at SS, one endpoint
     - pass, setup +7.5 ps, hold +7.8 ps, 27,266 timed endpoints
   * - clocks
     - port registers 48.5 ps from the mean against 44.4 ps
     - pass
   * - electrical
     - scan outputs without a buffer
     - pass
   * - power
     - 5.21 mW
     - 5.11 mW on the workload at TT
   * - every other check
     - pass, or nothing failing
     - pass (drc and lvs with no class of error beyond a stock block's, gatesim on every run, mutants 30 of 30 and 19 of 20)

The first run's last line was::

   SIGNOFF FAIL processing_tile (not signed off): 23 passed; failed: slack, clocks, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Each of the four failed only on its row of signoff/pending, with nothing failing under it. The rows were removed, and the second run ended::

   SIGNOFF PASS processing_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

This is the tile's first SIGNOFF PASS. The tile is not yet the one inside the top's GDS (route-top-2 holds the tile of route-tile-2), so the top's levels check stays open until the top is built on it.

Figures: 25,263 cells after synthesis, 4,775.3 um2 of cells on 8,049.9 um2 of core, 176,720 um of wire. The project's own checks on the same database: hold buffers 0.85% and SLVT 13.5% of cells (flow/check_cells.tcl), floorplan, keep-out and chains pass (flow/check_floorplan.tcl, 59.7% utilization after the tree against the 55% start), and the scan shift simulation passes through all four chains.
