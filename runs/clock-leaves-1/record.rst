Clock leaves, trial 1
=====================

In release-4 the latest clk_core sink is the clock pin of lines[3].line.banks[1] at 335.3 ps, behind its line's clock gate on one of five gated leaves (72, 73, 83, 84, 85) fed from clknet_3_2__leaf_clk_core_entry. At the tree the flow read those leaf inputs 13.3 ps after the gated leaves' median, under the late-leaf margin of 20 ps, and routed they came about 30 ps after it (runs/release-4). This trial lowered LEAF_LATE_MARGIN to 10 ps, so that the late-leaf step would move them, and changed nothing else. It restarted the top from release-4's placed database with twelve threads.

The clock stage moved 26 leaves where release-4 moved two::

   clock: leaf clkbuf_leaf_72_clk_core_entry at 261.1 ps moved from clknet_3_2__leaf_clk_core_entry to clknet_3_3__leaf_clk_core_entry, 20 um away
   clock: leaf clkbuf_leaf_166_clk_core_entry_regs at 325.2 ps moved from net11290 to clock_leaf_delay_23_net, 106 um away
   clock: leaf clkbuf_leaf_165_clk_core_entry_regs at 300.1 ps moved from clknet_4_9__leaf_clk_core_entry_regs to clock_leaf_delay_24_net, 103 um away
   clock: 26 late leaves moved, median leaf inputs clk_core_entry 251.08880353085618 clk_core_entry_regs 274.2222015982875

.. list-table:: At the clock stage, placement parasitics
   :header-rows: 1

   * - Figure
     - release-4 (margin 20 ps)
     - clock-leaves-1 (margin 10 ps)
   * - Late leaves moved
     - 2
     - 26, four of the five gated leaves and 22 register leaves, each register leaf through a delay buffer
   * - Farthest donor
     - 44 um
     - 106 um
   * - Delay-line SRAM pins against plan
     - +19.0 to +43.3 ps
     - +20.2 to +48.0 ps
   * - lines[3].line.banks[1] against plan
     - +43.3 ps
     - +35.4 ps
   * - Hold buffers inserted after the tree
     - 1,654
     - 1,744

The four gated leaves moved as intended, and the late SRAM pin came 7.9 ps nearer its plan. But the lower margin also caught 20 more register leaves 10 to 15 ps late, each now fed through one more buffer from an earlier net, and the two leaves that the step had always moved went to donors over 100 um away, since the donor search has no distance bound. The other SRAM pins moved later, and hold repair added 90 buffers. The trial was stopped after its clock stage, and nothing of it is kept.

The next attempt should act on the gated leaves of clknet_3_2 alone, or bound the donor distance, rather than lower the margin for every leaf.
