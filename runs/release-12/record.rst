Release run 12
==============

``make -j2 signoff SIGNOFF_CORES=14 SIGNOFF_TILE_CORES=6 NUM_CORES=8 HANDOFF_RUN=release-12`` in a clone of commit 9ac8768 with a build folder of its own. The clone's build had started on a153ad9: the tile to its views from 05:36 to 06:50, the top's synthesis beside it, and then the top's flow on later commits as the RTL and clock changes below landed. Every stage whose inputs changed was built again, since a stage reruns when the content of its inputs changes. The top's first flow was stopped in global routing at 07:40, because its tree left one register 11 ps late (below), and started again from the tree on 92a21fd. Its detailed routing was stopped once more at 08:33, after about five minutes, when ``make signoff`` was split by level so that the tile's sign-off runs beside the top's flow, and the target was started on 9ac8768, which repeats the detailed routing from the same global route. Later commits change only documents and run records.

The tile is release-10's tile: with unsplit clock gates moved only from more than 20 um away, none of the tile's gates moved, and its placed, routed and final databases have the same hashes as release-10's (6_final.odb SHA-1 a28d5ddd). Its IR drop is therefore release-10's 0.39%.

.. image:: final.png

The picture is the final top database, in the floorplan of release-9 to release-11.

Verdicts
--------

The tile's steps ran beside the top's detailed routing, from 08:34 to 09:14, with six threads for sign-off::

   PASS  ir           2 of 2 items passed, 1013 s
   PASS  drc          3 of 3 items passed, 1104 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS processing_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   FLOORPLAN PASS
   hold buffers: 293 cells, 29.90 of 4679.14 um2, 0.64% (limit under 10%) PASS
   SLVT cells: 2848 of 25928, 10.98% (limit 25%) PASS
   SCAN PASS
   FOUR-STATE PASS

The tile passes under ``--release``: setup +9.5 ps at SS, hold +5.9 ps at FF, IR drop 0.39%, 6.65 mW at TT. The lock check is not applicable because the clone stands outside the project's usual place, as in every release run.

The top's sign-off ran from 10:27 on fourteen threads. It fails one check::

   FAIL  slack        40 of 42 items passed, 328 s
           fail hold/func/FF: -9.7e-05 ns (at least 0), ring_node_id[1] to ring.node_id[1]$_DFF_P_/D; 1 of 21863 endpoints miss, by 9.7e-05 ns in all
           fail hold/shift/FF: -9.7e-05 ns (at least 0), ring_node_id[1] to ring.node_id[1]$_DFF_P_/D; 1 of 21863 endpoints miss, by 9.7e-05 ns in all

