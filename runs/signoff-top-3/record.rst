Top sign-off 3
==============

The third sign-off run of stowage_dfe, on the routed database and GDS of run route-top-4 with
its first hold step (commit df0a2f4), the tile of route-tile-4 inside. Command:
`signoff run signoff/stowage_dfe.toml -j 12`, without --record, so runs/signoff.csv kept the
figures of signoff-top-2.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-top-2 (route-top-3)
     - This run (route-top-4)
   * - clocks
     - 9 of 9,717 clock pins over 60 ps of slew at TT, worst 82.3 ps
     - every item passes, worst clock pin 54.5 ps at TT (ring.node_id[3]), and the check fails only on its pending row
   * - slack
     - hold -8.0 ps at FF on 5 endpoints, 15.0 ps in all
     - hold -0.8 ps at FF in func and shift on 2 of 21,831 endpoints, 1.0 ps in all (switch.line_second_word[14] QN through a hold buffer into switch.line_second_tag[26] SI, and scan_in[2] into baseband.fifo.memory[7][4] SI at -0.3 ps); setup +1.2 ps
   * - drc
     - pass on 231 of 1,152 windows
     - one marker on the same 231 windows, below
   * - ir
     - VDD 2.08%, VSS 1.67%
     - VDD 2.08%, VSS 1.74%
   * - power on the workload at TT
     - 111.9 mW
     - 113.2 mW
   * - every other check
     - pass
     - pass

The run ended::

   SIGNOFF FAIL stowage_dfe (not signed off): 27 passed; failed: drc, clocks; open: slack; not applicable: frozen, antenna, rebuilt, faults

The DRC marker is one corner-to-corner spacing of two V1 cuts::

   fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (169.62, 10.97) in stowage_dfe; stock blocks have none

The router reached the CLK pin of the clock gate _79164__clone5 (ICGx8DC_ASAP7_75t_SL, on clk_converter) through a V1 at (169.605, 10.989) on the pin's M1 stub, 10 nm across and 18 nm up from the cut that the cell itself has on that pin. The kit's technology LEF has no corner rule for V1, so detailed routing counted no marker. A scan of every clock gate in the final database (436 gates, 97 router V1 cuts inside them) finds this one conflict and no other. The same pin also carries an M2 strap along the cell, so the router could reach it on M2 without the cut.

The switch link had at least 4 ps of hold slack in the flow's timing, so the ECO's 4 ps target left it, and the scan_in[2] path, at -3.2 ps in the flow's timing, had no cell that the step could slow. The ECO target was raised to 8 ps and the capturing flop was added to the swaps (route-top-4, second ECO), and the database that this gives is signed off in signoff-top-4.
