Slice size and the history depth
================================

The plan sets ``HISTORY_ENTRIES`` after the first synthesis to the value whose
cell count comes nearest 27,000 per slice. We synthesized the slice in the flow
(``make synth-slice``: Yosys with ``-noabc``, no adder map, LVT, RVT and SLVT
allowed) and, for the other depths, with a quick Yosys and ABC mapping on the
RVT typical libraries.

.. list-table::
   :header-rows: 1

   * - entries
     - flow synthesis (cells)
     - quick mapping (cells)
   * - 8
     - 48,521 (9,161 flops, 53 clock gates)
     - about 36,700
   * - 12
     - 53,286
     - 40,194
   * - 16
     - not run
     - about 44,000

No depth in the accepted range reaches the plan, so 8 was taken as the
nearest and nothing was added or removed. The slice is 1.8 times its planned
size in the flow's count. By unit at 12 entries (quick mapping), the history
match is about 10,100 cells, the output packer 9,800 (the 20-beat queue alone
is 2,451 flops), the predictive encoder 11,300 and the delta encoder 4,500.
The plan's estimate left out the two encoders' 512-bit stage registers and the
output queue. The top's own logic is 8,117 cells in the flow against 14,000
planned, and 10,088 once the coalescer has its send buffers.

Open: the SLVT share of the slice is 28.8% after synthesis, over the 28% that
the strip may use. The flow still lists SLVT among the synthesis flavours.
