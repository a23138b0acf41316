Integration notes
=================

Stowage-DFE is delivered as one hard block, placed twice on the chip (one slice per antenna pair). The two copies differ only in their ring_node_id strap. The ports, the register map and the behaviour at the ports are given in "Stowage-DFE interface". This note covers what chip integration needs beyond that.

Views
-----

``make handoff`` writes the views of both levels to build/handoff: GDS, the final netlist, the SPEF of the final route, the SDC of each mode (func and shift, and the flow's own mode with scan_enable free), the scan chain lists, the LEF and Liberty (slow, fast and typical) of the processing tile and of the slice, the skew schedule, and the slice's pin list (stowage_dfe.pins.tsv, each pin with its edge, position and layer, in order along each edge). Each Liberty is written by flow/abstract.tcl from the level's final database, one corner in each session, from the functional clocks alone, so that the level above does not count the port drivers, derates or uncertainty twice. The figures of each view name the run that made them.

The skew schedule is constraints/skew_schedule.tsv. It lists each scheduled group or macro clock pin, its planned offset from the clk_core mean, and the path that needs it, and flow/clock_report.tcl compares the routed arrivals at SS with it. The first schedule has both groups (the delay-line macro clock pins and the accumulator registers) at 0 ps, because placed timing needed no offset.

Placement on the chip
---------------------

- The converter PLL sits in the 35 x 35 um keep-out at the block's south-west corner. The block has a placement blockage and a routing blockage on every layer there, power grid included, so the PLL and its own routing may use the whole square.
- Converter pins are on the south edge east of the keep-out, baseband pins on the north edge, and ring, scan and clk_ring pins on the west edge near the top. clk_core and rst_core_n enter on the west edge beside the delay-line array (y 81.2 to 83.2 um). The pin order of the converter and baseband edges is in doc/plan.rst (Floorplan), bus bits in order from west to east, and the measured positions are in the pin list of the hand-off.
- Signal routing stays on M1 to M7. The block's supply pins are on the top metals of its grid, and the tiles are joined by M7 straps inside the block.

Clocks and resets
-----------------

- Four clocks, all asynchronous to each other: clk_core (1.125 GHz), clk_converter (245.76 MHz), clk_baseband (800 MHz) and clk_ring (100 MHz). In shift mode every clock runs at 100 MHz with scan_enable at 1.
- Port budgets count from the mean clock arrival at the block's port registers: converter inputs 1.8 ns of 4.069 ns, baseband inputs and outputs 0.69 ns of 1.25 ns, ring inputs and outputs 4 ns of 10 ns, and 4 ns of 10 ns on every data port in shift.
- Each domain has its own active-low asynchronous reset, synchronized inside. A domain can be reset alone, with the outcomes that the interface section Clocks and resets gives.

Register ring
-------------

The slices sit on the chip's register ring in series. The ring master keeps one access outstanding on the whole ring and waits for the response, or 32 ring cycles after the request's last byte, before it sends the next packet. That bound covers a ring of up to eight nodes.

Scan
----

The block has 16 scan chains, each inside one clock domain, with the tiles' four chains each linked into a core chain. scan_in and scan_out are ordinary ports with 4 ns of budget in shift. ASAP7's scan flops have only an inverting output, so a chain's polarity depends on its length. The chain list handed over gives the flops of each chain in order, from which its length and polarity follow. The reset synchronizers' flops keep their asynchronous clear and are on no chain.

Power
-----

The SRAMs draw 2.5 mW per 256x64 and 4 mW per 256x128, 46 mW in all. The static IR-drop limit is shared out between the levels, 0.5% in the tile and 2.5% at the top, because their drops add. The top's share assumes the chip feeds each rail from bumps on a 40 um grid, each bump as points along its M9 strap under a 16 um pad. IR drop has not been run yet.
