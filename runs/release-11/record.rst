Release run 11
==============

``make signoff SIGNOFF_CORES=12 NUM_CORES=8 HANDOFF_RUN=release-11`` in a clone of the project with an empty build folder. The tile's flow was started at 22:31 on commit a19734d, which places every clock gate at its registers' mean. At 23:06 the RTL change of 323b6ae (the FIFO's read-side flush rule) reached the clone, and because the tile's file list also names rtl/async_fifo.sv, the tile was started again from an empty folder on 9e40b69, and the top's synthesis ran beside it. At 00:13, with the tile's views written, the clone was moved to cd5610c (documents and the removal of signoff/pending only) and ``make signoff`` was started there. It kept every tile stage and the top's synthesis, whose inputs are the same in both commits, and built the top from its floorplan to GDS by 03:05. Because the tile's sign-off had already failed (below), the make target was then stopped at its first sign-off step, and the top's sign-off and the project's own steps were run by hand in the same build. This run is therefore not the single ``make signoff`` that a release needs.

.. image:: final.png

The picture is the final top database, in the same floorplan as release-9 and release-10.

Verdicts
--------

The top's sign-off ran from 03:06 to 03:35 on twelve threads with ``--only`` for every layout, timing and netlist check, leaving out design, bench, coverage, mutants, gatesim, equiv, rtl and drc to finish inside the session (the bench, coverage and mutants passed in ci-18 on the same RTL)::

   PASS  clocks       28 of 28 items passed, 838 s
   PASS  slack        42 of 42 items passed, 452 s
   PASS  ir           2 of 2 items passed, 922 s
   PASS  routing      5 of 5 items passed, 1432 s
   PASS  lvs          7 of 7 items passed, 761 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail processing_tile: .../processing_tile_release/report.json says FAIL
   ERROR goals        2 of 3 items passed, 0 s
           error bench_updates_per_cycle: this run measured no figure bench_updates_per_cycle; ...
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF FAIL stowage_dfe (not signed off): 19 passed; failed: levels, goals; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, equiv, rtl, frozen, drc, rebuilt, faults

The clock slew miss of release-10 is gone: the worst clock pin at TT is 56.96 ps (limit 60), 0 of 9,727 over, on baseband_reset_sync. The levels check fails because the tile's run failed. The goals error comes from leaving the bench out of this run, since the throughput goal reads the bench's figure. DRC, equivalence and the RTL and gate-level comparisons of the top were not run on this layout.

The tile's sign-off was run once with ``--release`` in its own output folder while the top was routing (01:26 to 02:01), on six threads::

   FAIL  ir           0 of 2 items passed, 1303 s
           fail drop/VSS: 0.54486 % (at most 0.5), 3.81 mV at clkbuf_3_0__f_clk (20.898, 21.06)
           fail drop/VDD: 0.52214 % (at most 0.5), 3.65 mV at clkbuf_3_0__f_clk (20.898, 20.79)
   SIGNOFF FAIL processing_tile (not signed off): 25 passed; failed: ir; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

Every other check of the tile passed: setup +6.3 ps at SS (an output port, +10.0 ps inside), hold +5.4 ps at FF, power 6.67 mW at TT, DRC on sampled windows, LVS, record. The current commit is therefore **not signed off** at the tile.

Cause of the tile's IR miss
---------------------------

The worst drop sits at the same cell as in release-10, the tile's clock root buffer clkbuf_3_0__f_clk near the south-west corner (2.76 mV, 0.39%, in release-10). In release-11 the flow places a clock gate that keeps all its registers at their mean (flow/clock_gates.tcl), as it already did with clones. The eight span gates of the context registers (ICGx8DC, SLVT), whose registers sit together beside the root buffer, moved in around it. Within 8 um of the buffer there are now 19 clock cells, against 8 in release-10, and 13 instances drop more than 2.5 mV, against 2. The gate move that cleared the top's clock slew miss therefore raised the tile's local current density above what its grid carries within the 0.5% share.

The next step is to keep the gates where global placement leaves them unless they are far from their registers. In release-10's detailed placement no tile gate was more than 15.6 um from its registers' mean, and only three top gates more than 20 um (36.4, 25.5 and 24.7 um), so a 20 um threshold would move only those three. The tile would then be placed as in release-10, whose tile IR (0.39%) passed, and the top's trees as there apart from the three gates and the FIFO change, where the clock report passed with 77.0 ps of skew. Another way is to space the clock gates around the tile's root. Either is then run as a whole release again. Both rebuild the tile and then the top from its floorplan, which did not fit in this session. The miss stands in signoff/pending.

Timing and layout of the top
----------------------------

Sign-off's figures at the top, against release-10:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-10
     - release-11
   * - Top setup at SS
     - +17.8 ps
     - +19.8 ps (scheduler.engine_index into scheduler.beat_data)
   * - Top hold at FF, at SS
     - +6.9 ps, +26.1 ps
     - +6.0 ps, +22.7 ps (lines[1].line.read_issue_valid into the scan input of lines[2].line.write_data[11])
   * - Clock slew at TT, worst pin
     - 64.3 ps, 16 pins over
     - 56.96 ps, none over
   * - Top IR drop, power at TT
     - 2.09%, 114.5 mW
     - 2.12%, 113.7 mW
   * - Tile setup at SS, hold at FF, IR drop
     - +9.5 ps, +5.9 ps, 0.39%
     - +6.3 ps, +5.4 ps, 0.545% (fails)
   * - Top synthesis cells, routed wire
     - 47,123, 565,261 um
     - 46,680, 571,870 um

After global placement the flow placed 61 gates of the top and 61 of the tile at their registers' mean. In the top's detailed placement the farthest gate from its registers' mean is a clone with two registers, 21.5 um away, and every other gate is within 4.1 um (release-10: 36.4, 25.5 and 24.7 um for the three worst). The ECO on the routed top, from the flow's log::

   eco: before
   worst slack max 1.3
   worst slack min -10.3
   eco: setup round 1, 1 endpoints under 10 ps (1 through a tile pin), 6 cells swapped to SLVT
   worst slack max 15.5
   eco: 41 hold swaps kept of 68 tried
   worst slack max 15.5
   worst slack min -6.2

The flow's worst hold is read in its own mode, with the scan inputs 30 ps early.

Project steps
-------------

Run by hand in the release build::

   FLOORPLAN PASS (tile), FLOORPLAN PASS (top)
   CELLS PASS (tile: hold buffers 0.62%, SLVT 11.02%), CELLS PASS (top: hold buffers 3.09%, SLVT 9.46%)
   SCAN PASS (tile, 64 s), SCAN PASS (top, 323 s)
   FOUR-STATE PASS (both runs)
   FLAT PASS: setup func slow +10.0 ps (inside tiles[2]), hold func fast +5.4 ps, hold shift fast +5.4 ps (inside tiles[1])
   CLOCKS FAIL: clk_core 243.5 to 334.9 ps, skew 91.4 ps (limit 80); delay_line_read -6.0 to +7.4 ps, accumulator -15.3 to +12.1 ps from the mean, 2 of 280 pins outside 15 ps

The clock report fails the specification's skew and schedule targets, which sign-off's own clocks check, judged at port registers, does not see. Four registers of lines[1] (bank_enable and bank_write) arrive at 243.5 to 243.9 ps, 13 ps before the next sink, and registers.tile_addresses[1] at up to 334.9 ps. Without the four early registers the skew is 78.2 ps, against 77.0 ps in release-10, so the new gate placement moved the tree's extremes apart and the clock report's margin was already thin. The miss stands in signoff/pending under clock_report. The four early registers hang on lines[1].line.gate.icg_clone2, a clone of the delay line's own clock gate, which sits on the fixed-shape tree of the delay-line SRAM pins and drives only these four registers, 4 um from them. The late ones hang on _79137__clone6, with 17 registers. Why the clone of the SRAM gate comes 13 ps before every other register, and whether it did so in release-10, was not traced in this session.

Not run or not finished
-----------------------

- The tile fails its IR-drop share and the clock report fails clk_core skew, so nothing here is a release, and ``signoff run --release`` was run on the tile only.
- The top's DRC, equivalence, RTL comparison and gate-level simulation were not run on this layout, and the bench, coverage and mutants of the top only in CI (ci-18).
- ``make handoff`` was not run, and the integration notes and pin order keep release-9's figures.

