Strip run T19: timing repair after the last clock balance
=========================================================

T19 is the strip of commit ``270391c`` on slice S13, built by ``make
NUM_CORES=14 -k -j3 signoff-top own-checks SIGNOFF_ARGS="--record -j 8"``
from the clock-tree stage on (synthesis, floorplan and placement were kept
by their keys from T18). It was made to mend the flat-timing miss of run
T18 (``top-t18.rst``), where inputs ``cs_ready[4]`` to ``[6]`` missed setup
inside their slices by up to 26.2 ps.

Cause and change
----------------

In T18 two stages repaired hold ahead of a clock balance in the same
stage. The clock-tree stage repaired on placement estimates and then
balanced the leaves and taps on its own global route. The global-route
stage repaired on its first route, routed again from scratch and balanced
on that route. A hold buffer put in against the arrivals before a balance
can be surplus after it. After T18's last balance ``cs_ready[4]`` stood at
+76.5 ps of hold against the stage's 24 ps margin and -5.9 ps of setup.

Commit ``270391c`` changes both stages:

- The clock-tree stage balances first (on placement estimates, then on its
  own global route) and repairs setup, hold and shift hold after the last
  balance.
- The global-route stage cannot do the same. Once the balance has edited
  the database, the resizer stops with EST-0104 (inconsistent parasitics
  state). Probes on T18's global-route database gave EST-0104 for
  ``remove_buffers`` and ``repair_timing`` after an edit inside an
  incremental route, and again after a full global route and new
  global-route parasitics. On placement estimates the repair ran, read the
  worst hold as -47.5 ps where the global route read +7.3 ps, put in 1,844
  buffers, and the session crashed (signal 11) in the incremental route
  that followed. So after its balance the stage now bypasses, in the
  database, every hold buffer whose hold slack at both corners less its own
  delay is still 24 ps or more, largest surplus first and judged again on
  the timing as it stands, and puts one back where its loads then miss the
  margin in scan shift (``remove_surplus_hold_buffers`` in
  ``top_repair_procs.tcl``).

On T18's global-route database this bypassed 201 buffers (82 put back for
shift) and took ``cs_ready[4]`` from -5.9 to +115.7 ps of setup and from
+76.5 to +36.6 ps of hold. The worst setup went from -5.9 to +16.4 ps and
the worst hold stayed at +7.3 ps, in the flow's mode and in shift.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - T18
     - T19
   * - clock tree, flow's view
     - setup +80.0 ps, hold -7.1 ps
     - setup +78.7 ps, hold +10.0 ps (4,226 hold buffers after the balance)
   * - global route, end of stage
     - setup -24.5 ps, hold +1.1 ps (port budgets before the balance)
     - setup +22.1 ps, hold +3.2 ps (constraints read again after the balance); 162 buffers bypassed, 127 of them put back
   * - global route, probe (new route, constraints read again)
     - ``cs_ready[4]`` setup -5.9 ps, hold +76.5 ps
     - ``cs_ready[4]`` setup +117.2 ps, hold +33.9 ps; worst setup +24.1 ps, hold +2.7 ps
   * - detailed route
     - 5,627 violations after the first pass, none after the seventh iteration
     - 5,721 after the first pass, none after the seventh iteration (1 h 15 min)
   * - ECO, before its repair (routed extraction)
     - setup -64.9 ps, hold -34.2 ps
     - setup +19.1 ps, hold -41.0 ps; no setup miss, 79 hold buffers
   * - ECO route
     - clean at the eleventh iteration
     - clean at the eleventh iteration (1 h 16 min)
   * - trim, flow's view
     - +11.2 / +0.4 ps before, +4.4 / +6.2 ps after
     - +4.5 / +6.1 ps before, +2.8 / +10.3 ps after the clock trim, +2.6 / +10.3 ps at the end
   * - final report
     - passed
     - stopped: PSM-0069, check connectivity failed on VDD

The final stage's report stopped on 61 ``PSM-0039`` warnings
(``Unconnected instance hold11005/VDD`` and so on). Every one of the 61
was a hold buffer that the global-route stage had put back for scan
shift: the bypass recreated it in R0 at its old place, and all 61 stood in
MX rows, so their VDD pins lay on the VSS rail. No GDS was written and
sign-off did not run on T19.

Flat timing on the trimmed database
-----------------------------------

``scripts/flat_timing.sh`` was run on T19's trimmed database with the
trim's own extraction (``5_5_trim_before.spef``; the trim changes only
threshold-voltage flavours, so the wires are those of the extraction) and
S13's final database, all three modes at both corners. Every session
passed:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, slow
     - +2.6 (``meta_data[104]``)
     - +29.0
   * - func, fast
     - +155.6
     - +5.8
   * - bist, slow
     - +2.6
     - +29.0
   * - shift, slow
     - +348.2
     - +29.0
   * - shift, fast
     - +480.2
     - +5.8

The ten worst setup paths at the slow corner all run from the coalescer's
``read_pointer`` to ``meta_data`` (+2.6 to +11.5 ps); no ``cs_ready``
input is among them. Skew across a slice boundary was 25.3 ps against 30.
These figures rest on a database whose 61 misplaced buffers would have
failed DRC and LVS, so they show that the mend removes the miss on
``cs_ready``, not a result that can be signed off.

Change after T19
----------------

Commit ``ec25bbd`` records each bypassed buffer's orientation and restores
it when the buffer is put back. A buffer is now put back only where its
loads miss the 10 ps to which the stage repairs hold in scan shift; with
the 24 ps flow margin T19 put back 127 of 162. On T18's global-route
database the changed step bypassed 281 buffers and put back 2, none off
its row's orientation. The strip of that commit is run T20. Its
global-route stage bypassed 162 buffers and put none back, and ended at
setup +22.1 ps and hold +3.2 ps, as T19's did. The probe on its
global-route database read ``cs_ready[4]`` at +113.2 ps of setup and
+37.7 ps of hold, the worst setup at +21.9 ps and the worst hold at
+2.7 ps in the flow's mode and in shift.

Not checked on T19: sign-off, the scan, BIST and reset netlist runs, the
SLVT share, the floorplan check and IR in scan shift, since no final
database was written. The setup margin on ``meta_data`` stays thin
(+2.6 ps in the flow's view and in flat timing).
