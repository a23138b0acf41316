Clock leaves, trial 1
=====================

The top's clock tree stage of commit 9da7ad2 run again on release-11's placed database (3_place.odb) with release-11's tile views, and stopped after the tree. The only change against release-11's tree stage is the far-sink rule of flow/clock_leaves.tcl, which now also gives a leaf buffer of its own to a clock gate more than 30 um from its leaf buffer and to any register or gate on a branch buffer of the clk_core trees. Arrivals were read on both 4_cts.odb files at SS with the top's SDC, propagated clocks and placement parasitics, over the top's 8,199 registers. These are estimates, and release-11's routed arrivals are 55 to 87 ps later.

Release-11's clock report found two kinds of outlier on clk_core. Four registers of lines[1] hung on lines[1].line.gate.icg_clone2, which the tree builder had put on clkbuf_3_0__f_clk_core_entry, a branch buffer above the leaves, and they came at 243.5 ps routed, 13 ps before every other sink. Seventeen registers, registers.tile_addresses[0] and [1] among them, hung on _79137__clone6, placed at (111.5, 194.7) um while its leaf clkbuf_leaf_64_clk_core_entry stood at (112.4, 266.0) um, 72 um away, and they came at up to 334.9 ps. Twelve clk_core gates of release-11 were more than 30 um from their leaf, and seventeen of release-10.

Tool lines of the trial::

   clock: 6 late leaves moved, median leaf inputs clk_core_entry 251.4 clk_core_entry_regs 269.9
   clock: 32 sinks beyond 30 um of their leaf buffer and 1 on branch buffers, given 15 leaf buffers of their own
   [INFO RSZ-0032] Inserted 2162 hold buffers.

.. list-table:: Top registers on clk_core at the tree, SS, placement parasitics
   :header-rows: 1

   * - Figure
     - release-11
     - cts-leaves-1
   * - Earliest register
     - 188.3 ps (lines[1].line.bank_enable[1])
     - 203.5 ps (resampler.datapath)
   * - Latest register
     - 248.4 ps (registers.tile_addresses[1])
     - 244.7 ps (receive.remaining)
   * - Spread
     - 60.1 ps
     - 41.2 ps
   * - Far sinks given a leaf buffer
     - 18 registers, 7 buffers
     - 32 sinks and 1 branch sink, 15 buffers
   * - Hold buffers of the tree stage
     - 2,178
     - 2,162

The rule removes both outliers. Without them release-11's top spread was 44.9 ps at the tree, so the late end also moved 3.7 ps earlier. The tiles' own arrivals are not in these figures, and the clock report's skew also counts the tiles' registers, which reached 330.8 ps routed in release-11.

Not run: routing, extraction, sign-off and the clock report. The rule goes into the next release run.
