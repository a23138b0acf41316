# Stowage-DFE

Stowage-DFE is the receive digital front-end slice of a small-cell baseband SoC. It takes four carrier streams from the converter at 245.76 MS/s, resamples each to its standard's rate with a shared cubic Farrow resampler, searches every stream for OFDM symbol timing by cyclic-prefix correlation in four processing tiles, and sends detection reports and burst read-outs to the baseband on a 64-bit valid/ready stream. It is built in ASAP7 for a 1.125 GHz core clock, with 16 SRAM macros and four clock domains, as a top level (stowage_dfe) and one hardened partition (processing_tile) placed four times.

The design is **not signed off**. Release 1.1 is the commit 19fb503, built by one `make signoff` from a fresh clone with an empty build folder and a pinned thread count (run release-3, 2 h 21 min). Every figure below comes from that run unless the table names another. The processing tile gives SIGNOFF PASS. The top gives SIGNOFF FAIL on the hold of one scan input at all corners and on six clock pins' transition at TT, and on three pending rows whose items the run closed. The project's flat timing misses hold in shift on the same scan input, and the core clock's skew misses by 4.8 ps. Each miss is in signoff/pending with its figure and cause, and the hand-off views were built from the same run. Release 1.0 (commit 73f7bc5, run release-2) is superseded.

![Routed top, run release-3: delay-line macros (blue) in four columns above the keep-out (hatched), burst buffers above them, the four tiles (green) in one column on the east](runs/release-3/final.png)

## Targets and measured results

All from run release-3 (commit 19fb503) on sign-off's netlists and extracted parasitics, unless noted.

