Strip routing and post-route clock balance
==========================================

Run T7 rebuilt the strip from its floorplan against the views of the final
slice of run S6, each written in a session with only its own corner loaded
and from an SDC without a driving cell. Run T6 had been built from views of
the slice after its clock tree. The clock tree balanced each tap to its
slice with 85 delay buffers, on placement estimates::

    [INFO FLW-0065] top_clock_balance.tcl: tap 0 ends 6.4 ps from its target
    [INFO FLW-0065] top_clock_balance.tcl: tap 2 ends -7.6 ps from its target
    [INFO FLW-0066] top_clock_balance.tcl: 85 delay buffers

Global routing had no overflow and closed at -1.67 ps setup and +1.33 ps
hold. Detailed routing on eight threads converged where T6's had not: 9,873
violations after the first iteration (T6: 11,760), 7 after the fifth and
none after the eighth, in 1 h 14 min at a peak of 13.4 GB. The final
database has 32,035 cells, of which 12,471 are taps and 8,775 repair
buffers (most of them hold buffers for TCK's 600 ps of hold uncertainty).

Sign-off's timing checks on T7 (``--only slack,clocks,electrical,corners,parasitics``):

.. list-table::
   :header-rows: 1

   * - item
     - T7
   * - setup, func, slow
     - -31.8 ps, ``cs_ready[4]`` into slice 4, 8 endpoints
   * - hold, func, fast
     - -23.0 ps, slice 4's ``bist_fail`` into its result stage, 22 endpoints
   * - hold, shift, fast
     - -174.2 ps, ``u_tap/state[15]`` to ``u_tap/test_mode`` (TCK)
   * - port skew, slow
     - 111.7 ps against 50, 50 of 187 port registers over
   * - slew
     - 10 pins, worst 3.66 ns on the ``test_mode`` net at the top's ``scan_out`` gates
   * - port buffers
     - ``scan_out[64]`` to ``scan_out[67]``

The cause of the first two and of the port skew is the routed clock tree.
With extracted parasitics the slices' clk pins arrive between 651 and 730 ps
at the slow corner, where the placement estimates had them within 17 ps.
The strip's port registers follow their slices, so they spread by 112 ps,
and ``cs_ready`` into the slices on the early half of the strip is timed
from the mean of registers that are up to 60 ps later than those slices.
The ``test_mode`` net is held by case analysis in every mode, so the flow's
repair never saw its slew. The TCK path is sensitized only with
``test_mode`` at 1, which the flow's mode does not set.

The ECO stage (``flow/scripts/eco.tcl`` with ``top_clock_eco.tcl``) works on
the routed database with extracted parasitics. It delays each slice's leaf
to the latest slice pin and each tap to its slice's registers, lifts the
case on ``test_mode`` for slew repair, repairs hold in the flow's mode and
then in scan shift, and buffers output ports that a gate drives directly
(six in this run: the four ``scan_out`` ports and two tied ones, which it
now leaves alone). It ran against the views of
run S7, whose abstract is the same file as S6's and whose insertion delay is
21 ps shorter (233.5 to 297.0 ps against 234.5 to 338.5)::

    [INFO FLW-0080] eco.tcl: before: setup -112.1 ps, hold -30.2 ps, 10 slew and 0 capacitance misses
    [INFO FLW-0067] top_clock_eco.tcl: slice clk pins from 723.4 to 737.9 ps
    [INFO FLW-0068] top_clock_eco.tcl: tap 0 ends -14.4 ps from its target
    [INFO FLW-0068] top_clock_eco.tcl: tap 4 ends 7.9 ps from its target
    [INFO FLW-0069] top_clock_eco.tcl: 33 delay buffers

Repair then removed 19 buffers and resized 20 cells for setup (from
-67.9 ps on ``cs_ready[2]`` to +0.1 ps on placement estimates), inserted
44 hold buffers in the flow's mode and 105 in scan shift (from -174.2 ps to
+0.1 ps), and 419 nets were routed again.

The ECO's detailed route then stopped, three times, at half of its first
iteration::

    [ERROR DRT-1231] Pin u_coalescer/held_codes\[454\]$_DFF_P_/SE does not have access point

The first attempt routed only the 419 changed nets. The second also tore up
the nets of every cell beside a new or moved one (665 nets), and the third
ran the flow's ``pin_access`` and router arguments first. The cell and its
neighbours are the same before and after the ECO, and its SE pin has one
preferred access point in the database written just before the router
starts. The cause is not found, so the strip's database stays that of T7
without the ECO, and its sign-off rows in ``signoff/pending`` are T7's. A clue
for the next attempt: the router read 207,385 guides and assigned
tracks to 91,097 vertical wires, so it took up far more than the 419 nets
whose wires the ECO removed, and its first iteration found 424 violations
at 10%, where an incremental route should find a handful. Where the
router stops, ``eco.tcl`` now keeps the routed database as it came and
warns (FLW-84), so that ``make signoff`` reaches sign-off.

Flat timing of T7 with the final slice of S6 (``scripts/flat_timing.sh``,
both netlists and SPEFs, one session per mode and corner):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - port skew across the levels (ps)
   * - func, slow
     - -37.5 / -6,928 (392 endpoints, all across the levels)
     - -24.4
     - 90.0 (target 30)
   * - shift, slow
     - +417.8
     - -24.4
     - 90.0
   * - shift, fast
     - +502.0
     - -174.2 (528 endpoints)
     - 
   * - func and bist, fast
     - not run: killed by the out-of-memory handler
     - 
     - 

The scan shift simulation passes all 68 chains and the BIST simulation from
the TAP passes, with the stuck bits read back, on the final netlists of T7
and S6. The strip's SLVT share is 19.4% and its outline 5.80:1
(``scripts/check_strip.py``).

The full ``signoff run`` of T7, with the views of S6 (``-D slice_views``):

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, bench, coverage, mutants, size, gatesim, equiv, rtl,
       structure, placement, macros, grid, routing, power, corners,
       parasitics, sdc, constrained, exceptions, goals
     - pass (mutants: 29 of 30 caught, control 18 of 20; power 385.1 mW)
   * - slack, clocks, electrical
     - as in the table above
   * - crossings
     - the first stages of ``u_regs.u_status_sync`` also feed scan lockup
       latches, since the top's chains change clock branch right after them
   * - ir
     - 3.28% on VDD and 3.35% on VSS against 2.0%, over slices 5 and 7
   * - drc
     - 88 markers of M9.W.5 (M9 at most 2 um wide) at the 16 um bump pads
       that ``top_bumps.tcl`` draws on the M9 straps, and the slice cell
       differs from S7's GDS; the deck ran on 452 of 2,260 windows
   * - lvs
     - the slice cell differs from S7's GDS; against S6's GDS
       (``-D slice_gds``) every item passes
   * - levels, record
     - open: the slice's run is S7 and SIGNOFF OPEN; no strip figures recorded
