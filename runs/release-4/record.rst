Release run 4
=============

``make signoff SIGNOFF_CORES=12`` from a fresh clone of commit b192ac7 with an empty build folder, eight flow threads (NUM_CORES = 8) and sign-off on twelve. It ran from 05:22 to 08:00, 2 h 38 min, on a machine with 15 cores. It is the first clean run with four delay stages in front of the top's register trees, leaf buffers of their own for registers far from their leaf, and scan inputs that arrive 30 ps early for hold in the flow's mode (clock-stages-1). It is release 1.2.

.. image:: final.png

The picture is the final top database: the delay-line macros (blue) in four columns above the keep-out (hatched), the burst buffers above them and the four tiles (green) in one column on the east.

Verdicts
--------

The command's own lines::

   SIGNOFF PASS processing_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stowage_dfe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in the clone, which has no locked limits beside it. ``signoff run --only lock`` on both configurations in the working checkout passes (2 of 2 items each), so the limits that the run used are the locked ones.

The make target ended with ``== 1 steps failed``, the clock report. The floorplan checks, cell shares, scan shift simulations through all 20 chains of both levels, the four-state simulation, flat timing and the hand-off passed. The design is therefore not signed off, because the clock report is one of the scripts that the sign-off rule counts.

The clock report at SS, on sign-off's parasitics::

   clock            sinks    min ps    max ps   mean ps   skew ps spread ps
   clk_core         34718     261.6     335.3     303.7      72.5      73.7
   clk_converter     1177     118.8     131.5     126.0      12.7      12.7
   clk_baseband       169     151.7     159.2     155.5       7.5       7.5
   clk_ring           177     138.1     154.5     147.6      16.4      16.4
   clk_core insertion: max 335.3 ps, 1 sinks over 335 ps (limit 350 ps) FAIL
   clk_core skew: 72.5 ps over 34426 unscheduled sinks (limit 80 ps) PASS
   group delay_line_read: 12 pins, planned +0.0 ps, measured -12.7 to +31.5 ps from the mean, 1 outside 15 ps FAIL
   group accumulator: 280 pins, planned +0.0 ps, measured -14.5 to +22.2 ps from the mean, 33 outside 15 ps FAIL

The top's final DEF is the same file as that of the trial clock-stages-1, which built the top on release-3's tile, and the tile's sign-off figures equal release-3's.

.. list-table:: release-3 against release-4, sign-off's netlists and parasitics
   :header-rows: 1

   * - Figure
     - release-3
     - release-4
   * - Top verdict
     - SIGNOFF FAIL, then OPEN with the updated pending list
     - SIGNOFF PASS
   * - Top setup at SS, sign-off
     - +7.5 ps
     - +16.7 ps
   * - Top hold, sign-off
     - -10.4 ps at FF on scan_in[10]
     - +5.4 ps at FF, +16.7 ps at TT, +29.9 ps at SS
   * - Top clock pin transition at TT, at most 60 ps
     - 79.3 ps, 6 of 9,717 over
     - 58.9 ps (ring_reset_sync on clk_ring), none over
   * - Flat setup at SS, hold at FF, both modes
     - +7.5 ps; hold -7.9 ps in shift
     - +14.6 ps; hold +5.4 ps, FLAT PASS
   * - clk_core flat at SS
     - 244.6 to 329.4 ps, skew 84.8 ps
     - 261.6 to 335.3 ps, skew 72.5 ps
   * - Top sinks, tile sinks
     - 244.6 to 315.4 ps, 278.4 to 329.4 ps
     - 261.6 to 335.3 ps, 277.2 to 328.0 ps
   * - delay_line_read, accumulator outside 15 ps
     - 7 of 12, 51 of 280
     - 1 of 12, 33 of 280
   * - Tile setup (port budget) and hold, sign-off
     - +0.9 and +2.2 ps
     - +0.9 and +2.2 ps
   * - Hold buffers, tile and top
     - 0.64%, 2.45%
     - 0.64%, 2.50%
   * - SLVT cells, tile and top
     - 11.1%, 8.1%
     - 11.05%, 8.10%
   * - IR drop, tile and top
     - 0.33%; VDD 2.09%, VSS 1.77%
     - 0.33%; VDD 2.09%, VSS 1.83%
   * - Power at TT, slice
     - 112.4 mW
     - 112.8 mW
   * - Top cells placed
     - 49,412
     - 49,503

What stays open
---------------

The clock report fails on one sink and on the schedule's window. The sink is the clock pin of lines[3].line.banks[1] at 335.3 ps, 0.3 ps over the plan's 335 ps for every sink and within the specification's 350 ps. It is behind its line's clock gate, which hangs on clknet_leaf_72_clk_core_entry, one of five gated leaves beside tiles[0] whose inputs arrive about 30 ps after the other gated leaves. All five are fed from clknet_3_2__leaf_clk_core_entry, whose driver stands 25 to 35 um from them. That net carries 15 leaf buffers over 160 um of half-perimeter and is routed in 235 um, 97 um on M6 and 133 um on M7, across the switch channel. It is the net that clock-trunk-1 found detoured. At the tree the flow read the five leaf inputs at 282.6 to 282.8 ps against a median of 269.3 ps over the 87 gated leaves (late values, placement parasitics, read again on the clock stage's database), 13.3 ps late and so under LEAF_LATE_MARGIN of 20 ps, and routed they came about 30 ps after the median. A margin of 10 ps would have moved them, together with one more leaf at 17 ps, and is the next trial. The same pin is the delay-line group's one pin outside the window, at +31.5 ps.

The accumulators spread over 24.5 ps inside each tile, and the trunk still brings tiles[0] and tiles[1] 7 to 11 ps after tiles[2] and tiles[3] at their pins, so 33 of 280 accumulators remain outside 15 ps. The two nets from the pair buffers to the tile pins are now both routed in 98 um, so the difference lies on the middle buffer's net, whose south branch reaches its pair buffer about 8 ps later than the north one (clock-stages-1, the same layout). Both clock items are in signoff/pending under clock_report. ``signoff run --release`` was not run, because that row is pending.

The ECO's via repair again left one router V1 cut under the deck's corner rule, beside _79218_ on clknet_leaf_72_clk_core_entry at (81.585, 116.289) um, where two vias share the point::

   eco: 1 vias moved, 1 router V1 cuts left under the corner rule

The deck ran on 231 of the top's 1,152 windows and 36 of the tile's 96, and none of them holds that cut, so it is neither seen nor closed by sign-off.

Skew schedule paths
-------------------

Timed on the group's paths alone in func, on sign-off's netlists, parasitics and constraints of this run:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - Delay-line SRAM read into the switch
     - +68.0 ps
     - +199.3 ps
   * - Into the delay-line SRAM inputs
     - +240.6 ps
     - +9.5 ps
   * - Add into the accumulators (tile)
     - +87.3 ps
     - +9.6 ps
   * - Scan link into the accumulators (tile)
     - +680.4 ps
     - +10.0 ps
   * - Accumulator bypass into the issue registers (tile)
     - +236.3 ps
     - +15.0 ps
   * - From the accumulators (tile)
     - +28.3 ps
     - +9.9 ps

Not run
-------

The clock tree at FF over all sinks (the clock report times SS only). The DRC deck outside its sampled windows.
