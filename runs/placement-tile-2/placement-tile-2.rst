Tile placement 2
================

The tile was run again from synthesis to detailed placement after its ports were registered.
Two faults of the flow came out on the way, and both are fixed here. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, the 26.7 ps setup uncertainty, ideal clocks and placement
parasitics.

Pins outside the die and off the tracks
---------------------------------------

The first top floorplan stopped in macro placement, because the tile's pins did not line up with
the top's routing tracks::

   [ERROR MPL-0005] Couldn't align pin tiles\[0\].processor/sample_dropped from the RightWayOnGridOnly layer M4 with the track-grid.

place_pin takes the centre of a pin, and the floorplan script gave it the die edge, so every pin
stood half outside the die (``LAYER M4 ( -200 -12 ) ( 200 12 )`` at x = 0). Global routing
warned about it (GRT-0036) and the abstract carried it into the tile's LEF. The spacing was also
taken as it came, so 435 of the 440 pins were off the M4 and M6 tracks. The script now sets each
pin 0.2 um inside the edge and on the nearest track of its layer. The top places each tile on a
0.192 um grid, where the M4 (0.048 um) and M6 (0.064 um) tracks of both levels meet.

Supplies in the flow check
--------------------------

The flow check failed with 3,938 problems on the first tile database::

   FAIL supply: output438/VDD is not on a POWER net
   [ERROR PSM-0069] Check connectivity failed on VDD.

Two faults were behind it. The port and repair buffers that global placement adds were on no
supply net, which the global_connect at the end of chain stitching now mends. The rest came from
the check itself. At global placement 24,964 cells still sit off their rows, so their M1 rails
touch no grid rail and check_power_grid lists them as unconnected (PSM-0039) and then fails. The
check now passes ``-floorplanning`` before detailed placement, which holds the grid and the fixed
instances to it, and checks every cell's supply nets at every stage. After detailed placement it
runs in full.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - cells, after placement
     - 26,385
     - 25,069
   * - standard cell area
     - 4,499 um2
     - 4,366 um2
   * - die
     - 121.50 x 75.06 um
     - 119.88 x 73.98 um
   * - setup WNS
     - -208.4 ps
     - -21.4 ps
   * - setup TNS
     - -25,369 ps
     - -104.0 ps
   * - hold WNS (fast, before repair)
     - -8.0 ps
     - -3.2 ps
   * - accumulator add and bypass
     - +106.6 ps
     - +59.7 ps
   * - SLVT
     - 11.3%
     - 7.6%
   * - global route overflow
     - not run
     - 0 (22.6% of resources)
   * - flow check at global placement
     - 3,938 problems
     - pass
   * - flow check at detailed placement
     - not run
     - pass

The accumulator figure now ends at the issue register's bypass input
(``correlator.issue_previous_energy``), since the sum is registered once before it is stored
per hypothesis. Twelve setup misses are left, all on input ports that pass logic before their
register::

   config_address[5]  config_registers.config_read_data[7]$_SDFF_PP0_/D  -21.40 (VIOLATED)
   sample_valid       scheduler.round_first[1]$_SDFFE_PP0P_/D             -3.89 (VIOLATED)

.. image:: placed.png

Not checked
-----------

This database is from the tile RTL as it stood before the latest edits to the report slots and
the tile top, which are not placed yet. No clock tree, routing or sign-off run was made. The tile's
views were written from this placement (ABSTRACT_SOURCE 3_place), with the driving cell of the
SDC still counted into every arc.
