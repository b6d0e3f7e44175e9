Latency of 21 cycles in the sustained workload
==============================================

The first runs of the strip testbench (``test=workload`` and ``test=history``)
failed with a first-beat latency over the limit, with every output ready::

    BENCH FAIL workload edge 306: slice 7 tile 24: beat 0 taken at edge 248,
    first compressed beat at edge 269, latency 21 cycles over the limit of 20

Only slice 7 failed. In the workload all eight slices close their metadata
beats on the same cycle. The coalescer sent them round-robin, one every two
cycles, and a slice with a closed beat stopped packing until its beat was
sent. Slice 7 waited up to 16 cycles, its four credits ran out, its size-code
queue filled, and the reservation held the next tiles in the staging buffer.

The fix gives every slice a send buffer in the coalescer. A closed beat moves
there and packing goes on, so the credit loop no longer waits for the arbiter.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``FIGURE latency_cycles`` (test=workload)
     - 21
     - 16
   * - ``FIGURE input_gb_per_s``
     - not recorded (the run stopped at its first failure)
     - 128.02

After the fix, ``signoff run --only lock,design,bench`` passed at both levels
(17 of 17 bench items at the top, 15 of 15 at the slice).
