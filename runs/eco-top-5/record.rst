Top ECO 5: setup room for the hold swaps
========================================

In release-8 the hold swaps on the routed database took the top's worst setup path from +9.3 to
+2.7 ps at SS, on the paths from receive.split_select into resampler.position. A swap was kept
while the worst setup slack stayed positive. The keep rule now asks that the worst setup slack
either does not fall or stays at 10 ps or more (ECO_SETUP_TARGET). Under that rule alone, a top
that enters the hold swaps at +9.3 ps could keep no swap that costs it anything, and a hold path
whose only gain is such a swap would stay under 8 ps (design review row T20). So before the hold
swaps every path under 10 ps now takes SLVT twins, where before only paths through a tile pin
did.

The run took release-8's detailed route (5_2_route.odb of commit d316ffd) through the fill step
of the changed flow/eco_hold.tcl, at four threads. The placement, tree and route are those of
release-8, so only the ECO differs::

   eco: after
   worst slack max 9.3
   worst slack min -14.0
   eco: setup round 1, 2 endpoints under 10 ps (0 through a tile pin), 22 cells swapped to SLVT
   worst slack max 17.1
   eco: hold round 1, 41 endpoints under 8 ps, 41 swaps kept, hold -10.6 ps after
   eco: hold round 4, 10 endpoints under 8 ps, 0 swaps kept, hold -10.6 ps after
   eco: 51 hold swaps kept of 116 tried
   eco: after hold swaps
   worst slack max 17.1
   worst slack min -10.6

.. list-table::
   :header-rows: 1

   * - Flow's reading after the ECO
     - release-8
     - eco-top-5
   * - worst setup at SS
     - +2.7 ps
     - +17.1 ps
   * - hold swaps kept
     - 49 of 114
     - 51 of 116
   * - worst hold at FF (flow's mode)
     - -10.6 ps
     - -10.6 ps

The worst hold in the flow's reading is scan_in[14] into its chain's first flop, which the flow's
mode times 30 ps early, the same in both. The stage took 4 min 47 s. The finish step, sign-off and
flat timing were not run on this database. The release run that follows takes them.
