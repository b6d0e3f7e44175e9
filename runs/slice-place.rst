Slice placement at 1 GHz
========================

The 8-entry slice was taken through detailed placement with scan flops
swapped in and stitched, clock gates in, 5% OCV, 10% on the SRAMs' typical
views and 30 ps of setup uncertainty (``make place-slice timing-slice``, four
threads). The macros sit as planned: history stacked at the west edge facing
east, staging upright in the north middle facing each other.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - func
     - slow
     - +112.3
     - 0.0
     - -0.3
   * - func
     - fast
     - +318.8
     - 0.0
     - -5.8
   * - shift
     - slow
     - +547.2
     - 0.0
     - 0.0
   * - bist
     - slow
     - +112.3
     - 0.0
     - -0.3

The worst setup path runs from ``rst_n`` (400 ps outside) to the staging
buffer's credit count, so the register-to-register paths have more margin::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_staging/beat_credits[4]$_SDFF_PN1_
                                 112.3   slack (MET)

Hold is judged with ideal clocks here and is left to the clock tree and its
repair. The die is 164.16 x 136 um, and placement started at 52% utilization
against the plan's 54%, so the outline is still to be fixed at RTL freeze.
Not run: routing, extraction and sign-off timing.

Second run (S4)
---------------

The outline was then derived from the synthesized area at 54% starting
utilization: 159.408 x 136 um, which started placement at 53.9%. Placed, the
slice reads +117.4 ps in func and bist at the slow corner. After the clock
tree, with the SRAM clock pins on the register tree and hold repair allowed
to use the HB delay cells (without them it inserted 10,187 buffers and
stopped with RSZ-0060):

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS slow (ps)
     - hold WNS slow / fast (ps)
   * - func
     - +38.6
     - +29.4 / +14.6
   * - shift
     - +519.5
     - +33.9 / +15.2
   * - bist
     - +38.6
     - +29.4 / +14.6

The worst paths after the tree start at ports: ``rst_n`` into the packer's
synchronous resets (+38.6 ps), ``cs_ready`` into the output-queue clock-gate
enables through four gates (+64.6 ps) and ``rb_valid`` into the input
register's gate (+70.2 ps). The eight chains hold 1,144 or 1,145 flops each,
with eight lockup latches. These figures come from runs made with the flow
scripts just before the last edits of commit 6f24d89 (the SDC's view mode and
the views written after the clock tree), which have not been through a whole
run yet.
