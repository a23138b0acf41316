Release run 7
=============

``make signoff SIGNOFF_CORES=12 NUM_CORES=8 HANDOFF_RUN=release-7`` from a fresh clone of commit 19d7bd2 with an empty build folder, eight flow threads and sign-off on twelve. It ran from 15:35 to 18:04, 2 h 29 min, with nothing else on the machine after 15:36. It is the clean run of the sixth clock attempt (runs/sram-tree-1). The top's placed database is byte for byte that of release-5, whose placement inputs are the same, and its clock stage gave the same lines as the one run on that placement before the commit.

.. image:: final.png

The picture is the final top database: the delay-line macros (blue) in four columns above the keep-out (hatched), the burst buffers above them and the four tiles (green) in one column on the east.

First pass
----------

The tile failed one item, the record of its figures against runs/signoff.csv, and the top then failed its levels check, which requires the tile's pass::

   fail power_mw: 6.68, recorded as 6.5289 (within 0.131)
   SIGNOFF FAIL processing_tile (not signed off): 25 passed; failed: record; ...
   SIGNOFF FAIL stowage_dfe (not signed off): 28 passed; failed: levels; ...

The tile's power rose by 2.3% because its gate clones are now split again at 30 registers (commit f862666's rule, taken back in 19d7bd2). ``signoff run signoff/processing_tile.toml --only power --record`` in the run's checkout wrote the new figure, 6.68003 mW, and commit eb4eb4c carries it. Every other step of the first pass passed apart from flat timing (below).

Second pass
-----------

The checkout was moved to eb4eb4c, which changes runs/signoff.csv and documents only, and ``make signoff`` with the same settings was run again in the same build folder. No flow stage ran again, and the sign-off steps, the project's checks and the hand-off ran in full. The command's own lines::

   SIGNOFF PASS processing_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stowage_dfe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in the clone, which has no locked limits beside it. ``signoff run --only lock`` on both configurations in the working checkout passes (2 of 2 items each), so the limits that the run used are the locked ones. The make target ended with one failed step, flat timing. The floorplan checks, cell shares, scan shift simulations through all 20 chains of both levels, the four-state simulation, the clock report and the hand-off passed.

The clock report at SS, on sign-off's parasitics::

   clock            sinks    min ps    max ps   mean ps   skew ps spread ps
   clk_core         34718     264.0     325.7     303.4      61.8      61.8
   clk_core insertion: max 325.7 ps, 0 sinks over 335 ps (limit 350 ps) PASS
   clk_core skew: 61.8 ps over 34426 unscheduled sinks (limit 80 ps) PASS
   group delay_line_read: 12 pins, planned +0.0 ps, measured -4.9 to +8.8 ps from the mean, 0 outside 15 ps PASS
   group accumulator: 280 pins, planned +0.0 ps, measured -15.0 to +12.5 ps from the mean, 0 outside 15 ps PASS
   CLOCKS PASS

Flat timing::

   setup func slow: WNS 2.7 ps, TNS 0.0 ps, 0 violating endpoints PASS
   hold func fast: WNS 0.2 ps, TNS 0.0 ps, 0 violating endpoints PASS
     worst hold: converter_data[102] to receive.port_data[102]$_DFF_P_/D, slack -2.2 ps
   hold shift fast: WNS -2.2 ps, TNS -2.2 ps, 1 violating endpoints FAIL
   FLAT FAIL

.. list-table:: release-4 against release-7, sign-off's netlists and parasitics
   :header-rows: 1

   * - Figure
     - release-4
     - release-7
   * - Verdicts
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels (second pass)
   * - Top setup at SS and hold at FF, sign-off
     - +16.7 ps, +5.4 ps
     - +2.7 ps, +0.25 ps
   * - Tile setup and hold, sign-off
     - +0.9 ps, +2.2 ps
     - +9.8 ps, +2.7 ps
   * - Flat setup at SS, hold at FF
     - +14.6 ps, +5.4 ps, FLAT PASS
     - +2.7 ps, -2.2 ps in shift, FLAT FAIL
   * - clk_core flat at SS
     - 261.6 to 335.3 ps, skew 72.5 ps, mean 303.7 ps
     - 264.0 to 325.7 ps, skew 61.8 ps, mean 303.4 ps
   * - delay_line_read from the mean
     - -12.7 to +31.5 ps, 1 of 12 outside
     - -4.9 to +8.8 ps, none outside
   * - accumulator from the mean
     - -14.5 to +22.2 ps, 33 of 280 outside
     - -15.0 to +12.5 ps, none outside
   * - Hold buffers, tile and top
     - 0.64%, 2.50%
     - 0.60%, 2.58%
   * - SLVT cells, tile and top
     - 11.05%, 8.10%
     - 10.97%, 8.04%
   * - IR drop, tile and top
     - 0.33%, 2.09%
     - 0.30%, 2.09%
   * - Power at TT, tile and slice
     - 6.53 mW, 112.8 mW
     - 6.68 mW, 113.9 mW
   * - Router V1 cuts left under the corner rule
     - 1
     - 0

What stays open
---------------

Flat timing misses hold at FF in shift mode by 2.2 ps on one converter input, converter_data[102], into its port register. Sign-off's own hold at the top is +0.25 ps at FF at its worst, so the two timers differ by about 2.4 ps on this path in shift. Flat timing holds SE at 0 at the clock gates in shift, as its comment says, and it anchors the port delays at the mean arrival over the port registers that it measures itself; which of the two accounts for the difference was not traced. The same input was the worst hold on this placement in clock-schedule-1. The ECO's hold step repairs in the flow's mode only. The item is in signoff/pending under flat_timing, and ``signoff run --release`` was not run because of it.

The accumulators' earliest register sits at -15.0 ps, on the edge of the window, and the top's hold at FF has 0.25 ps of margin. The result rests on the placement reproducing, which it did here at eight threads.

What was not checked again: the integration notes' port-register means, power split, IR figures by bump and the schedule's path slacks were not measured again in release-7 (see doc/integration.rst).
