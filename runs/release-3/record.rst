Release run 3
=============

``make signoff SIGNOFF_CORES=12`` from a fresh clone of commit 19fb503 with an empty build folder, eight flow threads (NUM_CORES = 8) and sign-off on twelve. It ran from 23:44 to 02:05, 2 h 21 min, on a machine with 15 cores. It is the first clean run with the named port buffers, the scan input buffers, the top's transition and fanout limits, the tile view's input limit and three delay stages in front of the top's register trees (port-buffers-1, clock-trunk-1). It is release 1.1.

.. image:: final.png

The picture is the final top database: the delay-line macros (blue) in four columns above the keep-out (hatched), the burst buffers above them and the four tiles (green) in one column on the east.

Verdicts
--------

The command's own lines::

   SIGNOFF PASS processing_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

   FAIL  electrical   13 of 15 items passed
           fail pending/slew/func/FF: nothing fails under the pending row stowage_dfe:electrical:slew/func/FF: remove the row
           fail pending/slew/shift/FF: nothing fails under the pending row stowage_dfe:electrical:slew/shift/FF: remove the row
   FAIL  slack        36 of 42 items passed
           fail hold/func/SS: -0.001559 ns (at least 0), scan_in[10] to baseband.fifo.memory[6][1]$_DFFE_PP_/SI; 1 of 21801 endpoints miss
           fail hold/func/FF: -0.010367 ns (at least 0), scan_in[10] to baseband.fifo.memory[6][1]$_DFFE_PP_/SI; 3 of 21801 endpoints miss, by 0.01806 ns in all
           (and the same at TT, and in shift at SS, TT and FF)
   FAIL  clocks       26 of 28 items passed
           fail slew/func/TT: 79.326 ps (at most 60), registers.config_read[0]$_SDFF_PP0_/CLK; 6 of 9717 pins over
           fail slew/shift/TT: 79.326 ps (at most 60), registers.config_read[0]$_SDFF_PP0_/CLK; 6 of 9717 pins over
   FAIL  drc          3 of 4 items passed
           fail pending/rule/V1.S.2: nothing fails under the pending row stowage_dfe:drc:rule/V1.S.2: remove the row
   SIGNOFF FAIL stowage_dfe (not signed off): 25 passed; failed: drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The deck runs on 231 of the top's 1,152 windows, and the ECO's via repair reported one router V1 cut still under the corner rule, beside _79218_ on clknet_leaf_72_clk_core_entry at (81.585, 116.289) um, where two vias share the point::

   eco: 1 vias moved, 1 router V1 cuts left under the corner rule

So the V1 case is not closed, only outside the sampled windows.

The make target ended with ``== 3 steps failed``: the top's sign-off, flat timing and the clock report. The floorplan checks, cell shares, scan shift simulations, the four-state simulation and the hand-off passed.

The three release-2 items, the 121-load net at FF and the V1 corner-spacing marker, did not fail, and sign-off failed on their pending rows, which the commit of the run still held. The pending list was then brought to the run's failures (the hold and clock-slew rows added, the three closed rows removed), and sign-off was run again on the same databases with that list (below).

.. list-table:: release-2 against release-3, sign-off's netlists and parasitics
   :header-rows: 1

   * - Figure
     - release-2
     - release-3
   * - Top setup at SS, sign-off
     - +0.29 ps
     - +7.5 ps
   * - Top hold, sign-off
     - +3.3 ps at FF
     - -10.4 ps at FF on one scan input
   * - Flat setup at SS in func
     - -55.4 ps, TNS -2238.5 ps
     - +7.5 ps
   * - Flat hold at FF, func and shift
     - +5.4 and +3.5 ps
     - +3.2 ps and -7.9 ps
   * - clk_core flat at SS
     - 230.2 to 336.1 ps, skew 105.9 ps
     - 244.6 to 329.4 ps, skew 84.8 ps
   * - delay_line_read, accumulator outside 15 ps
     - 11 of 12, 93 of 280
     - 7 of 12, 51 of 280
   * - Tile setup and hold, sign-off
     - +3.5 and +5.9 ps
     - +0.9 and +2.2 ps
   * - Hold buffers, tile and top
     - 0.53%, 2.39%
     - 0.64%, 2.45%
   * - SLVT cells, tile and top
     - 10.9%, 8.0%
     - 11.1%, 8.1%
   * - IR drop, tile and top
     - 0.32%; VDD 2.09%, VSS 1.95%
     - 0.33%; VDD 2.09%, VSS 1.77%
   * - Power at TT, slice
     - 112.5 mW
     - 112.4 mW

Flat timing and the core clock
------------------------------

Flat timing now passes setup in both modes, with +7.5 ps at SS in func on a path inside the output scheduler. The round trips through the switch, -55.4 ps in release-2, lost the two HB3xp67 port cells of 94.2 and 115.0 ps at the tile's pins. It misses hold in shift on the scan inputs, -0.4 ps at SS and -7.9 ps at FF on scan_in[10], the path of the top's hold miss.

The scan input path is the port, its BUFx4f port buffer and the chain's first flop, baseband.fifo.memory[6][1], whose gated clock arrives at 209.7 ps at FF while the input is timed from 171.8 ps. Before the port cells were named, the HB3xp67 behind every port covered this. The flow read every hold path at +12.3 ps or more, so the flow's own figure for it does not match sign-off's, and the ECO's threshold swaps cannot add the delay on a path of one buffer.

The clock report at SS::

   clock            sinks    min ps    max ps   mean ps   skew ps spread ps
   clk_core         34718     244.6     329.4     300.5      84.8      84.8
   clk_converter     1177     118.8     132.6     125.9      13.8      13.8
   clk_baseband       169     151.5     159.2     155.3       7.7       7.7
   clk_ring           177     137.7     154.2     147.7      16.5      16.5
   clk_core insertion: max 329.4 ps, 0 sinks over 335 ps (limit 350 ps) PASS
   clk_core skew: 84.8 ps over 34426 unscheduled sinks (limit 80 ps) FAIL
   group delay_line_read: 12 pins, planned +0.0 ps, measured -24.4 to +15.0 ps from the mean, 7 outside 15 ps FAIL
   group accumulator: 280 pins, planned +0.0 ps, measured -10.1 to +26.8 ps from the mean, 51 outside 15 ps FAIL

The top's sinks come at 244.6 to 315.4 ps (mean 272.0 ps) and the tiles' at 278.4 to 329.4 ps. tiles[0] and tiles[1] still arrive about 12 ps after tiles[2] and tiles[3] (minimum 290.8 and 287.0 against 278.4 and 280.8 ps), so the trunk's halves are closer than in release-2 (22 ps) but not matched. The skew misses by 4.8 ps, and the accumulators outside the window are those of the two late tiles.

Six register clock pins of the ring-facing configuration registers see 79.3 ps of transition at TT against 60 ps. Their leaf was not read in this session.

Sign-off with the updated pending list
--------------------------------------

``signoff run signoff/stowage_dfe.toml -j 12`` on the release databases, in the release clone with only signoff/pending replaced by the list of commit 9130c71, with its own output folder. It ran from 02:36 to 03:02::

   SIGNOFF OPEN stowage_dfe (not signed off): 27 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults

Every failure of the release run is now on the pending list, and nothing else fails. The wording of the rows' reasons was revised after this run, with the same keys.

Not run
-------

The top's clock tree at FF over all sinks (the clock report times SS only). No trial separated the effect of the third delay stage from the route's own variation.
