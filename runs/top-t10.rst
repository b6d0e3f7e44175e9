Strip run T10: port inputs off the clock gates, budgets from the mean, clock leaves at their sinks
=================================================================================================

Run T10 takes on run T9b's misses: setup on ``rb_valid`` (-133.4 ps) and on
``meta_ready`` (-106.2 ps), 7.15% of VSS drop along one row of the south
band, clock slew of 68.8 ps at the bus stages, 48 slew pins, and hold 12 to
20 ps short in flat timing on the ports into the slices. It carries the
slice of run S8 (``runs/slice-s8.rst``), the first that signs off.

What changed from T9b
---------------------

.. list-table::
   :header-rows: 1

   * - T9b finding
     - cause
     - change
   * - setup -133.4 ps on ``rb_valid[5]``
     - ``rb_valid`` fed the slice's input clock-gate enable, timed at the
       gate's early clock (view: 100.2 ps setup, 104.8 ps hold)
     - the input register's gate follows ``rb_ready`` (slice RTL, run S8):
       the view now asks -49.6 ps of setup
   * - setup -106.2 ps on ``meta_ready`` into ``u_coalescer/closed[7]``
     - ``meta_ready`` reached the send buffers' and the output register's
       clock-gate enables through 220 ps of logic
     - a skid register behind the output register; ``meta_ready`` only
       selects what the two registers keep (``cce_meta_coalescer.sv``)
   * - port paths about 60 ps short in setup and 28 ps in hold
     - with a reference pin the timer derates the reference register's
       own tree of about 1.2 ns against the outside launch or capture, and
       credits none of it back
     - one-corner sessions (sign-off, flat timing) take the mean as a
       number; the flow's two-corner sessions keep the reference pin and
       take its derate out of the value (``vyatka_cce.sdc``)
   * - VSS 7.15% along the row at y = 18.9 um
     - the M5 straps stopped 1.08 um short of the slices, above the south
       band's top rail, which was fed only from the west region
     - the slices' grid halo is 0.54 um above and below
   * - clock slew 68.8 ps at 35 bus-stage clock pins
     - the tool clustered by the buffer's load and left leaf buffers up to
       51 um from the sparse bus-stage flops that they drive
     - clusters of 16 sinks within 30 um; each leaf buffer moves to the
       middle of its sinks and a leaf over 30 um is split in two
       (``place_clock_leaves``)
   * - 48 slew pins on bus-stage hops
     - the repairs met the limit on global-route parasitics only
     - 30% slew margin
   * - flat port skew 84.5 ps
     - the taps aimed at the midpoint of the slice's clock paths
     - the taps aim at the mean arrival at the slice's port registers,
       which the slice's abstract stage writes (272 ps slow for S7, 276 ps
       for S8); a small step, since the two differ by 7 to 11 ps

Starts that were stopped
------------------------

1. A trial on S7's views, in a second work tree with the flow of commit
   ``14fcdec``, which also added 15 ps of setup and 20 ps of hold
   uncertainty at the slices' clk pins. Its global route ended at -230.9 ps
   and took ``rb_data[97]`` of slice 1 to -177 ps with the reference pin
   against -60 ps with the mean as a number, so the margins went and the
   budgets changed. Its tree showed the leaf buffers far from their flops
   (26 clock pins over 60 ps at the slow corner, worst 70.9 ps); moving and
   splitting the leaves on that tree gave 38.9 ps. It was stopped in
   detailed routing.
2. T10's first start (flow of ``0906f50``) ended its tree stage at -181 ps
   on ``meta_data[122]`` behind 240 ps of hold buffers on ``meta_ready``,
   with -44 ps of hold on ``rb_data`` into slice 2: the flow's sessions
   still took the reference register's derate. Stopped in its global-route
   stage.

T10
---

T10 ran the flow of commit ``4c02682`` from the floorplan
(``make NUM_CORES=10 final-top``). The stitch made 4 chains of 961 and 962
flops with 60 lockup latches. The tree stage split 65 leaves and moved 126
leaf buffers, and ended at +7.9 ps of setup and -24.2 ps of hold. The
global-route stage ended without overflow at -55.4 ps and -3.8 ps after its
last balance (slice clk pins 692.4 to 708.4 ps). Detailed routing took
1 h 09 min on ten threads, peaked at 18.4 GB and ended with no violation::

    [INFO DRT-0199]   Number of violations = 9094.
    [INFO DRT-0199]   Number of violations = 1787.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage (``eco.tcl`` of ``00b9aca``) read the routed strip at
