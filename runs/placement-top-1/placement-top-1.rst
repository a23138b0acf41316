Top placement 1
===============

The top was placed on its first full-size floorplan (see the first top floorplan) with the views
of the tile's second placement (ABSTRACT_SOURCE 3_place): global placement with chain stitching,
resizing and detailed placement at the real 888.9 ps clock. Figures are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, the 10% derate on the SRAMs' typical-only model, the 26.7 ps setup
uncertainty, ideal clocks and placement parasitics. Every figure that crosses an SRAM or a tile
rests on those models and is an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Tile (its second placement)
   * - cells, after placement
     - 51,519
     - 25,069
   * - standard cell area
     - 7,315 um2
     - 4,366 um2
   * - utilization, as sign-off counts it
     - 53.0% (global placement)
     - 54.6% (die script)
   * - setup WNS
     - -168.0 ps
     - -21.4 ps
   * - setup TNS
     - -44,812 ps (801 endpoints)
     - -104.0 ps (12 endpoints)
   * - hold WNS (fast, before repair)
     - -182.7 ps
     - -3.2 ps
   * - SLVT
     - 9.7%
     - 7.6%
   * - global route overflow, M2 to M7 (M2 to M6 in the tile)
     - 0, 9.5% of resources
     - 0, 22.6% of resources
   * - delay-line read
     - +148.2 ps
     -
   * - accumulator add and bypass
     -
     - +59.7 ps

The floorplan check passed on the placed top (utilization 53.0%, keep-out clear, pin sides,
macro orientation, 16 chains). The flow check found four unconstrained endpoints,
``switch.tiles[k].next_tag[7]``, because the tile drives ``read_tag[7]`` as a constant and its
timing model has no arc on it.

Delay-line read and the skew schedule
-------------------------------------

The worst read runs from a bank of stream 0, in the west column, to a switch register::

   lines[0].line.banks[0].memory.macro/rd_out[40] (fakeram_256x64)   239.80  239.80
   _62476_/Y (OA21x2_ASAP7_75t_R)                                      85.90  434.92
   _64072_/Y (AO221x1_ASAP7_75t_SL)                                    55.20  574.23
   switch.read_return_data[168]$_DFFE_PP_/D                            29.88  669.51
   slack (MET)                                                                148.18

That is 218 ps of access with the 10% derate, 195 ps of bank select, 139 ps of the switch's
stream select and 95 ps of buffer and wire, against 817.7 ps after uncertainty and setup. The
read needs no clock offset at placement, and neither does the accumulator (+59.7 ps in the tile).
The schedule's two groups therefore start at zero offset. The tree will change both figures, since
the macros sit behind the memory tiles' clock gates and the tile's own tree adds latency to the
accumulators, so the offsets are set again from timing after the clock tree.

Setup misses
------------

The misses are in the top's RTL, not in the floorplan. Each needs a register, and the list went to
the RTL owners.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst
     - Endpoints
   * - switch read request through the delay-line arbiter and back as a grant, in one cycle
     - -168.0 ps
     - 255
   * - Farrow multiply a3 x mu in one stage
     - -132.5 ps
     - 118
   * - converter receive stream select into every stream's history and position
     - -105.4 ps
     - 236
   * - core reset synchronizer to the whole die, tile reset pins included
     - -62.8 ps
     - not split out
   * - register bridge to the tiles' config and report_ready pins
     - -45.4 ps
     - 5

Placement
---------

The placer put the Farrow, the switch logic and the burst-buffer logic together above the burst
buffers and along the switch channel, where they meet the delay lines, the switch and the output
side. The south band keeps only the converter receive and its FIFO beside the pins. Global
placement took 824 s of the stage's 919 s in its routability loop, which stopped without reaching
its target (weighted congestion 1.17), while a global route of the same placement overflows
nowhere.

.. image:: placed.png

Since the global route showed no overflow, the same floorplan was placed once more with
GPL_ROUTABILITY_DRIVEN = 0. Global placement then took 349 s instead of 824 s, and the route
still overflowed nowhere (9.4% of resources), but every family of misses got worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routability on
     - Routability off
   * - global placement
     - 824 s
     - 349 s
   * - setup WNS
     - -168.0 ps
     - -248.9 ps
   * - setup TNS
     - -44,812 ps
     - -66,723 ps
   * - failing endpoints
     - 801
     - 829
   * - switch and arbiter loop
     - -168.0 ps
     - -248.9 ps
   * - Farrow multiply
     - -132.5 ps
     - -163.9 ps
   * - stream select fan-out
     - -105.3 ps
     - -155.4 ps
   * - delay-line read
     - +148.2 ps
     - +138.0 ps

The inflation of the routability loop spreads the dense clusters above the burst buffers, and
the wires of these paths come out shorter. We keep it on, and the build holds the first placement.

Not checked
-----------

No clock tree, routing or sign-off run was made, since placed WNS at the top is far below -44 ps.
The tile's views come from its placement, where its clock net is one unbuffered net (126.7 fF on
the clk pin, a 2,826 ps max clock-tree path in the slow view), so the figures at the tile ports
are not to be trusted yet. The -182.7 ps of hold is such a figure, at ``tiles[0].processor/read_tag``
in the fast view. Views from the tile's clock tree or later are needed before hold is judged
at the top. This top placement used the tile RTL as it stood before the latest edits to the report
slots and the tile top.
