Tile placement 4
================

The tile was placed again on the RTL of commit 652c359, whose report offer works out the next select both for a take and for none, so that report_ready only chooses between them. Figures are at SS with 5% OCV, the 26.7 ps setup uncertainty, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3
     - Placement 4
   * - setup WNS
     - -77.8 ps
     - -33.9 ps
   * - setup TNS
     - -550.6 ps
     - -137.7 ps
   * - hold WNS (fast, before repair)
     - -2.1 ps
     - -1.4 ps
   * - cells, SLVT
     - 25,095, 7.6%
     - 24,921, 7.1%
   * - accumulator add and bypass
     - +102.9 ps
     - +58.5 ps

The report_ready misses are gone. What is left runs from the stream_restart port, through the speculative start of a run, into the scheduler's plan registers, and one internal path of -2.5 ps::

   stream_restart (in)                      444.00 external delay
   _32104_/Y (AND4x1_ASAP7_75t_SL)          653.91
   scheduler.round_first[1]$_SDFFE_PP0P_/D  873.08   slack -33.86 (VIOLATED)

The speculative start takes a sample into a run in the cycle it is on the port, which is what holds the first update at cycle 8, so a port register on stream_restart would cost a cycle there. A restart never reaches a tile in the same cycle as a sample of its stream (the coverage report shows that case is never reached), and the top can give that as a rule of the interface, so the start could then use a registered restart. That change is not made yet. The placement is within the 44 ps (5% of the period) that the next stage waits for.

The accumulator still closes without a clock offset.

.. image:: placed.png
