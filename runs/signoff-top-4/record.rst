Top sign-off 4
==============

Sign-off of route-top-4 after its second ECO (commit b60bee2), with the same command and
`--record`. The run was stopped after 23 of its checks, once slack and clocks had reported,
because the one hold miss that it found pointed at a fault in the ECO's flop check. It wrote no
figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-top-3
     - This run
   * - slack
     - hold -0.8 ps on 2 endpoints, 1.0 ps in all
     - hold -0.7 ps at FF in func and shift on 1 of 21,831 endpoints (switch.line_second_word[14] QN into switch.line_second_tag[26] SI); the scan_in[2] path passes
   * - clocks
     - every item passes
     - every item passes
   * - lock, size, placement, design, structure, bench, coverage, parasitics, electrical, corners, crossings, grid, power, exceptions, constrained, sdc, macros, gatesim, ir, lvs, equiv
     - pass
     - pass
   * - drc, routing, rtl, mutants, levels, goals, record
     - drc one marker, the others pass
     - not run

The flow had the failing link at +6.7 ps, under the ECO's 8 ps target. Its launching flop had
447 ps of setup slack and 17.2 ps of hold slack on its SI input, but the ECO's check of the flop's
input hold slack also read the clock pin at 6.7 ps and turned the flop down. The fix is in the
third ECO of route-top-4, and its sign-off is signoff-top-5.
