Slice run S10: clock leaf split by the ECO stage on S9
=====================================================

Run S9 failed the slice's sign-off on clock-pin slew alone: four flops of
one gated leaf of 20 in ``u_delta`` read 60.6 ps against 60 at the typical
corner. The ECO stage now splits a clock leaf whose pins read over 57 ps at
the slow corner and routes the slice again in full. Run S9c tried that
beside the strip's sign-off and was stopped by the kernel for memory, so
S10 ran it with the machine to itself.

Flow
----

``make NUM_CORES=10 eco-slice final-slice abstract-slice`` ran the ECO,
final and abstract stages of commit f11b272 on S9's routed database. The
ECO found the leaf and split it, then repaired 19 slew misses and one hold
endpoint on the new nets::

    [INFO FLW-0080] eco.tcl: before: setup 45.2 ps, hold 14.2 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0093] eco.tcl: clock leaf of clkbuf_leaf_7_u_delta\/compare_clk split, 10 of 20 sinks to eco_clock_split_0
    [INFO RSZ-0038] Inserted 23 buffers in 16 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0083] eco.tcl: 57758 nets to route again

The full route took six passes on ten threads and peaked at 25.4 GB, with
no antenna violation afterwards::

    [INFO DRT-0199]   Number of violations = 26924.
    [INFO DRT-0199]   Number of violations = 6155.
    [INFO DRT-0199]   Number of violations = 5509.
    [INFO DRT-0199]   Number of violations = 278.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0080] eco.tcl: after, shift: setup 538.8 ps, hold 1.6 ps, 0 slew and 0 capacitance misses

The whole stage, extraction included, took about 70 minutes. The abstract
stage wrote the views one corner a session. The stage registers moved by
about 1 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - port registers, mean (ps)
     - stage registers, mean (ps)
     - stage registers, range (ps)
   * - slow
     - 266.7 (S9: 271.2)
     - 267.8 (S9: 269.0)
     - 265.2 to 273.9
   * - fast
     - 180.5 (S9: 184.4)
     - 181.9 (S9: 183.0)
     - 179.7 to 187.0
   * - typical
     - 212.0 (S9: 216.1)
     - 213.3 (S9: 214.5)
     - 211.0 to 218.6

Sign-off
--------

``make signoff-slice SIGNOFF_ARGS="--record -j 4"`` gave SIGNOFF FAIL on its
first run only because the pending row for the clock-pin slew still stood
(``nothing fails under the pending row cce_slice:clocks``). With the row
removed, the second full run gave::

    PASS  clocks       15 of 15 items passed, 1981 s
    SIGNOFF PASS cce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - S9
     - S10
   * - setup, slow corner (func and bist)
     - +45.2 ps
     - +37.5 ps
   * - hold, fast corner
     - +13.8 ps
     - +1.6 ps
   * - setup in shift, ``scan_en`` to an SE pin
     - +2,568 ps
     - +2,512 ps
   * - worst clock-pin slew at typical
     - 60.6 ps (limit 60)
     - 52.3 ps
   * - port skew, func, slow corner
     - 23.7 ps
     - 14.2 ps (23.8 ps in shift, limit 500)
   * - IR drop, VDD and VSS
     - 0.262% and 0.283%
     - 0.262% and 0.283%

The full route cost 7.7 ps of setup and 12.2 ps of hold. The hold margin of
5 ps that the ECO repairs to came out at 1.6 ps after the route, and the
worst endpoint is a scan path inside ``u_delta`` (``slot[343]`` to
``slot[347]``). Flat timing reads hold inside a slice a few picoseconds
worse than the slice alone, so this margin is thin at the strip. Slice
mutant 11, the known survivor (``runs/mutants.rst``), was drawn again.

Later runs on the same database
-------------------------------

``signoff run signoff/cce_slice.toml --release -j 4 --out
build/signoff/s10_release`` ran at commit ``6e47270`` with
``signoff/pending`` empty, in 44 minutes beside a build of the slice::

    SIGNOFF PASS cce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That build started from a fresh clone at ``78f2783`` (``make NUM_CORES=8
final-slice abstract-slice``) in a build folder of its own. Its global
route gave S9's figures exactly (+29.5 ps setup, +25.0 ps hold), its
routed database has the MD5 of S9's (``d5e15fb4...``), its detailed route
took 1 h 30 min beside other runs, and its ECO found and split the same
leaf and began the same full route (26,924 violations after the first
pass). It had not reached its final stage when these records were
committed, so whether its GDS equals S10's was not seen.
