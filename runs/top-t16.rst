Strip runs T16 and T16b: hold across taps on slice S12c
=======================================================

T16 is the strip of release 1.1 on the signed-off slice S12c.
``make NUM_CORES=10 route-top`` rebuilt it from the floorplan on S12c's
views (synthesis was kept by its key), and ``make NUM_CORES=10 final-top``
ran the ECO, the trim and the final stage. T16b is the same routed database
through the ECO and trim again after one more fix. Both follow trial run T15
(``top-t15.rst``), which missed hold by 12.2 ps at the fast corner.

Cause of T15's miss
-------------------

T15's worst path ran between two stages of slice 3's BIST bus, one on
each side of the boundary between taps 1 and 2. Read at the fast corner
alone on T15's final database, the launching flop's clock came through
tap 1's chain (23 buffers, mostly LVT, the first three RVT after the trim)
and the capturing flop's through tap 2's (19 buffers, the first seven
SLVT). The two share the tree only down to ``clk_tree_west_2``, so 5% OCV
acts on some 340 ps of one branch and 410 ps of the other, and the
reconvergence credit was 42.2 ps. At the slow corner the two clock pins
were 4.3 ps apart, at the fast corner 22.2 ps::

    g_slice[3].u_bist_stage/stage[15]  CLK  1125.9 ps (slow)  758.3 ps (fast)
    g_slice[3].u_bist_stage/stage[28]  CLK  1130.2 ps (slow)  780.5 ps (fast)

The trim balances the taps at the slow corner by flavour swaps, and an SLVT
BUFx12f is about 2.8 ps faster than its LVT flavour there but only 0.6 ps
faster at the fast corner, so most of what the ECO's full route moved
stays at the fast corner. Of T15's endpoints under 10 ps of hold, read
with S12c's views, 42 were fed from another tap and 3 from a slice,
against 9 within one tap.

Three changes were tried on T15's databases before T16:

.. list-table::
   :header-rows: 1

   * - trial on T15
     - result
   * - trim moving every clock later (RVT only), not to the middle
     - worse: the chains ran out of range, slice pins 839 to 865 ps, hold -14.4 ps in the trim's view
   * - slower flavours of the launching and capturing flops (the new register swaps)
     - -12.2 to -0.2 ps at sign-off's fast corner alone (7 registers swapped)
   * - hold buffers put in by the trim, routed again in place
     - stopped: nine HB1 buffers, and the router was 20% into its first pass with 404 violations after ten minutes on four threads

So the fix went into the ECO, which routes the strip in full anyway: every
register fed from another tap's tree or from a slice takes 23 ps of hold
uncertainty on its clock pin for the ECO's hold repair, 15 ps over the
constraints' 8 ps (``top_eco.tcl``). The trim then adds the register
swaps for what its data-path swaps leave (``top_trim.tcl``).

T16
---

Global routing ended at +49.4 ps of setup and +3.4 ps of hold in the
flow's view, and detailed routing with no violation. The slices' ``clk``
pins were 799.3 to 814.8 ps apart after the last global route, against
T15's 803 to 818. The ECO marked 163 registers, put in 40 delay buffers
for the taps, 45 repair buffers and 115 hold buffers, and routed the strip
again, which ended with one violation that the router kept from its
sixth iteration to its last, the 24th::

    violation type: Metal Spacing
        srcs: inst:g_slice\[0\].u_slice net:net6950
        bbox = (41.2430, 43.5420) - (41.2560, 43.5600) on Layer M2

    [WARNING FLW-0086] eco.tcl: detailed routing ended with 1 violations, the routed database is kept without the ECO

The wire ended on the edge of slice 0's M2 obstruction, which its abstract
starts 1.08 um inside the slice (x = 41.256 um), where the slice's core
begins. The margin outside it is open to the strip's router. The trim then
ran on the routed database without the ECO and reached -0.7 ps in its own
view of both corners. Sign-off's ``slack`` and ``clocks`` passed on that
database (setup +32.4 ps, hold +3.7 ps), but a strip whose ECO is
discarded by a routing miss is no release, and its figures are not used.

T16b
----

