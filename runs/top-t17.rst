Strip run T17 on slice S13: the three mends of release 1.1
==========================================================

T17 is the strip of release 1.1 with the coalescer mend (commit
``e16ede9``) and ``hresetn``'s budget and the one bump array (``0fa253d``),
on slice S13. Both came from ``make NUM_CORES=14 -k -j3 signoff
SIGNOFF_ARGS="--record -j 8"`` at commit ``b3c5f87`` with the ``gatesim``
rows taken out of ``tb/pending``, in a build folder that held the slice's
stages through detailed routing and the strip's synthesis from a rebuild
from an empty folder at 8 threads (``fdfb835``, whose stage inputs are
those of ``b3c5f87``). Everything after them ran in this invocation on
14 threads, with nothing else on the machine.

Slice S13
---------

S13 is S12c rebuilt. Its ECO stage took 1 h 51 min (detailed routing
1 h 37 min), and the trim and final stage 10 min more. The final GDS has
S12c's MD5 (``86cc21b0fb94876dfc495209c605d946``), so the rebuild repeated
S12c byte for byte. Its sign-off gave SIGNOFF PASS with 28 checks, and the
same figures as S12c's except the workload power, 34.79 mW against
34.75 mW. The netlist is the same, so the workload run's activity differs.
The testbench has changed since S12c (the full-rate phase that came with
the coalescer mend), and the difference was not looked into further.
``gatesim`` passed on the final netlist, so its row is gone from
``tb/pending``.

Strip T17
---------

Synthesis of the strip was kept by its key from the earlier invocation
(10,523 cells of its own at sign-off ``size``). The floorplan placed the 23 x 4 bump array, and
the feed points written from it equal ``signoff/vyatka_cce.power.toml``
(``scripts/bump_sources.py``, 1,564 points per rail).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - no overflow (0 on every layer), setup +22.3 ps and hold +6.6 ps in the flow's view
   * - detailed route
     - 5,713 violations after the first pass, none after the seventh iteration (about 1 h 20 min on 14 threads)
   * - ECO
     - 67 delay buffers for the taps, 455 registers across taps repaired with 23 ps of hold uncertainty, 24,025 nets routed again: none left after the seventh iteration
   * - trim
     - 129 clock buffers swapped, stage registers at most 9.8 ps from their slice, setup +44.6 ps and hold +2.0 ps in the flow's view

The ECO's full route ended clean, so T16's risk of a kept violation did
not show here. At global route the worst removal check on ``hresetn`` was
at the fabric reset synchronizer's first stage, +45.6 ps at the fast
corner after the tree's hold repair had put three ``HB4xp67`` delay cells
on the pin's net (the flow's view, placement estimates).

The ECO's own view before its repair read setup -27.3 ps and hold
-50.4 ps on the routed extraction. The trim's log::

    [INFO FLW-0101] top_trim.tcl: before: stage registers at most 71.8 ps from their slice, setup 64.3 ps, hold -13.4 ps
    [INFO FLW-0103] top_trim.tcl: 129 clock buffers swapped
    [INFO FLW-0101] top_trim.tcl: after the clock trim: stage registers at most 9.8 ps from their slice, setup 40.3 ps, hold 0.8 ps
    [INFO FLW-0111] top_trim.tcl: 0 slice outputs under 14.0 ps of hold, 0 cells swapped, 0 still under
    [INFO FLW-0101] top_trim.tcl: after the hold swaps: stage registers at most 9.8 ps from their slice, setup 44.6 ps, hold 2.0 ps

The slices' ``clk`` pins ended 810.9 to 821.8 ps at the slow corner.

Sign-off
--------

``signoff run signoff/vyatka_cce.toml --record -j 8`` on T17::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  corners      14 of 14 items passed
    PASS  macros       7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
            note: each cce_slice counts with the 34.79 mW of its own run
    PASS  clocks       33 of 33 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  sdc          34 of 34 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 6155 s
            note: the deck ran on 452 of the die's 2260 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    figures: bench_input_gb_per_s=128.02 bench_latency_cycles=16 synth_cells=10523
      die_area_um2=2.1941e+05 core_area_um2=2.1646e+05 cell_area_um2=3568.4
      wire_length_um=2.6316e+05 power_mw=290.55 period_ns=1 setup_slack_ns=0.011133
      hold_slack_ns=0.00247 timed_endpoints=35576 exceptions=13 excepted_endpoints=925
      max_delays_ns=1
    SIGNOFF PASS vyatka_cce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines are taken from the run's output with the notes shortened to those
