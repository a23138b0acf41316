# Stowage-DFE

Stowage-DFE is the receive digital front-end slice of a small-cell baseband SoC. It takes four carrier streams from the converter at 245.76 MS/s, resamples each to its standard's rate with a shared cubic Farrow resampler, searches every stream for OFDM symbol timing by cyclic-prefix correlation in four processing tiles, and sends detection reports and burst read-outs to the baseband on a 64-bit valid/ready stream. It is built in ASAP7 for a 1.125 GHz core clock, with 16 SRAM macros and four clock domains, as a top level (stowage_dfe) and one hardened partition (processing_tile) placed four times.

The design is **not signed off**. Both levels are routed and have a GDS and a complete sign-off run. The processing tile of run route-tile-3 gives SIGNOFF PASS (signoff-tile-2), and the project's own checks on it pass too. The top (route-top-2) is built on the tile of the run before, route-tile-2, and its sign-off run (signoff-top-1) leaves slack, clocks, electrical and IR drop open, besides the check that needs a passing tile on the same GDS. The clock tree of clk_core is the main open problem: flat through the tiles it reaches 480 to 738 ps, against 350 ps. Each figure names its run in runs/ and the commit it was made from.

![Routed top, run route-top-2: delay-line macros (blue) in four columns above the keep-out (hatched), burst buffers above them, the four tiles (green) in one column on the east](runs/route-top-2/final.png)

## Targets and measured results

