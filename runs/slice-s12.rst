Slice runs S12 to S12c: SRAM clock gates and the staging bypass
===============================================================

S12 is the first slice of release 1.1. Its RTL gives each SRAM one clock
gate, open in any cycle with an access, and the staging buffer a bypass of
two 128-bit registers that is taken while the buffer is empty
(``runs/power-1.0.rst`` has the baseline and the estimates). The flow's clock
hooks now take each SRAM's pins and its gate off the tree while it is built,
then feed the gate from the register tree and drive the pins through a
BUFx24 beside the macro. ``make NUM_CORES=8`` built it from synthesis, with
10 threads for the ECO and final stages.

Bypass in the workload
----------------------

Before the layout we counted the beats in the testbench with a probe bound
to ``cce_staging`` (a throwaway build, not part of the project). In slice 0
all 8,000 beats of ``test=workload`` took the bypass and the staging files
were never read or written. In ``test=backpressure,seed=2`` 620 of 1,240
beats took it. The testbench passes unchanged, with 128.02 GB/s and a
latency of 16 cycles.

Where to feed the gates
-----------------------

A gate stands where the registers have their last two tree buffers, and it
is slower than a buffer. We tried three feeds at the tree stage and read the
SRAM clock pins against their nearest registers:

.. list-table::
   :header-rows: 1

   * - feed and pin buffer
     - setup at the tree stage
     - hold buffers
     - SRAM clock against its registers, fast corner
   * - two levels above the leaf, BUFx24 (kept)
     - +67.3 ps
     - 934 (S10: 884)
     - gate and buffer 61.6 ps against 38.8 ps for the two tree buffers,
       about 18 ps later
   * - two levels above the leaf, BUFx6f
     - +67.3 ps
     - 934
     - the BUFx6f took 40 to 62 ps at the slow corner against about 20 for
       the BUFx24, and the gate was no faster
   * - three levels above, BUFx24
     - +4.4 ps
     - 3,702
     - four gates 60 to 80 um from the root buffer loaded the root net, and
       the next level slowed from 36.7 to 62.2 ps at the slow corner

Hold into the SRAMs after repair was +23.6 ps (history) and +26.8 ps
(staging) at the fast corner in the tree stage. The history read paths
have over 360 ps of slack at the slow corner, so the later clock costs
nothing there.

Layout
------

Synthesis gave 49,552 cells (S10: 48,742), of which 9,420 flops (256 more,
the bypass registers) and 59 clock gates (six more, one for each SRAM and
each bypass register). Global routing had no overflow and +32.2 ps of setup. The
detailed route took 64 minutes and ended clean. The ECO split one leaf
(``clkbuf_1_1_0_clk_regs``, whose net now also feeds the four SRAM gates)
and routed the slice again in full::

    [INFO FLW-0080] eco.tcl: before: setup 39.2 ps, hold 15.2 ps, 10 slew and 0 capacitance misses
    [INFO FLW-0093] eco.tcl: clock leaf of clkbuf_1_1_0_clk_regs split, 4 of 8 sinks to eco_clock_split_0
    [INFO FLW-0080] eco.tcl: after, shift: setup 532.6 ps, hold 7.0 ps, 0 slew and 0 capacitance misses

Sign-off
--------

``signoff run signoff/cce_slice.toml --record -j 5`` gave SIGNOFF FAIL with
27 checks passed and one failed::

    FAIL  clocks       12 of 15 items passed, 1112 s
            fail slew/func/TT: 63.927 ps (at most 60), u_delta/mask[11]$_DFF_P_/CLK; 1 of 9426 pins over
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... power_mw=34.724 period_ns=1 setup_slack_ns=0.035233 hold_slack_ns=0.006994 ...

The flop ``u_delta/mask[11]`` is an SDFHx2 that the tree builder put on a
leaf of 17 sinks whose other 16 lie within 15 um of the buffer, 45 um away.
On the ECO's own extraction of the first route its clock pin read 41.8 ps at
the slow corner, well under the ECO's 57 ps, so nothing was split. The
ECO's full route then ran that one wire another way, and it read 67.8 ps at
the slow corner. The ECO now also moves every register more than 40 um from
its leaf buffer to a twin of that buffer at their middle. Run S12b is S12's
routed database through that ECO.

S12b and the trim stage
-----------------------

In S12b the ECO moved four sinks, the flop above among them, and routed the
slice again in full on six threads (about 70 minutes)::

    [INFO FLW-0095] eco.tcl: 1 sinks of clkbuf_leaf_9_u_delta\/compare_clk over 40 um away moved to eco_clock_split_1
    [INFO FLW-0095] eco.tcl: 1 sinks of clkbuf_leaf_5_u_pred\/payload_clk over 40 um away moved to eco_clock_split_2
    [INFO FLW-0095] eco.tcl: 1 sinks of clkbuf_4_0__f_clk_regs over 40 um away moved to eco_clock_split_3
    [INFO FLW-0095] eco.tcl: 8 sinks of clkbuf_4_7__f_clk_regs over 40 um away moved to eco_clock_split_4
    [INFO FLW-0080] eco.tcl: after, shift: setup 524.5 ps, hold -0.6 ps, 1 slew and 0 capacitance misses

