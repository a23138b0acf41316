Top sign-off 1
==============

The first sign-off run of stowage_dfe, on the routed database and GDS of run route-top-2 (RTL of commit a7863e5, flow of commit a4740dd), with the tile views and GDS of run route-tile-2. Command: `signoff run signoff/stowage_dfe.toml -j 8 --record --out build/signoff/stowage_dfe`. The run reads the RTL and the configuration as each check starts. Two files changed while it ran: the datapath's carry-save vectors were rewritten for Icarus (commit 065269b, the same logic, 18,687 cells in Yosys either way), and the equivalence checks now hold the tiles' scan_in pins low (commit aebb3e0), which the run had not yet read.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, size, structure, placement, macros, crossings, exceptions, constrained, sdc
     - pass
   * - gatesim, lvs, drc, routing, grid, corners, parasitics, power, antenna, goals
     - nothing fails (the kit has no antenna rules). drc ran the deck on 231 of the die's 1,152 windows, with the SRAMs as their LEF pins, and 92,802 markers lie in 19 rules that stock blocks break too. Power is 107.5 mW on the workload at TT, each tile counted with its own run's figure and the SRAMs at the plan's 2.5 and 4 mW (estimates). The outline goal on die_area_um2 holds
   * - levels
     - open: the tile inside this GDS is that of route-tile-2, whose sign-off did not pass
   * - equiv
     - open in this run: the 16 tile scan_in pins, which scan stitching rewires, counted as differences. With them held low as the RTL ties them, `signoff run --only equiv` passes all 7 items
   * - rtl
     - open in this run: 340 registers of the resampler's datapath differed from the RTL and 129 were undecided, with 24 RTL registers left without a partner, and the tile scan_in pins differed as in equiv. That RTL assigned the carry-save vectors by part-selects of packed arrays inside a function, where Icarus also stopped. With the vectors assigned by concatenation (commit 065269b, the same logic) and the scan_in pins held low, `signoff run --only rtl` on the same final netlist passes all 6 items
   * - slack
     - open: setup -219.2 ps at SS in func on 23 of 21,654 endpoints (-1.04 ns in all). The worst five are scan_in ports whose chains begin in a tile across the die. Output ports: 3 of 94 miss, all scan_out ports of chains that end in a tile. Hold misses by 13.2 ps at FF on 4 endpoints from scan_in[8] into the resampler's history chain
   * - clocks
     - open: 2 of 8 port registers up to 48.5 ps from the mean at SS (44.4 ps allowed), and 32 clock pins with up to 272 ps of slew at TT against 60 ps
   * - electrical
     - open: 94 pins over the 320 ps slew limit at SS, worst 541 ps, long nets from weak cells
   * - ir
     - open: VDD 2.28% passes, VSS 3.18% against the top's 2.5% share (22.2 mV near a clk_core buffer at (54, 264) um)

The run ended::

   SIGNOFF FAIL stowage_dfe (not signed off): 14 passed; failed: gatesim, grid, routing, antenna, power, drc, lvs, corners, parasitics, record; open: equiv, rtl, ir, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults

Every check in the failed list failed only on a row of signoff/pending with nothing failing under it, and those rows are removed. The run wrote the top's figures to runs/signoff.csv: setup slack -219.2 ps, hold slack -13.2 ps, 46,716 cells after synthesis, 8,117.6 um2 of cells, 577,460 um of wire, 43,512 timed endpoints.

Flat timing and clocks
----------------------

The project's flat scripts ran on this run's netlist and parasitics with the tile netlist and parasitics of signoff-tile-1, which is the tile inside this GDS (make flat-timing, make clock-report):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS, endpoints
     - Hold WNS, TNS, endpoints
   * - func SS
     - -252.2 ps, -5,056 ps, 162
     - -66.3 ps, -109 ps, 2
   * - func FF
     - +30.0 ps
     - -69.2 ps, -2,414 ps, 176
   * - shift SS
     - met
     - +3.4 ps
   * - shift FF
     - met
     - -33.9 ps, -2,283 ps, 173

Apart from the scan ports, the flat setup misses are the switch's read return into tile 3 (-97.1 ps), which the top's own run times only against the tile's view, and the report slots' gate enables in tile 1 (-67.5 ps), driven by the output scheduler's report_ready across the die. Flat through the tiles clk_core reaches its sinks at 480.0 to 737.9 ps (mean 550.2 ps, skew 257.9 ps), the delay-line macros 45.8 to 185.3 ps after the mean, and 136 of 280 accumulator registers more than 15 ps from their planned 0 ps. clk_converter (145.6 to 157.9 ps), clk_baseband (171.8 to 181.5 ps) and clk_ring (164.7 to 177.7 ps) pass.

The flat scripts had looked for parasitics named slow.spef and fast.spef, which sign-off does not write, so before this run they could not have run on sign-off's output; they read SS.spef and FF.spef from commit aebb3e0 on, and their bad cases still fail.

Causes and next fixes
---------------------

- Scan: the top's chains are cut by count, so some begin or end with a whole tile chain, and one chain holds a single tile chain. Chains are to begin and end on top flops beside their ports.
- Long nets: the flow repairs nothing after detailed routing. A scripted repair of the routed database is to take the slew misses and the long-net setup misses.
- Clocks: the tile's tree and the top's balancing to it (runs route-tile-3, route-top-2).
- IR: the VSS mesh, which is not yet widened beside the keep-out and over the delay-line array.