| Target (specification) | Measured | Run, commit | State |
| --- | --- | --- | --- |
| Correlator throughput, at least 3.45 updates per core cycle at full NR load | 3.4952 | signoff-top-1 bench, a7863e5 | met |
| First update within 9 core cycles of the resampler output, eighth context by cycle 15 | held by the latency assertions in every run | bench, all eleven runs, a7863e5 | met in RTL simulation |
| Setup at SS 0.63 V 100 C with 5% OCV and 3% uncertainty | tile +7.5 ps at sign-off; top -219.2 ps at sign-off (23 endpoints, mostly scan ports into the tiles' chains), -252.2 ps flat | signoff-tile-2 (route-tile-3, 75df93d, flow a4740dd); signoff-top-1 (route-top-2, a7863e5) | met at the tile |
| Hold at SS and FF, 8 ps uncertainty | tile +7.8 ps at sign-off; top -13.2 ps at FF on 4 scan-input endpoints, -69.2 ps flat | signoff-tile-2, signoff-top-1 | met at the tile |
| Delay-line read in one cycle (218 ps access) | +129.1 ps at placement, no clock offset needed | placement-top-7 | met at placement |
| Accumulator add and bypass in one cycle | +109.3 ps at placement, no clock offset needed | route-tile-3 | met at placement |
| Converter input 1.8 ns, baseband 0.69 ns in and out, ring 4 ns | timed at sign-off on the routed top, where the port misses are on scan ports only | signoff-top-1 | met |
| Insertion delay at most 350 ps, skew 80 ps, scheduled offsets at most 120 ps | clk_core 480 to 738 ps flat through the tiles, skew 258 ps; the tile alone passes sign-off's clock check; clk_converter, clk_baseband and clk_ring 146 to 182 ps, skew at most 13 ps | clock report on route-top-2 with route-tile-2, signoff-tile-2 | missed on clk_core |
| Hold buffers under 10% of cell area | tile 0.85%, top 5.01% in their final databases | route-tile-3, route-top-2 | met |
| SLVT at most 25% of cells | tile 13.5%, top 10.1% | route-tile-3, route-top-2 | met |
| 1:2 die at 53% starting utilization, 35 x 35 um keep-out at the south-west corner | 238.68 x 473.04 um at 52.8%, keep-out empty of cells, routing and grid in the final database (flow/check_floorplan.tcl) | outline, route-top-2 | met |
| Signal routing on M1 to M7 | both levels routed to zero router markers, tile on M1 to M6; DRC and LVS pass at both levels | route-tile-3, route-top-2, signoff-tile-2, signoff-top-1 | met |
| Static IR drop within 3% (tile 0.5%, top 2.5%) | tile passes at sign-off; top VDD 2.28%, VSS 3.18% | signoff-tile-2, signoff-top-1 | missed on the top's VSS |
| About 50,000 cells | 145,594 with four tiles at trial synthesis (tile 24,711, top 46,750) | trial-synthesis | planned size corrected in doc/plan.rst |

Power at TT on the bench's workload is 5.11 mW for the tile (signoff-tile-2) and 107.5 mW for the slice with its four tiles and 16 SRAMs (signoff-top-1). The SRAM views are typical only, so every figure on a path through an SRAM, and the power and IR figures, are estimates.

## What is closed and what is open

Closed:
- The specification (doc/plan.rst, doc/interface.rst), the design review table (doc/design_review.rst), the test plan (doc/test_plan.rst) and the integration notes (doc/integration.rst).
- The reference model (model/), which shows 3.495 updates per cycle and a tile queue bound of one sample at full NR load.
- The RTL of both levels. The self-checking testbench passes all eleven runs. Sign-off's coverage (97.9% of lines and branches) and mutant bars pass and are in CI. The four-state Icarus run passes.
- The processing tile: routed (route-tile-3) and SIGNOFF PASS (signoff-tile-2), with hold buffers at 0.85% of cell area after the scan chains were ordered by clock gate.
- Placed timing within 5% of the period at both levels before repair: the top -30.5 ps at SS (placement-top-7), after the resampler's multiplies were restructured, and the tile -31.6 ps (route-tile-3).
- The project's own scripts: flat timing (flow/flat_timing.tcl), clock arrivals against the skew schedule (flow/clock_report.tcl), cell shares (flow/check_cells.tcl), floorplan and keep-out (flow/check_floorplan.tcl) and the scan shift simulation (tests/scan), each seen to fail on its bad input. Flat timing and the clock report have run on routed data of both levels.
- CI (.ci/run) passes from a fresh clone with an empty HOME.

Open, with the cause in the run records and every sign-off item in signoff/pending:
- The core clock tree. The tile's tree is 314 to 374 ps by itself and the top balances its registers to it with 302 delay buffers, so clk_core reaches 480 to 738 ps flat. Only the gate cell moved the tile's tree in trials (route-tile-3). A tile with one gating level and a shorter top trunk are the next work.
- The top's setup and hold: scan chains that start or end in a tile across the die from their port, long nets from weak cells that only detailed routing shows (94 slew misses), and hold on scan inputs. Each wants its own fix: chains that begin and end on top flops beside their ports, and a repair of the routed database as a scripted stage.
- The top's VSS drop (3.18% against 2.5%), with the mesh not yet widened beside the keep-out.
- The top's port-register skew (48.5 ps against 44.4 ps on 2 of 8) and 32 clock pins with slow slew.
- The top is built on the tile of route-tile-2, so it must be rebuilt on the tile that passes before its levels check can.
- Eight mutants survive within the bars (tile 30 of 30 and 19 of 20, top 28 of 30 and 15 of 20), each with its reason in runs/mutants-3.
- The hand-off views (make handoff) were not written in this pass, and the release waits for a top that passes.

The locked planned cell counts (48,000 for the top and 18,000 for the tile) are the plan's estimates, and the measured counts above replace them.

## RTL freeze

The RTL is frozen at commit 75df93d. The outline that 53% starting utilization gives from its netlist, 238.68 x 473.04 um (112,905 um2), is in runs/outline and stands as a goal on die_area_um2 in signoff/stowage_dfe.toml. From here an RTL change needs a reason from a report, a review or a failing test, and its commit names it.

Changes since the freeze, all in the resampler's datapath (rtl/farrow_datapath.sv) and each from a run record:
- 11f3e83: products by mu end their stage in carry-save form, from top placement 6 (the first multiply missed by 158.7 ps).
- 8a297fa: the copies of mu are made in kept processes, because synthesis had merged them (placement-top-7).
- a7863e5: the stage registers load on every cycle, so the datapath has no clock gates, from route-top-1 (gated stages 185 ps apart).
- 065269b: the carry-save vectors are assigned by concatenation, the same logic, because the four-state Icarus run stopped on the part-selects (and sign-off's RTL check then passes on the top, signoff-top-1).

## Building and testing

The test command, which CI runs through .ci/run:

    make ci

It runs the model's self-test and load model, `signoff run signoff/stowage_dfe.toml --only lock,design,bench,coverage,mutants`, the tile through global placement with the top's synthesis, the flow, floorplan, scan shift and cell-share checks with their failing inputs, and `signoff run --early` on both levels. It takes about 30 minutes on 15 cores.

Other targets:
- `make model` runs the reference model's self-test and the load model.
- `make tile`, `make top` place each level, and `make LEVEL-STAGE` stops at a stage (synth, floorplan, gpl, place, cts, grt, route, final, gds). `make report-LEVEL` writes placed timing, the delay-line and accumulator paths, congestion and a picture.
- `make four-state` runs the four-state Icarus simulation, and `make scan-shift-LEVEL` the scan shift simulation.
- `make flat-timing` and `make clock-report` time both levels flat and report every clock's arrivals against constraints/skew_schedule.tsv.
- `make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off command on each, tile first, and then the project's own checks.
- `make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC for both modes).

Tools: the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. build/ is a link to a folder outside the checkout and is not committed.
