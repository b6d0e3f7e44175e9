Trial H1: hresetn's release against hclk
========================================

The constraints now give ``hresetn`` the AHB-Lite input budget against
``hclk`` (1.1 ns outside, minimum 0), so its release is timed by recovery and
removal checks at the three flops that it clears: the register block's
held-transfer flop and both stages of the fabric reset synchronizer. Before,
the pin had only a 1 ns maximum delay with its hold cut.

The strip was taken through placement and the clock tree on the scratch
floorplan of trial B1 (the slice's views from its global placement, current
scripts, six threads), and ``report_checks -from [get_ports hresetn]`` was
read in ``func`` with both corners loaded and placement estimates, as the
flow reads them.

.. list-table::
   :header-rows: 1

   * - stage
     - recovery, slow
     - removal, slow
     - recovery, fast
     - removal, fast
   * - placement, ideal clocks
     - +1,289.7 ps
     - -52.6 ps
     - +1,308.5 ps
     - -67.9 ps
   * - clock tree and its repair
     - +964.8 ps
     - +173.5 ps
     - +1,159.2 ps
     - +32.5 ps

At placement the removal check carries the fabric clock's 75 ps of hold
uncertainty against a pin with no outside delay, like every AHB-Lite input.
The clock tree's hold repair treats it as a hold check and puts three
``HB4xp67`` delay cells on the pin's net, after which the worst removal slack
is +32.5 ps at the fast corner::

     100.4  100.4   clock network delay (propagated)
       3.6  104.1 ^ input external delay
      39.7  146.3 ^ hold5419/Y (HB4xp67_ASAP7_75t_R)
      47.2  193.5 ^ hold5417/Y (HB4xp67_ASAP7_75t_R)
      13.6  207.1 ^ input58/Y (BUFx2_ASAP7_75t_L)
      51.1  258.2 ^ hold5418/Y (HB4xp67_ASAP7_75t_R)
             32.5   slack (MET)

This is a trial on estimated parasitics and placed-slice views, not a
sign-off figure. Sign-off ``slack`` on a routed strip has not run with the new
budget.
