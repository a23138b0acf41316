Clock trunk, trial 1
====================

release-2 measured clk_core at 230.2 to 336.1 ps flat with 105.9 ps of skew. The top's sinks came at 230.2 to 297.0 ps, and tiles[0] and tiles[1] arrived 22 ps after tiles[2] and tiles[3] at their clock pins (180.7 against 158.6 ps), although the trunk's two halves are drawn alike. The routed trunk nets show why::

   clock_trunk_0_net  M6=74.5  M7=151.7 um
   clock_trunk_1_net  M4=6.2   M5=76.1  M6=68.9 um   (tiles[0] and tiles[1])
   clock_trunk_2_net  M2=6.4   M3=76.0  M4=2.9 um    (tiles[2] and tiles[3])

The global router keeps a clock net on the clock layers only when none of its sinks is a register clock pin, and the tile's clk is one, so the two nets that end on the tile pins were routed as signals. This trial put a BUFx16f level with each tile pin, 8 um west of it, so that every trunk net drives buffers alone, and three delay stages in front of the top's register trees instead of two. It also carried the top's new transition and fanout limits and the tile's slow view with its input limit (commit e39bc6a). The tile was release-2's. The top ran from synthesis to its final database with eight threads, and sign-off ran on it with six. Flat timing was not run.

At placement the clock report on the clock stage's database, with placement parasitics and release-2's routed tile, gave clk_core 263.7 to 315.5 ps and 50.5 ps of skew, every accumulator within 11.5 ps of the mean and one delay-line SRAM pin 22.5 ps late. After routing, on sign-off's parasitics::

   clock            sinks    min ps    max ps   mean ps   skew ps
   clk_core         34718     244.1     371.9     304.4     127.8
   clk_core insertion: max 371.9 ps, 831 sinks over 335 ps (limit 350 ps) FAIL
   group delay_line_read: 12 pins, planned +0.0 ps, measured -27.2 to +59.1 ps from the mean, 11 outside 15 ps FAIL
   group accumulator: 280 pins, planned +0.0 ps, measured -15.0 to +30.8 ps from the mean, 92 outside 15 ps FAIL

.. list-table:: Routed arrivals at SS, sign-off's parasitics
   :header-rows: 1

   * - Point
     - release-2
     - clock-trunk-1
   * - Middle trunk buffer output to the south pair buffer input
     - 35.1 ps, 109.7 ps transition
     - 38.9 ps, 118.7 ps transition
   * - Middle trunk buffer output to the north pair buffer input
     - 27.2 ps, 90.5 ps transition
     - 22.9 ps, 79.4 ps transition
   * - tiles[0] and tiles[1] clock pins
     - 180.7, 179.8 ps
     - 189.9, 194.1 ps
   * - tiles[2] and tiles[3] clock pins
     - 158.6, 158.3 ps
     - 168.7, 169.1 ps
   * - Top sinks
     - 230.2 to 297.0 ps
     - 244.1 to 371.9 ps, 270 of them over 320 ps

The pin buffers kept the trunk on M6 and M7 and brought the last hops within 3 ps of each other, but the middle buffer's net now left the switch channel for a detour 37 um to the west on its southern branch, so the halves still differ by 21 to 25 ps, and every tile pin is about 10 ps later. The third delay stage moved the top's bulk about 15 ps later, as planned. The late top sinks hang on one net of the register tree (clknet_3_2, 14 leaf buffers over 120 um, two of them hung there by the late-leaf step). Its driver's output is at 221.4 ps, its near leaf inputs at 233 to 242 ps, and its two far leaf inputs, 20 to 30 um west of the driver, at 325.5 and 326.0 ps with 313 ps of transition at SS and 330.6 ps at FF, so its route to them is far longer than the distance. Like the trunk, it is a clock net held to M6 and M7 across the switch channel.

Sign-off's own lines, on the way to its verdict::

   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 2 pins over; worst baseband_data[38] 0.3759 ns (at most 0.32), baseband_data[37] 0.3278 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
           fail slew/func/FF: 4 pins over; worst clkbuf_leaf_83_clk_core_entry/A 0.3306 ns (at most 0.32), clkbuf_leaf_72_clk_core_entry/A 0.3292 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed
           fail hold/func/SS: -0.001161 ns (at least 0), scan_in[5] to baseband.fifo.memory[4][5]$_DFFE_PP_/SI; 1 of 21795 endpoints miss

The 121-load net of release-2 is gone, split by the fanout limit. The output port slews are the HB3xp67 port buffers, and scan_in[5] is a scan input that met its chain's first flop with no buffer, which the flow's final report also read at -4.9 ps of hold. Both are fixed in the flow by port-buffers-1. The flow's final setup was -14.9 ps on baseband_ready into baseband.readout_open[2], behind the same kind of port buffer.

Fix that followed: the pin buffers are not kept, because they added 10 ps to every tile and did not balance the route. The three delay stages and the skew schedule's tile mean of 141 ps are kept (commit 19fb503). The trunk's balance after routing stays open, with routing the trunk ahead of the signal nets, or a middle buffer where the channel's M6 and M7 are free, as the next steps.
