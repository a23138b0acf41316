Release run 9
=============

``make signoff SIGNOFF_CORES=12 NUM_CORES=8 HANDOFF_RUN=release-9`` from a fresh clone of commit 5336e8c with an empty build folder. It ran from 00:17 to 02:55, 2 h 38 min. The local CI run (ci-14) ran beside its global route for 9 minutes. Commit bae3c61 changed two things against release-8, both at the top only. In the flow's own mode the converter inputs arrive 20 ps early for hold (runs/port-hold-1). On the routed database every path under 10 ps of setup slack takes SLVT twins before the hold swaps, and a hold swap may no longer take the worst setup slack below 10 ps (runs/eco-top-5). Commit 5336e8c renewed the top's timing figures in runs/signoff.csv from release-8, so that the record check compares with the last release.

.. image:: final.png

The picture is the final top database: the delay-line macros (blue) in four columns above the keep-out (hatched), the burst buffers above them and the four tiles (green) in one column on the east.

Verdicts
--------

The command's own lines, and the end of the make target::

   SIGNOFF PASS processing_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stowage_dfe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLOORPLAN PASS (tile), FLOORPLAN PASS (top)
   CELLS PASS (tile), CELLS PASS (top)
   SCAN PASS (tile, 4 chains), SCAN PASS (top, 16 chains)
   FOUR-STATE PASS
   FLAT PASS
   CLOCKS PASS
   == 0 steps failed

The lock check is not applicable in the clone, which has no locked limits beside it. ``signoff lock`` in the working checkout passes, so the limits that the run used are the locked ones.

``signoff run --release`` was then run on both levels in the same build, each with its own output folder::

   SIGNOFF PASS processing_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stowage_dfe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's ran from 03:03 to 03:09 and the top's from 03:09 to 03:33, on twelve threads, the first beside ``make integration-timing``.

What reproduced
---------------

The tile's final database is bit for bit release-8's (same SHA-1 of 6_final.odb), and so are the top's floorplan and placement databases. The hold repair after the tree found 1,887 endpoints and inserted 1,844 hold buffers, as in port-hold-1, against 1,875 and 1,823 in release-8. From there the top's route differs. Before the ECO the flow read -20.7 ps of setup (release-8: -15.0 ps). The ECO lines::

   eco: after
   worst slack max 2.2
   eco: setup round 1, 14 endpoints under 10 ps (0 through a tile pin), 45 cells swapped to SLVT
   worst slack max 12.4
   eco: 33 hold swaps kept of 61 tried
   eco: after hold swaps
   worst slack max 12.4

The flow's 12.4 ps equals sign-off's setup at SS to the tenth of a picosecond.

Figures
-------

.. list-table:: release-8 against release-9, sign-off's netlists and parasitics
   :header-rows: 1

   * - Figure
     - release-8
     - release-9
   * - Top setup at SS, sign-off
     - +2.7 ps (receive.split_select into resampler.position)
     - +12.4 ps (switch.line_first_word into lines[0].line.bank_address); the release-8 path is at +59.9 ps
   * - Top hold at FF and SS, sign-off
     - +0.27 ps (converter_data[102]), +8.8 ps
     - +6.3 ps (inside the resampler's datapath), +29.6 ps
   * - Converter inputs, worst hold at FF and setup at SS
     - +0.27 ps, about +2.08 ns
     - +27.4 ps (converter_data[17]), +1.83 ns; converter_data[102] at +49.0 ps
   * - Tile setup and hold, sign-off
     - +9.8 ps, +2.7 ps
     - +9.8 ps, +2.7 ps
   * - Flat setup at SS, hold at FF
     - +2.7 ps, +0.3 ps in both modes
     - +10.6 ps, +2.6 ps in both modes, both inside tiles[2]
   * - clk_core flat at SS
     - 264.0 to 325.7 ps, skew 61.8 ps
     - 263.5 to 324.6 ps, skew 61.2 ps
   * - delay_line_read and accumulator from the mean
     - -4.9 to +8.8 ps, -15.0 to +12.5 ps
     - -6.1 to +7.7 ps, -12.2 to +9.4 ps
   * - Delay-line read at SS flat
     - +17.1 ps
     - +53.0 ps
   * - Hold buffers, tile and top
     - 0.60%, 2.58%
     - 0.60%, 2.60%
   * - SLVT cells, tile and top
     - 10.97%, 8.04%
     - 10.97%, 8.13%
   * - IR drop, tile and top (worse rail)
     - 0.30%, 2.09%
     - 0.30%, 2.09%
   * - Power at TT, tile and slice
     - 6.68 mW, 113.9 mW
     - 6.68 mW, 114.0 mW
   * - Bench, twelve runs at the top
     - 37.0 s
     - 19.3 s

The hand-off views were built by the run (``make handoff``). The pin order that it wrote (doc/pin_order.inc) has the same pins at the same positions as release-8's, and the scan chain lists are the same. ``make integration-timing SIGNOFF_BUILD=build/signoff`` was run on the release build afterwards for doc/integration.rst. Its SS figures equal the clock report's, and at FF clk_core spans 179.3 to 225.4 ps.

What stays thin
---------------

The accumulators moved from -15.0 to -12.2 ps at their early end only because the top's route changed. Nothing in the flow aims at the middle of the window. The worst flat hold at FF, +2.6 ps, and the tile's own hold at FF, +2.7 ps, lie inside the tile, which this release did not change. The record check compares the top's setup with the +2.7 ps of release-8, within 17.8 ps (2% of the period), and release-9's +12.4 ps is 9.7 ps from it.
