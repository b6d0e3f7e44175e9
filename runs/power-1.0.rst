Release 1.0 power baseline (runs S10 and T13)
=============================================

Release 1.0 is runs S11 and T14, whose databases are those of S10 and T13, so
we take its power from the sign-off folders of S10 (slice) and T13 (strip).
Release 1.1 aims at 37.0 mW per slice and 309.0 mW for the strip, against
46.84 mW and 386.6 mW here. The power check runs the bench's workload
(``test=workload``, every slice at full rate with random raw tiles) on the
final netlist at the typical corner with extracted parasitics. The tables were
written by ``scripts/power_table.py`` from each run's ``power/instances.tsv``,
``power/clocks.log`` and ``activity/activity.tcl``. The script checks its class
totals against ``report.json`` and stops with exit status 1 when one is more
than 0.5% off, or when a line does not parse. In every run of this record its
figures equal those of ``report.json`` to the last digit printed.

How sign-off sorts the power
----------------------------

The power check runs two OpenROAD sessions. The first (``power/clocks.tcl``)
applies the mode's SDC and prints ``GROUP sequential`` for every cell that
``all_registers -cells`` returns, then ``GROUP clock`` for every cell with an
output pin that carries a clock::

    foreach inst [all_registers -cells] { puts "GROUP sequential [::so::plain $inst]" }
    foreach pin [get_pins -hierarchical * -filter {direction == output}] {
        if {[llength [get_property $pin clocks]]} { puts "GROUP clock [::so::plain [$pin instance]]" }
    }

The second (``power/power.tcl``) reads only the port loads and drivers of the
SDC and the simulated activity, and writes ``instances.tsv``. An instance of a
macro master is ``macro`` whatever its group (the four macros of S10 are among
its 9,172 sequential lines), and a cell in neither group is ``combinational``.
So a flop's own clock pin is sequential power, and ``clock`` is the tree with
its ICGx2 gates. Hold buffers, port buffers and fill are combinational.
Sorted this way, the cells of S10 and T13 give the four class figures of their
``report.json`` exactly.

The ``macro_mw`` entries of the slice's limits are not in the Tcl. They are the
specification's estimates for IR (specification, Power plan), 4.0 mW per
``fakeram7_64x256`` and 2.5 mW per ``fakeregfile_128x64``. The check adds each
entry to every instance of its master after the timer has run, so it counts in
``macro_power_mw`` and ``power_mw`` but in none of the internal, switching and
leakage figures, and it does not follow the activity. In S10 the timer gives
the four macros 17.314 mW and ``report.json`` 30.314 mW, and internal plus
switching plus leakage is 33.844 mW against 46.844 mW in all. The strip counts
each ``cce_slice`` the same way, with no power of its own in the slice's Liberty
and the slice run's ``power_mw`` added, as T13's report notes::

    note: each cce_slice counts with the 46.84 mW of its own run

The tables give these additions in the column ``added``.

Slice, run S10
--------------

