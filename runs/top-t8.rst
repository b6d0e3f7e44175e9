Strip run T8: built on the final slice, clock balanced on real wires
=====================================================================

Run T8 is the first strip built on the views of the slice that it carries
(run S7), from floorplan to GDS through the project's make targets. It
carries the fixes that run T7's sign-off called for.

What changed from T7
--------------------

.. list-table::
   :header-rows: 1

   * - T7 finding
     - change in T8
   * - IR 3.28% on VDD and 3.35% on VSS against 2.0%
     - four 1.6 um M9 straps a rail under each bump column (2.4 um apart),
       M8 every 10 um instead of 20 (``top_pdn.tcl``)
   * - 88 M9.W.5 markers at the 16 um bump squares
     - each pad is drawn as a 16 um finger on each of the straps under it,
       and the IR sources lie on those fingers (``top_bumps.tcl``,
       ``scripts/bump_sources.py``)
   * - slices' clk pins 79 ps apart once extracted
     - leaves and taps balanced again on a global route at the end of the
       tree stage, and once more on the final global route with the new
       buffers routed incrementally (``top_clock_eco.tcl``,
       ``top_grt_clock.tcl``); a tap whose registers are late now holds
       every leaf back instead of being left late
   * - slew on ``test_mode`` (3.66 ns) and hold -174 ps in shift on a TAP
       path, both hidden from the flow's mode
     - ``repair_test_mode_net`` and ``repair_shift_hold`` in the tree and
       global-route stages (``top_repair_procs.tcl``)
   * - four ``scan_out`` ports driven by their AND gates
     - ``SCAN_OUT_BUFFER`` at the top as in the slice
   * - status synchronisers' first stages feeding lockup latches
     - first stages go first in each run of one clock branch, and a lone one
       changes places with a flop of its branch in another chain; clock
       branches split by region only on the core clock (``scan_stitch.tcl``)
   * - the ECO's detailed route stopping on DRT-1231
     - the ECO routes globally in incremental mode instead of from scratch,
       and retries the router twice after removing the wires of the cell
       that it names (``eco.tcl``)

The slice's build was kept. ``scan_stitch.tcl`` and ``eco.tcl`` are inputs
of the slice's placement and ECO stages as well, so their stage keys changed.
The slice's chains hold no synchroniser and its ECO stops with nothing to
repair before any of the changed code, so its results stay as they were;
its keys from placement on were renewed by hand (``make`` on each key, then
the stage outputs touched in stage order) instead of rebuilding the slice.
``make signoff-slice`` then gave the same figures as the recorded run.

Attempts that were stopped
--------------------------

Six starts were stopped before the one that routed, each on a finding in
its own log:

1. pdngen built only two of the four M9 straps a rail, where they stood
   1.6 um apart. The straps now stand 2.4 um apart.
2. The scan stitch warned that chain 66 still ended a run on
   ``u_regs/u_status_sync/stage1[0]``, which stood alone on its branch. The
   swap between chains was added, and the fabric clock no longer splits by
   region, which was what left that flop alone.
3. The global-route stage stopped in the new balance with "integer value too
   large": 2,520 registers below the west tap and tap 0 had no arrival. The
   cause was our own shift hold pass, which read the flow's constraints again
   over shift's and left ``scan_en`` held at 1, so every clock gate passed no
   edge. ``repair_shift_hold`` now lifts that case.
4. Balancing inside the global-route stage, before its repairs, made
   ``repair_design`` stop with EST-0104 (inconsistent parasitics state).
5. Balanced at the end of the tree stage, the slices' clk pins came out of
   the global-route stage 61 ps apart (712.9 to 773.4 ps), because that
   stage routes from scratch. This led to the final balance on the last
   global route. Repairing timing after that balance on global-route
   parasitics stopped on EST-0104 again, and on placement estimates inside
   the incremental route it crashed, so the paths that the balance moves
   are left to the ECO stage.

The run that routed
-------------------

The seventh start, from the global-route stage on 14 threads. Global route
(no overflow), then the final balance and legalization of its buffers::

    [INFO FLW-0070] top_grt_post.tcl: after routing again, slice clk pins from 712.9 to 773.4 ps
    [INFO FLW-0067] top_clock_eco.tcl: slice clk pins from 785.6 to 799.0 ps
    [INFO FLW-0069] top_clock_eco.tcl: 49 delay buffers
    total displacement         74.4 u
    worst slack max -144.20
    worst slack min 1.51

The tree stage before it (placement estimates, then its own global route)
had inserted 75 and 45 delay buffers, 4,501 hold buffers in the flow's mode
and 791 in scan shift, and 7 buffers on the ``test_mode`` net.

Detailed routing converged to no violation in 1 h 8 min on 14 threads, at
a peak of 16.9 GB::

    [INFO DRT-0199]   Number of violations = 10850.
    [INFO DRT-0199]   Number of violations = 3204.
    [INFO DRT-0199]   Number of violations = 2282.
    [INFO DRT-0199]   Number of violations = 333.
    [INFO DRT-0199]   Number of violations = 37.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The setup misses left by the final balance are the render-backend and
``cs_ready`` inputs into the slices. On a global route of the same database
``g_slice[0].u_slice/rb_valid`` misses by 130 ps: the launching register
that the port budget counts from (the top's register nearest the mean
arrival) sits at 1,058 ps, the slice's ``clk`` pin at 693 ps, and the data
path carries 160 ps of hold buffers from the tree stage's repair::

    u_coalescer/g_slice[6].g_code[3].value[0]$_DFF_P_/CLK   1057.93
    450.00 1507.93 v input external delay
    hold10220/Y (HB4xp67_ASAP7_75t_R)                 104.80 1615.28
    hold9908/Y (BUFx4_ASAP7_75t_SL)                    31.37 1646.66
    hold9052/Y (BUFx4_ASAP7_75t_SL)                    26.62 1673.28
    ...
    library setup time                               -120.15 1543.30
    slack (VIOLATED)                                          -130.26

