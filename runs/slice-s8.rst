Slice run S8: input gate on rb_ready, staging-macro straps
==========================================================

Run S8 answers two findings. The strip's run T9b missed setup by 133.4 ps on
``rb_valid[5]``, which fed the enable of the slice's input clock gate, and the
slice's own run S7 was the slice's one sign-off miss, IR drop at a staging
macro. S8 is the first slice run on RTL changed after freeze, with T9b's
report as the reason.

What changed
------------

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - change
   * - the slice's view asked 100.2 ps of setup and 104.8 ps of hold (slow
       corner) of ``rb_valid`` against its ``clk`` pin, which left the strip
       about 17 ps of the cycle
     - ``rb_valid`` reached the input register's clock-gate enable, which is
       timed against the gate's clock, well before the registers behind it
     - the input register's gate follows ``rb_ready``, and ``beat_valid``
       marks the beats taken (``rtl/cce_input.sv``)
   * - IR 0.449% on VDD at ``u_staging/u_ram_lo`` (3.14 mV), 0.401% at the
       north edge between the staging macros
     - a staging macro's M4 supply pins take current only through the vias
       of the M5 straps that cross it, 132 per rail at 2.7 um
     - the staging macros get a grid of their own with M5 at 1.35 um (264
       vias per rail); the M6 straps move 1.08 um north, so the gap above
       the last one is 1.9 um instead of 2.9 (``slice_pdn.tcl``)

The bench, coverage and mutants passed on the changed RTL with the same
survivors as before (``runs/mutants.rst``). Synthesis gave 48,740 cells (S7:
48,741).

The abstract stage now also writes the mean clock arrival at the slice's
port registers beside each view, which the strip's clock balance uses as
its target (441 registers; 276.0 ps slow, 185.2 ps fast, 218.3 ps typical).

Flow
----

``make NUM_CORES=10 final-slice abstract-slice`` rebuilt every stage. The
tree stage ended at +55.3 ps of setup and -1.6 ps of hold, and the repair
after global routing put in 354 hold buffers to its 25 ps margin. Detailed
routing took 1 h 05 min on ten threads and peaked at 24.0 GB::

    [INFO DRT-0199]   Number of violations = 27706.
    [INFO DRT-0199]   Number of violations = 5112.
    [INFO DRT-0199]   Number of violations = 331.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage found nothing to repair::

    [INFO FLW-0080] eco.tcl: before: setup 42.6 ps, hold 18.3 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0082] eco.tcl: nothing to repair, the routed database is kept

The view's arcs for ``rb_valid`` became -49.6 ps of setup and 81.5 ps of
hold at the slow corner (-70.4 and 88.5 ps at the fast one), in line with
``rb_data``.

Sign-off
--------

The first full run (``make signoff-slice SIGNOFF_ARGS="--record -j 4"``)
failed only because IR drop now passed under its pending row::

    drop/VDD pass 0.34914 % (at most 0.4), 2.44 mV at clkbuf_4_10__f_u_input/data_clock (88.938, 156.87)
    drop/VSS pass 0.27957 % (at most 0.4), 1.96 mV at hold6518 (89.559, 165.78)
    pending/* fail nothing fails under the pending row cce_slice:ir: remove the row

The row was removed and the run repeated, which gave the slice's first
sign-off pass::

    SIGNOFF PASS cce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``. DRC ran on 45 of the die's 221
windows, as the deck samples them.

.. list-table::
   :header-rows: 1

   * - figure
     - S7
     - S8
   * - setup, slow corner
     - +22.3 ps
     - +50.3 ps
   * - hold
     - +17.5 ps
     - +11.9 ps
   * - IR drop, VDD and VSS
     - 0.449%, 0.439%
     - 0.349%, 0.280%
   * - clock slew at typical
     - 50.6 ps
     - 45.4 ps
   * - port skew, slow corner
     - 25.2 ps
     - 26.6 ps
   * - power of the workload
     - 46.9 mW
     - 46.9 mW

The strip's run T10 later had make run the slice's ECO and final stages
again, because ``eco.tcl`` had changed in its strip-only part. They found
nothing to repair and wrote the same database (its ``final.odb`` hash is
unchanged) but a new GDS, which the strip's ``levels`` check did not accept
as judged. ``signoff run signoff/cce_slice.toml --record -j 12`` then ran
in full on the GDS in place and again gave SIGNOFF PASS with 27 checks and
the same figures.
