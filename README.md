# Stowage-DFE

Stowage-DFE is the receive digital front-end slice of a small-cell baseband SoC. It takes four carrier streams from the converter at 245.76 MS/s, resamples each to its standard's rate with a shared cubic Farrow resampler, searches every stream for OFDM symbol timing by cyclic-prefix correlation in four processing tiles, and sends detection reports and burst read-outs to the baseband on a 64-bit valid/ready stream. It is built in ASAP7 for a 1.125 GHz core clock, with 16 SRAM macros and four clock domains, as a top level (stowage_dfe) and one hardened partition (processing_tile) placed four times.

The design is **not signed off**. Release 1.0 is the commit 73f7bc5, built by one `make signoff` from a fresh clone with an empty build folder and a pinned thread count (run release-2, 2 h 36 min). Every figure below comes from that run unless the table names another. The processing tile gives SIGNOFF PASS. The top gives SIGNOFF FAIL on two items, one DRC marker and the slew of one net at FF, and the project's flat timing and clock report still miss. Each miss is in signoff/pending with its figure and cause, and the hand-off views were built from the same run. Later commits change the tile's slow view and the top's flow constraints for the flat-timing miss (trial tile-views-1, run to global route only), so a build of the present head is not the release.

![Routed top, run release-2: delay-line macros (blue) in four columns above the keep-out (hatched), burst buffers above them, the four tiles (green) in one column on the east](runs/release-2/final.png)

## Targets and measured results

All from run release-2 (commit 73f7bc5) on sign-off's netlists and extracted parasitics, unless noted.

