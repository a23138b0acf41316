Release run 10
==============

``make signoff SIGNOFF_CORES=12 NUM_CORES=8 HANDOFF_RUN=release-10`` in a clone of the project with an empty build folder. It started at 16:17 on commit 033168b. At 17:27, when the tile's flow had ended and the top's synthesis had just begun, the run was stopped, the clone was moved to commit 5053381 (the FIFO's pointer clear of c91895b, the new bench cases and documents) and the same command was started again. Every tile stage was kept, because its inputs are the same in both commits, and the top was rebuilt from synthesis. The sign-off of the tile ran from 19:55 and of the top from 20:03. This machine is not the one of release-9 (OpenROAD 26Q2), and its bench runs take about 50 s against release-9's 19 s.

.. image:: final.png

The picture is the final top database, in the same floorplan as release-9.

Verdicts
--------

The command's own lines::

   SIGNOFF PASS processing_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   FAIL  clocks       26 of 28 items passed, 775 s
           fail slew/func/TT: 64.344 ps (at most 60), ring.receive_data[16]$_DFFE_PP_/CLK; 16 of 9725 pins over
           fail slew/shift/TT: 64.344 ps (at most 60), ring.receive_data[16]$_DFFE_PP_/CLK; 16 of 9725 pins over

   SIGNOFF FAIL stowage_dfe (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

Every other check of the top passed, DRC (on sampled windows), record, levels and goals included. The top is **not signed off** in this run. Its synthesis has 47,123 cells (release-9: 46,716), the routed wire is 565,261 um, IR drop 2.09% and power 114.5 mW at TT.

The project's own steps all passed, and the make target ended with ``== 1 steps failed``, the top's sign-off::

   FLOORPLAN PASS (tile), FLOORPLAN PASS (top)
   CELLS PASS (tile), CELLS PASS (top)
   SCAN PASS (tile), SCAN PASS (top)
   FOUR-STATE PASS (both runs)
   FLAT PASS: setup func slow +15.2 ps, hold func fast +6.4 ps, hold shift fast +6.4 ps
   CLOCKS PASS: clk_core 256.3 to 333.2 ps, skew 77.0 ps; delay_line_read -14.5 to -0.7 ps, accumulator -6.8 to +14.8 ps from the mean

The clock report passes with less room than release-9 (clk_core skew 61.2 ps, delay-line pins -6.1 to +7.7 ps). The hand-off views were written.

Cause of the miss
-----------------

All 16 pins are registers of one clock gate in the ring node (_80041_, ICGx8DC, SLVT), which drives the 24 registers of ring.receive_data. The registers sit together in about 3 x 11 um, but the gate sits 35 um north of them. It stood there already after global placement, and no later stage moved it. Its output slew is 20.5 ps at TT, and the wire to the cluster raises it to 50.6 to 64.3 ps at the registers. The flow places each clock gate clone among its sinks after global placement (flow/clock_gates.tcl). In the global placement database (3_3_place_gp) the gate already stands at y = 351.0 um and the mean of its 24 registers at y = 316.3 um, and both stay there through the tree. Why the gate was not placed among them was not traced further. The next step is to place the gates again after the registers have settled, or to move this gate by a scripted ECO on the routed database and route its three nets again. Neither was run here. The miss stands in signoff/pending.

Timing
------

Sign-off's own timing at the top, read from its timing tables:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-9
     - release-10
   * - Top setup at SS
     - +12.4 ps
     - +17.8 ps (lines[2].line.grant[1] into a clock gate enable)
   * - Top hold at FF, at SS
     - +6.3 ps, +29.6 ps
     - +6.9 ps (inside the resampler's datapath), +26.1 ps
   * - Tile setup at SS, hold at FF
     - +9.8 ps, +2.7 ps
     - +9.5 ps, +5.9 ps
   * - Tile IR drop, power at TT
     - 0.30%, 6.68 mW
     - 0.39%, 6.65 mW

The ECO on the routed top, from the flow's log::

   eco: before
   worst slack max 1.6
   eco: setup round 1, 2 endpoints under 10 ps (1 through a tile pin), 19 cells swapped to SLVT
   worst slack max 16.2
   eco: 56 hold swaps kept of 71 tried
   eco: after hold swaps
   worst slack max 16.1
   worst slack min -11.9

The flow's worst hold is read in its own mode, with the scan inputs 30 ps early, as in eco-top-5.

Not run or not finished
-----------------------

- ``signoff run --release`` was not run, and the integration notes and pin order were not renewed from this run.
