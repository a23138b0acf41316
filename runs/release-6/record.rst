Release run 6 (stopped)
=======================

``make signoff SIGNOFF_CORES=12 NUM_CORES=8`` from a fresh clone of commit 8fae9d3, whose flow, RTL, constraints and sign-off configuration are those of release-4 (commit b192ac7) byte for byte. It was started at 13:53 to repeat release-4 from the head of the repository, beside the trial sram-tree-1 on the same machine.

The kernel killed the top's detailed route at 15:04, after 17 min 47 s, when the machine ran out of memory::

   Out of memory: Killed process 12401 (openroad.bin) total-vm:30990900kB, anon-rss:30371232kB
   Command terminated by signal 9

The detailed route of the top peaks at about 30 GB, and sign-off of sram-tree-1 ran at the same time on the 47 GB machine. Nothing in the design caused it. The tile had reached GDS, and the top had reached its detailed route with the same global route as release-4. No figure of this run is used. From here, only one top detailed route or one sign-off runs on the machine at a time.

Release-4 stays the clean run of this flow.
