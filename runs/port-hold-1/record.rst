Port hold 1: converter inputs 20 ps early in the flow's mode
============================================================

Sign-off of release-8 read +0.27 ps of hold at FF on converter_data[102], whose path is the port
buffer into an RVT port register clocked 7.6 ps after the clock's mean. The flow's repair before
routing had left at least its 10 ps margin there, and the routed database gives no room for a
swap, because every cell of the path is already RVT. In the flow's mode the converter inputs now
arrive 20 ps early (constraints/stowage_dfe.sdc), as the scan inputs arrive 30 ps early. Sign-off's
func and shift modes are unchanged.

The run took commit d316ffd's build with the changed constraints through the tree stage at eight
threads. The floorplan and placement databases came out bit for bit equal to release-8's
(2_floorplan.odb, 3_3_place_gp.odb and 3_place.odb have the same SHA-1), so the minimum input
delay reaches only the hold repair after the tree::

   release-8:  [INFO RSZ-0046] Found 1875 endpoints with hold violations.
               [INFO RSZ-0032] Inserted 1823 hold buffers.
   this run:   [INFO RSZ-0046] Found 1887 endpoints with hold violations.
               [INFO RSZ-0032] Inserted 1844 hold buffers.

On the tree stage's database with placement parasitics, in the flow's mode at FF, converter_data[102]
now has an HB4xp67 of 42.6 ps ahead of its port buffer and +32.6 ps of hold against the early
arrival. The worst converter port is port_data[26] at +2.2 ps against the early arrival, that is
+22.2 ps against the arrival that sign-off uses. The repair did not reach its 10 ps margin on every
port, and the converter ports are among the endpoints that it left under it.

Nothing past the tree was run on this database. The release run that follows takes the change
through routing and sign-off.