The ECO now blocks each slice's 1.08 um margins on M1 to M6 before its
full route. The route again held one violation, from its ninth iteration
to its 31st, and none in the 32nd, so whether the blockage was what
cleared it was not isolated. The ECO's own view after its route read
-33.4 ps of hold, and the trim took the strip to +2.3 ps::

    [INFO FLW-0101] top_trim.tcl: before: stage registers at most 29.5 ps from their slice, setup 51.5 ps, hold -8.4 ps
    [INFO FLW-0103] top_trim.tcl: 68 clock buffers swapped
    [INFO FLW-0101] top_trim.tcl: after the clock trim: stage registers at most 10.8 ps from their slice, setup 58.7 ps, hold -4.5 ps
    [INFO FLW-0104] top_trim.tcl: flow's mode: 0 cells swapped for hold, 2 endpoints still under 2.0 ps
    [INFO FLW-0110] top_trim.tcl: flow's mode: 4 registers swapped for hold, 0 endpoints still under 2.0 ps
    [INFO FLW-0101] top_trim.tcl: after the hold swaps: stage registers at most 10.8 ps from their slice, setup 62.3 ps, hold 2.3 ps

The slices' ``clk`` pins ended 773.8 to 778.0 ps apart at the slow corner
(T15: 831.5 to 837.0 ps).

Sign-off
--------

Flat timing on T16b failed hold at the fast corner by 1.1 ps on five
``cs_data`` ports of slice 3, launched inside the slice, whose clock tree
flat timing derates and the slice's timing view does not. The strip's view
read the same port at +11.1 ps, and the flow's two-corner view at +91.9 ps,
81 ps easier, because it counts the port budget from a reference register.
T16b's sign-off run was stopped after its first 26 checks had passed.

T16c is T16b's ECO database through the trim with one more step, which
holds those ports 12 ps over the margin, counted as sign-off counts
(``FLW-0111``: five ports, five output buffers swapped to RVT, none left).
``signoff run signoff/vyatka_cce.toml --record -j 8`` on T16c::

    PASS  slack        54 of 54 items passed, 92 s
    PASS  power        5 of 5 items passed, 396 s
    PASS  clocks       33 of 33 items passed, 524 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=290.39 period_ns=1 setup_slack_ns=0.061614 hold_slack_ns=0.00228 ...
    SIGNOFF PASS vyatka_cce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T15 (trial, S12's views)
     - T16c
   * - setup, slow corner
     - +82.1 ps
     - +61.6 ps
   * - hold, fast corner
     - -12.2 ps
     - +2.3 ps
   * - workload power
     - 290.16 mW
     - 290.39 mW (goal 309.0)
   * - static IR drop
     - passes
     - 1.27%
   * - slices' clk pins, slow corner
     - 831.5 to 837.0 ps
     - 773.8 to 778.0 ps

``runs/signoff.csv`` strip rows were renewed by that run. The GDS MD5 is
``7fdfa40b1760d320d570284c2580399f``.

Own checks
----------

``make NUM_CORES=4 FLAT_THREADS=3 own-checks`` on S12c and T16c passed
every check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode and corner
     - setup +52.0 ps (slow), hold +2.0 ps (fast), skew across a slice boundary 22.7 ps against 30
   * - scan shift, final netlists
     - 68 chains pass; the bypassed flop and the 5 ns shift are refused
   * - March C- from the TAP, final netlists
     - passes; a stuck bit is read back with its macro, the wrong expected map refused
   * - four-state reset run
     - passes; the copy without ``meta_valid``'s reset is refused
   * - SLVT share
     - 17.2% of the strip's cells (limit 28%)
   * - floorplan and scan targets
     - pass, 4 top chains of 962 to 963 flops
   * - IR drop in scan shift
     - 0.507% on VDD, 0.502% on VSS (budget 2.4%)

Reproducibility
---------------

A fresh clone of ``10d92a4`` with an empty build folder, built by
``make NUM_CORES=4 abstract-slice``, gave the slice's synthesis netlist and
its floorplan, placement, tree and routed databases byte for byte as S12c's
stages had at 8 threads. It was stopped in the ECO stage to leave memory
for the strip's sign-off, so the ECO, trim and GDS were not compared.
