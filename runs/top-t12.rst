Strip run T12: scan enable at the shift cycle, port reference, hold margins
==========================================================================

Run T12 is the strip on S10's views with the changes that T11's sign-off
and flat timing asked for:

- ``scan_en`` in ``shift`` took each clock's scan flops against that
  clock's own edge, with the paths from one clock's reference through
  ``scan_en`` to the other clock's flops cut. T11 had applied the crossing
  bound of one core period to ``scan_en`` into the register block's hclk
  scan flops (-5.2 ns). The landing checks' early sign-off then refused
  the cut (``crossings/shift: clk to hclk: no bound on the paths to
  u_regs/u_idle_gate/u_icg/SE``), and a bound of one shift cycle breaks the
  specification's limit of 1 ns on ``set_max_delay``. The constraints of
  ``shift`` went back to one reference, and the miss stands (see Open).
- The flow's mode times ``scan_en`` at the shift cycle, a multicycle of 10
  with the shift budget outside, in place of a setup false path. T11's tree
  was slew buffers alone, 3.3 ns to slice 7, and missed shift setup by
  727 ps in flat timing. The netlist scan bench now asserts that
  ``scan_en`` changes only between ``clk`` edges at least 10 ns apart, and
  its bad run at a 5 ns shift cycle fails on it.
- The port budgets count from the strip's own registers in flat timing too,
  as in sign-off where the slices are blocks. With the slices' registers in
  the mean, T11's flat run read -9.2 ps of hold on ``meta_data``.
- The flow repairs the hold of inputs that end in a slice with 12 ps more,
  for the 5% derate on the slice's own clock tree that flat timing applies
  and the slice's view does not carry (``scan_in[54]`` into slice 6: -10.2 ps
  at sign-off, -20.4 ps flat, on T11).
- The ECO repairs the strip's hold to 12 ps, since T11's full route after
  the ECO took up to 17 ps from paths that it had left at 0.
- The bus-stage registers of each slice are balanced to the slice
  registers' mean arrival, not only through their tap's mean. T11's slice 0
  BIST stage was 25 ps ahead, and flat timing read 34.3 ps of boundary skew.

A first start (T12a) stopped in the global-route stage::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    10# sta::dbNetwork::vertexId(sta::Pin const*) const
    12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

``scan_en`` then had input delays against both clocks, each with a
register's clock pin as reference in the flow's two-corner sessions. The
shift hold repair of the tree stage left the hclk delay in the saved
constraints, and the next stage's reading of the flow's mode, which sets
only the clk delay, replaced it, after which OpenSTA read the deleted
reference pin. ``scan_en`` then took the hclk reference only in sessions of
one corner, where the reference is a number (commit 181a1ee), and the run
was started again from the floorplan. The constraints that T12's stages
read differ from the ones committed with this record only in the setup of
``scan_en`` into the register block's hclk scan flops in ``shift``, which
the flow reads for hold repair alone, so T12's database is signed off with
the committed constraints and ``make -o`` holds its stages.

Flow
----

``make NUM_CORES=10 final-top`` ran every stage from the floorplan on the
files of commit 181a1ee, with the synthesized netlist of T11 kept (its
inputs did not change).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - placement
     - 3 min 51 s
     -
   * - clock tree
     - 6 min 32 s
     - +118.6 ps setup, -20.2 ps hold; 4,392 hold buffers; slice clk pins 688.2 to 702.8 ps, taps within 7.2 ps of their targets
   * - global route
     - 16 min 9 s
     - repair: 152 buffers, 1,867 hold buffers to the 24 ps margin; +102.1 ps setup, -2.9 ps hold after the last clock balance (31 delay buffers); no overflow
   * - detailed route
     - 41 min 5 s
     - 0 violations after seven passes, 14.0 GB, beside the landing checks
   * - ECO
     - about 40 min
     - before: +66.7 ps setup, -16.3 ps hold, 1 slew miss; the slices' clk pins more than 20 ps apart after the route, so the clock was balanced again (58 delay buffers, pins then from 778.1 to 792.4 ps); 37 slew buffers, 215 hold buffers to the 12 ps margin; 23,503 nets routed again, 0 violations; after, in the flow's view of ``shift``: +479.0 ps setup, -6.3 ps hold

Sign-off
--------