| Target (specification) | Measured | Run, commit | State |
| --- | --- | --- | --- |
| Correlator throughput, at least 3.45 updates per core cycle at full NR load | 3.4952 | release-3 bench, 19fb503 | met |
| First update within 9 core cycles of the resampler output, eighth context by cycle 15 | held by the latency assertions in every bench run | release-3 bench, twelve runs | met in RTL simulation |
| Setup at SS 0.63 V 100 C with 5% OCV and 3% uncertainty | tile +0.9 ps, top +7.5 ps at sign-off; +7.5 ps flat through the tiles | release-3 sign-off and flat timing | met |
| Hold at SS and FF, 8 ps uncertainty | tile +2.2 ps at FF; top -10.4 ps at FF (-1.6 ps at SS) on scan_in[10] into its chain's first flop, every other endpoint met; flat +3.2 ps in func, -7.9 ps in shift on the same path | release-3 | missed on one scan input |
| Delay-line read in one cycle (218 ps access) | +66.9 ps routed at SS, no clock offset | release-3 | met |
| Accumulator add and bypass in one cycle | +87.3 ps into the accumulators and +236.3 ps on the bypass, routed at SS, no clock offset | release-3 | met |
| Converter input 1.8 ns, baseband 0.69 ns in and out, ring 4 ns | timed at sign-off with setup met, port registers within the skew that sign-off allows | release-3 | met |
| Insertion delay at most 350 ps, skew 80 ps, scheduled offsets at most 120 ps | clk_core 244.6 to 329.4 ps flat, skew 84.8 ps, scheduled pins up to 26.8 ps from their 0 ps plan; clk_converter, clk_baseband and clk_ring 118.8 to 159.2 ps, skew at most 16.5 ps; clock slew 79.3 ps at TT on 6 of 9,717 top register pins | release-3 clock report and sign-off | missed on clk_core skew, the schedule and 6 clock pins |
| Slew, capacitance and fanout | every pin within its limit, the tile's inputs within the 170 ps of its view | release-3 sign-off | met |
| Hold buffers under 10% of cell area | tile 0.64%, top 2.45% | release-3 | met |
| SLVT at most 25% of cells | tile 11.1%, top 8.1% | release-3 | met |
| 1:2 die at 53% starting utilization, 35 x 35 um keep-out at the south-west corner | 238.14 x 471.96 um at 52.7%, keep-out empty of cells, routing and grid (flow/check_floorplan.tcl) | release-3 | met |
| Signal routing on M1 to M7 | both levels routed to zero router markers, the tile on M1 to M6, and no deck marker in the windows the deck ran on (231 of 1,152 at the top, 36 of 96 in the tile); the ECO's own count leaves one router V1 cut under the corner rule at (81.59, 116.29) um; LVS passes at both levels | release-3 | met where checked, one known V1 cut |
| Static IR drop within 3% (tile 0.5%, top 2.5%) | tile 0.33%; top VDD 2.09%, VSS 1.77% | release-3 | met |
| About 50,000 cells | 137,719 over all levels with four tiles, buffers and ties aside (sign-off's size count); tile 25,263 and top 46,716 at synthesis | release-3 | planned size corrected in doc/plan.rst |

Power at TT on the bench's workload is 6.53 mW for the tile and 112.4 mW for the slice with its four tiles and 16 SRAMs (release-3). The SRAM views are typical only, so every figure on a path through an SRAM, and the power and IR figures, are estimates.

## What is closed and what is open

Closed:
- The specification (doc/plan.rst, doc/interface.rst), the design review table (doc/design_review.rst), the test plan (doc/test_plan.rst) and the integration notes (doc/integration.rst).
- The reference model (model/), which shows 3.495 updates per cycle and a tile queue bound of one sample at full NR load.
- The RTL of both levels. The self-checking testbench passes all twelve runs. Sign-off's coverage (98.1% of lines, 98.0% of branches at the top) and mutant bars pass and are in CI. The four-state Icarus run passes.
- The processing tile: SIGNOFF PASS in the release run, with its floorplan, cell shares and scan shift.
- The top in the release run: setup in both modes at every corner, hold on every endpoint but one scan input, electrical limits, port skew, IR drop, DRC, LVS, coverage, mutants, equivalence and gate-level simulation pass at sign-off, and the floorplan check, cell shares, the scan shift simulation through all 16 chains and the four-state run pass.
- Flat setup through the routed tiles, +7.5 ps (it was -55.4 ps in release-2). The port buffers that global placement inserted were HB3xp67 delay cells of 90 to 115 ps, two of them on the tile's round trip through the switch, and the flow now names a BUFx2 (runs/port-buffers-1).
- The release-2 electrical and DRC misses: the 121-load net is split by the flow's fanout limit, and the tile's inputs are held to the transition of their view. No V1 corner-spacing marker was found, but the deck runs on a sample of windows, and the ECO's via repair still leaves one cut where two vias share a point (listed under open).
- The project's own scripts: flat timing (flow/flat_timing.tcl), clock arrivals against the skew schedule (flow/clock_report.tcl), cell shares (flow/check_cells.tcl), floorplan, keep-out and scan chains (flow/check_floorplan.tcl) and the scan shift simulation (tests/scan), each seen to fail on its bad input.
- The hand-off views (make handoff) of the release run: GDS, netlists, SPEF from sign-off's extraction, LEF and Liberty of both levels in three corners, SDC of both modes, scan chains, the skew schedule and the pin order.

Open, with the cause in runs/release-3 and every item in signoff/pending:
- Hold on scan_in[10] into its chain's first flop, -10.4 ps at FF at sign-off and -7.9 ps flat in shift. The path is the port and its buffer alone, the flop's gated clock comes 38 ps after the time the input is counted from, and the HB3xp67 port cell used to cover it. The flow reads it with more margin than sign-off, so the flow needs a larger hold target on the scan inputs.
- clk_core skew of 84.8 ps against 80 ps. The trunk's halves still differ by about 12 ps at the tiles, because the global router detours the trunk's middle net around a crowded M7 column in the switch channel (runs/clock-trunk-1), and the skew schedule's routed arrivals (7 of 12 delay-line pins and 51 of 280 accumulators outside 15 ps).
- One router V1 cut under the deck's corner rule at (81.59, 116.29) um, beside a clock gate on clknet_leaf_72_clk_core_entry, which the ECO's via repair leaves because two vias share the point. The deck did not run on its window, so sign-off has no row for it.
- Six clock pins of the configuration registers at 79.3 ps of transition at TT against 60 ps. Their leaf has not been read.
- The release run's sign-off also failed on three pending rows whose items it closed, because the commit still listed them. The list now matches the run's failures, and sign-off on the same databases with that list gives SIGNOFF OPEN (27 passed; open: slack, clocks), recorded in runs/release-3.
- Four mutants survive within the bars (tile 30 of 30 and 19 of 20, top 30 of 30 and 17 of 20), each with its reason in runs/mutants-5.
- The bench's twelve runs took 45 s against 40 s (mutants-5).
- `signoff run --release` has not been run, because items are pending.

## RTL freeze

The RTL is frozen at commit 75df93d. The outline that 53% starting utilization gives from its netlist, 238.68 x 473.04 um (112,905 um2), is in runs/outline and stands in the locked limits as a goal on die_area_um2, from 110,000 to 112,906 um2. From here an RTL change needs a reason from a report, a review or a failing test, and its commit names it.

Changes since the freeze, all in the resampler's datapath (rtl/farrow_datapath.sv) and each from a run record:
- 11f3e83: products by mu end their stage in carry-save form, from top placement 6 (the first multiply missed by 158.7 ps).
- 8a297fa: the copies of mu are made in kept processes, because synthesis had merged them (placement-top-7).
- a7863e5: the stage registers load on every cycle, so the datapath has no clock gates, from route-top-1 (gated stages 185 ps apart).
- 065269b: the carry-save vectors are assigned by concatenation, the same logic, because the four-state Icarus run stopped on the part-selects (and sign-off's RTL check then passes on the top, signoff-top-1).

## Building and testing

The test command, which CI runs through .ci/run:

    make ci

It runs the model's self-test and load model, `signoff run signoff/stowage_dfe.toml --only lock,design,bench,coverage,mutants`, the tile through global placement with the top's synthesis, the flow, floorplan, scan shift and cell-share checks with their failing inputs, and `signoff run --early` on both levels. It took 8 min 7 s on 15 cores in its last recorded run (ci-9, commit bf381b3), on an otherwise idle machine.

Other targets:
- `make model` runs the reference model's self-test and the load model.
- `make tile`, `make top` place each level, and `make LEVEL-STAGE` stops at a stage (synth, floorplan, gpl, place, cts, grt, route, final, gds). `make report-LEVEL` writes placed timing, the delay-line and accumulator paths, congestion and a picture.
- `make four-state` runs the four-state Icarus simulation, and `make scan-shift-LEVEL` the scan shift simulation.
- `make flat-timing` and `make clock-report` time both levels flat and report every clock's arrivals against constraints/skew_schedule.tsv.
- `make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off command on each, tile first, and then the project's own checks and the hand-off. It took 2 h 21 min with eight flow threads and twelve for sign-off (release-3).
- `make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC for both modes).

Tools: the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. build/ is a link to a folder outside the checkout and is not committed.
