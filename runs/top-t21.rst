Strip run T21: the strip that the tree builds, finished and signed off
=====================================================================

T21 is the strip of commit ``b85252d`` on slice S13, built from an empty
build folder by one invocation of::

    make NUM_CORES=14 -k -j3 signoff SIGNOFF_ARGS="--record -j 8"

The strip's flow is that of ``ec25bbd`` (run T20). ``b85252d`` changed
only comments in ``top_repair_procs.tcl``, which is among the keys of the
strip's clock-tree and global-route stages, so those stages ran again.
T20 had reached detailed routing in a build folder that was lost with its
machine, and its ECO, trim and final stages never ran. T21 repeats T20
exactly up to the end of global routing and then finishes it.

Both levels went from synthesis to GDS in 4 h 11 min (23:43 to 03:54,
14 threads, nothing else running on the 15 cores). The slice's detailed
routing took 49 min and its ECO stage 51 min; the strip's detailed routing
took 30 min and its ECO stage 34 min.

Slice
-----

The slice was rebuilt from synthesis in the same invocation. Its final GDS
has S13's MD5 (``86cc21b0fb94876dfc495209c605d946``), so the build repeated
S13 byte for byte, and its sign-off renewed the slice rows of
``runs/signoff.csv`` with no change::

    SIGNOFF PASS cce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Strip stages
------------

.. list-table::
   :header-rows: 1

   * - stage
     - T19
     - T21
   * - clock tree, flow's view
     - setup +78.7 ps, hold +10.0 ps
     - setup +78.72 ps, hold +10.01 ps (as T19 and T20)
   * - global route, end of stage
     - setup +22.1 ps, hold +3.2 ps; 162 buffers bypassed, 127 put back
     - setup +22.08 ps, hold +3.16 ps; 162 of 747 buffers bypassed, none put back (as T20); no overflow
   * - detailed route
     - 5,721 violations after the first pass, none after the seventh iteration
     - 5,852 after the first pass, none after the sixth iteration
   * - ECO, before its repair (routed extraction)
     - setup +19.1 ps, hold -41.0 ps
     - setup -10.2 ps (``meta_data[104]``), hold -40.2 ps, one slew miss
   * - ECO repair and route
     - 79 hold buffers; clean at the eleventh iteration
     - 52 delay buffers for the taps, 36 slew buffers, 97 hold buffers, one cell swapped to a faster flavour for ``meta_data``; 23,303 nets routed again, clean at the sixth iteration
   * - trim, flow's view
     - +4.5 / +6.1 ps before, +2.6 / +10.3 ps at the end
     - +6.7 / -13.6 ps before, +6.7 / -1.3 ps after the clock trim (69 clock and 7 leaf buffers swapped), +5.8 / +0.7 ps at the end
   * - final report
     - stopped: PSM-0069 on 61 buffers put back in R0 on MX rows
     - passed; GDS written

The ECO's own view before its repair read setup -10.2 ps on
``meta_data[104]``, from the coalescer's output read pointer. Its setup
repair took that path to +25.3 ps by one flavour swap. The trim's log::

    [INFO FLW-0101] top_trim.tcl: before: stage registers at most 33.6 ps from their slice, setup 6.7 ps, hold -13.6 ps
    [INFO FLW-0103] top_trim.tcl: 69 clock buffers swapped
    [INFO FLW-0101] top_trim.tcl: after the clock trim: stage registers at most 12.1 ps from their slice, setup 6.7 ps, hold -1.3 ps
    [INFO FLW-0104] top_trim.tcl: flow's mode: 3 cells swapped for hold, 1 endpoints still under 2.0 ps
    [INFO FLW-0101] top_trim.tcl: after the hold swaps: stage registers at most 12.1 ps from their slice, setup 5.8 ps, hold 0.7 ps

The slices' ``clk`` pins ended 822.1 to 824.3 ps at the slow corner.

Sign-off
--------

