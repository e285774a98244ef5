Synthesis: bank size against the queue depth
============================================

Run synth-depth, on 2026-12-20, uncommitted (on c4e574a). The bank was
synthesized three times with the flow's synthesis script, each from a copy of
the package in the build folder with ``QUEUE_DEPTH`` set to 8, 16 and 24. The
committed package keeps 16.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Standard cells
     - Registers
     - SLVT
     - Area, um2
   * - 8
     - 8,573
     - 2,087
     - 2.1%
     - 2,744
   * - 16
     - 10,156
     - 2,823
     - 2.0%
     - 3,067
   * - 24
     - 11,866
     - 3,555
     - 1.4%
     - 3,410

Each step of eight entries adds about 1,650 cells, 92 flops an entry for the
snoop and local queues with their clock gates and read multiplexers. At 24
entries the bank is still about half the 24,000 cells that the plan gives it,
so the deepest accepted queue comes nearest. Placement adds about 7% (10,822
placed standard cells against 10,160 synthesized at depth 16, run place-c).
All three met the clock by synthesis' own estimate, with 2 to 4 ps to spare.
