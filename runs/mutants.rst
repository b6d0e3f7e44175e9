Mutants and coverage
====================

``signoff run --only mutants,coverage`` was run at both levels on the RTL of
the commit that added the strip testbench, with the coalescer's send buffers
in. Both levels pass the bars, and line and branch coverage is 100% at both.

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught
     - control mutants caught
     - lines
     - branches
   * - slice
     - 93.3% (28 of 30)
     - 90% (18 of 20)
     - 100%
     - 100%
   * - top
     - 86.7% (26 of 30)
     - 85% (17 of 20)
     - 100%
     - 100%

Survivors, each still owed a better test:

- Slice 11: reset value of ``bist_fail`` bit 3 inverted. A BIST run clears the
  fail bits before it reads them, and no run reads ``BIST_FAIL`` after a core
  reset without a run in between.
- Slice 26: one term of the predictive encoder's group placement stuck at 1;
  a rare width combination that no run reaches.
- Slice 102: a reset of the packer's stage-valid bits lost; a core reset in
  the cycles where a tile is between selection and the output queue.
- Slice 107 and top 2: the BIST read enable or the comparator's enable stuck;
  every BIST read in the runs returns the expected word, so a missed read
  looks like a pass.
- Top 6: one history address bit inverted on the BIST side; with solid
  backgrounds March C- cannot see an address swap.
- Top 10: a clock gate's clock inverted; not visible at the RTL's zero delay.
- Top 12: the register block's BIST request handshake reporting idle early.
- Top 96: the March element order changed; solid backgrounds with a model that
  has no coupling faults pass any order.
- Top 101 and 106: the packer's size-code register loaded every cycle and one
  bit of the beat index held; both are masked by the queue's valid bits in
  the runs.

The draw and the design were not changed.