Its sign-off passed ``clocks`` and failed on two items that the new route
had made::

    FAIL  electrical   16 of 19 items passed, 222 s
            fail slew/func/SS: 1 pins over; worst place4525/A 0.3417 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed, 223 s
            fail hold/func/FF: -0.000556 ns (at least 0), u_history/tile_hold[204]$_DFF_P_/QN to u_history/u_ram_lo/u_macro/wd_in[204]; 1 of 19586 endpoints miss, by 0.000556 ns in all

Every full route leaves a few such misses, because it runs the wires its
own way after the repair. So the slice now has a trim stage after the ECO,
as the strip has: on the ECO's extraction it swaps the flavour of the
driver of each net over its slew limit to a faster one, and of cells on
each path under 5 ps of hold to a slower one, and keeps the routing. The
procedures are shared with the strip's trim (``vt_swap_procs.tcl``). On
S12b it gave run S12c::

    [INFO FLW-0109] slice_trim.tcl: before: setup 39.5 ps, hold -0.6 ps, 1 slew misses
    [INFO FLW-0108] slice_trim.tcl: 1 pins over their slew limit, 1 drivers swapped, 0 misses left
    [INFO FLW-0104] slice_trim.tcl: flow's mode: 1 cells swapped for hold, 1 endpoints still under 5.0 ps
    [INFO FLW-0109] slice_trim.tcl: after: setup 39.5 ps, hold 3.2 ps, 0 slew misses

``signoff run signoff/cce_slice.toml --record -j 9`` on S12c gave SIGNOFF
PASS with 28 checks, the power goal among them, and renewed the slice's
rows of ``runs/signoff.csv``::

    figures: ... power_mw=34.751 period_ns=1 setup_slack_ns=0.040432 hold_slack_ns=0.003213 ...
    SIGNOFF PASS cce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is +3.2 ps at the fast corner, under the 5 ps that the ECO keeps for
flat timing, at the one SRAM input whose RVT cells had no slower flavour
left. Flat timing was not run on S12c.

Power
-----

The workload power is 34.724 mW against 46.844 mW in S10, and the goal of
37.0 mW passes. By class (``scripts/power_table.py``):

.. list-table::
   :header-rows: 1

   * - class
     - S10 (mW)
     - S12 (mW)
     - change
   * - macro
     - 30.314
     - 16.219
     - -14.095
   * - sequential
     - 5.209
     - 5.757
     - +0.548
   * - combinational
     - 6.542
     - 7.309
     - +0.767
   * - clock
     - 4.778
     - 5.438
     - +0.660
   * - total
     - 46.844
     - 34.724
     - -12.120

The history macros now see their clock in 48.5% of cycles (0.969 edges a
cycle, 1.316 mW each) and the staging files none. Of the 16.22 mW of macro
power, 13.0 mW is the specification's estimate for IR and 0.52 mW leakage.
``u_staging`` grew from 0.38 to 1.16 mW outside its macros (the bypass
registers, their read mux and the gates), and the clock tree by 0.68 mW,
close to the estimate of 0.74 mW. The estimate for the slice was 33.98 mW,
0.74 mW under the measured figure, mostly in combinational power of
``u_staging`` and the repair buffers.

The backlog case
----------------

The workload never fills the staging buffer. We ran the power check on S12
with the testbench's back-pressure run as the workload, once over the whole
run and once over the 214 cycles after the held output stream is released
(3,736 to 3,950 ns), as for release 1.0. Each used a configuration in the
build folder that includes the committed one and sets ``[power]``
``workload = "test=backpressure,seed=2"`` (and ``from_ns``, ``to_ns``), with
its own ``--out``. Both passed the power check:

.. list-table::
   :header-rows: 1

   * - window
     - release 1.0 (mW)
     - S12 (mW)
     - staging files, read / write duty
     - history, enable duty
   * - whole back-pressure run
     - 36.51
     - 23.95
     - 0.154 / 0.154
     - 0.154
   * - draining backlog
     - 46.40
     - 43.49
     - 0.974 / 0.439
     - 0.470

While a backlog drains, the staging files work in every cycle and the
bypass is idle, so the slice draws 43.5 mW, 6.5 mW over the workload's goal.
The buffer drains at most one beat a cycle, so at full rate the backlog
stays until the input pauses. A strip whose slices all hold a backlog
would draw about 8 x 43.5 + 11.8 = 360 mW. The goals are set on the
workload, and this case is given for the chip's power plan.

What was not run
----------------

The strip has not been built on S12 in full, so its power (about
8 x 34.72 + 11.8 = 289.6 mW) is an estimate. The project's own checks
(flat timing, scan and BIST on the final netlist, IR in shift) were not run
on S12.
