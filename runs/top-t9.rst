Strip run T9: port registers balanced, shift hold on every clock, denser M8
===========================================================================

Run T9 takes on three of run T8's sign-off misses: port skew (110.2 ps
against 50), the setup miss on the render-backend inputs (-127.9 ps), and
IR drop (2.115% against 2.0%). It carries the slice of run S7, as T8 did,
and starts again from the floorplan, since the grid changed.

What changed from T8
--------------------

.. list-table::
   :header-rows: 1

   * - T8 finding
     - cause
     - change
   * - 45 of 187 port registers more than 50 ps from the mean arrival,
       ``u_coalescer/closed[0]`` 111 ps early
     - each tap is set by the mean of its registers, and below a tap the
       tool balances gated branches only coarsely against free-running
       ones: the coalescer's free-running registers came about 120 ps
       before its gated ones (949 against 1,072 ps on T8's extraction)
     - each leaf of the tool's trees that drives a port register and is
       still early is delayed to the tap's target by a chain of buffers,
       as high in the tree as the leaves below agree, and shared by cells
       on one net (``balance_leaves`` in ``top_clock_procs.tcl``)
   * - setup -127.9 ps on ``rb_valid[5]``, behind 160 ps of hold buffers
     - the tree stage's shift hold pass held ``scan_en`` at 1, so the
       timer passed no edge through a clock gate: 2,520 registers went
       unclocked and left the port budgets' mean arrival, and the pass put
       in 791 hold buffers, the last of them on ``rb_data[111]`` of slice 1
     - the pass lifts the case on ``scan_en`` and cuts paths from it
       (``repair_shift_hold``)
   * - clock slew 64.3 ps at ``scan_lockup_66_11/CLK``
     - the latch stands 50 um from the fabric clock leaf that clocks it
     - a lockup latch more than 25 um from its clock leaf gets a clock
       buffer beside it (``buffer_far_lockups``, 6 latches)
   * - IR 2.115% (VDD) and 2.085% (VSS)
     - the drop at a slice grows with the distance from its middle to the
       nearest bump column of the rail: 8.9 mV at slice 5, 0.3 um off a VDD
       column, and 14.8 mV at slice 7, 24 um off; that run is on M8
     - M8 straps of 1.9 um every 6 um per rail, 1.1 um apart (the rule
       wants 1 um beside a long edge), twice T8's copper

Starts that were stopped
------------------------

The tree stage was started five times. Each was stopped on a finding in
its own log.

1. Every early leaf delayed by a chain of its own: 1,946 delay buffers,
   and legalization failed (DPL-0036) in the west region.
2. Chains put in as high in each tree as its leaves agree: 371 delay
   buffers and every tap's registers within -27 to +25 ps of the target,
   but the tree stage's global route stayed in its congestion iterations
   for an hour. Its database, routed on its own, had 1,466 overflows in 607
   gcells, all but 3 of them within 15 um of the south-west corner, where
   829 hold buffers stood against 625 in T8. In that corner hold repair had
   put 258 buffers on the scan inputs of the coalescer's code registers (13
   in T8): with a chain on each of two
   neighbouring leaves, the 5% derates on both chains take the hold slack
   of the scan path between them::

       u_coalescer/g_slice[2].g_code[5].value[7]$_DFF_P_/CLK  809.68 (early)
       u_coalescer/g_slice[3].g_code[5].value[2]$_DFF_P_/CLK  926.51 (late)
       clock reconvergence pessimism                       -101.01

