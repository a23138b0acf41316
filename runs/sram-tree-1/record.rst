SRAM clock tree, trial 1
========================

The top of the sixth clock attempt (the working tree that became commit 19d7bd2, with one trunk delay stage and the first reading bias) built from the placed database of the stopped release-5 run, whose placement inputs are the same, with release-5's tile. The top ran from its clock stage to GDS with eight threads. It was then checked by ``signoff run signoff/stowage_dfe.toml --only parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,routing,antenna,ir,power,grid,macros,size,corners`` in its own output folder, with the tile's sign-off folder of release-5, followed by ``make clock-report`` and ``make flat-timing``. It is a trial and not a clean run: the bench, equivalence, DRC, LVS and the other checks were not run.

What changed against release-4's flow: the 12 delay-line SRAM pins on clock gates of their own, hung on a tree of fixed shape from the register trees' root (a wire buffer, a chain of four BUFx16f, two half buffers); one BUFx16f in front of the spaced trunk; gate clones split again over 30 registers; the flat mean at the tree read with 141 ps replaced by 148 ps a tile and the top's sinks 16 ps earlier.

The clock stage's lines::

   clock: trunk of 3 buffers to 4 tile clock pins at x 108.168, 1 delay stages
   clock: 12 scheduled SRAM pins on clock gates of their own, fed from clock_tree_delay_3_net
   clock: SRAM median -8.2 ps from plan with 3 chain stages
   clock: SRAM median +7.7 ps from plan with 4 chain stages

Global route had no overflow and the detailed route ended with no violation. The ECO left no router V1 cut under the corner rule. The clock stage added 1,811 hold buffers, against 1,502 in clock-schedule-1 on the same placement.

The command's line::

   SIGNOFF PARTIAL stowage_dfe (not signed off): 15 passed; not applicable: antenna; not run: lock, design, bench, ...
   figures: ... setup_slack_ns=0.012546 hold_slack_ns=0.005508 ...

The clock report at SS, on sign-off's parasitics::

   clock            sinks    min ps    max ps   mean ps   skew ps spread ps
   clk_core         34718     261.1     341.0     291.3      80.0      80.0
   clk_core insertion: max 341.0 ps, 17 sinks over 335 ps (limit 350 ps) FAIL
   clk_core skew: 80.0 ps over 34426 unscheduled sinks (limit 80 ps) PASS
   group delay_line_read: 12 pins, planned +0.0 ps, measured +3.3 to +14.5 ps from the mean, 0 outside 15 ps PASS
   group accumulator: 280 pins, planned +0.0 ps, measured -18.0 to +9.5 ps from the mean, 32 outside 15 ps FAIL

Flat timing passed in both modes: setup +10.6 ps at SS, hold +2.6 ps at FF in func and +2.2 ps in shift.

.. list-table:: release-4, clock-schedule-1 and sram-tree-1, sign-off's parasitics at SS
   :header-rows: 1

   * - Figure
     - release-4
     - clock-schedule-1
     - sram-tree-1
   * - clk_core span and skew
     - 261.6 to 335.3 ps, 72.5 ps
     - 261.8 to 335.5 ps, 63.0 ps
     - 261.1 to 341.0 ps, 80.0 ps
   * - clk_core mean
     - 303.7 ps
     - 283.6 ps
     - 291.3 ps
   * - Delay-line SRAM pins from the mean
     - -12.7 to +31.5 ps, 1 of 12 outside
     - +3.8 to +51.9 ps, 5 of 12 outside
     - +3.3 to +14.5 ps, 0 of 12 outside
   * - Accumulators from the mean
     - -14.5 to +22.2 ps, 33 of 280 outside
     - -20.3 to +2.0 ps, 60 of 280 outside
     - -18.0 to +9.5 ps, 32 of 280 outside
   * - Sinks over 335 ps
     - 1
     - 1
     - 17
   * - Top setup and hold at sign-off
     - +16.7 ps, +5.4 ps
     - +3.2 ps, -0.4 ps
     - +12.5 ps, +5.5 ps

Diagnosis
---------

The SRAM tree did what it was for. The pins spread over 11.2 ps routed (12.2 ps read at the tree), with the middle row about 9 ps before the outer two, and every pin came 19.0 to 24.0 ps sooner than the tree read it, 22 ps on average.

The tile pins came at 138.8 to 147.1 ps (midway values), 18 ps sooner than the 160.2 ps read at the tree. tiles[2] was last, with 77.7 ps of slew at its pin against 51 to 64 ps at the others. The trunk's delay stage added 19.5 ps. The top's sinks came 11.6 ps sooner than read, and each tile's sinks averaged 149.9 ps behind its pin. With the tiles early, M fell to 291.3 ps and the accumulators sat 4.3 ps early against the window, spread over 27.5 ps (17.1 ps inside a tile and 8.3 ps between the pins).

The 17 late sinks have two causes. 16 registers of the converter receive (receive.remaining) sit behind one clock gate 42 um south of its leaf buffer, clkbuf_leaf_82, whose input net is clknet_3_2 again. The tree read them at about 332 ps, the latest top sinks it read, and routed they came 3 to 7 ps later than that while the top's bulk came 12 ps sooner. The leaf read 12.7 ps after the median on the finished tree, but under the 10 ps margin when the leaf step ran. tile_resets[1].copy came at 341.0 ps on a far-register buffer that hung on its old leaf's input net, 110 um away. Below them, many registers of the tile switch came at 333 to 335 ps, so the top's late end sits close to 335 ps in any case.

Fix that followed
-----------------

Commit 19d7bd2 takes a second trunk stage, which moves the accumulators by about 4.6 ps against the window, to about -13.4 to +14.1 ps by this run's figures. The flat mean is read with this run's differences (18 ps at the tile pins, 12 ps on the top's sinks, 22 ps at the SRAM pins, 150 ps a tile), the SRAM chain is judged on the middle of the pins' span and its middle buffer trimmed among six sizes, gated leaves take a 10 ps margin within 50 um, and far registers hang on the input net of the nearest on-time leaf. On the same placement that clock stage put the far register's buffer 45 um from its input net's driver, and the middle of the SRAM span at +0.1 ps with a BUFx10. It did not move the receive gate's leaf. The clean run of the commit is release-7.