quoted here; the whole report is ``build/signoff/vyatka_cce/report.json``.
``mutants`` named the same survivors as the top's run on RTL ``e16ede9``
in ``runs/mutants.rst`` (10, the clock-gate inversion, and control
survivor 99, ``element`` bit 1 in the BIST controller), and passed.

``hresetn`` in sign-off's ``slack`` (``timing/MODE/CORNER/sta.tsv``), the
worst endpoint of each check, the same in ``func``, ``bist`` and ``shift``
except recovery in ``shift`` (+5,334.6 ps at the 100 MHz shift clock):

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - recovery
     - +959.6 ps (``u_regs/held_valid``)
     - +1,088.0 ps
     - +1,153.9 ps
   * - removal
     - +196.5 ps (fabric reset synchronizer, first stage)
     - +98.7 ps
     - +47.4 ps

The worst setup path at the slow corner runs from the coalescer's output
read pointer to ``meta_data[108]``, +11.1 ps against the 500 ps outside
budget. The pointer selects between the two output entries for all 128
bits, through a ``BUFx24`` pair and a ``NAND2x1`` (114 ps) to the port
buffer. The flow's view after the trim read +44.6 ps for the whole strip,
and T16c signed off at +61.6 ps. Why the flow reads this port 33 ps easier
was not looked into. Setup is met.

.. list-table::
   :header-rows: 1

   * - figure
     - T16c (before the mends)
     - T17
   * - setup, slow corner
     - +61.6 ps
     - +11.1 ps
   * - hold, fast corner
     - +2.3 ps
     - +2.5 ps
   * - workload power
     - 290.39 mW
     - 290.55 mW (goal 309.0)
   * - static IR drop, VDD / VSS
     - 1.27% (offset arrays, 157 bumps)
     - 1.57% / 1.44% (one array, 92 bumps)
   * - slices' clk pins, slow corner
     - 773.8 to 778.0 ps
     - 810.9 to 821.8 ps

The IR drop rose with half the bumps of before, as the floorplan estimate
of trial B1 foresaw (1.36% and 1.23% there, typical corner, without the
sign-off's workload power), and stays under the top's 2.0%, so the grid was
not changed. ``runs/signoff.csv`` was renewed by both runs. The strip's
GDS MD5 is ``cea9fce5b74b219ded7b1d3e1ba44356``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check (``make own-checks`` targets, in this invocation)
     - result
   * - flat timing, both netlists with their SPEF (``scripts/flat_timing.sh``)
     - PASS in every mode at both corners: setup +11.1 ps at the slow
       corner, hold +2.5 ps at the fast corner (+21.3 ps slow), hold across
       a slice boundary +11.0 ps at the fast corner, skew across the
       boundary 24.2 ps at worst against 30 (280 pairs, none over)
   * - scan shift through all 68 chains on the final netlists
     - SCAN NETLIST PASS; the bad run (chain 2 of a slice with a bypassed
       flop, and a 5 ns shift clock) refused as expected
   * - March C- from the TAP on the final netlists
     - BIST NETLIST PASS: clean map, a stuck bit in slice 3's history
       macro read back through the TAP and the register block, every macro
       faulty; the bad run (a wrong macro expected) refused
   * - four-state reset run (``scripts/reset_x_sim.sh``)
     - RESET-X PASS; the bad run (``meta_valid`` without its reset) refused
   * - SLVT share and outline (``scripts/check_strip.py``)
     - 17.2% of the strip's 497,760 cells (top 8.7%) against 28%;
       1,128.2 x 194.5 um, 5.80:1
   * - floorplan and scan targets (``scripts/check_floorplan.py``) on both
       final databases
     - every line ok: slice chains 1,177 to 1,178 flops, top chains 962 to
       963, channels 8.6 um, 54.4% starting utilization of the slice
   * - IR drop in scan shift at 100 MHz (``scripts/ir_shift.sh``, typical
       corner, extracted parasitics, the T17 bump map)
     - PASS: 0.545% on VDD and 0.519% on VSS for both levels together
       against 2.4% (slice 0.091% / 0.108%, top 0.454% / 0.411%), strip
       100.6 mW
