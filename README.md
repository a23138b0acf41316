# Stowage-DFE

Stowage-DFE is the receive digital front-end slice of a small-cell baseband SoC. It takes four carrier streams from the converter at 245.76 MS/s, resamples each to its standard's rate with a shared cubic Farrow resampler, searches every stream for OFDM symbol timing by cyclic-prefix correlation in four processing tiles, and sends detection reports and burst read-outs to the baseband on a 64-bit valid/ready stream. It is built in ASAP7 for a 1.125 GHz core clock, with 16 SRAM macros and four clock domains, as a top level (stowage_dfe) and one hardened partition (processing_tile) placed four times.

The design is **not signed off**. It is placed at full size; clock trees, routing, GDS and the full sign-off run are still to come. The figures below come from commit LATEST_COMMIT unless a row names another.

LAYOUT_PICTURE

## Targets and measured results

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| Correlator throughput, at least 3.45 updates per core cycle at full NR load | 3.4952 | bench run workload | met |
| First update within 9 core cycles of the resampler output; eighth context by cycle 15 | checked by assertions in every bench run | bench, all runs | met in RTL simulation |
| Setup at SS 0.63 V 100 C with 5% OCV, 3% uncertainty; hold at SS and FF, 8 ps | tile placed WNS -208.4 ps (port paths), internal +7.1 ps | placement-tile-1 | open |
| Converter input 1.8 ns, baseband 0.69 ns in and out, ring 4 ns | in the SDC; not timed on a placed top yet | | open |
| Insertion delay at most 350 ps, skew 80 ps, scheduled offsets at most 120 ps | no clock tree yet | | open |
| Hold buffers under 10% of cell area, SLVT at most 25% of cells | SLVT 11.3% (tile, placed) | placement-tile-1 | open |
| 1:2 die at 53% starting utilization, 35 x 35 um keep-out at the south-west corner | tile 54.2%; top not placed yet | placement-tile-1 | open |
| Signal routing on M1 to M7 | not routed yet | | open |
| Static IR drop within 3% (tile 0.5%, top 2.5%) | not run | | open |
| About 50,000 cells | 145,594 with four tiles (tile 24,711, top 46,750) | trial synthesis | corrected in doc/plan.rst |

## What is closed and what is open

Closed:
- The specification (doc/plan.rst, doc/interface.rst), the design review table (doc/design_review.rst) and the test plan (doc/test_plan.rst).
- The reference model (model/), which shows 3.495 updates per cycle and a tile queue bound of one sample at full NR load.
- The RTL of both levels, and the self-checking testbench, whose eleven runs pass.

Open:
- Mutants: 22 of 30 and 13 of 20 caught, against 26 and 14.
- The tile's port paths miss setup by up to 208 ps at placement.
- The top is synthesized but not placed; the floorplan is being redrawn for the measured size.
- Clock trees, scan chains at the top, routing, GDS, sign-off runs, IR drop and the skew schedule.
- Coverage, gate-level simulation, equivalence and crossings have not been run.

signoff/pending lists each open sign-off item with its figure.

## Building and testing

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/stowage_dfe.toml --only lock,design,bench,mutants`, the flow of processing_tile through global placement with its flow and floorplan checks, and `signoff run --early` on both levels.

Other targets:
- `make model` runs the reference model's self-test and the load model.
- `make tile`, `make top` place each level; `make LEVEL-STAGE` stops at a stage (synth, floorplan, gpl, place, cts, grt, route, final, gds).
- `make signoff` rebuilds every level from a clean checkout and runs the sign-off command on each.
- `make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC for both modes).

Tools: the `signoff` sign-off command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. build/ is a link to a folder outside the checkout and is not committed.
