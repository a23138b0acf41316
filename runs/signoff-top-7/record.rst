Top sign-off 7
==============

`signoff run signoff/stowage_dfe.toml -j 12 --record` on the routed top of eco-top-4 (commit
796b99d, the tile of route-tile-4 through its views) ended in SIGNOFF PASS after 49 min::

   PASS  slack        42 of 42 items passed, 274 s
   PASS  clocks       28 of 28 items passed, 645 s
   PASS  lvs          7 of 7 items passed, 1108 s
   PASS  ir           2 of 2 items passed, 1379 s
   PASS  routing      5 of 5 items passed, 1509 s
   PASS  drc          3 of 3 items passed, 2920 s
           note: the deck ran on 231 of the die's 1152 windows; --seed draws others
   SIGNOFF PASS stowage_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The pending row for the V1 marker of signoff-top-5 was taken out before the run, since a row under
which nothing fails must go. The first start of this run, with the row still in place, was
stopped after 14 checks for that reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-5 (route-top-4)
     - signoff-top-7 (eco-top-4)
   * - Setup at SS
     - +1.2 ps
     - +1.2 ps
   * - Hold at FF, func and shift
     - +0.4 ps
     - +0.4 ps
   * - DRC markers judged
     - 1 (V1.S.2)
     - 0
   * - IR drop, worst rail
     - 2.08% (VDD)
     - 2.08% (14.6 mV)
   * - Power at TT
     - 113.2 mW
     - 113.21 mW

Not checked: the deck ran on 231 of 1,152 windows, as sign-off draws them, and LVS traced metal
and vias to the cells' pins without extracting devices (the kit has no LVS deck). The SRAM views
are typical only, so the figures on paths through them and the power and IR figures are estimates.
The project's flat timing and clock report still fail on this top (runs/eco-top-4).
