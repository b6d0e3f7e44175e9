Strip run T15: the strip on slice S12
=====================================

T15 is a trial of release 1.1's strip, built to learn what the slice's new
clock and power do at the top before a build from an empty folder.
``make NUM_CORES=10 final-top`` built it from synthesis on the views and
GDS of slice run S12, while S12b was routed beside it, so its GDS holds
S12's slice and not the slice that later runs signed off. It is not a
sign-off candidate.

Flow
----

Global routing ended with +54.8 ps of setup and +4.4 ps of hold in the
flow's view. The ECO balanced the taps to within 8.5 ps of their targets
and routed the strip again in full, and the trim stage left the slices'
``clk`` pins 831.5 to 837.0 ps apart at the slow corner::

    [INFO FLW-0080] eco.tcl: before: setup 83.8 ps, hold -35.1 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0080] eco.tcl: after, shift: setup 511.8 ps, hold -27.0 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0104] top_trim.tcl: flow's mode: 29 cells swapped for hold, 9 endpoints still under 2.0 ps
    [INFO FLW-0101] top_trim.tcl: after the hold swaps: stage registers at most 9.7 ps from their slice, setup 66.3 ps, hold -12.2 ps

Release 1.0's T12 had left -6.3 ps after its ECO, which the trim took to
+2.9 ps at sign-off.

Sign-off, in part
-----------------

``signoff run signoff/vyatka_cce.toml --only slack,clocks,power,ir -j 6``
gave SIGNOFF FAIL on hold alone::

    FAIL  slack        51 of 54 items passed, 77 s
            fail hold/func/FF: -0.012244 ns (at least 0), g_slice[3].u_bist_stage/stage[15]$_DFF_P_/QN to g_slice[3].u_bist_stage/stage[28]$_DFF_P_/D; 5 of 9191 endpoints miss, by 0.02696 ns in all
    PASS  power        5 of 5 items passed, 176 s
            note: each cce_slice counts with the 34.75 mW of its own run
    PASS  clocks       33 of 33 items passed, 644 s
    figures: power_mw=290.16 period_ns=1 setup_slack_ns=0.082053 hold_slack_ns=-0.012244

The strip draws 290.16 mW against the goal of 309.0 mW, with every slice at
S12b's 34.75 mW and 12.2 mW in the top's own logic (T13: 11.8 mW). IR passed.

The five hold misses at the fast corner:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``g_slice[3].u_bist_stage/stage[15]``
     - ``g_slice[3].u_bist_stage/stage[28]``
     - -12.2
   * - ``g_slice[3].u_bist_stage/stage[21]``
     - ``g_slice[3].u_bist_stage/stage[34]``
     - -7.7
   * - ``g_slice[4].u_slice``
     - ``g_slice[4].u_result_stage/stage[0]``
     - -3.6
   * - ``g_slice[4].u_slice``
     - ``g_slice[4].u_result_stage/stage[4]``
     - -1.8
   * - ``g_slice[3].u_bist_stage/stage[19]``
     - ``g_slice[3].u_bist_stage/stage[32]``
     - -1.6

The worst are in slice 3's BIST bus stage, where two stages of one bus
hang on the taps of two columns. The launching flop is clocked
from tap 1 (669.0 ps at the fast corner) and the capturing one from tap 2
(780.5 ps, 738.3 ps after the common path's credit). Tap 2's delay chain
is mostly SLVT after the trim and tap 1's RVT and LVT, and the trim
balances them at the slow corner only, which is release 1.0's open item on
flavours that do not scale alike. The path holds a single INVx3 in its RVT
flavour, so the trim had no slower flavour to give it. The fix belongs in
the strip's ECO and trim: a hold buffer on such paths, or a trim that keeps
the fast corner's tap skew in view. Note also that the ECO's own route left
-27.0 ps of hold in shift before the trim began, against -6.3 ps in T12, and
that the slices' ``clk`` pins stand about 80 ps later than in T13 (831.5 to
837.0 ps against 750.3 to 759.3 ps), so every tap's delay chain is longer
and its derates larger. Neither was looked into further.

What was not run
----------------

The other sign-off checks, flat timing and the netlist runs were not run on
T15.
