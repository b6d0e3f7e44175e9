Strip placement at 1 GHz
========================

The top, synthesized from the RTL before the coalescer's send buffers, was
placed with the eight slices from the abstract of the placed
8-entry slice (LEF and one Liberty view a corner), scan swapped in and the
four top chains stitched with lockup latches (``make place-top timing-top``,
four threads). Clocks are ideal, and slack inside the slices is not part of
these figures.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - func
     - slow
     - -78.8
     - -171.1
     - -548.6
   * - func
     - fast
     - +263.8
     - 0.0
     - -576.6
   * - shift
     - slow
     - +603.5
     - 0.0
     - -549.2
   * - bist
     - slow
     - -179.8
     - -855.7
     - -549.2

The func misses are all on the south-band pipelines to the far slices::

    g_slice[7].u_credit_stage/q   -> g_slice[7].u_slice (sc_credit)    -78.8
    u_mbist/element[1]            -> g_slice[7].u_bist_stage/stage[0]  -32.2
    u_core_reset_sync/rst_n_out   -> g_slice[7].u_reset_stage/stage[0] -14.0

The placer left the four stages of each pipeline bunched instead of spread
along the 1,300 um to slice 7, so the first or the last hop is long. The bist
run (from the earlier placement of the same session) also times a top scan
path from a lockup latch, launched on the falling edge, across the strip into
the scan input of a bus-stage flop. The next run places each stage of each
pipeline by script at its share of the distance to its slice, and orders the
top chains so that no hop crosses more than one slice. Hold is with ideal
clocks and is left to the clock tree and its repair.

The strip is 1,415 x 156 um, 9.1:1 against about 6:1, because the slice came
out 164 um wide at 136 um tall. A taller, narrower slice outline is still to
be chosen at RTL freeze. The channels are 8.64 um.

Not met: the issue's bar of WNS no worse than -50 ps at the top.

Second run (T2)
---------------

``top_bus_stages.tcl`` now pins each stage of each pipeline at its share of
the distance to its slice during global placement, the top chains start and
end on ``clk`` flops with the ``hclk`` flops in the middle, and lockup latches
sit beside the flop they feed. The strip is 1,377 x 156 um (8.8:1) with the
159.408 um slice.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS slow (ps)
     - TNS (ps)
   * - func
     - +181.2
     - 0.0
   * - shift
     - +589.1
     - 0.0
   * - bist
     - +181.2
     - 0.0

Hold is -549.7 ps with ideal clocks, which is the 600 ps hold uncertainty of
``tck``. The placed strip now meets the bar of -50 ps. A trial clock tree of
the top (not committed as a run) read -467.8 ps of setup on ``meta_data`` and
on ``cs_ready`` into the slices, because the tree builder hangs the slices'
clock pins on a branch of their own; the planned trunk and balanced branches
are not written yet. The outline stays at 8.8:1 against about 6:1; slices of
about 131 x 171 um would give 6:1.
