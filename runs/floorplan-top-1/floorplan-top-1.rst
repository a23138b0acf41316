Top floorplan 1
===============

Trial synthesis left the slice at about 145,600 cells against the plan's 60,000, with each tile
at 25,000 cells and a 119.9 x 74.0 um footprint rather than 50 x 50 um. NUM_TILES stays at 4, so
the top was redrawn for these sizes and floorplanned with the views of the placed tile. The run
stopped in macro placement (MPL-0005, below), and the fix is recorded with the tile's second
placement.

Die size
--------

The die script sizes the core from the synthesized netlist, counted as sign-off counts it: top
cells at their scan flop size, taps, the 16 SRAMs and each tile at its full footprint, over the
core less the part of the keep-out inside it. The core margin is 2.16 um on every side::

   die: cells 6894.5 um2, macros 49519.7 um2, taps 564.7 um2, keep-out 1078.5 um2
   die: core 233.28 x 466.56 um, die 237.60 x 470.88 um, utilization 52.9%

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - top standard cells, scan size
     - 6,894.5
   * - 12 delay-line macros, 16.72 x 42 um
     - 8,426.9
   * - 4 burst-buffer macros, 16.72 x 84 um
     - 5,617.9
   * - 4 tiles, 119.88 x 73.98 um
     - 35,474.9
   * - taps and end caps, estimated
     - 564.7
   * - keep-out inside the core, (35 - 2.16)^2
     - 1,078.5

::

   (6,894.5 + 8,426.9 + 5,617.9 + 35,474.9 + 564.7) / 0.53 + 1,078.5 = 108,586 um2
   width  = sqrt(108,586 / 2) = 233.0 um, rounded up to 233.28 um (0.54 um steps)
   height = 2 x 233.28 = 466.56 um
   die    = 233.28 + 2 x 2.16 by 466.56 + 2 x 2.16 = 237.60 x 470.88 um

The floorplan check counts 56,708 um2 over 107,761 um2, 52.6%, once the real taps are in.

Regions
-------

The tiles are 119.9 um wide, more than half the die, so the 114 um left beside them cannot hold
four delay-line columns with a 15 um channel each (127 um) and a switch channel as well. The
columns therefore stand in two mirrored pairs. The west column of a pair is flipped (MY) and the
east one is not (R0), so both face one 16.1 um channel that holds the bank select and unpack of
their two streams. The backs of the pairs touch across a 2.1 um gap.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - keep-out
     - 0 to 35
     - 0 to 35
   * - delay-line columns 0 (MY), 1 (R0), 2 (MY), 3 (R0), stream k in column k, bank 0 lowest
     - 2.16, 34.99, 53.84, 86.67, each 16.72 wide
     - 38.11 to 172.42
   * - pair channels
     - 18.88 to 34.99, 70.56 to 86.67
     - 38.11 to 262.51
   * - burst buffers, one above each column, facing the same channel
     - as the columns
     - 178.51 to 262.51
   * - switch channel
     - 103.39 to 115.39
     - 84.48 to 386.56
   * - processing tiles, R0, pins west, tile 0 lowest, 76.03 um pitch
     - 115.39 to 235.27
     - 84.48 to 386.56
   * - south band: converter receive, input FIFO, Farrow, quantizer
     - 35 to 235.44
     - 2.16 to 84.48
   * - north band: output scheduler, baseband FIFO
     - 2.16 to 235.44
     - 386.56 to 468.72

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
   * - south
     - converter_valid, converter_data, clk_converter, rst_converter_n (131), on M5
     - x 40 to 235.6
   * - north
     - baseband ports, clk_baseband, rst_baseband_n (73), on M5
     - x 40 to 235.6
   * - west
     - clk_core, rst_core_n, on M4, in the gap between banks 0 and 1 of column 0
     - y 81.2 to 83.2
   * - west
     - ring ports, ring_node_id, clk_ring, rst_ring_n, scan_enable, scan_in, scan_out (57), on M4 and M6
     - y 386.6 to 468.9

The keep-out carries a placement blockage and an obstruction on every routing and cut layer, and
the rows under it are cut back to its east edge, so no tap, end cap or rail lands inside. The
floorplan check found no grid shape in it.

.. image:: floorplan.png

Macro placement
---------------

::

   [ERROR MPL-0005] Couldn't align pin tiles\[0\].processor/sample_dropped from the RightWayOnGridOnly layer M4 with the track-grid.

The tile's pins were off its own tracks and stood half outside its die. After the pin fix (see
the tile's second placement) and with the tiles on a 0.192 um grid, the same floorplan placed
every macro, and the run went on to placement.

Not checked
-----------

The M8 and M9 mesh is not yet widened beside the keep-out or over the delay-line array, as the
plan's power section asks. Nothing in this run measures IR drop. pdngen left 274 spots without an
M4 to M5 via where an M5 strap only grazes the east edge of the column 0 macros, at x = 18.79 um (PDN-0110).
