Strip run T18: the strip rebuilt with the outputs' reference correction
======================================================================

T18 is the strip of commit ``77f1fa0`` (the flow's two-corner port budgets
with the outputs' own sign, ``runs/top-port-reference.rst``) on slice S13,
built by ``make NUM_CORES=14 -k -j3 signoff-top own-checks
SIGNOFF_ARGS="--record -j 8"`` from the strip's floorplan on. Its synthesis
and the slice were kept by their keys. T17's databases were kept outside
the build folder for comparison.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - T17
     - T18
   * - clock tree, flow's view
     - setup +68.0 ps, hold -14.3 ps
     - setup +80.0 ps, hold -7.1 ps
   * - global route, flow's view at the end of the stage
     - setup +22.3 ps, hold +6.6 ps, no overflow
     - setup -24.5 ps, hold +1.1 ps, no overflow
   * - global route, constraints read again (probe)
     - setup +48.4 ps, hold -6.7 ps
     - setup -5.9 ps (``cs_ready[4]`` into slice 4), hold +7.3 ps
   * - detailed route
     - 5,713 violations after the first pass, none after the seventh iteration
     - 5,627 after the first pass, none after the seventh iteration (1 h 22 min)
   * - ECO, before its repair (routed extraction)
     - setup -27.3 ps, hold -50.4 ps
     - setup -64.9 ps, hold -34.2 ps
   * - ECO, after the clock balance and repair
     - see ``top-t17.rst``
     - no setup miss; 331 hold misses mended by 13 buffers (worst +12.0 ps in the repair's view); 23,727 nets routed again

The flow's report at the end of global routing reads the port budgets
that the constraints computed before the stage's last clock balance
moved the trees, so the probe (``estimate_parasitics -global_routing``
after a new global route, then the constraints read again) gives the
figures that the stage left. In both runs the stage repairs timing first
(hold to a 24 ps margin) and balances the clock after its second global
route. After that balance ``cs_ready[4]`` stood at +76.5 ps of hold and
-5.9 ps of setup in T18, against +48.0 and +92.1 in T17, so the hold
repair of T18 put more delay on that input than its final margin needed.
Why the two runs differ by about 30 ps there was not traced further; the
budgets that the repair read differ by the reference register's offset
from the mean, which the old values left in. The ECO stage read -64.9 ps
of setup on the routed extraction before its clock balance, and no setup
miss after it. That the global-route stage repairs before its last clock
balance is listed as open; it was not changed, so that T18 stays the
layout of its commit.

After the ECO's route (clean at its eleventh iteration, 0 violations) the
trim read setup +11.2 ps and hold +0.4 ps before its work, swapped 92
clock buffers, and ended at stage registers at most 9.8 ps from their
slice, setup +4.4 ps and hold +6.2 ps in the flow's view. The slices'
``clk`` pins ended 840.9 to 844.4 ps at the slow corner. The clock trim
itself took setup from +11.2 to +1.4 ps, and the hold swaps brought it to
+4.4 ps.

Sign-off
--------

``signoff run signoff/vyatka_cce.toml --record -j 8`` on T18 gave
SIGNOFF PASS with 29 checks (drc 6,417 s): power 290.48 mW against the
goal of 309.0 mW, setup +4.4 ps, hold +6.2 ps. ``runs/signoff.csv`` holds
its strip rows.

The worst slack in sign-off's ``slack`` (``timing/MODE/CORNER/sta.tsv``):
setup +4.4 ps at the slow corner in ``func`` and ``bist``, on
``meta_data[104]`` from the coalescer's output read pointer (the path of
T17's +11.1 ps), and hold +6.2 ps at the fast corner (T17: +2.5 ps).
These equal the flow's view after the trim, to the tenth of a picosecond,
where T17's flow had read +44.6 ps of setup against sign-off's +11.1 ps.

Own checks: flat timing fails
-----------------------------

Flat timing (``scripts/flat_timing.sh``, both netlists with their
extraction) fails T18 in ``func`` and ``bist`` at the slow corner:
setup -26.2 ps, 16 endpoints, -113.3 ps in all, every one an input
``cs_ready[4]``, ``[5]`` or ``[6]`` into its slice's packer (``u_pack``'s
``fifo_write`` and ``fifo_read`` registers; worst -26.2 ps into slice 4).
Hold passes (+5.8 ps at the fast corner), and ``shift`` passes. Sign-off
reads the same inputs at the slice's timing view with +8.1 ps
(``cs_ready[4]``), +8.7 and +10.7 ps of setup, and +62.8 ps of hold on
``cs_ready[4]`` at the fast corner: the inputs carry more hold delay than
they need, from the global-route stage's hold repair ahead of its clock
balance (above), and the slice's view reads them about 34 ps easier than
flat timing does inside the slice. Scan shift through all 68 chains passed
on T18's netlists, as did March C- from the TAP and the four-state reset
run, each with its bad run refused. The SLVT share passed (17.2% of the strip, 8.8% of the top's own
cells) and the floorplan check found no failure at either level. IR in
scan shift read 0.09% on VDD and 0.11% on VSS in the slice and 0.45% on the strip's
VDD; the session ended before the strip's VSS was solved, so that check
has no result for T18. T18 therefore has an own-check miss, and T17 stays
the strip whose figures the README gave at the time.
