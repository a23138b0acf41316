Release run 8
=============

``make signoff SIGNOFF_CORES=12 NUM_CORES=8 HANDOFF_RUN=release-8`` from a fresh clone of commit d316ffd with an empty build folder, on a machine whose build cache had been emptied. It ran from 19:37 to 22:37, 2 h 59 min. Single-threaded timing sessions ran beside it for the first 20 minutes, and the tile's ``signoff run --release`` ran beside its last five. The flow is that of release-7. Commit d316ffd changes only flow/flat_timing.tcl (below). Every sign-off figure below is release-7's to the precision that its record gives, apart from the top's hold at FF, which that record rounds to +0.25 ps.

.. image:: final.png

The picture is the final top database: the delay-line macros (blue) in four columns above the keep-out (hatched), the burst buffers above them and the four tiles (green) in one column on the east.

Verdicts
--------

The command's own lines, and the end of the make target::

   SIGNOFF PASS processing_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stowage_dfe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLOORPLAN PASS (tile), FLOORPLAN PASS (top)
   CELLS PASS (tile), CELLS PASS (top)
   SCAN PASS (tile, 4 chains), SCAN PASS (top, 16 chains)
   FOUR-STATE PASS
   FLAT PASS
   CLOCKS PASS
   == 0 steps failed

The lock check is not applicable in the clone, which has no locked limits beside it. ``signoff run --only lock`` on both configurations in the working checkout passes, so the limits that the run used are the locked ones.

``signoff run --release`` was then run on both levels in the same build, each with its own output folder::

   SIGNOFF PASS processing_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stowage_dfe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's ran from 22:32 to 22:41 and the top's from 22:41 to 23:13, on eight and twelve threads.

The release commit still carried the flat_timing row in signoff/pending, because the outcome of the change was not known when the run started. Nothing failed under it, so the row was removed after the run.

Flat hold in shift
------------------

Release-7 missed flat hold at FF in shift by 2.2 ps on converter_data[102], while sign-off passed. The cause was in flow/flat_timing.tcl. In shift, OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the script holds SE at 0 at the clock gates. It did so after reading the constraints, and the constraints set the port delays from the mean arrival over the clock's registers at that point. The mean was therefore taken over the ungated registers only. On clk_converter that leaves out the input FIFO's storage, which sits behind eight clock gates. Sign-off counts every register in both modes: its clk_converter mean at FF is 77.1 ps in func and in shift.

The script now holds SE at 0 before it reads the constraints, and each session prints the reference register and mean of every clock. The old script was run again on release-8's netlists and parasitics in shift at FF, beside the new one:

.. list-table:: Flat timing in shift at FF, release-8's sign-off netlists and parasitics
   :header-rows: 1

   * - Figure
     - before d316ffd
     - d316ffd
   * - clk_converter mean behind the port delays
     - 74.4 ps (ungated registers)
     - 77.1 ps (every register, as sign-off)
   * - Reference register
     - receive.port_data[123]
     - receive.fifo.memory[5][24]
   * - Worst hold, converter_data[102] into receive.port_data[102]
     - -2.2 ps, FLAT FAIL
     - +0.3 ps, FLAT PASS

``make flat-timing-bad`` on release-8's inputs, with the changed script, still fails on each of its three bad inputs (a 600 ps core clock, a tile SPEF whose nets match nothing and a missing netlist). The four-state simulation with ``+inject_unknown`` fails as it must (``1 unknown values``, ``FOUR-STATE FAIL``).

Func mode was not affected, because scan_enable is 0 there and every gate passes its clock. The flat hold in func at FF is +0.3 ps on the same path.

Figures
-------

.. list-table:: release-7 against release-8, sign-off's netlists and parasitics
   :header-rows: 1

   * - Figure
     - release-7
     - release-8
   * - Verdicts
     - SIGNOFF PASS at both levels (second pass), FLAT FAIL
     - SIGNOFF PASS at both levels, every project check passes
   * - Top setup at SS and hold at FF, sign-off
     - +2.7 ps, +0.25 ps
     - +2.7 ps, +0.27 ps (report.json: 0.000271 ns)
   * - Tile setup and hold, sign-off
     - +9.8 ps, +2.7 ps
     - +9.8 ps, +2.7 ps
   * - Flat setup at SS, hold at FF
     - +2.7 ps, -2.2 ps in shift
     - +2.7 ps, +0.3 ps in both modes
   * - clk_core flat at SS
     - 264.0 to 325.7 ps, skew 61.8 ps
     - 264.0 to 325.7 ps, skew 61.8 ps
   * - delay_line_read and accumulator from the mean
     - -4.9 to +8.8 ps, -15.0 to +12.5 ps
     - -4.9 to +8.8 ps, -15.0 to +12.5 ps
   * - Hold buffers, tile and top
     - 0.60%, 2.58%
     - 0.60%, 2.58%
   * - SLVT cells, tile and top
     - 10.97%, 8.04%
     - 10.97%, 8.04%
   * - IR drop, tile and top (worse rail)
     - 0.30%, 2.09%
     - 0.30%, 2.09%
   * - Power at TT, tile and slice
     - 6.68 mW, 113.9 mW
     - 6.68 mW, 113.9 mW

The hand-off views were built by the run (``make handoff``). The pin order that it wrote (doc/pin_order.inc) has the same pins at the same positions as release-7's.

Integration figures
-------------------

``make integration-timing SIGNOFF_BUILD=<release-8 build>/build/signoff`` (flow/integration_timing.tcl, commit eed050f) timed release-8's sign-off netlists and parasitics flat for the integration notes. Its first run failed in the FF sessions, because the script took the FF Liberty files by pattern and found two SIMPLE RVT files. It now names the files as flat timing does, and the FF sessions were run again. The lines::

   clock clk_converter func SS: mean 124.6 ps over 1177 registers, 129 port registers from -16.6 to +4.5 ps of it
   group delay_line_read setup func SS, read from the SRAMs: slack +17.1 ps
   group accumulator setup func SS, out of the accumulators: slack +30.6 ps

A later version of the script also prints each clock's insertion over every sink. It was run again on the same inputs, and its SS figures equal the clock report's (clk_core 264.0 to 325.7 ps), and at FF clk_core spans 179.1 to 228.9 ps. The figures are in doc/integration.rst.

What stays thin
---------------

The top's hold at FF has 0.27 ps of margin at sign-off and 0.3 ps flat, both on the converter input converter_data[102]. That path holds only the port buffer (input186, BUFx2 RVT, 16.9 ps at FF) before its RVT port register, whose clock comes at 84.7 ps against the 77.1 ps mean that the input counts from, so the flow's hold repair added no delay cell to it. The scan inputs got their margin by arriving 30 ps early for hold in the flow's own mode, and the converter inputs could take the same. That changes the floorplan stage's inputs and needs a full rebuild, which this run did not try. The accumulators' earliest register sits at -15.0 ps, on the edge of the 15 ps window. Both results rest on the placement reproducing, which it did again here at eight threads.
