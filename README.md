# Stowage-DFE

Stowage-DFE is the receive digital front-end slice of a small-cell baseband SoC. It takes four carrier streams from the converter at 245.76 MS/s, resamples each to its standard's rate with a shared cubic Farrow resampler, searches every stream for OFDM symbol timing by cyclic-prefix correlation in four processing tiles, and sends detection reports and burst read-outs to the baseband on a 64-bit valid/ready stream. It is built in ASAP7 for a 1.125 GHz core clock, with 16 SRAM macros and four clock domains, as a top level (stowage_dfe) and one hardened partition (processing_tile) placed four times.

The design is **not signed off**. Both levels are placed at full size with the real clocks. Clock trees, routing, GDS and the full sign-off run are still to come. The figures below come from commit 652c359 and the runs that the table names (runs/), unless a row says otherwise. The RTL at the head of main is the same as at that commit.

![Placed top, run placement-top-3: delay-line macros (blue) in two mirrored column pairs above the keep-out (hatched), burst buffers above them, the four tiles (green) in one column on the east](runs/placement-top-3/placed.png)

## Targets and measured results

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| Correlator throughput, at least 3.45 updates per core cycle at full NR load | 3.4951 | bench run workload | met |
| First update within 9 core cycles of the resampler output, eighth context by cycle 15 | held by the latency assertions in every run | bench, all eleven runs | met in RTL simulation |
| Setup at SS 0.63 V 100 C with 5% OCV and 3% uncertainty | tile -33.9 ps, top -51.4 ps at placement, before any timing repair | placement-tile-4, placement-top-3 | open |
| Hold at SS and FF, 8 ps uncertainty | not repaired yet (tile -1.4 ps at placement) | placement-tile-4 | open |
| Delay-line read in one cycle (218 ps access) | +125.3 ps at placement, no clock offset needed | placement-top-3 | met at placement |
| Accumulator add and bypass in one cycle | +58.5 ps at placement, no clock offset needed | placement-tile-4 | met at placement |
| Converter input 1.8 ns, baseband 0.69 ns in and out, ring 4 ns | in the SDC, held by sign-off's early check | ci-2 | constrained, not yet timed on a routed top |
| Insertion delay at most 350 ps, skew 80 ps, scheduled offsets at most 120 ps | no clock tree yet | | open |
| Hold buffers under 10% of cell area, SLVT at most 25% of cells | SLVT 7.1% (tile), 11.1% (top); no hold buffers yet | placement-tile-4, placement-top-3 | open |
| 1:2 die at 53% starting utilization, 35 x 35 um keep-out at the south-west corner | 237.60 x 470.88 um at 53.0%, keep-out empty | floorplan-top-1, placement-top-1 | met at placement |
| Signal routing on M1 to M7 | global route without overflow at placement | placement-top-1 | open |
| Static IR drop within 3% (tile 0.5%, top 2.5%) | not run | | open |
| About 50,000 cells | 145,594 with four tiles (tile 24,711, top 46,750) | trial-synthesis | planned size corrected in doc/plan.rst |

## What is closed and what is open

Closed:
- The specification (doc/plan.rst, doc/interface.rst), the design review table (doc/design_review.rst) and the test plan (doc/test_plan.rst).
- The reference model (model/), which shows 3.495 updates per cycle and a tile queue bound of one sample at full NR load.
- The RTL of both levels. The self-checking testbench passes all eleven runs, and sign-off's coverage (97.9% of lines, 97.9% of branches) and mutant bars (28 of 30, 14 of 20) pass (run ci-2).
- The four-state simulation (tb/run_four_state.sh) and the scan shift simulation through every chain of both placed levels (tests/scan).

Open:
- Setup at placement: the top misses by 51.4 ps in the resampler's partial-product add, and the tile by 33.9 ps from the stream_restart port. Both causes and their fixes are in the run records.
- The top's scan chains are unbalanced (four chains carry a whole tile each).
- The M8 and M9 mesh is not yet widened beside the keep-out and over the delay-line array.
- Clock trees, the skew schedule, routing, GDS, the hand-off views, IR drop, flat timing and every sign-off check that needs a routed database.

signoff/pending lists each open sign-off item with its figure. The locked planned cell counts (48,000 for the top and 18,000 for the tile) are the plan's estimates, and the measured counts above replace them.

## Building and testing

The test command, which CI runs through .ci/run:

    make ci

It runs the model's self-test and load model, `signoff run signoff/stowage_dfe.toml --only lock,design,bench,coverage,mutants`, the tile through global placement with the top's synthesis, the flow, floorplan, scan shift and cell-share checks with their failing inputs, and `signoff run --early` on both levels. It takes about 30 minutes on 15 cores.

Other targets:
- `make model` runs the reference model's self-test and the load model.
- `make tile`, `make top` place each level, and `make LEVEL-STAGE` stops at a stage (synth, floorplan, gpl, place, cts, grt, route, final, gds). `make report-LEVEL` writes placed timing, the delay-line and accumulator paths, congestion and a picture.
- `make four-state` runs the four-state Icarus simulation, and `make scan-shift-LEVEL` the scan shift simulation.
- `make signoff` rebuilds every level from a clean checkout and runs the sign-off command on each.
- `make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC for both modes).

Tools: the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. build/ is a link to a folder outside the checkout and is not committed.
