Release run 2
=============

``make signoff SIGNOFF_CORES=12`` from a fresh clone of commit 73f7bc5 with an empty build folder, eight flow threads (NUM_CORES = 8) and sign-off on twelve. It ran from 16:41 to 19:17, 2 h 36 min, on a machine with 15 cores. This is the first whole run of the command with the clock entry level with the tile column, and the release record of both levels.

.. image:: final.png

The picture is the final top database: the delay-line macros (blue) in four columns above the keep-out (hatched), the burst buffers above them and the four tiles (green) in one column on the east.

Times, from the flow's logs: the tile from synthesis to its three views in 35 min, the top from synthesis to its final report in 1 h 14 min with detailed routing in 29 min (zero markers), the tile's sign-off in 8 min, the top's in 28 min, and the project's checks and the hand-off in 10 min. The flow's figures repeat those of release-1 at the same thread count: three late leaves moved, no schedule buffer, 0 overflow, and a final report with setup +0.29 ps and hold +5.7 ps.

Verdicts
--------

The command's own lines::

   SIGNOFF PASS processing_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: bench_updates_per_cycle=3.4952 synth_cells=25263 die_area_um2=8868.7 core_area_um2=8049.9 cell_area_um2=4683.4 wire_length_um=1.6749e+05 power_mw=6.5289 period_ns=0.8889 setup_slack_ns=0.003539 hold_slack_ns=0.005921 timed_endpoints=27686 exceptions=2 excepted_endpoints=0

   FAIL  electrical   11 of 13 items passed, 142 s
           fail slew/func/FF: 36 pins over; worst _70631_/A 0.3312 ns (at most 0.32), _69715_/A 0.3312 ns (at most 0.32)
           fail slew/shift/FF: 36 pins over; worst _70631_/A 0.3312 ns (at most 0.32), _69715_/A 0.3312 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed, 1674 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (97.69, 10.43) in stowage_dfe; stock blocks have none
   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 5.6263e+05, recorded as 5.7638e+05 (within 1.15e+04)
   figures: bench_updates_per_cycle=3.4952 synth_cells=46716 die_area_um2=1.1239e+05 core_area_um2=1.0934e+05 cell_area_um2=7827.1 wire_length_um=5.6263e+05 power_mw=112.55 period_ns=0.8889 setup_slack_ns=0.000293 hold_slack_ns=0.003258 timed_endpoints=44064 exceptions=6 excepted_endpoints=1660 max_delays_ns=16.208
   SIGNOFF FAIL stowage_dfe (not signed off): 26 passed; failed: drc, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The make target's own summary was ``== 3 steps failed``: the top's sign-off, flat timing and the clock report. The tile's and the top's floorplan checks, cell shares, scan shift simulations, the four-state simulation and the hand-off passed.

.. list-table:: Project checks on the release databases
   :header-rows: 1

   * - Check
     - Result
   * - flow/check_floorplan.tcl, tile and top
     - FLOORPLAN PASS on both
   * - flow/check_cells.tcl, tile
     - hold buffers 0.53% of cell area, SLVT 10.92% of cells, PASS
   * - flow/check_cells.tcl, top
     - hold buffers 2.39% of cell area (1,834 cells), SLVT 8.01% of cells, PASS
   * - scan shift simulation
     - tile 4 chains, top 16 chains with the routed tiles, SCAN PASS on both
   * - four-state simulation
     - FOUR-STATE PASS
   * - flow/flat_timing.tcl
     - setup at SS in func -55.4 ps, TNS -2238.5 ps on 112 endpoints, FAIL; hold at FF +5.4 ps in func and +3.5 ps in shift, PASS; shift setup PASS
   * - flow/clock_report.tcl
     - clk_core 230.2 to 336.1 ps, skew 105.9 ps, FAIL; the other three clocks PASS; both schedule groups FAIL
   * - make handoff
     - all views written, SPEF checked against the signed database

Core clock
----------

