Runs
====

Every run that decided something, in the order they were made. Slack is at
the slow corner in ``func`` (``bist`` is the same at placement), hold at the
fast corner, with ideal clocks before the clock tree. Overflow and DRC count
are given once global and detailed routing exist.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - S1
     - slice, 12 entries
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 53,286 cells, 7,378 um2 of cells
     - `slice-size <slice-size.rst>`_
   * - S2
     - slice, 8 entries
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 48,521 cells, 6,917 um2 (7,584 with scan flops)
     - `slice-size <slice-size.rst>`_
   * - S3
     - slice, 8 entries
     - detailed placement
     - +112.3
     - 0.0
     - -5.8
     - not routed
     - not routed
     - die 164.16 x 136 um, 52% at the start of placement
     - `slice-place <slice-place.rst>`_
   * - B1
     - strip bench
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench-latency <bench-latency.rst>`_
   * - T1
     - top
     - detailed placement
     - -78.8
     - -171.1
     - -548.6
     - not routed
     - not routed
     - die 1,415 x 156 um
     - `top-place <top-place.rst>`_
   * - S4
     - slice, 8 entries
     - clock tree
     - +38.6
     - 0.0
     - +14.6
     - not routed
     - not routed
     - die 159.408 x 136 um, 53.9% at the start of placement
     - `slice-place <slice-place.rst>`_
   * - T2
     - top
     - detailed placement
     - +181.2
     - 0.0
     - -576.9 (ideal clocks)
     - not routed
     - not routed
     - die 1,377 x 156 um
     - `top-place <top-place.rst>`_
   * - S5
     - slice 128.304 x 168.48 um
     - detailed routing, stopped
     - +130.1 placed, +12.1 after the tree (flow)
     - 0.0
     - +15.0 (flow)
     - 0
     - 4,132 after pass 3
     - 53.9% at the start of placement
     - `slice-route <slice-route.rst>`_
   * - T3
     - trial tops A to E
     - clock tree
     - -21.7 (E)
     - -417.1 (E)
     - +1.9 (E)
     - not routed
     - not routed
     - die 1,377 x 156 um (run T2's)
     - `top-clock <top-clock.rst>`_
   * - T4
     - trial top, 14 um band
     - global routing
     - 
     - 
     - 
     - 1 to 2 in a few dozen cells
     - not routed
     - die 1,128.2 x 188.48 um
     - `top-route <top-route.rst>`_
   * - S6
     - slice, RTL of 770c66d
     - final, ``signoff run``
     - +33.2
     - 0.0
     - +1.8
     - 0
     - 0 (router), 0 outside stock rules (DRC)
     - 56,200 cells, 59.4% at the end
     - `slice-route <slice-route.rst>`_
   * - T5
     - trial top, 20 um band
     - global routing
     - -2.9 (flow)
     - 
     - -38.3 (flow)
     - 0
     - not routed
     - die 1,128.2 x 194.48 um
     - `top-route <top-route.rst>`_
   * - T6
     - top with the S6 slice
     - detailed routing, running
     - -17.3
     - -93.2
     - +8.9
     - 0
     - 20 after pass 7
     - die 1,128.2 x 194.48 um, 19,687 own cells
     - `top-route <top-route.rst>`_
   * - T7
     - top with the final views of S6
     - final, sign-off timing checks
     - -31.8
     - -199
     - -174.2 (shift, TCK), -23.0 (func)
     - 0
     - 0 (router)
     - 32,035 cells with 12,471 taps; port skew 111.7 ps
     - `top-eco <top-eco.rst>`_
   * - S7
     - slice, SRAM clock buffers, M5 at 2.7 um
     - final, ``signoff run --record``
     - +22.3
     - 0.0
     - +17.5
     - 0
     - 0 (router), 0 outside stock rules (DRC)
     - 53.7% at the start of placement; IR 0.449%
     - `slice-closure <slice-closure.rst>`_
   * - T7e
     - T7 after the ECO stage, S7 views
     - ECO repair done, its detailed route stopped (DRT-1231)
     - +0.1 (estimates, after repair)
     - 
     - +0.1 (estimates, shift)
     - 
     - 778 at half of the first iteration
     - slice pins 723.4 to 737.9 ps after 33 delay buffers
     - `top-eco <top-eco.rst>`_
   * - T8
     - strip on S7's views, grid, bump fingers, clock balance on real wires
     - detailed route; a partial sign-off run on the routed database finished without the ECO
     - -144.2 (global route, after the last balance); -119.7 signed off without the ECO
     - -1,578 (signed off without the ECO)
     - +1.5 (global route); +2.3 signed off, every mode
     - 0
     - 0 after detailed routing
     - 3,717 scan flops, 62 lockups; slice pins 785.6 to 799.0 ps on global-route parasitics
     - `top-t8 <top-t8.rst>`_
   * - T8e
     - T8 after its ECO stage (``eco.tcl`` of ``c8a1a9d``)
     - final, ``signoff run --record`` in full: SIGNOFF FAIL
     - -127.9
     - -1,878
     - -1.7 (fast, inside a bus stage)
     - 
     - 1,007 after the ECO's 64th router iteration; drc passes on 452 of 2,260 windows
     - port skew 110.2 ps; IR 2.115%; power 385.9 mW
     - `top-t8 <top-t8.rst>`_
   * - T9
     - port-register leaves balanced, shift hold pass on every clock, lockup clock buffers, M8 every 6 um (commit ``88561ba``)
     - global-route stage, stopped on GRT-0116 (reroute after repair)
     - -6.9 (global route, after repair)
     - 
     - 
     - 12 after 60 congestion iterations
     - 
     - tree stage: 87 delay buffers and 11 on port-register leaves; hold buffers 4,348 and 34 (T8: 4,501 and 791)
     - `top-t9 <top-t9.rst>`_
   * - T9b
     - T9 with the stitch's clock regions and port registers 25 ps ahead (commit ``f435bc1``)
     - routed; partial sign-off run on the routed database finished without the ECO
     - -133.4 (signed off without the ECO)
     - -4,973
     - -7.2 (fast, inside a bus stage)
     - 0
     - 0 after detailed routing (56 min, 14 threads); drc and lvs pass
     - port skew 34.7 ps (pass); IR 1.717% VDD, 7.15% VSS on one row; 62 lockups
     - `top-t9 <top-t9.rst>`_
   * - S8
     - slice, input gate on ``rb_ready``, M5 at 1.35 um over the staging macros (RTL ``5180d0b``)
     - final, ``signoff run --record``: SIGNOFF PASS, 27 checks
     - +50.3
     - 0.0
     - +11.9
     - 0
     - 0 (router), 0 outside stock rules (DRC)
     - 48,740 cells; IR 0.349% VDD, 0.280% VSS
     - `slice-s8 <slice-s8.rst>`_
   * - T10a
     - trial on S7's views with 15 and 20 ps at the slice pins (commit ``14fcdec``), second work tree
     - stopped in detailed routing
     - -230.9 (global route, after the last balance)
     - 
     - -6.5
     - 0
     - 
     - clock slew 70.9 ps at the slow corner on its tree, 38.9 ps with the leaves moved and split
     - `top-t10 <top-t10.rst>`_
   * - T10
     - S8's views, skid at ``meta_ready``, budgets from the mean, leaves at their sinks, grid halo (commit ``4c02682``)
     - final without the ECO (its route stopped: DRT-1231, then 2,215 violations); ``signoff run --record`` in full: SIGNOFF FAIL, 24 pass
     - -80.7 signed off (-55.4 global route, after the last balance)
     - -2,782
     - -13.0 (fast, between bus stages)
     - 0
     - 0 after detailed routing (1 h 09 min, 10 threads); drc and lvs pass
     - port skew 37.2 ps (pass); 60 lockups; IR 1.713% VDD, 1.612% VSS and levels pass in a run of their own after the slice's run on its rewritten GDS
     - `top-t10 <top-t10.rst>`_
   * - S9
     - slice, reset register by the pin (RTL b995def), ``scan_en`` free in shift (commit ``97acf6a``)
     - final; ``signoff run --record``: SIGNOFF FAIL, 27 pass
     - +45.2 signed off
     - 0
     - +13.8
     - 0
     - 0 after detailed routing (55 min, 10 threads)
     - clock slew 60.6 ps against 60 at four flops of one gated leaf; port skew 23.7 ps; IR 0.262% VDD, 0.283% VSS
     - `slice-s9 <slice-s9.rst>`_
   * - T11a
     - trial on S8's views, metadata output buffer, correlation margins (commit ``839ffe6``), four threads
     - stopped in the global-route stage (DPL-0036)
     - +81.0 (tree stage)
     - 
     - -3.9 (tree stage)
     - 
     - 
     - nine cells of the south-west corner not legalized after the repair on global-route parasitics, the corner 70 to 95% full
     - `top-t11 <top-t11.rst>`_
   * - T11b
     - metadata pins spread under slice 0 (commit ``c30dfd0``)
     - stopped in the tree stage
     - 
     - 
     - 
     - 
     - 
     - the tree stage's global route of its clock balance ran over half an hour, the metadata wires east-west in the south band
     - `top-t11 <top-t11.rst>`_
   * - T11
     - S9's views, metadata output buffer, correlation margins, density 0.45, full ECO route (commit ``7faba8a``)
     - final with its ECO; ``signoff run --record``: SIGNOFF FAIL, 25 pass
     - +40.9 signed off in func and bist (+81.9 global route, +76.9 routed); shift -5,219.5 (``scan_en``)
     - 
     - -10.2 (fast, 8 endpoints into slices 6 and 7)
     - 0
     - 0 after detailed routing (34 min, 10 threads) and after the ECO's full route; drc and lvs pass
     - clock slew and port skew pass; IR 1.71% VDD, 1.61% VSS; 29 gcells over 90%
     - `top-t11 <top-t11.rst>`_
   * - S9c
     - slice, ECO leaf split on S9 (commit ``7faba8a``), four threads
     - stopped in the ECO's full route (killed by the kernel for memory at 22.3 GB)
     - 
     - 
     - 
     - 
     - 5,162 in the route's second pass when stopped
     - the gated leaf of 20 in ``u_delta`` split 10 and 10
     - `top-t11 <top-t11.rst>`_
   * - S10
     - slice, ECO leaf split on S9 (commit ``f11b272``), ten threads, the machine to itself
     - final; ``signoff run --record``: SIGNOFF PASS, 28 checks
     - +37.5 signed off
     - 0
     - +1.6
     - 0
     - 0 after the ECO's full route (six passes, 25.4 GB)
     - clock slew 52.3 ps; port skew 14.2 ps; IR 0.262% VDD, 0.283% VSS
     - `slice-s10 <slice-s10.rst>`_
   * - T12a
     - S10's views, ``scan_en`` at the shift cycle in the flow with a second reference against ``hclk`` (commit ``44afabb``)
     - stopped in the global-route stage (ORD-2018)
     - +118.6 (tree stage)
     - 
     - -20.2 (tree stage)
     - 
     - 
     - OpenSTA read the deleted reference pin of the replaced ``hclk`` delay on ``scan_en``
     - `top-t12 <top-t12.rst>`_
   * - T12
     - S10's views, ``scan_en`` at the shift cycle in the flow, port reference of the strip's own registers, 12 ps more hold repair on slice inputs and in the ECO, bus-stage leaves to the slice (commit ``181a1ee``)
     - final with its ECO; ``signoff run --record`` at ``9a76136``: SIGNOFF FAIL, 26 pass
     - +62.1 signed off in func and bist (+102.1 global route, +66.7 routed); shift -5,012.5 (``scan_en`` into the register block)
     - 
     - -5.2 (fast, 1 endpoint in slice 6's BIST bus stage)
     - 0
     - 0 after detailed routing (41 min, 10 threads) and after the ECO's full route; drc and lvs pass
     - clock slew and port skew pass; IR 1.71% VDD, 1.61% VSS; 48 gcells over 90%; flat: hold -8.9, boundary skew 44.6 ps
     - `top-t12 <top-t12.rst>`_
   * - T13
     - T12's ECO database with the trim stage (threshold-voltage swaps on 74 delay-chain and 10 leaf buffers, 13 cells for hold, routing kept; commit ``657b362``), ``hclk`` as ``clk``'s copy in ``shift`` (``7df5b52``)
     - final; ``signoff run --record`` at ``6b69d23``: SIGNOFF PASS, 29 checks
     - +56.7 signed off in func and bist; shift +376.9
     - 0
     - +2.9 (fast); flat +1.6
     - 0
     - 0 (T12's routing); drc and lvs pass
     - clock slew and port skew pass (18.8 ps); IR 1.71% VDD, 1.61% VSS; flat: every mode passes, boundary skew 17.8 ps
     - `top-t13 <top-t13.rst>`_
   * - S11
     - slice of release 1.0: ``make signoff`` on a fresh clone of ``5cad0e3``, stages through routing from a fresh clone of ``78f2783``
     - final; ``signoff run --release``: SIGNOFF PASS, 29 checks
     - +37.5
     - 0
     - +1.6 (fast)
     - 0
     - 0; drc and lvs pass
     - GDS byte for byte S10's
     - `release-1.0 <release-1.0.rst>`_
   * - T14
     - strip of release 1.0, built from synthesis in the same ``make signoff``
     - final; ``signoff run --release``: SIGNOFF PASS, 30 checks
     - +56.7 in func and bist; shift +376.9
     - 0
     - +2.9 (fast); flat +1.6
     - 0
     - 0; drc and lvs pass
     - GDS byte for byte T13's; own checks pass
     - `release-1.0 <release-1.0.rst>`_
   * - S12
     - slice of release 1.1: SRAM clock gates and staging bypass, clock hooks feeding each gate two levels above the nearest register leaf (commit ``040b43e``)
     - final; ``signoff run --record``: SIGNOFF FAIL, 27 pass, clock slew 63.9 ps at one pin
     - +35.2 signed off
     - 0
     - +7.0 (fast)
     - 0
     - 0 after the ECO's full route
     - power 34.72 mW (goal 37.0); 49,552 cells
     - `slice-s12 <slice-s12.rst>`_
   * - S12b
     - S12's routed database through the ECO that also moves registers over 40 um from their leaf buffer (four leaves)
     - final; ``signoff run --record``: SIGNOFF FAIL, 26 pass, hold -0.6 ps at one SRAM input, slew 341.7 ps at one net
     - +40.4
     - 0
     - -0.6 (fast)
     - 0
     - 0 after the ECO's full route
     - clocks pass; power 34.75 mW
     - `slice-s12 <slice-s12.rst>`_
   * - S12c
     - S12b's ECO database through the new trim stage (two threshold-voltage swaps, routing kept)
     - final; ``signoff run --record``: SIGNOFF PASS, 28 checks
     - +40.4 signed off
     - 0
     - +3.2 (fast)
     - 0
     - 0 (S12b's routing); drc and lvs pass
     - power 34.75 mW (goal 37.0)
     - `slice-s12 <slice-s12.rst>`_
   * - T15
     - trial strip on S12's views and GDS (commit ``ba4ba5c`` scripts), not a sign-off candidate
     - final; ``signoff run --only slack,clocks,power,ir``: hold fails
     - +82.1
     - 0
     - -12.2 (fast, 5 endpoints in slice 3's BIST bus stage)
     - 0
     - 0 after the ECO's full route
     - power 290.16 mW (goal 309.0); clocks and IR pass
     - `top-t15 <top-t15.rst>`_
   * - T16
     - strip of release 1.1 on S12c, from the floorplan; the ECO's hold repair with 15 ps more uncertainty on registers fed across taps (commit ``01d202a`` without its margin blockage)
     - final, with the ECO discarded: its full route ended on one M2 spacing violation in slice 0's margin; ``signoff run --only slack`` and ``--only clocks`` pass
     - +32.4
     - 0
     - +3.7 (fast)
     - 0
     - 0 (the routed database before the ECO)
     - not used: a release needs its ECO
     - `top-t16 <top-t16.rst>`_
   * - T16b
     - T16's routed database through the ECO with the slices' 1.08 um margins blocked on M1 to M6, and the trim with register swaps (``01d202a``)
     - final; flat timing fails hold at the fast corner by 1.1 ps on five ``cs_data`` ports of slice 3; the sign-off run was stopped for T16c
     - +62.3 (trim's view)
     - 0
     - +2.3 (trim's view), -1.1 flat
     - 0
     - 0 after the ECO's full route
     - every check that ended in the stopped sign-off run passed (drc and levels had not ended)
     - `top-t16 <top-t16.rst>`_
   * - T16c
     - T16b's ECO database through the trim that also holds outputs that start in a slice 12 ps over the margin (``167d4c4``)
     - final; ``signoff run --record``: SIGNOFF PASS, 29 checks
     - +61.6 signed off
     - 0
     - +2.3 (fast), +2.0 flat
     - 0
     - 0 after the ECO's full route
     - power 290.39 mW (goal 309.0)
     - `top-t16 <top-t16.rst>`_
   * - B1
     - strip, one alternating bump array
     - floorplan (scratch, IR estimate)
     -
     -
     -
     -
     -
     - drop estimate 1.36% VDD, 1.23% VSS
     - `top-bumps <top-bumps.rst>`_
   * - H1
     - strip on B1's floorplan, hresetn budget
     - clock tree (scratch)
     -
     -
     - removal +32.5 (fast)
     -
     -
     - recovery +964.8 (slow)
     - `top-hresetn <top-hresetn.rst>`_
   * - S13
     - S12c rebuilt by ``make signoff`` (synthesis through detailed routing in an earlier invocation, the ECO on at 14 threads)
     - final; ``signoff run --record``: SIGNOFF PASS, 28 checks, ``gatesim`` included; GDS MD5 equal to S12c's
     - +40.4 signed off
     - 0
     - +3.2 (fast)
     - 0
     - 0 after the ECO's full route; drc and lvs pass
     - power 34.79 mW (goal 37.0)
     - `top-t17 <top-t17.rst>`_
   * - T17
     - strip of release 1.1 with the coalescer mend, ``hresetn``'s budget and the one bump array, on S13 (commit ``b3c5f87``)
     - final; ``signoff run --record``: SIGNOFF PASS, 29 checks
     - +11.1 signed off (``meta_data``)
     - 0
     - +2.5 (fast), +2.5 flat
     - 0
     - 0 after the ECO's full route (seventh iteration)
     - power 290.55 mW (goal 309.0); IR 1.57% VDD, 1.44% VSS
     - `top-t17 <top-t17.rst>`_
   * - T18
     - strip of commit ``77f1fa0`` (outputs' reference correction) on S13
     - final; ``signoff run --record``: SIGNOFF PASS, 29 checks; flat timing fails (``cs_ready[4]`` -26.2 ps)
     - +4.4 signed off (``meta_data``), +4.4 in the flow's view
     - 0
     - +6.2 (fast)
     - 0
     - 0 after the ECO's full route (eleventh iteration)
     - 
     - `top-t18 <top-t18.rst>`_
   * - P1
     - T17's trimmed database in the flow's two-corner view, constraints of ``b3c5f87`` and with the outputs' reference correction (``make port-view``)
     - probe, no new layout
     - +44.6 before, +11.1 now (sign-off +11.1)
     -
     - +2.0 before, +2.5 now (sign-off +2.5)
     -
     -
     -
     - `top-port-reference <top-port-reference.rst>`_
   * - T19
     - strip of commit ``270391c`` (timing repair after each stage's last clock balance) on S13
     - trim; final report stopped (PSM-0069: 61 hold buffers put back in R0 on MX rows); flat timing on the trimmed database passes
     - +2.6 in the flow's view and flat (``meta_data``)
     - 0
     - +10.3 (flow), +5.8 flat
     - 0
     - 0 after the ECO's full route (eleventh iteration)
     - 
     - `top-t19 <top-t19.rst>`_
   * - T20
     - strip of commit ``ec25bbd`` (bypassed hold buffers put back in their orientation) on S13
     - detailed routing; stopped with its build folder before the ECO stage
     - +22.1 at the end of global routing (flow)
     - 0
     - +3.2 (flow)
     - 0
     - 0 after the sixth iteration
     - 
     - `top-t19 <top-t19.rst>`_, `top-t21 <top-t21.rst>`_
   * - T21
     - strip of commit ``b85252d`` (T20's flow) on S13, both levels from an empty build folder in one ``make signoff``
     - final, SIGNOFF PASS at both levels (slice 28 checks, strip 29), every own check passes, flat timing included
     - +5.8 (sign-off and flat, ``meta_data[108]``)
     - 0
     - +11.6 sign-off, +1.2 flat
     - 0
     - 0 after the ECO's full route (sixth iteration); sign-off ``drc`` passes
     - 290.31 mW in the workload, 3,492.9 um2 of the top's own cells
     - `top-t21 <top-t21.rst>`_

The pictures ``cce_slice_placed.png`` (run S4, placed), ``cce_slice_routed.png``
(run S7, final, fill included), ``vyatka_cce_placed.png`` (run T6, globally
routed, with its M7 to M9 grid over the slices) and ``vyatka_cce_routed.png``
(run T7, final) ``vyatka_cce_routed_t8.png`` (run T8's routed database,
finished without the ECO) and ``vyatka_cce_routed_t9b.png`` (run T9b's,
finished the same way) and ``vyatka_cce_routed_t10.png`` (run T10's, finished the
same way) are generated by ``scripts/layout_picture.py`` from a DEF written out
of each database (``write_def`` in OpenROAD, or the flow's ``6_final.def``);
the top's pictures read the slice's abstract LEF as well. ``signoff.csv`` is
written by ``signoff run --record``. Its slice rows come from S13's run (S12c's
figures but power, repeated by the rebuild in T21's invocation) and its strip rows from T21's. Release 1.0's slice rows were S10's, and the
release runs S11 and T14 matched them. The pictures ``cce_slice_units.png``,
``cce_slice_congestion.png``, ``vyatka_cce_units.png`` and
``vyatka_cce_congestion.png`` (runs S9, S10, T12 and T13, as ``pictures.rst`` lists them) are generated by
``scripts/unit_picture.py`` (``pictures.rst``), and ``vyatka_cce_routed_t11.png``
by ``scripts/layout_picture.py`` like the routed pictures before it.
