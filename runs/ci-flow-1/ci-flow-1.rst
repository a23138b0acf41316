CI flow 1
=========

The flow's part of CI (``make ci-flow``) was run from an empty build folder in a fresh clone of
the repository with the working changes laid over it, to time it and to see it pass end to end.
It runs the tile through global placement with the top's synthesis and the top's early sign-off
beside it, then the flow, floorplan and scan checks on the placed tile, both bad cases, and the
tile's early sign-off.

Early sign-off on the scan ports
--------------------------------

The first trial ran the early checks after everything else and stopped on the tile::

   FAIL  sdc          18 of 20 items passed, 68 s
   input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: [0, 0] ns as written at SS
   (min at most 0, max at least 0.444)

The tile's configuration gives every port half the core period in functional mode, and the
constraints gave the scan ports no delay outside shift. They now take the same budget as the
other tile ports. The top failed the same way once it was run::

   input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns

A zero budget is refused as well (``max above 0``). The top's scan inputs now take half a core
period in functional mode, where scan_enable holds them off every path, and the top's sign-off
configuration names that budget. The scan outputs keep no delay in functional mode, and the
flow's own mode keeps no delay on either, so that the flow does not repair scan paths at the
functional clock.

The second trial was stopped once the top's failure showed. The third passed::

   SIGNOFF PARTIAL stowage_dfe (not signed off): 3 passed; not applicable: lock, placement
   FLOW CHECK PASS
   FLOORPLAN PASS
   SIGNOFF PARTIAL processing_tile (not signed off): 4 passed; not applicable: lock

.. list-table::
   :header-rows: 1

   * - Step
     - Trial 1
     - Trial 3
   * - tile synthesis to global placement
     - 9 min 44 s
     - 9 min 39 s
   * - top synthesis and its early checks, beside the tile
     - synthesis only, 3 min 12 s
     - 3 min 3 s and 1 min 29 s
   * - flow and floorplan checks, bad cases
     - 2 min 40 s
     - 2 min 2 s
   * - tile early checks
     - 1 min 13 s, sdc failed
     - 1 min 9 s, partial (best verdict)
   * - whole flow part
     - 13 min 37 s, failed
     - 12 min 49 s, passed

Early sign-off with the tile's views
------------------------------------

In CI the top's early checks run before the tile has views, so the tile stands there by its RTL
ports. Run in the working checkout, where the views of the placed tile exist, the same target
stopped::

   ERROR sdc          0 of 1 items passed, 0 s
           error run: a macro's lib has no entry for TT, typical or typical

Sign-off reads the tile at a typical corner too, and the flow wrote only the slow and fast
views. The views rule now writes a typical one as well, in a session of its own, and the top's
sign-off configuration names it. Both levels then passed in the working checkout, with the lock
compared::

   SIGNOFF PARTIAL processing_tile (not signed off): 5 passed
   SIGNOFF PARTIAL stowage_dfe (not signed off): 4 passed; not applicable: placement

Not checked
-----------

The machine was shared with mutation and bench runs during the trials, so the times are what
one landing would see on a loaded machine, not a bound. The trials ran on the working tree as it
stood, with RTL edits that were not yet committed. The clone had no lock folder beside it, so the
lock check did not apply there. The top is not placed in CI, so CI does not see an illegal macro
or an unconnected supply at the top. Those checks run with ``make check-flow-stowage_dfe`` and
``make check-floorplan-stowage_dfe`` on the placed top.