``signoff run signoff/vyatka_cce.toml --record -j 8`` on T21, in the same
invocation. Every check passed, ``drc`` in 3,480 s::

    PASS  slack        63 of 63 items passed
    PASS  clocks       33 of 33 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 3480 s
            note: the deck ran on 452 of the die's 2260 windows; --seed draws others
    PASS  goals        4 of 4 items passed
    figures: bench_input_gb_per_s=128.02 bench_latency_cycles=16 synth_cells=10523
      die_area_um2=2.1941e+05 core_area_um2=2.1646e+05 cell_area_um2=3492.9
      wire_length_um=2.6324e+05 power_mw=290.31 period_ns=1 setup_slack_ns=0.005789
      hold_slack_ns=0.011611 timed_endpoints=35576 exceptions=13 excepted_endpoints=925
      max_delays_ns=1
    SIGNOFF PASS vyatka_cce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lines are a selection of the run's output; the whole report is
``build/signoff/vyatka_cce/report.json``. ``mutants`` named the same two
survivors as T17 (10, the clock-gate inversion, and control survivor 99 in
the BIST controller) and passed. ``runs/signoff.csv`` was renewed by both
levels' runs; the slice's rows did not change. The strip's GDS MD5 is
``ee14fe3bf50eead8ff86f812d4f3ccf8``.

.. list-table::
   :header-rows: 1

   * - figure
     - T17
     - T18
     - T21
   * - setup, slow corner (``meta_data[108]``)
     - +11.1 ps
     - +4.4 ps
     - +5.8 ps
   * - hold, fast corner
     - +2.5 ps
     - +6.2 ps
     - +11.6 ps
   * - workload power
     - 290.55 mW
     - 290.48 mW
     - 290.31 mW (goal 309.0)
   * - static IR drop, VDD / VSS
     - 1.57% / 1.44%
     - not read here
     - 1.57% / 1.44%
   * - flat timing, slow corner setup
     - +11.1 ps
     - -26.2 ps (``cs_ready[4]`` to ``[6]``)
     - +5.8 ps
   * - flat timing, fast corner hold
     - +2.5 ps
     - not read here
     - +1.2 ps

Own checks
----------

``make own-checks``, in the same invocation:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both netlists with their SPEF (``scripts/flat_timing.sh``)
     - PASS in every mode at both corners: setup +5.8 ps at the slow
       corner in ``func`` and ``bist`` (``meta_data[108]``, no ``cs_ready``
       among the ten worst), +340.6 ps in ``shift``; hold +29.8 ps at the
       slow corner and +1.2 ps at the fast corner (``scan_in[48]`` into
       slice 6); skew across a slice boundary 23.9 ps at worst against 30
       (280 pairs, none over)
   * - scan shift through all 68 chains on the final netlists
     - SCAN NETLIST PASS; the bad run (a bypassed flop in chain 2 of a
       slice, and a 5 ns shift clock) refused as expected
   * - March C- from the TAP on the final netlists
     - BIST NETLIST PASS: clean map, a stuck bit in slice 3's history
       macro read back through the TAP and the register block, every macro
       faulty; the bad run (a wrong macro expected) refused
   * - four-state reset run (``scripts/reset_x_sim.sh``)
     - RESET-X PASS; the bad run (``meta_valid`` without its reset) refused
   * - SLVT share and outline (``scripts/check_strip.py``)
     - 17.2% of the strip's 497,057 cells (top 8.8%) against 28%;
       1,128.2 x 194.5 um, 5.80:1
   * - floorplan and scan targets (``scripts/check_floorplan.py``) on both
       final databases
     - 0 failures at each level: slice chains 1,177 to 1,178 flops, top
       chains 962 to 963, channels 8.6 um, 54.4% starting utilization of
       the slice
   * - IR drop in scan shift (``scripts/ir_shift.sh``)
     - PASS: 0.545% on VDD and 0.519% on VSS against 2.4%

Flat timing passes on the strip that the tree builds, so the ``flat_timing``
row is removed from ``tb/pending``.

Weaknesses
----------

- Setup on ``meta_data`` is thin: +5.8 ps at sign-off and flat, from the
  coalescer's output read pointer through its 128-bit select.
- Flat hold at the fast corner is +1.2 ps, on ``scan_in[48]`` into a scan
  input of slice 6, where the strip's own sign-off, which reads the slice
  through its timing view, gives +11.6 ps. Why the two differ by 10 ps
  was not looked into.
- The build used ``--record``, not ``--release``, so it is not a release
  run.
