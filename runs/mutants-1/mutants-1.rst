Mutants 1 and 2
===============

The first mutant run on the passing bench caught too few:

::

   FAIL  mutants      0 of 2 items passed, 866 s
     fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 1 set aside)
     fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The survivors pointed at behaviour that the bench did not pin down at the ports:

- bits of the metric's squaring and multiply trees, and the compare carry, because no threshold sat close enough to the metric for a one-bit error to change a decision,
- a tile-address decode that let a write to an unmapped tile offset reach a tile, and a CONTROL write that also landed on LAG, WINDOW or THRESHOLD, because registers were not read back with distinct values,
- the DROP bit of stream 1, because only stream 0 was ever overloaded,
- the report slots' offer order in one tile.

The bench was changed from the specification, not from the RTL. The workload now chooses each threshold from the model's exact M and E so that many decisions fall within one step of it, the ring run writes and reads back every register of every context with distinct values and probes unmapped offsets, and every stream is overloaded once.

.. list-table::
   :header-rows: 1

   * - Bar
     - Mutants 1
     - Mutants 2
   * - all (at least 26 of 30)
     - 22
     - 27
   * - control (at least 14 of 20)
     - 13
     - 14
   * - bench time
     - 41 s
     - 37.6 s

Survivors left in mutants 2, each with the reason as far as it is known:

- a metric tree bit in tile 3, whose thresholds put no decision inside that error,
- the tile scheduler's restart together with a sample, which the ports never produce because a restart always reaches the tile ahead of sample x[0],
- a capture decided within four core cycles of its own stream's restart, which the ports cannot time,
- waits and stalls in the word buffer and scheduler that the queue absorbs.

The control bar passes by exactly one mutant.