The clock report on sign-off's netlists and parasitics, at SS::

   clock            sinks    min ps    max ps   mean ps   skew ps spread ps
   clk_core         34718     230.2     336.1     297.9     105.9     105.9
   clk_converter     1177     101.9     132.4     122.7      30.5      30.5
   clk_baseband       169     149.2     158.1     154.4       8.9       8.9
   clk_ring           177     135.0     150.3     143.2      15.4      15.4
   clk_core insertion: max 336.1 ps, 11 sinks over 335 ps (limit 350 ps) FAIL
   clk_core skew: 105.9 ps over 34426 unscheduled sinks (limit 80 ps) FAIL
   group delay_line_read: 12 pins, planned +0.0 ps, measured -37.8 to -0.9 ps from the mean, 11 outside 15 ps FAIL
   group accumulator: 280 pins, planned +0.0 ps, measured -12.7 to +32.3 ps from the mean, 93 outside 15 ps FAIL

.. list-table:: clk_core flat through the routed tiles, at SS
   :header-rows: 1

   * - Run
     - Clock entry
     - Insertion, min to max
     - Skew
   * - eco-top-4 (flow's parasitics)
     - west edge beside the delay-line array
     - 226.8 to 444.1 ps
     - 217.4 ps
   * - release-2 (sign-off's parasitics)
     - west edge level with the tile column
     - 230.2 to 336.1 ps
     - 105.9 ps

The new entry brings the latest sink within the specification's 350 ps, 1.1 ps over the plan's 335 ps on 11 sinks, and halves the skew. The skew still misses 80 ps by 25.9 ps. At placement the built stage gave 58.4 ps (cts-top-2, t14), so the routed tree adds about 47 ps. The early end is the top's register trees at 230 ps. Sign-off's port registers of clk_core have a mean of 258.1 ps at SS. The delay-line macros arrive up to 37.8 ps early, which is on the safe side for the read but outside the 15 ps window.

Flat timing through the tiles
-----------------------------

All 112 failing endpoints are word-buffer registers of tiles[2] and tiles[3], on paths that leave a tile at enable_delayed, cross the tile switch and return into the same tile. The worst path, flat at SS::

   316.5 ^ tiles[3].processor/enable_delayed$_SDFF_PP0_/CLK
   580.1 v tiles[3].processor/output219/Y (HB3xp67_ASAP7_75t_L)
   767.5 v rebuffer11474/Y (BUFx10_ASAP7_75t_SL)
   882.5 v tiles[3].processor/input74/Y (HB1xp67_ASAP7_75t_SL)
  1177.3 ^ tiles[3].processor/word_buffer.contexts[4].terms[2].want_low$_SDFFE_PP0P_/D
  1158.8   capture clock at the register, after a clock gate
   -55.4   slack (VIOLATED)

The top's sign-off times the tile through its Liberty view and finds every path positive (+0.29 ps worst). With the same netlist, parasitics and constraints, timing through the tile's slow view reads this path at +1.5 ps, with 411.9 ps from the tile's clock pin to read_request, where flat timing has 441.7 ps to the output buffer. On this path the tile holds 178.5 ps of launch clock, 263.6 ps of data to the output pin and 409.8 ps from the input pin, and the capture clock inside the tile is 150.1 ps, all derated in flat timing. The top's cells on the path are already SLVT, so the top's ECO has nothing left to swap, and the tile's two port buffers, hold cells at 94.2 and 115.0 ps, are the tile's own. The 15 ps margin in the top's flow constraints covers paths out of a tile only, not a path that returns into one. Before this rebuild the worst such path ended in the switch and missed by 0.1 ps (signoff-top-7).

Both readings were repeated without the derates. Flat timing then gives +2.0 ps and the view +32.7 ps, so the derates cost 57.4 ps flat and 31.2 ps through the view. The view misses 26.2 ps of derate, the part behind the tile's input: the top derates the view's clock-to-output arc (392.3 ps becomes 411.9 ps), but a setup arc takes no derate. Without derates the view is still 30.7 ps optimistic:

.. list-table:: The worst round trip without derates, view against flat
   :header-rows: 1

   * - Part
     - Tile view
     - Flat
     - Difference
   * - Tile clock pin to read_request (flat: to the output buffer's output)
     - 392.3 ps
     - 401.7 ps
     - +9.4 ps
   * - read_request to read_grant through the switch, wire to the tile pin included
     - 230.9 ps
     - 231.8 ps
     - +0.9 ps
   * - Setup arc at read_grant (flat: 336.9 ps of data and 28.5 ps of setup, less 138.6 ps of capture clock from the tile pin)
     - 206.3 ps
     - 226.8 ps
     - +20.5 ps

The view is characterized with no transition at the tile's pins, and its checks are scalars and its output arcs depend on load only (processing_tile_slow.lib, pins read_grant and read_request), so the top's slews at the pins never reach it. In the top, read_grant sees about 170 ps of transition after a long wire from rebuffer11474, and the clock about 69 ps at the tile pin. The tile alone, timed with those two transitions on sign-off's netlist and parasitics, gives 405.3 ps to read_request and 337.1 ps of data from read_grant against 140.3 ps of capture clock, which is the flat figure within 4 ps. With no transitions it gives the view's 395.0 ps and 206.4 ps, with either the flow's or sign-off's extraction. write_timing_model takes set_input_transition: a view written with 170 ps on the inputs and 69 ps on the clock has a setup arc of 225.2 ps at read_grant (206.3 ps before) and read_request 10.3 ps later.

The top's own timing on the release database, with that view in place of the handed-over one and nothing else changed, reads the worst round trip at -28.2 ps (+1.5 ps before) and the same path in tiles[2] at -15.7 ps, so the view then sees the transitions' share. The other 27.2 ps to flat timing's -55.4 ps is the derate behind the input.

write_timing_model leaves set_timing_derate out: the same view written with the sign-off derates set has the same arcs to the last digit. The derate behind a tile input must therefore come from the top's constraints.

Next: write the tile's views with the transitions that the top may deliver at each pin, hold the top to them with a maximum transition on the tile's input pins in the flow's constraints, and give the tile's inputs a setup margin for the derate behind them (26.2 ps on this path) in the flow's constraints. This needs a rebuild of both levels.

Electrical and DRC
------------------

The 36 slew pins are the loads of one net, net9875, a BUFx8_ASAP7_75t_L (place9876) driving 121 inputs. At FF the far loads see 331.2 ps against 320 ps, at SS 318.4 ps. The ECO's slew step times only SS, where the net passed. A trial on sign-off's database with the driver swapped to its SLVT twin gave 308 ps at SS and 328 ps at FF, so the wire and not the driver sets the slew, and the net must be split by a buffer, which the routed database cannot take without routing new nets.

The V1.S.2 marker is beside clknet_leaf_0_clk_converter at (97.677, 10.449) um. The ECO's via repair moved two of the three router V1 cuts under the corner rule and left this one, because two vias sit at that point and the repair handles one::

   eco:   clknet_leaf_0_clk_converter at (97677 10449) beside _79165_ left in place: 2 vias at the cut
   eco: 2 vias moved, 1 router V1 cuts left under the corner rule

The record check compared the run's wire length with the figure recorded from eco-top-4, a different tree and placement. The figures were recorded again from this build with ``signoff run signoff/stowage_dfe.toml --record``.

Transitions at the tile pins
----------------------------

A probe of the release top at SS, on sign-off's netlist, parasitics and constraints with the tiles' slow views, read the transition at every tile input pin. 140 of the 720 data inputs are over 320 ps, the worst 640.4 ps at tiles[3] read_return_data[29], and 209 are over 170 ps. At FF 85 are over 320 ps, the worst 551.2 ps. The clock pins see at most 105.1 ps at SS. The tile's port buffers take these transitions, which are over the cells' own limit, and no check sees them: the tile's view gives its input pins no max_transition, sign-off's electrical check judges only pins that have a limit, and flat timing does not check transitions. The top's repair left these nets for the same reason. The next rebuild gives the top a maximum transition for the whole design in its constraints, which covers the tile's pins, and writes the tile's slow view at the transition that this allows.

Not run
-------

Flat clock insertion and skew at FF. The clock report times SS only, and sign-off gives only the means at the port registers at FF. ``signoff run --release`` was not run, because items are pending.