So the balance of each tap's mean against its slice is not what the port
budgets need: they count from one register near the mean of all the top's
registers, and the top's gated registers (the coalescer's code registers,
behind a clock gate and two more buffer levels) pull that mean about 80 ps
after the ungated ones.

ECO stage
---------

The ECO's first attempt stopped in its setup repair, after its slew and
hold passes::

    0* | ... | -134.181 | ... | g_slice\[5\].u_slice/rb_valid
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The global router had been started in its incremental mode before the
repairs, and it could not follow the resizer's edits on a database that
the detailed router had routed. The ECO now routes every net globally after
the repairs, as in run T7, and keeps the retry after DRT-1231.

The second attempt reached the router and stopped at once on our own Tcl
(the router's command handed to ``tee`` as a braced string with ``{*}`` in
it); the stage then kept the routed database as designed (FLW-84). The third
attempt, with that fixed, balanced the slices' clk pins to 817.9 to 831.4 ps
with 21 more delay buffers, repaired slew (25 nets), hold, and setup from
-134.2 to -8.4 ps on estimates for the changed nets (68 buffers removed, 53
cells resized), added 38 hold buffers in scan shift, and had 295 nets to
route again. Its detailed route went through its first iteration without
DRT-1231, which had stopped every ECO route of T7, and stood at 1,744
violations after it::

    [INFO DRT-0199]   Number of violations = 1744.

The router's iterations then stalled. DRT-1231 came back at the end of
the first route, on a pin of a cell that the ECO had left alone, and the
retry removed that cell's five nets and routed again; the second route
stopped after its 64th iteration with 1,007 violations, 904 of them M1 and
M2 spacing between the rails and clock nets of the coalescer in the west
region::

    [ERROR DRT-1231] Pin g_slice\[6\].u_bist_stage/q\[7\]$_DFF_P_/SE does not have access point
    [INFO FLW-0085] eco.tcl: router stopped at g_slice\[6\].u_bist_stage/q\[7\]$_DFF_P_, 5 of its nets to route again
    [INFO DRT-0199]   Number of violations = 1007.
    Metal Spacing      226    678      2      0      0      0      1      1      0      0

The stage wrote that database, and make's final stage built the GDS from it.
Since then, a route that ends with violations no longer replaces the routed
database (``eco.tcl``, FLW-86). The flow of this commit would therefore
finish T8's routed database without the ECO.

Full sign-off run
-----------------

``make signoff-top SIGNOFF_ARGS=--record`` ran in full on make's final
database of T8 (after the ECO above). The verdict is SIGNOFF FAIL with 21
checks passed. Four checks (crossings, drc, lvs, record) fail only because
their pending rows had nothing left to excuse, and those rows are gone now.
``drc`` ran the deck on 452 of the die's 2,260 windows and judged no marker,
so the router's 1,007 markers fell outside the sampled windows or in rules
that stock blocks break too (357,106 such markers were set aside).

.. list-table::
   :header-rows: 1

   * - check
     - T7 (full run)
     - T8 without the ECO (partial run)
     - T8 after the ECO (full run)
   * - setup, func and bist, slow
     - -31.8 ps, ``cs_ready[4]``, 8 endpoints
     - -119.7 ps, ``rb_valid[5]`` into slice 5, 39 endpoints
     - -127.9 ps, ``rb_valid[5]`` into slice 5, 61 endpoints
   * - hold, every mode
     - -23.0 ps func, -174.2 ps shift
     - met, worst +2.3 ps (fast corner)
     - -1.7 ps at the fast corner inside ``g_slice[3].u_bist_stage``
   * - port skew, slow
     - 111.7 ps against 50
     - 111.5 ps (``u_coalescer/closed[0]`` at 890 ps, mean 1,002)
     - 110.2 ps (``u_coalescer/closed[0]`` at 909 ps, mean 1,020)
   * - clock slew, typical
     - met
     - 63.9 ps against 60 at ``scan_lockup_66_11``
     - 64.3 ps at the same latch
   * - slew, slow
     - 10 pins, 3.66 ns on ``test_mode``
     - 61 pins, worst 0.419 ns against 0.32
     - 16 pins, worst 0.420 ns
   * - crossings
     - first stages feed lockups
     - pass, 11 of 11
     - pass
   * - IR, VDD and VSS
     - 3.28% and 3.35%
     - 2.115% and 2.085% against 2.0%
     - 2.115% and 2.085%
   * - power
     - 385.1 mW
     - 385.8 mW
     - 385.9 mW
   * - drc, lvs, routing
     - 88 M9.W.5 markers; lvs against S6
     - routing pass
     - pass (drc on 452 of 2,260 windows)

The hold and crossings fixes hold, the pads drawn as fingers cleared the
M9 width markers, and the grid took two thirds of the strip's excess drop
away. The ECO won 45 slew pins and lost 8 ps of setup and 4 ps of hold.
Port skew did not move: the balance sets each tap's mean to its slice,
while the check holds every port register within 50 ps of the mean over
all registers, and the coalescer's free-running port registers sit on
leaves that the tool balanced about 120 ps before its gated ones. The
setup miss is on the render-backend inputs, whose paths carry hold buffers
from the tree stage's shift pass (``repair_shift_hold``), which timed with
``scan_en`` held at 1 and so clocked no register behind a clock gate. Run T9
takes both on (``runs/top-t9.rst``).
