ECO trial on the routed top
===========================

The routed top of run route-top-2 had nothing after detailed routing to take the last setup misses and the slew misses of its long nets. flow/eco.tcl is the scripted ECO stage that now runs on every level's detailed route, in the fill step before the filler cells go in. It extracts the routed parasitics, then swaps cells to their SLVT twins of the same outline and pins, so that no wire has to be routed again:

- the driver of every net that breaks the slew limit,
- every cell on each failing setup path, for up to five rounds, while SLVT stays under 24% of the cells.

This trial ran the stage on a copy of the detailed route of route-top-2 (flow of the working tree after commit 3707679, four threads, 111 s). The slack figures are the flow's own, at both corners with OCV, from the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - -26.7 ps
     - +2.5 ps
   * - Worst hold slack
     - -8.5 ps
     - -8.5 ps
   * - Slew violations
     - 94
     - 22
   * - SLVT cells
     - 5,346 of 52,987 (10.1%)
     - 5,536 of 52,987 (10.4%)

The stage's own lines::

   eco: 78 slew drivers swapped to SLVT, 16 violating pins with no swap
   eco: round 1, 14 failing endpoints, 79 cells swapped to SLVT
   eco: round 2, 7 failing endpoints, 33 cells swapped to SLVT

Sixteen violating pins have no swap: the loads of tile outputs (the switch's read return and the report slots' inputs), whose drivers are inside the tile, and drivers that are already SLVT. Those nets need buffers, which a swap cannot give. The placement and route repairs of the top now leave 20% of the slew and capacitance limits free (SLEW_MARGIN and CAP_MARGIN), so that nets lengthened by detailed routing stay inside the limit.

The hold misses are left as they are, because a swap to SLVT only makes hold worse. This run's count check also printed a warning, because it compared the report's 94 violators with the count taken after the swaps. The check now takes the count before the swaps.

Not run here: extraction, timing and sign-off of the filled database. The trial's database is not the one that sign-off read.
