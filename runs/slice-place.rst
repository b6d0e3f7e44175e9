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