-127.3 ps of setup, -13.0 ps of hold and 35 slew misses on its extraction,
balanced the clock again with 34 delay buffers (the slices' pins had moved
more than 20 ps apart), removed one spare hold buffer, and its repairs
reached +1.3 ps of setup with hold met. Its detailed route of the 199
changed nets stopped at DRT-1231 on a pin of a coalescer flop that it had
left alone, and the retry stood at 2,215 violations half-way through its
first iteration, as T8's ECO had::

    [ERROR DRT-1231] Pin u_coalescer/g_slice\[0\].g_code\[3\].value\[6\]$_DFF_P_/SE does not have access point
    [INFO FLW-0085] eco.tcl: router stopped at u_coalescer/g_slice\[0\].g_code\[3\].value\[6\]$_DFF_P_, 5 of its nets to route again
        Completing 50% with 2215 violations.

It was stopped there for time, and the routed database was finished without
the ECO, as the stage itself does when its route is not clean
(``cp routed.odb eco.odb``, then ``make -o build/vyatka_cce/eco.odb
final-top``). The ECO's route is the next work: it leaves in place the
wires that pass over the cells that it adds or moves, and the router then
has to clear them.

Sign-off run
------------

``make signoff-top SIGNOFF_ARGS="--record -j 7"`` ran in full on that final
database (with ``-o`` on the final databases of both levels)::

    SIGNOFF FAIL vyatka_cce (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - check
     - T9b (partial, without the ECO)
     - T10 (full, without the ECO)
   * - setup, slow corner
     - -133.4 ps, ``rb_valid[5]`` into slice 5 (79 endpoints)
     - -80.7 ps, ``meta_ready`` into ``u_coalescer/meta_data[98]`` (54 endpoints)
   * - hold, fast corner
     - -7.2 ps in a bus stage (7 endpoints)
     - -13.0 ps between bus stages (36 endpoints)
   * - port skew, slow corner
     - 34.7 ps
     - 37.2 ps
   * - clock slew at typical
     - 68.8 ps, 35 pins
     - 70.3 ps, 1 pin (``g_slice[6].u_bist_stage/q[9]``)
   * - slew pins, slow corner
     - 48, worst 0.438 ns
     - 16, worst 0.346 ns
   * - DRC, LVS, routing, crossings
     - pass
     - pass

``rb_valid`` and ``cs_ready`` no longer appear among the failing paths. The
setup miss is the one port path left: ``meta_ready`` passes three hold
buffers from the tree stage (158 ps) and an AND3 of 188 ps behind the select
buffer of 86 loads. The ECO's repairs had taken the strip to +1.3 ps on its
own extraction.

The ``levels`` check found no slice run on the slice's GDS as it stood::

    fail cce_slice: no run of its own has judged this GDS

make had run the slice's ECO and final stages again while finishing T10,
because ``eco.tcl`` had changed after S8 (in its strip-only part), and the
GDS written again differs from the one that S8's sign-off judged, though
the database is the same (its ``final.odb`` hash is unchanged). With no
accepted slice run, the top took no slice power: the run's power (11.3 mW)
and IR drop (0.664% on VDD, 0.880% on VSS) leave the slices out and are no
result. After the slice's run had been repeated on the GDS in place
(``runs/slice-s8.rst``), ``signoff run signoff/vyatka_cce.toml --only
levels,power,ir`` on the same strip passed all three::

    levels cce_slice pass build/signoff/cce_slice/report.json says PASS
    drop/VDD pass 1.713 % (at most 2), 12 mV at g_slice[7].u_slice (1062.94, 104.097)
    drop/VSS pass 1.6119 % (at most 2), 11.3 mV at g_slice[5].u_slice (789.048, 103.713)
    power total pass 386.2 mW on the run test=workload, mode func, corner TT

Both failed only because their pending rows still stood, and the rows are
gone. The VSS row of the south band (7.15% in T9b) no longer shows: the
worst point of each rail is now at a slice, the M8 run to its bump column.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``)
     - FAIL: setup -85.9 ps at the slow corner (61 endpoints), hold
       -13.0 ps at the fast corner (54), port skew across the levels 67.4 ps
       against 30 (T9b 84.5)
   * - scan shift, 68 chains, final netlists
     - PASS
   * - BIST from the TAP, final netlists
     - PASS
   * - four-state reset run, and its bad copy
     - PASS, and the bad copy refused
   * - strip (``check_strip.py``)
     - SLVT 18.7%, 1,128.2 x 194.5 um, 5.80:1
   * - floorplan and scan on the final databases
     - 0 failures at both levels; 4 top chains of 961 to 962 flops, a lockup
       latch at every clock-branch change
   * - IR drop in scan shift
     - PASS, 0.490% on VDD and 0.460% on VSS for both levels (top 0.386%)

Not run: ``make handoff``, and the ECO stage to its end.
