Bench 1: first converter words lost
===================================

The first run of the eleven bench runs on the integrated RTL failed every run. Each stream's sample sequence started two converter words late:

::

   workload at 31.26 us: peak index 0x449, expected 0x44A, with the same M, C and E

The bench holds the converter in reset while it configures the slice over the ring, then releases it and sends words from the first edge that takes one. The input FIFO's read side had raised its flush request during the core reset. The converter side acknowledged only when out of its own reset, so the request was still open when the converter left reset, and the write side refused words until it fell, two converter words later.

Fix: the write side now acknowledges a read-side request while it is in reset, once its own request holds its pointer at zero, and the read side holds its request for its whole reset. A random-reset test of the FIFO (400 resets on each of five clock pairs, both sides alone and overlapping) found no stale, lost or reordered word before or after the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench runs passing
     - 0 of 11
     - 11 of 11
   * - updates per cycle (workload)
     - not recorded
     - 3.4952

Not checked: the FIFO's own random-reset test is not committed. It covers the corner where one side's reset ends within two cycles of the other's, which the bench does not reach.