.. list-table:: Power by class, run S10 (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - added
     - total
     - report.json
     - share %
   * - macro
     - 4
     - 16.165
     - 0.634
     - 0.516
     - 13.000
     - 30.314
     - 30.314
     - 64.7
   * - sequential
     - 9,168
     - 4.514
     - 0.669
     - 0.026
     - 0.000
     - 5.209
     - 5.209
     - 11.1
   * - combinational
     - 118,676
     - 2.629
     - 3.794
     - 0.118
     - 0.000
     - 6.542
     - 6.542
     - 14.0
   * - clock
     - 1,732
     - 3.119
     - 1.642
     - 0.017
     - 0.000
     - 4.778
     - 4.778
     - 10.2
   * - total
     - 129,580
     - 26.427
     - 6.739
     - 0.677
     - 13.000
     - 46.844
     - 46.844
     - 100.0

Almost two thirds of the slice is its four macros, and 13.0 mW of that is the
IR estimate, which no change to the design can lower. The clock tree builder
places its buffers outside the hierarchy, so they stand as one row below, like
the 8,710 hold buffers. The other top-level cells are the repair buffers of
placement (``place*``, ``wire*``, ``load_slew*``).

.. list-table:: Power by unit, run S10 (mW)
   :header-rows: 1

   * - unit
     - cells
     - macro
     - sequential
     - combinational
     - clock
     - total
     - share %
   * - ``u_staging``
     - 883
     - 16.579
     - 0.089
     - 0.289
     - 0.000
     - 16.957
     - 36.2
   * - ``u_history``
     - 2,135
     - 13.736
     - 0.274
     - 0.265
     - 0.001
     - 14.276
     - 30.5
   * - ``(clock tree)``
     - 1,670
     - 0.000
     - 0.000
     - 0.000
     - 4.606
     - 4.606
     - 9.8
   * - ``u_pack``
     - 11,721
     - 0.000
     - 1.882
     - 1.043
     - 0.043
     - 2.968
     - 6.3
   * - ``u_pred``
     - 15,399
     - 0.000
     - 1.164
     - 1.428
     - 0.007
     - 2.599
     - 5.5
   * - ``u_match``
     - 7,445
     - 0.000
     - 0.447
     - 0.856
     - 0.063
     - 1.366
     - 2.9
   * - ``u_endpoint``
     - 2,887
     - 0.000
     - 0.480
     - 0.690
     - 0.024
     - 1.194
     - 2.5
   * - ``u_delta``
     - 5,112
     - 0.000
     - 0.592
     - 0.382
     - 0.031
     - 1.004
     - 2.1
   * - ``(other top-level cells)``
     - 1,016
     - 0.000
     - 0.001
     - 0.803
     - 0.000
     - 0.804
     - 1.7
   * - ``(hold buffers)``
     - 8,710
     - 0.000
     - 0.000
     - 0.492
     - 0.000
     - 0.492
     - 1.0
   * - ``u_input``
     - 267
     - 0.000
     - 0.255
     - 0.020
     - 0.003
     - 0.277
     - 0.6
   * - ``(port buffers)``
     - 292
     - 0.000
     - 0.000
     - 0.273
     - 0.000
     - 0.273
     - 0.6
   * - ``u_bist``
     - 52
     - 0.000
     - 0.021
     - 0.000
     - 0.000
     - 0.022
     - 0.0
   * - ``(scan)``
     - 24
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.005
     - 0.0
   * - ``(fill, tap and edge cells)``
     - 71,967
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0

.. list-table:: Power by macro, run S10 (mW)
   :header-rows: 1

   * - instance
     - master
     - internal
     - switching
     - leakage
     - added
     - total
   * - ``u_history/u_ram_hi/u_macro``
     - fakeram7_64x256
     - 2.703
     - 0.032
     - 0.129
     - 4.000
     - 6.863
   * - ``u_history/u_ram_lo/u_macro``
     - fakeram7_64x256
     - 2.703
     - 0.041
     - 0.129
     - 4.000
     - 6.872
   * - ``u_staging/u_ram_hi/u_macro``
     - fakeregfile_128x64
     - 5.380
     - 0.275
     - 0.129
     - 2.500
     - 8.284
   * - ``u_staging/u_ram_lo/u_macro``
     - fakeregfile_128x64
     - 5.380
     - 0.286
     - 0.129
     - 2.500
     - 8.295

.. list-table:: Macro access rate, run S10
   :header-rows: 1

   * - instance
     - master
     - enable duty
     - write duty
     - access rate
     - clock-pin edges per cycle
   * - ``u_history/u_ram_hi/u_macro``
     - fakeram7_64x256
     - ce_in 0.485
     - 0.242
     - 0.485
     - 2.000
   * - ``u_history/u_ram_lo/u_macro``
     - fakeram7_64x256
     - ce_in 0.485
     - 0.242
     - 0.485
     - 2.000
   * - ``u_staging/u_ram_hi/u_macro``
     - fakeregfile_128x64
     - ren_in 0.969, wen_in 0.969
     - 0.969
     - 0.969 to 1.000
     - 2.000 / 2.000
   * - ``u_staging/u_ram_lo/u_macro``
     - fakeregfile_128x64
     - ren_in 0.969, wen_in 0.969
     - 0.969
     - 0.969 to 1.000
     - 2.000 / 2.000

We read the access rate from the enables' duty, the share of the run in which a
pin is high. The workload runs without cell delays, so an enable changes just
after a clock edge, and its duty is the share of cycles in which it is
asserted. A ``fakeram7_64x256`` works in every cycle with ``ce_in`` high
(``we_in`` only makes it a write). A ``fakeregfile_128x64`` works in a cycle
with ``ren_in`` or ``wen_in`` high. The activity has no joint figure for the
two pins, so that rate lies between the larger duty and the sum. Over the
workload's 8,253.5 ns the history macros work in 48.5% of cycles, one read and
one write of a half-tile per tile, and the staging files are written and read
in 96.9% of cycles. The remaining 3.1% are the cycles before the first beat and
after the last, and ``rb_valid`` has the same duty (0.969). Every macro clock
pin makes two edges in every cycle, because in release 1.0 the macros take the
core clock through one BUFx24 each (``clkbuf_sram_*``), with no gate.

Strip, run T13
--------------

.. list-table:: Power by class, run T13 (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - added
     - total
     - report.json
     - share %
   * - macro
     - 8
     - 0.000
     - 0.000
     - 0.000
     - 374.749
     - 374.749
     - 374.749
     - 96.9
   * - sequential
     - 4,051
     - 1.844
     - 0.118
     - 0.010
     - 0.000
     - 1.973
     - 1.973
     - 0.5
   * - combinational
     - 158,149
     - 0.767
     - 1.935
     - 0.033
     - 0.000
     - 2.736
     - 2.736
     - 0.7
   * - clock
     - 1,595
     - 5.131
     - 1.964
     - 0.016
     - 0.000
     - 7.112
     - 7.112
     - 1.8
   * - total
     - 163,803
     - 7.743
     - 4.018
     - 0.059
     - 374.749
     - 386.569
     - 386.569
     - 100.0

The strip's own logic draws 386.569 - 8 x 46.844 = 11.820 mW, and 7.11 mW of
that is its clock tree, with the delay chains ahead of the slice leaves and
taps. Flattened, with the eight slices of S10 and the top of T13, the strip looks as
follows. This table is worked out from the two ``report.json`` files and is
not a run of its own.

.. list-table:: Strip by class, eight slices of S10 and the top of T13 (mW)
   :header-rows: 1

   * - class
     - slices
     - top
     - strip
     - share %
   * - macro (32 SRAMs)
     - 242.516
     - 0.000
     - 242.516
     - 62.7
   * - sequential
     - 41.675
     - 1.973
     - 43.648
     - 11.3
   * - combinational
     - 52.335
     - 2.736
     - 55.070
     - 14.2
   * - clock
     - 38.223
     - 7.112
     - 45.335
     - 11.7
   * - total
     - 374.749
     - 11.820
     - 386.569
     - 100.0

Of the 242.5 mW of SRAM power, 104.0 mW are the IR estimates. The 32 macros
work at the rates of run S10, since the strip counts every slice with that run.

.. list-table:: Power by unit, run T13 (mW)
   :header-rows: 1

   * - unit
     - cells
     - macro
     - sequential
     - combinational
     - clock
     - total
     - share %
   * - ``g_slice[0].u_slice``
     - 1
     - 46.844
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 12.1
   * - ``g_slice[1].u_slice``
     - 1
     - 46.844
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 12.1
   * - ``g_slice[2].u_slice``
     - 1
     - 46.844
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 12.1
   * - ``g_slice[3].u_slice``
     - 1
     - 46.844
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 12.1
   * - ``g_slice[4].u_slice``
     - 1
     - 46.844
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 12.1
   * - ``g_slice[5].u_slice``
     - 1
     - 46.844
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 12.1
   * - ``g_slice[6].u_slice``
     - 1
     - 46.844
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 12.1
   * - ``g_slice[7].u_slice``
     - 1
     - 46.844
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 12.1
   * - ``(clock tree)``
     - 1,421
     - 0.000
     - 0.000
     - 0.000
     - 7.013
     - 7.013
     - 1.8
   * - ``(port buffers)``
     - 2,427
     - 0.000
     - 0.000
     - 2.046
     - 0.000
     - 2.046
     - 0.5
   * - ``u_coalescer``
     - 7,384
     - 0.000
     - 0.554
     - 0.409
     - 0.098
     - 1.061
     - 0.3
   * - ``g_slice[*].u_bist_stage``
     - 1,036
     - 0.000
     - 0.520
     - 0.007
     - 0.000
     - 0.526
     - 0.1
   * - ``g_slice[*].u_code_stage``
     - 783
     - 0.000
     - 0.400
     - 0.091
     - 0.000
     - 0.491
     - 0.1
   * - ``g_slice[*].u_result_stage``
     - 440
     - 0.000
     - 0.200
     - 0.003
     - 0.000
     - 0.203
     - 0.1
   * - ``g_slice[*].u_credit_stage``
     - 77
     - 0.000
     - 0.086
     - 0.077
     - 0.000
     - 0.163
     - 0.0
   * - ``(other top-level cells)``
     - 660
     - 0.000
     - 0.000
     - 0.067
     - 0.000
     - 0.067
     - 0.0
   * - ``u_regs``
     - 515
     - 0.000
     - 0.058
     - 0.003
     - 0.001
     - 0.061
     - 0.0
   * - ``u_mbist``
     - 350
     - 0.000
     - 0.047
     - 0.001
     - 0.000
     - 0.049
     - 0.0
   * - ``(scan)``
     - 68
     - 0.000
     - 0.049
     - 0.000
     - 0.000
     - 0.049
     - 0.0
   * - ``g_slice[*].u_reset_stage``
     - 78
     - 0.000
     - 0.040
     - 0.001
     - 0.000
     - 0.041
     - 0.0
   * - ``(hold buffers)``
     - 3,915
     - 0.000
     - 0.000
     - 0.029
     - 0.000
     - 0.029
     - 0.0
   * - ``u_tap``
     - 2,408
     - 0.000
     - 0.009
     - 0.003
     - 0.000
     - 0.012
     - 0.0
   * - ``u_west_reset_stage``
     - 10
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.006
     - 0.0
   * - ``u_core_reset_sync``
     - 9
     - 0.000
     - 0.003
     - 0.000
     - 0.000
     - 0.003
     - 0.0
   * - ``u_fabric_reset_sync``
     - 10
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.0
   * - ``(fill, tap and edge cells)``
     - 142,204
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0

.. list-table:: Power by macro, run T13 (mW)
   :header-rows: 1

   * - instance
     - master
     - internal
     - switching
     - leakage
     - added
     - total
   * - ``g_slice[0].u_slice``
     - cce_slice
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 46.844
   * - ``g_slice[1].u_slice``
     - cce_slice
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 46.844
   * - ``g_slice[2].u_slice``
     - cce_slice
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 46.844
   * - ``g_slice[3].u_slice``
     - cce_slice
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 46.844
   * - ``g_slice[4].u_slice``
     - cce_slice
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 46.844
   * - ``g_slice[5].u_slice``
     - cce_slice
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 46.844
   * - ``g_slice[6].u_slice``
     - cce_slice
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 46.844
   * - ``g_slice[7].u_slice``
     - cce_slice
     - 0.000
     - 0.000
     - 0.000
     - 46.844
     - 46.844

Macro model
-----------

The kit's Liberty files for both macros (``fakeram7_64x256.lib``,
``fakeregfile_128x64.lib``) give each clock pin an internal power of 1.345 pJ on
the rising edge and 1.345 pJ on the falling edge, the same at both slews of the
table, with no ``when`` condition. A clock pin therefore costs 2.69 pJ per cycle,
2.69 mW at 1 GHz, whether the macro is enabled or not. The 64x256 has one clock
pin (``clk``) and the 128x64 two (``rclk``, ``wclk``), which is why S10 reads
2.703 and 5.380 mW of internal power. The signal inputs (``ce_in``, ``we_in``,
``ren_in``, ``wen_in``, addresses and data) take 0.013 pJ per transition, and
the data inputs give the same value under either state of the write enable.
The outputs have no internal power. Leakage is 128.9 uW per macro. The copies
that sign-off reads (``power/macro0.lib``, ``macro1.lib``) differ from the kit's
files only in the read-data arc, whose ``rising_edge`` timing type is made
``combinational`` so that the activity passes through to the output nets.

So in release 1.0 the macros' power is fixed by the clock and the IR
estimates. Run S10 gives 16.165 mW of internal power in the four macros, and
16.14 mW of that is clock pins. Only a gate on each macro clock, or a macro that
is not clocked at all, can cut it.

Back-pressure run
-----------------

The workload shows no back-pressure. To see the staging buffer with a backlog we
ran the power check on the release databases with the workload set to the
bench's back-pressure run. The runs were made in a clean clone of the release
commit (``be44312``), whose build folder holds the release build, from
configurations written into the build folder that include the committed ones::

    include = "signoff/cce_slice.toml"

    [power]
    workload = "test=backpressure,seed=2"

The first try gave the workload as ``test=backpressure +seed=2``, which the
check reads as a run named ``test=backpressure`` with one more plusarg, and
both levels refused it at once::

    ERROR power        0 of 1 items passed, 76 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload, test=backpressure,seed=2, test=history, ...
    SIGNOFF FAIL cce_slice_bp (not signed off): 0 passed; failed: power; not run: lock, design, ...

The run's name is ``test=backpressure,seed=2``, and with it both levels passed.
``--only power`` extracted its own parasitics, so no other group was needed::

    signoff run build/power_bp/cce_slice_bp.toml --only power -j 4 --out build/signoff/bp_slice
    PASS  power        3 of 3 items passed, 428 s
    figures: power_mw=36.513
    SIGNOFF PARTIAL cce_slice_bp (not signed off): 1 passed; not run: lock, design, ...

    signoff run build/power_bp/vyatka_cce_bp.toml --only power -j 4 --out build/signoff/bp_strip
    PASS  power        5 of 5 items passed, 131 s
            note: each cce_slice counts with the 46.84 mW of its own run
    figures: power_mw=383.94
    SIGNOFF PARTIAL vyatka_cce_bp (not signed off): 1 passed; not run: lock, design, ...

Run ``vyatka_cce_bp`` still counts each slice with the 46.84 mW of the slice's
workload run, which is the check's default for a hardened block. Run
``vyatka_cce_bp_slices`` adds ``macro_mw.cce_slice = 36.51314942430392`` (run
``cce_slice_bp``) to the same configuration and gives 301.30 mW. Run
``cce_slice_wl`` is the workload with this way of configuring, as a check, and
gives S10's figures to every digit. Run ``cce_slice_bp_tail`` counts the
back-pressure run only from 3,736 to 3,950 ns (``from_ns``, ``to_ns``), the
214 cycles after the bench releases slice 0's held output stream with 146 beats
taken in. Every run annotated 100% of its pins.

.. list-table:: Slice power by run, release databases (mW)
   :header-rows: 1

   * - run
     - workload
     - counted
     - macro
     - sequential
     - combinational
     - clock
     - total
   * - S10
     - ``test=workload``
     - 8,253.5 ns
     - 30.314
     - 5.209
     - 6.542
     - 4.778
     - 46.844
   * - ``cce_slice_wl``
     - ``test=workload``
     - 8,253.5 ns
     - 30.314
     - 5.209
     - 6.542
     - 4.778
     - 46.844
   * - ``cce_slice_bp``
     - ``test=backpressure,seed=2``
     - 4,013.5 ns
     - 29.836
     - 1.852
     - 2.219
     - 2.606
     - 36.513
   * - ``cce_slice_bp_tail``
     - ``test=backpressure,seed=2``
     - 3,736 to 3,950 ns
     - 30.319
     - 5.022
     - 6.352
     - 4.703
     - 46.396

.. list-table:: Strip power by run, release databases (mW)
   :header-rows: 1

   * - run
     - workload
     - each slice
     - top's own logic
     - total
   * - T13
     - ``test=workload``
     - 46.844 (S10)
     - 11.820
     - 386.569
   * - ``vyatka_cce_bp``
     - ``test=backpressure,seed=2``
     - 46.844 (its own workload run)
     - 9.194
     - 383.943
   * - ``vyatka_cce_bp_slices``
     - ``test=backpressure,seed=2``
     - 36.513 (``cce_slice_bp``)
     - 9.194
     - 301.299

.. list-table:: Macro access rate by run (each pair of macros has equal duties)
   :header-rows: 1

   * - run
     - ``rb_valid`` duty
     - history ``ce_in`` (``we_in``)
     - staging ``ren_in``
     - staging ``wen_in``
     - staging access rate
   * - S10
     - 0.969
     - 0.485 (0.242)
     - 0.969
     - 0.969
     - 0.969 to 1.000
   * - ``cce_slice_bp``
     - 0.483
     - 0.154 (0.077)
     - 0.309
     - 0.309
     - 0.309 to 0.618
   * - ``cce_slice_bp_tail``
     - 0.481
     - 0.470 (0.234)
     - 0.974
     - 0.439
     - 0.974 to 1.000

The whole back-pressure run draws less than the workload. Its input offers a
beat in only 48% of cycles (random gaps of up to 60% per phase), and its tiles
are mixed content, so the slice is idle much of the time. Note that the
release 1.0 macros draw nearly the same power in both runs, because their
clocks run free. The tail is the case that matters for release 1.1. While the
buffer drains, it is read in 97.4% of cycles, although beats arrive in only 44%
of them, and the slice draws 46.40 mW, as much as in the workload. Each slice
of the strip runs the back-pressure run with its own random phases, and only
slice 0 is counted (``dut.g_slice[0].u_slice``), so ``vyatka_cce_bp_slices``
stands for eight slices that all behave as slice 0.

Levers for release 1.1
----------------------

These are estimates from the figures of run S10, made before any of the
changes is built. The per-cell figures are read from S10's ``instances.tsv``.

- A free-running SDFHx1 with still data takes 1.253 uW (the 17 flops of
  ``u_bist``), which is its clock pin. The 128 flops of
  ``u_input/beat_data``, clocked in 99% of cycles and loaded with a random
  beat in 97%, take 1.970 uW each (1.854 internal, 0.113 switching), plus 0.15 uW
  in the INVx1 that each drives from QN.
- The gated clock of ``u_input`` runs through 25 BUFx24 that draw 0.372 mW for
  its 130 flops, which is 2.86 uW per flop of tree.
- An ICGx2 draws 0.38 uW when closed, 1.3 uW open in half the cycles and
  2.6 uW open in every cycle.
- An AO21x1 whose output toggles in about half the cycles draws 0.37 uW (the
  median of 448 such cells).

(a) One clock gate per macro, open in any cycle with a read or a write. A
history macro then sees its clock in 48.5% of cycles and saves
2.69 x (1 - 0.485) = 1.39 mW, and 2.77 mW for the pair, plus 0.03 mW in the two
``clkbuf_sram`` buffers behind the gates. A staging file works in at least
96.9% of cycles, so the pair saves at most 2 x 5.38 x 0.031 = 0.33 mW, and
nothing in steady state.

(b) Staging bypass. While the buffer is empty a beat takes two 128-bit
register stages, and the staging files stay idle. At full rate without
back-pressure the buffer stays empty, so we count every beat of the workload as a
bypass beat. The run of release 1.1 will show whether that holds. With the gates of (a) the
staging files then lose the rest of their clock power (10.43 mW), their read
data switching (0.56 mW) and the power of their clock buffers (0.07 mW). Their
leakage (0.26 mW) and their IR estimates (5.0 mW) stay. The 256 new flops
cost 256 x 2.12 uW = 0.54 mW, of which 0.32 mW is their clock pins, and the
128-bit read-data mux about 0.05 mW.

(c) New cells. The two stages need their own clock tree, about
256 x 2.86 uW = 0.73 mW if the tree builder treats them as it treated
``u_input``. The six ICGx2 gates (four macros, two stages) add under 0.01 mW.

Gating the two stages changes nothing in the workload, where both are loaded
in 97% of cycles. It pays when the bypass is not taken. Gated stages then stop
with their tree, while free-running ones would still draw about
256 x (1.25 + 2.86) uW = 1.05 mW per slice.

.. list-table:: Estimated slice power after each lever, workload (mW)
   :header-rows: 1

   * - step
     - change
     - slice
     - strip (8 x slice + 11.82)
   * - release 1.0 (S10, T13)
     -
     - 46.84
     - 386.6
   * - (a) history gates
     - -2.80
     - 44.05
     - 364.2
   * - (a) staging gates
     - -0.33
     - 43.72
     - 361.6
   * - (b) staging files idle
     - -11.06
     - 32.65
     - 273.0
   * - (b) 256 flops and read mux
     - +0.59
     - 33.24
     - 277.8
   * - (c) stage clock tree and six gates
     - +0.74
     - 33.98
     - 283.7

After (a) and (b) we expect about 34.0 mW per slice and 283.7 mW for the
strip, 3.0 mW and 25 mW under the targets. Of the 34.0 mW, 13.0 mW are the IR
estimates and 2.61 mW the history macros' own clock at 48.5%.

The backlog case
----------------

The workload never shows what happens after a stall at full rate. The buffer
drains at most one beat a cycle, and at full rate one beat arrives in every
cycle, so the backlog stays until the input pauses. The bypass is never taken
then, and the staging files are written and read in every cycle. In release
1.0 that costs the same as the workload, because the macros' clocks run free.
After release 1.1 the lever (b) is lost in this state, and (a) saves only the
history part.

.. list-table:: Estimated slice power with a backlog after release 1.1 (mW)
   :header-rows: 1

   * - case
     - basis
     - release 1.0
     - release 1.1 estimate
   * - sustained backlog at full rate
     - staging 100%, history 48.5% (S10 rates)
     - 46.84 (S10)
     - 44.1 (strip 364.6 if every slice is in it)
   * - draining backlog, ``cce_slice_bp_tail``
     - staging 97.4%, history 47.0%
     - 46.40
     - 43.3
   * - whole back-pressure run, ``cce_slice_bp``
     - staging 30.9% to 61.8%, history 15.4%
     - 36.51
     - 24.5 to 27.9 with (a) alone, lower with (b)

The backlog case misses the 37.0 mW target by about 7 mW, and a strip whose
slices are all in it would draw about 365 mW against 309.0 mW. The targets are
stated for the workload, so release 1.1 can meet them, but its record should
give this case with it. For the whole back-pressure run the activity cannot
tell which beats found the buffer empty, so the share of (b) there is not
known.

What was run and what was not
-----------------------------

- Read: the sign-off folders of S10 and T13 (``report.json``,
  ``power/power.tcl``, ``power/clocks.tcl``, ``power/clocks.log``,
  ``power/power.log``, ``power/instances.tsv``, ``power/macro*.lib``,
  ``activity/activity.tcl``) and the kit's Liberty of both macros.
- Run on the release databases, each with its own ``--out`` and four threads:
  ``cce_slice_bp``, ``vyatka_cce_bp``, ``vyatka_cce_bp_slices``, ``cce_slice_wl``
  and ``cce_slice_bp_tail`` (above). All five passed their power check. Two at
  most ran at a time. The IR check was not run on the back-pressure activity.
- ``scripts/power_table.py`` was run on S10, T13 and the five runs, and passed
  on each. It refused a copy of S10's folder with ``instances.tsv`` cut at
  5,000,000 bytes, the same cut at line 60,000, and S10 without the macro
  estimates, each with exit status 1::

      power_table.py: .../power/instances.tsv:43406: 3 fields, expected 6: 'u_pred/_27084_\tNAND2x1_ASAP7_75t_R\t1.95'
      power_table.py: instances.tsv lacks 485 instances that activity.tcl annotates, as eco_clock_split_0
      power_table.py: macro_power_mw: 17.3145 mW here, 30.3145 mW in report.json (more than 0.5% apart)
      power_table.py: power_mw: 33.8436 mW here, 46.8436 mW in report.json (more than 0.5% apart)

- Not run: none of the levers is built, so every release 1.1 figure above is an
  estimate. The estimates leave out glitch power, as the check does, and any
  change in placement, wiring or hold buffers. The share of workload beats that
  take the bypass is assumed, not measured. The macro figures rest on the
  kit's abstract SRAM models and the specification's IR estimates, so they are
  estimates too, as the power check notes for every run.
