Tile placement 1
================

The processing tile was taken through synthesis, floorplan, scan insertion, global placement with
chain stitching, resizing and detailed placement at the real 888.9 ps clock. Figures are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, the 26.7 ps setup uncertainty, ideal clocks and
placement parasitics.

Size
----

Synthesis gave 24,711 cells (6,538 flops, 135 clock gates, 13.8% SLVT) and 3,794 um2, against the
plan's 9,000 cells. At 55% the square tile came out at 89.1 um, and four of those do not fit the
200 um span that the top keeps for the tile column. We stopped that run in global placement and
made the tile 1.6:1 (117.2 x 70.7 um core, 121.5 x 75.1 um die), so that four tiles stack in one
column of a 1:2 top.

::

   die: core 117.18 x 70.74 um, die 121.50 x 75.06 um, utilization 54.2%
   scan: 6594 flops swapped for scan flops
   scan: chain 0 on clk_core, 1649 flops
   scan: chain 3 on clk_core, 1648 flops

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
   * - setup WNS
     - -208.4 ps
   * - setup TNS
     - -25,369 ps
   * - hold WNS (fast)
     - -8.0 ps (before any hold repair)
   * - worst register to register
     - +7.1 ps
   * - accumulator add and bypass
     - +106.6 ps
   * - cells, SLVT
     - 26,385, 11.3%

Every setup miss starts or ends at a port. The config inputs reach the span register (L + W)
through the decode and the adder without a port register (-208.4 ps against the 444 ps budget),
and report_data leaves the report slots without an output register (-114.8 ps). The accumulator
closes with 106.6 ps to spare, so it needs no clock offset.

::

   config_registers.context_registers[7].span_value[9]$_SDFF_PP0_/D  833.89 1042.30 -208.42 (VIOLATED)
   report_data[32] (output)                                          418.20  533.00 -114.80 (VIOLATED)
   correlator.issue_real[26]$_DFF_P_/D                               834.15  827.08    7.07 (MET)

Not checked
-----------

No clock tree, routing or sign-off run was made. The layout picture could not be written, because
the GUI's image export fails in the offscreen session. The check that the flow runs at global
placement found the port buffers of this run off the supply nets, which the stitching step now
connects, and has not been rerun on a new database.
