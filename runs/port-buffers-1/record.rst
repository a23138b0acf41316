Port buffers, trial 1
=====================

The tile's round trip through the switch carried two delay cells at the tile's own pins, output219 (94.2 ps) in front of read_request and input74 (115.0 ps) behind read_grant (release-2). They were not hold repair. Global placement buffers every port with the weakest buffer that the library offers, and with the HB delay cells allowed for hold repair that is HB3xp67. The release tile and top logs show it at both levels::

   [INFO RSZ-0027] Inserted 156 HB3xp67_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 236 HB3xp67_ASAP7_75t_L output buffers.

The flow now names the port buffer (BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R in flow/settings.mk). A scan input has no load when the ports are buffered, so the scan stitching now gives each scan input a BUFx4f at its port, as it already did for each scan output. Without it the chain's first flop met the port straight, which sign-off's port_buffers check caught on scan_in[5] in clock-trunk-1.

The trial ran on commit 19fb503's flow apart from the scan input buffers and with the tile pin buffers of clock-trunk-1: the tile from placement to its final database and views with four threads, the top from floorplan to global route with eight, both on release-2's synthesis. The scan input buffers were run separately on the tile through global placement, where the floorplan, flow and scan shift checks pass.

.. list-table:: Flow figures, release-2 against this trial
   :header-rows: 1

   * - Figure
     - release-2
     - port-buffers-1
   * - Tile hold buffers, clock stage and global route
     - 222 and 22
     - 72 and 49
   * - Tile setup, final report
     - +3.5 ps (sign-off)
     - +5.9 ps (flow)
   * - Top setup after the clock stage's repair
     - -25.6 ps at tiles[3] read_grant
     - +1.4 ps at a clock gate enable
   * - Top hold buffers at the clock stage
     - 1,690
     - 1,711
   * - Top global route overflow, usage
     - 0, 11.4%
     - 0, 11.35%
   * - Top setup after global route repair, worst endpoint
     - +0.72 ps
     - +0.63 ps at lines[1].line.bank_address[19]

With the same tile view and uncertainty as tile-views-1, which ended the clock stage at -40.9 ps on the round trip, the round trip is no longer the worst path of the top. The top was not routed in this trial, and neither sign-off nor flat timing ran on it. The next clean run (release-3) carries the change.