``make -o build/vyatka_cce/final.gds -o build/vyatka_cce/floorplan.odb
signoff-top SIGNOFF_ARGS="--record -j 8"`` ran every check on T12's final
database with S10's views and GDS, at commit 9a76136, in 73 minutes (DRC
60 of them)::

    FAIL  electrical   19 of 20 items passed, 150 s
            fail pending/*: nothing fails under the pending row vyatka_cce:electrical: remove the row
    OPEN  slack        48 of 54 items passed, 152 s
    PASS  clocks       33 of 33 items passed, 802 s
    PASS  drc          3 of 3 items passed, 3578 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row vyatka_cce:levels: remove the row
    SIGNOFF FAIL vyatka_cce (not signed off): 26 passed; failed: electrical, levels; open: slack

``electrical`` and ``levels`` failed only on their pending rows from T11:
no slew pin is over the limit any more, and ``levels`` now accepts S10's
passing report. Both rows are removed, and ``signoff run --only
electrical,levels`` on the same database, in a folder of its own, then gave
``PASS electrical 19 of 19`` and ``PASS levels 1 of 1``. That run is no
sign-off; the next full run judges both afresh.

.. list-table::
   :header-rows: 1

   * - figure
     - T11
     - T12
   * - setup, ``func`` and ``bist``, slow corner
     - +40.9 ps
     - +62.1 ps
   * - hold, fast corner
     - -10.2 ps (8 endpoints, ``scan_in`` and ``cs_ready`` into slices 6 and 7, one bus stage)
     - -5.2 ps (1 endpoint, ``g_slice[6].u_bist_stage/stage[15]`` to ``stage[28]``)
   * - setup, ``shift``, slow corner
     - -5,219.5 ps (121 endpoints, ``scan_en`` into the register block)
     - -5,012.5 ps (116 endpoints, the same crossing); the slices' ``scan_en`` paths pass
   * - slew pins over the limit
     - 1
     - 0 (``electrical`` failed only on the stale pending row)
   * - IR drop, VDD and VSS
     - 1.71% and 1.61%
     - 1.71% and 1.61%

The hold miss is a path between two registers of slice 6's BIST bus stage,
which the ECO's view had at 12 ps or more before its full route.

Flat timing
-----------

``make flat-timing`` on T12 with S10 (six sessions, two at a time):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
     - boundary skew (ps)
   * - func and bist, slow
     - +37.5
     - +18.8
     - 44.6
   * - shift, slow
     - -5,012.5 (115 endpoints)
     - +18.8
     - 44.6
   * - func, shift and bist, fast
     - +214.9 (shift -4,262.8)
     - -8.9 (21 endpoints)
     -

The port reference from the strip's own registers removed the ``meta_data``
hold misses of T11. The report names the ten worst of the 21 hold misses:
nine from ``cs_ready[5]`` and ``cs_ready[6]`` into their slices' packers
(-8.9 ps at worst) and the bus-stage path of the sign-off. ``scan_in[54]``,
the worst in T11, is not among them, so the 12 ps more of hold repair on
slice inputs served there and was not enough on ``cs_ready``. The slices' ``scan_en`` paths,
-727 ps in T11, now pass: the flow built a tree for the shift cycle.

The boundary skew grew from 34.3 to 44.6 ps. Slice 4's bus-stage
registers arrive about 40 ps ahead of the slice's stage registers::

    g_slice[4].u_slice   bist_cmd_data   996.7   1041.3   44.6  g_slice[4].u_bist_stage/q[0]$_DFF_P_/CLK -> g_slice[4].u_slice/u_bist/op_data$_DFF_P_/CLK
    g_slice[4].u_slice   sc_code[4]     1036.7    995.1  -41.6  g_slice[4].u_slice/u_pack/sc_code[4]$_DFFE_PP_/CLK -> g_slice[4].u_code_stage/stage[4]$_DFF_P_/CLK

The ECO's clock balance put tap 4 within 5 ps of its target on its own view,
where the new buffers' nets carry placement estimates, and then routed every
net again, clock nets included. The arrivals after that route are not the
ones that the balance aimed at. The next step is to keep the clock nets'
wires through the ECO's route, or to balance the bus-stage leaves again on
the extraction after it.

Own checks
----------

Each ran as its make target with the ``-o`` of the sign-off, on T12 with
S10, at commit 9a76136.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - FAIL (above)
   * - scan shift on the final netlists, and its bad run
     - PASS, 68 chains (1,145 flops in every slice chain, 962 to 963 at the top); the bad run fails on the bypassed flop in chain 2 of every slice and on ``scan_en`` changing within a 5 ns cycle
   * - March C- from the TAP on the final netlists, and its bad run
     - PASS; the bad run fails on the fail map that names the wrong macro, through the TAP and the register block
   * - four-state reset run, and its bad input
     - PASS; the bad input is refused
   * - SLVT share (``scripts/check_strip.py``)
     - 18.7% of 481,335 cells (limit 28%)
   * - floorplan and scan targets on the final databases
     - 0 failures at both levels
   * - static IR drop in scan shift
     - PASS: 0.509% on VDD, 0.499% on VSS (slice 0.107%, top 0.403%) against 2.4%

Open
----

- ``scan_en`` into the register block's hclk scan flops in ``shift``,
  -5.0 ns: the shift budget puts 4 ns outside against the core clock and
  the crossing bound of 1 ns then applies. The next step is to treat
  ``clk`` and ``hclk`` as one clock in ``shift``, since the tester drives
  both from one source, with the hold of functional crossings in capture
  handled apart.
- Hold at the fast corner: one bus-stage path at sign-off (-5.2 ps) and
  ``cs_ready`` into slices 5 and 6 in flat timing (-8.9 ps).
- Boundary skew 44.6 ps in flat timing, from the ECO's clock balance and
  the full route after it.