3. Cells on one net that need the same delay share one chain of
   ``BUFx4f``: the shared chains came out 60 ps slower than planned
   (tap 0's registers at 95% by 972 ps against a target of 921).
4. Shared chains of ``BUFx12f`` at the middle of their loads: 203 delay
   buffers and the taps within 12 ps, but the global route congested the
   same corner again.
5. Only the leaves of port registers (found as the ends of paths from the
   inputs and the starts of paths to the outputs): 7 leaves, 11 buffers.
   The tree stage took 6 minutes and its route converged.

The run
-------

The fifth start's tree stage, against T8's:

.. list-table::
   :header-rows: 1

   * - tree stage
     - T8
     - T9
   * - delay buffers of the balance
     - 75
     - 87, 11 of them on port-register leaves
   * - hold buffers, flow mode and shift
     - 4,501 and 791
     - 4,348 and 34
   * - worst slack on estimates, setup and hold
     - -129.5 and -20.0 ps
     - -231.7 and -29.5 ps

The setup miss at the end of the tree stage is new: ``meta_ready`` into
the enable of a coalescer clock gate, through 254 ps of hold buffers. The
free-running port registers that ``meta_ready`` reaches are now clocked
with the slices, 120 ps later than in T8, so its hold repair delays the
input, and the clock gate's own clock pin stands about 210 ps before the
mean arrival::

    500.0 1736.3 v input external delay
    hold8893/Y (HB4xp67_ASAP7_75t_R)     108.2 1847.7
    hold5274/Y (BUFx4_ASAP7_75t_SL)       32.7 1880.5
    hold8894/Y (HB4xp67_ASAP7_75t_R)     113.4 1993.9
    ...
    u_coalescer/g_slice[6].u_held_gate/u_icg/ENA  2173.8
    slack (VIOLATED)                    -229.7

The global-route stage repaired setup from -244.8 to -6.9 ps on its
estimates (T8: -138.2 to +0.4 ps), but its reroute after the repairs ended
at 15 overflows in 9 gcells of the south-west corner after its 30
congestion iterations, and the stage stopped::

    Total          7259012        517288            7.13%             3 /  1 / 15
    [ERROR GRT-0116] Global routing finished with congestion.

Its congestion reports were still shrinking (38 kB after 5 iterations,
9 kB after 30), so the reroute was given 60 iterations. It ended at 12
overflows and the stage stopped again::

    Total          7259012        530575            7.31%             2 /  1 / 12
    [ERROR GRT-0116] Global routing finished with congestion.

T9 was stopped there. Its flow is that of commit ``88561ba``.

Found on T8's final database since
----------------------------------

``check_floorplan.py`` on T8's final database found 685 changes of core
clock tap inside the top's chains without a lockup latch. The stitch placed
each flop in the region of its own place, while the tree hangs a flop behind
a clock gate on the tap of its gate, which can stand in the next region. The
stitch now takes the region of the gate (or of the free-running flop),
keeps it on that cell, and the tree follows it.

Run T9b
-------

T9b starts again from the placement with that stitch, and with the port
registers' leaves balanced 25 ps ahead of their target instead of on it,
which leaves hold margin on ``meta_ready`` and the other inputs that they
capture.

Its first start stitched 737 lockup latches (T8: 62), because the loop of
the top's chains ran through the band by place alone and so changed region
at every gated flop whose gate stood across a region's edge; the tree
stage could not legalize them (DPL-0036). The loop now takes the band
region by region (commit ``f435bc1``), and the second start stitched 62.

.. list-table::
   :header-rows: 1

   * - stage
     - T8
     - T9
     - T9b
   * - lockup latches, and those given a clock buffer
     - 62, none
     - 62, 6
     - 62, 46
   * - tree stage: delay buffers, hold buffers (flow mode and shift)
     - 75; 4,501 and 791
     - 87; 4,348 and 34
     - 70; 4,194 and 563
   * - tree stage: worst slack on estimates, setup and hold
     - -129.5 and -20.0 ps
     - -231.7 and -29.5 ps
     - -111.9 and +4.7 ps
   * - global-route stage: setup after repair
     - +0.4 ps
     - -6.9 ps
     - -9.8 ps
   * - reroute after repair
     - converged
     - 15, then 12 overflows
     - converged
   * - after the last balance: slice clk pins, worst setup and hold
     - 785.6 to 799.0 ps, -144.2 and +1.5 ps
     -
     - 771.6 to 785.1 ps, -131.6 and +7.9 ps

The global-route stage's hold passes put 161 and then 123 buffers on the
render-backend inputs, the last on ``rb_data[85]`` and ``rb_data[37]`` of
slice 1, so those inputs still take hold buffers on the flow's estimates.
The shift pass of the tree stage put in 563 buffers, against 34 in T9; its
paths were not read.

Detailed routing converged to no violation in 56 min on 14 threads (17.9
GB)::

    [INFO DRT-0199]   Number of violations = 9412.
    [INFO DRT-0199]   Number of violations = 1923.
    ...
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.

T9b's routed database was finished without the ECO stage, by the flow's
final stage in a folder of its own (``do-finish do-gds``), and went through
part of sign-off (``--only slack,clocks,electrical,crossings,power,ir,routing``
with a copy of the configuration that names that folder's files), and then
through ``--only drc,lvs``. The other checks were not run on it, and make's
ECO stage has not run on T9b.

.. list-table::
   :header-rows: 1

   * - check
     - T8 after the ECO (full run)
     - T9b without the ECO (partial run)
   * - setup, func and bist, slow
     - -127.9 ps, ``rb_valid[5]``, 61 endpoints
     - -133.4 ps, ``rb_valid[5]``, 79 endpoints
   * - hold, fast
     - -1.7 ps, 2 endpoints
     - -7.2 ps inside ``g_slice[2].u_code_stage``, 7 endpoints
   * - port skew, slow
     - 110.2 ps against 50
     - 34.7 ps, pass (0 of 187 port registers over)
   * - clock slew, typical
     - 64.3 ps at one lockup latch
     - 68.8 ps at ``g_slice[6].u_reset_stage/stage[2]``, 35 pins over
   * - slew, slow
     - 16 pins
     - 48 pins, worst 0.438 ns inside ``g_slice[5].u_bist_stage``
   * - crossings, routing
     - pass
     - pass
   * - drc (452 of 2,260 windows), lvs
     - pass
     - pass
   * - power
     - 385.9 mW
     - 385.7 mW
   * - IR, VDD and VSS
     - 2.115% and 2.085%
     - 1.717% on VDD, pass; 7.15% on VSS along one row of the south band, 1.61% elsewhere

The denser M8 took VDD from 2.115% to 1.717%, and VSS to 1.61% at the
slices (11.3 mV at slice 5). VSS fails along one row only: 150 nodes over
2% lie on the row at y = 18.9 um between x = 50 and 150 um, the south band's
top row below slice 0, and the worst is a tap delay buffer of T9b that
legalization put there (``clk_tap_0_delay_4``, 50 mV). The other nodes on
that row are mostly fill cells, and the rail is fed only from far along it:
in T8 the same row read 14.6 mV with ordinary cells on it, as much as T8's
worst at the slices, and a clock buffer switching at 1 GHz draws far more.
The row needs a connection to the grid of its own, or a keep-out for clock
buffers.

Port skew now passes. The setup miss on ``rb_valid[5]`` did not move, and
its cause is now plain. The slice's view gives that pin a setup of 120 ps
at the slow corner and a hold of 101 ps at the fast one, both against its
``clk`` pin, because the input feeds the enable of the input stage's clock
gate, whose clock comes well before the slice's registers. With the input
counted from the mean arrival, the top's path to the pin has about 17 ps at
the slow corner, while on the flow's estimates at the fast corner it needs
about 15 ps for hold. The
flow's hold pass gives it an ``HB4xp67``, which adds 125 ps at the slow
corner for 34 at the fast one::

    0.4500    1.4498 v input external delay
    hold9488/Y (HB4xp67_ASAP7_75t_R)    0.1248    1.5767
    hold8749/Y (BUFx12f_ASAP7_75t_SL)   0.0255    1.6022
    g_slice[5].u_slice/clk                        1.6192
    library setup time                 -0.1202    1.4690
    slack (VIOLATED)                             -0.1334

The window is narrow by design, so the next step is in the slice: keep
``rb_valid`` off the clock gate's enable path, for example by registering it
first at a cycle of latency (16 of the 20 cycles are used), which gives the
pin the arcs of a plain input register. That is an RTL change after freeze,
for which this run is the report. Until then, a hold
pass with buffers only, before the one that may use the HB cells for TCK,
would cost less setup there.

Own checks on T9b
-----------------

Run on T9b's final database without the ECO, with the slice of S7:

.. list-table::
   :header-rows: 1

   * - check
     - T8 after the ECO
     - T9b without the ECO
   * - ``check_floorplan.py`` on the final database
     - FAIL, 685 tap changes without a lockup latch
     - pass, 0 failures (62 lockup latches)
   * - scan shift through the 68 chains, final netlists
     - pass
     - pass
   * - flat timing, setup at the slow corner
     - -158.1 ps, 2,120 endpoints, -109.7 ns in all
     - -160.9 ps, 990 endpoints, -37.6 ns in all
   * - flat timing, hold at the fast corner
     - -1.7 ps (func), 2 endpoints
     - -12.5 ps (func) and -19.9 ps (shift), from ``scan_in`` and
       ``rb_data`` ports into slice registers
   * - port skew across the levels, slow
     - 78.8 ps against 30
     - 84.5 ps against 30 (top's port registers at 971.6 ps, the slices'
       at 999.3 ps on average)

   * - BIST from the TAP, final netlists
     - pass
     - pass
   * - SLVT share (``check_strip.py``)
     - 18.9%
     - 18.9%
   * - IR in scan shift, sum of the levels
     - 1.11% on VSS
     - 1.42% on VSS (top 1.32%), within 2.4%

The four-state reset run reads the RTL and was not run again.