Every other check of the top passed, DRC on sampled windows, LVS, equivalence and the RTL and gate-level comparisons among them::

   PASS  rtl          6 of 6 items passed, 2500 s
   PASS  drc          3 of 3 items passed, 3192 s
   SIGNOFF FAIL stowage_dfe (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults

The levels check passes on the tile's run. Setup is +14.4 ps at SS, and hold +23.4 ps at SS and +9.3 ps at TT. The next worst hold endpoint at FF has +5.2 ps (resampler.history[11] into resampler.farrow_samples[11]).

Cause of the hold miss
----------------------

ring_node_id is the slice's strap, and the constraints give it the ring's input delay, counted from the mean clk_ring arrival at the port registers (87.5 ps at FF, minimum input delay 0). The path is the port, its port buffer input322 (BUFx2_ASAP7_75t_R) and the register, 30.4 ps in all. The register hangs on clkbuf_3_5__f_clk_ring_regs, a branch buffer of the ring's register tree, and its clock comes at 108.5 ps, 21 ps after the mean, so with 8 ps of uncertainty and 1.5 ps of hold time the data is 0.1 ps early::

   0.0875 v input external delay
   0.1131 v input322/Y (BUFx2_ASAP7_75t_R)
   0.1179 v ring.node_id[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   0.1085 ^ ring.node_id[1]$_DFF_P_/CLK
   -0.0001   slack (VIOLATED)

The flow's hold ECO (flow/eco_hold.tcl) swaps thresholds only. Its last round ended with 6 endpoints under its 8 ps target and none of its swaps kept, and the port buffer is already RVT, the slowest threshold. A fix needs a delay cell on the strap's port nets, or the ring's register leaves for the port registers, and both change placement and routing. The miss stands in signoff/pending with its figure.

Clock report
------------

The project's clock report on this run's sign-off netlists and parasitics::

   clk_core         34732     263.2     336.9     305.3      73.7      73.7
   clk_core insertion: max 336.9 ps, 9 sinks over 335 ps (limit 350 ps) FAIL
   clk_core skew: 73.7 ps over 34440 unscheduled sinks (limit 80 ps) PASS
   group delay_line_read: 12 pins, planned +0.0 ps, measured -7.8 to +5.0 ps from the mean, 0 outside 15 ps PASS
   group accumulator: 280 pins, planned +0.0 ps, measured -11.8 to +9.6 ps from the mean, 0 outside 15 ps PASS

The skew and the schedule pass again: the leaf buffers for far and branch sinks removed release-11's outliers, and the skew fell from 91.4 to 73.7 ps. The report now fails the plan's own bound of 335 ps for every sink, which is tighter than the specification's 350 ps: nine registers of the tile switch (switch.sample_data[8] to [15], switch.sample_index[36] to [38] among them) come at 335.0 to 336.9 ps. They hang on _79870__clone2, a clone of 19 registers placed 10 um from its leaf clkbuf_leaf_69_clk_core_entry, so they are not far sinks. Why that leaf comes late was not traced in this session. The miss stands in signoff/pending under clock_report.

.. list-table:: Release-11 against release-12
   :header-rows: 1

   * - Figure
     - release-11
     - release-12
   * - Tile IR drop
     - 0.545% (limit 0.5%)
     - 0.39%
   * - Tile setup at SS, hold at FF
     - +6.3 ps, +5.4 ps
     - +9.5 ps, +5.9 ps
   * - Top setup at SS
     - +19.8 ps
     - +14.4 ps
   * - Top hold at FF
     - +6.0 ps
     - -0.1 ps (ring_node_id[1])
   * - clk_core at SS, flat
     - 243.5 to 334.9 ps, skew 91.4 ps
     - 263.2 to 336.9 ps, skew 73.7 ps
   * - Scheduled pins from their plan
     - -15.3 to +12.1 ps, 2 of 292 outside 15 ps
     - -11.8 to +9.6 ps, none outside

The project's steps of the top::

   utilization 52.6% (56963 of 108265 um2) at 2_floorplan, die 238.14 x 471.96 um
   FLOORPLAN PASS
   hold buffers: 2281 cells, 232.80 of 7923.97 um2, 2.94% (limit under 10%) PASS
   SLVT cells: 4270 of 50225, 8.50% (limit 25%) PASS
   setup func slow: WNS 14.4 ps, TNS 0.0 ps, 0 violating endpoints PASS
   hold func fast: WNS -0.1 ps, TNS -0.1 ps, 1 violating endpoints FAIL
   hold shift fast: WNS -0.1 ps, TNS -0.1 ps, 1 violating endpoints FAIL
   FLAT FAIL

Flat timing through the routed tiles fails on the same strap path only, so the hold inside the tiles is not shown by its worst line. The flat figures above were read from a second run of flow/flat_timing.tcl on the same sign-off netlists and parasitics in a folder of its own, and the clock report's likewise, while the target went on. The top's scan shift simulation passes through all 16 chains (SCAN PASS). The target was stopped at 11:27, after that step, to end the session between runs, so its own flat timing, clock report and hand-off steps did not run. The first two had already been run on the same inputs as above, and the hand-off stays release 1.5's, because this layout is not signed off. ``make integration-timing`` was not run, so the integration notes keep release-9's figures.
