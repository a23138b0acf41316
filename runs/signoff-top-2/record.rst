Top sign-off 2
==============

The second sign-off run of stowage_dfe, on the routed database and GDS of run route-top-3 (flow of commit 305b502, RTL of commit 065269b), with the tile of route-tile-4 inside, which passes on its own (signoff-tile-3). Command: `signoff run signoff/stowage_dfe.toml -j 12 --record --out build/signoff/stowage_dfe`, on the bench of commit b409501 with its twelve runs.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-top-1
     - This run
   * - lock, size, design, placement, structure, coverage, bench, parasitics, corners, crossings, grid, power, exceptions, constrained, sdc, macros, gatesim, lvs, equiv, rtl, routing, drc, goals, mutants
     - pass (equiv and rtl after reruns)
     - pass. drc ran the deck on 231 of the die's 1,152 windows, with the SRAMs as their LEF pins, and 95,654 markers lie in 19 rules that stock blocks break too
   * - levels
     - open: the tile inside was that of route-tile-2
     - pass, apart from its pending row: the tile inside is that of route-tile-4, which passes
   * - slack
     - setup -219.2 ps at SS (scan ports into the tiles), hold -13.2 ps at FF
     - setup met; hold -8.0 ps at FF in func and shift on 5 of 21,831 endpoints, the scan links of the resampler's history chain (resampler.history[258] QN into resampler.history[157] SI)
   * - clocks
     - port registers 48.5 ps from the mean (44.4 ps allowed), 32 clock pins with up to 272 ps of slew at TT
     - port registers pass; 9 of 9,717 clock pins over 60 ps of slew at TT, worst 82.3 ps, on leaf buffers that drive 30 sinks spread over up to 60 um
   * - electrical
     - 94 slew misses, worst 541 ps
     - pass
   * - ir
     - VDD 2.28%, VSS 3.18%
     - pass: VDD 2.08%, VSS 1.67% against the top's 2.5%
   * - mutants
     - all 28 of 30, control 15 of 20
     - all 30 of 30, control 16 of 20

The run ended::

   SIGNOFF FAIL stowage_dfe (not signed off): 24 passed; failed: ir, electrical, levels; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Electrical, IR drop and levels failed only on their rows in signoff/pending, with nothing failing under them, and those rows are removed, so slack and clocks are what is left open. The slack and clocks rows carry this run's figures. The run wrote its figures to runs/signoff.csv: setup slack +8.7 ps, hold slack -8.0 ps, 7,904.7 um2 of cells, 575,520 um of wire, 44,072 timed endpoints, and 111.9 mW on the workload at TT with each tile at its own run's 6.53 mW and the SRAMs at the plan's figures (estimates), against 107.5 mW in signoff-top-1.

The project's flat timing (make flat-timing) ran on this run's netlist and parasitics with those of signoff-tile-3:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS, TNS, endpoints
   * - func SS
     - +5.1 ps (was -252.2 ps)
     - +25.8 ps
   * - func FF
     - +228.4 ps
     - -8.0 ps, -27.5 ps, 10 (was -69.2 ps on 176)
   * - shift SS
     - met
     - +24.6 ps
   * - shift FF
     - met
     - -8.0 ps, -22.8 ps, 8 (was -33.9 ps on 173)

The hold misses are all links of one scan chain through the resampler's history registers, where a QN drives the next SI straight, and the flow's repair leaves them 8 ps short at FF with the extracted parasitics. The ECO stage swaps cells only toward SLVT, for setup and slew, and has no move that adds hold delay. A swap of the launching flop to a slower threshold of the same outline is the next fix. The clock slew misses come from the top's leaf clusters of 30 sinks within 60 um, which the tree trials chose for insertion delay (cts-top-1).
