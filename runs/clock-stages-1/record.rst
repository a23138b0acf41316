Clock stages, trial 1
=====================

release-3 left the top with three kinds of miss at sign-off and in the project's scripts: hold on scan_in[10] into its chain's first flop (-10.4 ps at FF, -7.9 ps flat in shift), six register clock pins at up to 79.3 ps of transition at TT against 60 ps, and clk_core skew of 84.8 ps against 80 ps. We read each on release-3's databases before changing anything.

- The scan input's hold path is the port and its BUFx4f alone. The input counts from the register at the clk_core mean (scheduler.word_data[0][0] at 171.8 ps at FF), and the flop's gated clock arrives at 209.7 ps. The flow had read the same path at +12.3 ps.
- The six slow clock pins all hang on one leaf, clknet_leaf_164_clk_core_entry_regs, a BUFx16f with nine registers spread over 97 um of the switch channel (x 93 to 112 um, y 82 to 180 um). Its neighbours each hold 20 sinks.
- The top's sinks lay at 244.6 to 315.4 ps with their bulk at 250 to 290 ps, and the tiles' at 278.4 to 329.4 ps with their bulk at 295 to 325 ps. The earliest top sinks are the resampler's datapath beside the entry. The trunk's south branch was routed in 147 um (M6 and M7, with a detour) against 96 um (M4 and M5) for the north one, so tiles[0] and tiles[1] came 7 to 11 ps late at their pins.

The changes, each with its reason in the file (commit b192ac7):

- In the flow's mode every scan input arrives 30 ps early for hold (constraints/stowage_dfe.sdc), so that repair before routing leaves a margin at the first flop.
- Registers more than 30 um from their leaf buffer get a leaf buffer of their own, one for each group within 30 um of each other, on the old leaf's input net (flow/clock_leaves.tcl, LEAF_SINK_REACH). A first version moved them onto the nearest leaf with room, but every neighbour already held 20 sinks and it moved 4 of 25. That version was stopped after its clock stage.
- A fourth delay stage in front of the top's register trees (CLOCK_TREE_DELAY_STAGES = 4), about 18.5 ps, so that the top's sinks lie within the tiles' span and the top's own spread sets the skew.

The trial took release-3's routed tile and its views and rebuilt the top from its floorplan to GDS, with eight threads through placement, four for the clock stage and twelve from global route on. Sign-off ran on twelve cores with ``--only parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,routing,antenna,ir,power,grid,macros,size,corners``. DRC, LVS, the bench, coverage, mutants, equivalence and gate-level simulation were not run, because the RTL and the tile did not change and the release run covers them. Flat timing and the clock report ran on sign-off's netlists and parasitics.

The clock stage gave 12 leaf buffers to 25 far registers::

   clock: 2 tree roots behind 4 delay stages
   clock: 25 registers beyond 30 um of their leaf buffer, given 12 leaf buffers of their own
   clock: clk_core mean 290.4 ps, estimated flat over 9749 top sinks and 4 tiles

Sign-off's lines (its verdict was FAIL only because the pending list still held the rows that the run closed)::

   FAIL  slack        42 of 48 items passed, 149 s
           fail pending/hold/func/FF: nothing fails under the pending row stowage_dfe:slack:hold/func/FF: remove the row
   FAIL  clocks       28 of 30 items passed, 343 s
           fail pending/slew/func/TT: nothing fails under the pending row stowage_dfe:clocks:slew/func/TT: remove the row
   figures: ... setup_slack_ns=0.016719 hold_slack_ns=0.005411 ...

The clock report, on sign-off's parasitics at SS::

   clk_core         34718     261.6     335.3     303.7      72.5      73.7
   clk_core insertion: max 335.3 ps, 1 sinks over 335 ps (limit 350 ps) FAIL
   clk_core skew: 72.5 ps over 34426 unscheduled sinks (limit 80 ps) PASS
   group delay_line_read: 12 pins, planned +0.0 ps, measured -12.7 to +31.5 ps from the mean, 1 outside 15 ps FAIL
   group accumulator: 280 pins, planned +0.0 ps, measured -14.5 to +22.2 ps from the mean, 33 outside 15 ps FAIL

.. list-table:: The top before and after, sign-off's netlists and parasitics
   :header-rows: 1

   * - Figure
     - release-3
     - clock-stages-1
   * - Setup at SS, sign-off
     - +7.5 ps
     - +16.7 ps
   * - Hold, sign-off (worst corner)
     - -10.4 ps at FF on scan_in[10]
     - +5.4 ps at FF, lines[1] write data into lines[2]'s scan input
   * - Clock pin transition at TT, at most 60 ps
     - 79.3 ps, 6 pins over
     - 58.9 ps (ring_reset_sync, clk_ring), none over
   * - Flat timing, setup and hold at SS and FF in both modes
     - shift hold -7.9 ps at FF
     - setup +14.6 ps, hold +5.4 ps, FLAT PASS
   * - clk_core flat, skew against 80 ps
     - 244.6 to 329.4 ps, 84.8 ps
     - 261.6 to 335.3 ps, 72.5 ps
   * - Tile clock pins (late values)
     - 177.2, 173.5, 166.2, 168.4 ps
     - 173.0, 177.1, 164.8, 167.5 ps
   * - delay_line_read outside 15 ps
     - 7 of 12
     - 1 of 12 (+31.5 ps)
   * - accumulator outside 15 ps
     - 51 of 280
     - 33 of 280
   * - Hold buffers inserted (clock stage and global route)
     - 1,620 and 254
     - 1,654 and 263

The fourth stage did what the budget in doc/plan.rst said: the top's low end rose 17 ps and the skew is now the top's own spread. Two clock items stay open. One SRAM clock pin, lines[3].line.banks[1], comes at 335.3 ps, 0.3 ps over the plan's 335 ps for every sink (the specification's limit is 350 ps), and 31.5 ps after the mean. It hangs behind its line's clock gate on clknet_leaf_72_clk_core_entry, one of the latest gated leaves, beside tiles[0]. The accumulators inside the tiles spread over 24.5 ps within a tile, and the trunk's south pair is still 7 to 11 ps late, so 33 of 280 stay outside the window. The trunk's balance did not change, since the trial did not touch it.

Fix that followed: the three changes are kept, the pending list drops the hold, clock slew and flat timing rows, and the release run (release-4) is started from a fresh clone of commit b192ac7.