| Target (specification) | Measured | Run, commit | State |
| --- | --- | --- | --- |
| Correlator throughput, at least 3.45 updates per core cycle at full NR load | 3.4952 | release-2 bench, 73f7bc5 | met |
| First update within 9 core cycles of the resampler output, eighth context by cycle 15 | held by the latency assertions in every bench run | release-2 bench, twelve runs | met in RTL simulation |
| Setup at SS 0.63 V 100 C with 5% OCV and 3% uncertainty | tile +3.5 ps, top +0.29 ps at sign-off; -55.4 ps flat through the tiles on 112 endpoints | release-2 sign-off and flat timing | met at sign-off, missed flat |
| Hold at SS and FF, 8 ps uncertainty | tile +5.9 ps, top +3.3 ps at FF in both modes at sign-off; +3.5 ps flat | release-2 | met |
| Delay-line read in one cycle (218 ps access) | +46.5 ps routed at SS, no clock offset (+129.1 ps at placement-top-7) | release-2 | met |
| Accumulator add and bypass in one cycle | +89.3 ps into the accumulators and +209.1 ps on the bypass, routed at SS, no clock offset | release-2 | met |
| Converter input 1.8 ns, baseband 0.69 ns in and out, ring 4 ns | timed at sign-off with setup and hold met, port registers within the skew that sign-off allows | release-2 | met |
| Insertion delay at most 350 ps, skew 80 ps, scheduled offsets at most 120 ps | clk_core 230.2 to 336.1 ps flat, skew 105.9 ps, scheduled pins up to 37.8 ps from their 0 ps plan; clk_converter, clk_baseband and clk_ring 101.9 to 158.1 ps, skew at most 30.5 ps; clock slew at most 50.2 ps at TT | release-2 clock report and sign-off | missed on clk_core skew and the schedule |
| Slew, capacitance and fanout | one net's 36 loads at 331.2 ps against 320 ps at FF | release-2 sign-off | missed on one net |
| Hold buffers under 10% of cell area | tile 0.53%, top 2.39% | release-2 | met |
| SLVT at most 25% of cells | tile 10.9%, top 8.0% | release-2 | met |
| 1:2 die at 53% starting utilization, 35 x 35 um keep-out at the south-west corner | 238.14 x 471.96 um at 52.7%, keep-out empty of cells, routing and grid (flow/check_floorplan.tcl) | release-2 | met |
| Signal routing on M1 to M7 | both levels routed to zero router markers, the tile on M1 to M6; LVS passes at both levels; one V1 corner-spacing marker at the top | release-2 | missed by one DRC marker |
| Static IR drop within 3% (tile 0.5%, top 2.5%) | tile 0.32%; top VDD 2.09%, VSS 1.95% | release-2 | met |
| About 50,000 cells | 137,719 over all levels with four tiles, buffers and ties aside (sign-off's size count); tile 25,263 and top 46,716 at synthesis | release-2 | planned size corrected in doc/plan.rst |

Power at TT on the bench's workload is 6.53 mW for the tile and 112.5 mW for the slice with its four tiles and 16 SRAMs (release-2). The SRAM views are typical only, so every figure on a path through an SRAM, and the power and IR figures, are estimates.

## What is closed and what is open

Closed:
- The specification (doc/plan.rst, doc/interface.rst), the design review table (doc/design_review.rst), the test plan (doc/test_plan.rst) and the integration notes (doc/integration.rst).
- The reference model (model/), which shows 3.495 updates per cycle and a tile queue bound of one sample at full NR load.
- The RTL of both levels. The self-checking testbench passes all twelve runs. Sign-off's coverage (98.1% of lines, 98.0% of branches at the top) and mutant bars pass and are in CI. The four-state Icarus run passes.
- The processing tile: SIGNOFF PASS in the release run, with its floorplan, cell shares and scan shift.
- The top in the release run: setup, hold in both modes at SS and FF, clock slew, port skew, IR drop, LVS, coverage, mutants, equivalence and gate-level simulation pass at sign-off, and the floorplan check, cell shares, the scan shift simulation through all 16 chains and the four-state run pass.
- The clock entry level with the tile column: the latest clk_core sink is 336.1 ps flat, within the specification's 350 ps (it was 444.1 ps in eco-top-4), and the skew fell from 217.4 to 105.9 ps.
- The project's own scripts: flat timing (flow/flat_timing.tcl), clock arrivals against the skew schedule (flow/clock_report.tcl), cell shares (flow/check_cells.tcl), floorplan, keep-out and scan chains (flow/check_floorplan.tcl) and the scan shift simulation (tests/scan), each seen to fail on its bad input.
- The hand-off views (make handoff) of the release run: GDS, netlists, SPEF from sign-off's extraction, LEF and Liberty of both levels in three corners, SDC of both modes, scan chains, the skew schedule and the pin order.

Open, with the cause in runs/release-2 and every item in signoff/pending:
- Flat timing through the tiles: setup -55.4 ps at SS on 112 word-buffer registers, on paths that leave a tile, cross the switch and return into the same tile. The top times the tile from its Liberty view, which reads the worst path at +1.5 ps: the view is characterized with no transition at the tile's pins, where the top delivers 170 ps at the input and 69 ps at the clock pin (30.7 ps on this path), and its setup arc takes no derate for what lies behind the input (26.2 ps, runs/release-2). Trial tile-views-1 writes the slow view at the top's transitions and gives the tile clock pins 30 ps more setup uncertainty in the flow, and the top still closes at global route (+0.18 ps). A routed run with flat timing is next.
- clk_core skew of 105.9 ps against 80 ps, 11 sinks 1.1 ps over the plan's 335 ps, and the skew schedule's routed arrivals (delay-line macros up to 37.8 ps early, 93 of 280 accumulators more than 15 ps from plan).
- At the top's sign-off, the slew of one net with 121 loads at FF, which the ECO's slew step, timing SS only, did not see, and one V1 corner-spacing marker that the ECO's via repair left where two vias share a point.
- A probe of the release top found 140 of the 720 tile data inputs over 320 ps of transition at SS (worst 640.4 ps). No check sees them, because the tile's view gives its inputs no limit, so the top's repair left them (runs/release-2).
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

It runs the model's self-test and load model, `signoff run signoff/stowage_dfe.toml --only lock,design,bench,coverage,mutants`, the tile through global placement with the top's synthesis, the flow, floorplan, scan shift and cell-share checks with their failing inputs, and `signoff run --early` on both levels. It took 8 min 27 s on 15 cores in its last recorded run (ci-8, commit 10f33d7), on an otherwise idle machine.

Other targets:
- `make model` runs the reference model's self-test and the load model.
- `make tile`, `make top` place each level, and `make LEVEL-STAGE` stops at a stage (synth, floorplan, gpl, place, cts, grt, route, final, gds). `make report-LEVEL` writes placed timing, the delay-line and accumulator paths, congestion and a picture.
- `make four-state` runs the four-state Icarus simulation, and `make scan-shift-LEVEL` the scan shift simulation.
- `make flat-timing` and `make clock-report` time both levels flat and report every clock's arrivals against constraints/skew_schedule.tsv.
- `make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off command on each, tile first, and then the project's own checks and the hand-off. It took 2 h 36 min with eight flow threads and twelve for sign-off (release-2).
- `make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC for both modes).

Tools: the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. build/ is a link to a folder outside the checkout and is not committed.
