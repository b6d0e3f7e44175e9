Strip run T13: clock trim by threshold-voltage swaps, hclk as clk's copy in shift
=================================================================================

Run T13 is run T12's routed ECO database of the strip with one stage added
after the ECO, and the constraints of ``shift`` changed. Both answer what
T12's sign-off and flat timing left open.

Clock trim
----------

T12's ECO balanced the clock on placement estimates of its new nets and then
routed every net again, clock nets included. On the extraction of that
route the slices' ``clk`` pins spread from 728.6 to 777.1 ps at the slow
corner, slices 4 to 7 being the late ones. Each slice's bus-stage registers
stand at the west end of its column and so hang on the tap of the column to
the west, which the tree aims at that neighbour's registers. Where two
neighbours differ, the tap can meet only one of them: slice 4's 29 stage
registers were 38 ps ahead of slice 4, and flat timing read 44.6 ps of skew
across the boundary.

The new trim stage (``flow/scripts/top_trim.tcl``, ``make trim-top``)
changes no placement and no routing. It swaps the LVT buffers of the delay
chains that the tree stage put ahead of every slice leaf and every tap for
their RVT flavour (slower, about 2.8 ps a buffer at the slow corner) or
their SLVT flavour (faster), one at a time on the routed extraction, until
each arrival is as near its target as a swap can bring it. The slices go to
the middle of their range, each tap to the slices whose stage registers it
clocks, and a stage register still more than 10 ps off takes another
flavour of its leaf and of the single-load buffers above it. Hold is then
repaired by slower flavours on the data path, nearest the endpoint first,
keeping 20 ps of setup at each swapped output. A flavour has the same
footprint and pins, so the GDS changes only in its threshold-voltage
layers::

    [INFO FLW-0101] top_trim.tcl: before: stage registers at most 38.0 ps from their slice, setup 100.3 ps, hold -17.2 ps
    [INFO FLW-0102] top_trim.tcl: clk_leaf_0 from 732.6 to 750.8 ps, target 752.9 ps
    [INFO FLW-0102] top_trim.tcl: clk_leaf_5 from 775.6 to 757.6 ps, target 752.9 ps
    [INFO FLW-0102] top_trim.tcl: clk_leaf_6 from 777.1 to 759.2 ps, target 752.9 ps
    [INFO FLW-0102] top_trim.tcl: clk_tap_4 from 1038.8 to 1024.9 ps, target 1025.4 ps
    [INFO FLW-0106] top_trim.tcl: 10 leaf buffers swapped
    [INFO FLW-0103] top_trim.tcl: 74 clock buffers swapped
    [INFO FLW-0104] top_trim.tcl: flow's mode: 13 cells swapped for hold, 2 endpoints still under 2.0 ps
    [INFO FLW-0101] top_trim.tcl: after the hold swaps: stage registers at most 20.0 ps from their slice, setup 83.0 ps, hold -3.4 ps

The figures are in the flow's mode, which repairs inputs that end in a
slice with 12 ps more than sign-off asks (constraints, section on slice
inputs), so its -3.4 ps on ``cs_ready[6]`` is +8.6 ps at sign-off. Slices 5
and 6 ran out of SLVT swaps 4.7 and 6.3 ps short of the middle, and the
two ``cs_ready`` endpoints left have no slower flavour on their path (both
cells are already RVT). The outlier was ``g_slice[5].u_code_stage/stage[8]``,
31 ps late behind three balance buffers of its own, 20.0 ps after the trim.

Scan enable in shift
--------------------

In T12's ``shift`` the register block's hclk scan flops took ``scan_en``
against ``clk`` as a crossing under the bound of one core period, which a
4 ns budget outside cannot meet (-5,012.5 ps). The tester drives ``clk`` and
``hclk`` from one source in shift, so the constraints now create ``hclk``
in ``shift`` as a generated clock of ``clk`` at its own pin (commit
``7df5b52``), and paths between the two are timed as paths of one clock.
The functional crossings from ``hclk`` into core-clock ``D`` inputs
(``u_regs/meta_idle`` and the acknowledge synchronizers, 19 endpoints) then
read -769 ps of hold at the slow corner, because the core clock's tree is about 800 ps longer there.
Their hold is not checked in ``shift``: ``scan_en`` deselects ``D`` in every
shift cycle, and the test description now has the tester pulse ``clk`` or
``hclk`` in a capture cycle, never both. Scan paths end at ``SI`` or at a
lockup latch and keep their check. A ``signoff run --only timing,crossings``
on T12's database with these constraints passed every check but the hold
miss of T12.

Sign-off
--------

``make -o build/vyatka_cce/final.gds -o build/vyatka_cce/floorplan.odb -o
build/vyatka_cce/eco.odb -o build/cce_slice/final.gds -o
build/cce_slice/views/cce_slice.lef signoff-top SIGNOFF_ARGS="--record -j 8"``
ran every check on T13's final database with S10's views and GDS, at commit
``6b69d23``. The constraints committed later differ from those only in a
comment. A first start at ``657b362`` was stopped after its timing
checks, which passed in every mode and corner and failed only on the
pending row of T12's slack misses; the row was removed and the run started
again.

.. list-table::
   :header-rows: 1

   * - figure
     - T12
     - T13
   * - setup, ``func`` and ``bist``, slow corner
     - +62.1 ps
     - +56.7 ps
   * - setup, ``shift``, slow corner
     - -5,012.5 ps (116 endpoints)
     - +376.9 ps
   * - hold, fast corner, every mode
     - -5.2 ps (1 endpoint)
     - +2.9 ps
   * - port skew at the port registers, slow corner
     - passes
     - 18.8 ps (limit 50)
   * - IR drop, VDD and VSS
     - 1.71% and 1.61%
     - 1.71% and 1.61% (386.6 mW)
   * - verdict
     - SIGNOFF FAIL, 26 pass
     - SIGNOFF PASS, 29 pass

Flat timing
-----------

``make flat-timing`` on T13 with S10, every mode at both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - T12
     - T13
   * - setup, ``func`` and ``bist``, slow
     - +37.5 ps
     - +37.5 ps
   * - setup, ``shift``, slow
     - -5,012.5 ps
     - +357.5 ps
   * - hold, slow
     - +18.8 ps
     - +18.8 ps
   * - hold, fast
     - -8.9 ps (21 endpoints)
     - +1.6 ps inside every slice (S10's own worst path); +6.5 ps across a boundary
   * - skew across a slice boundary, slow
     - 44.6 ps
     - 17.8 ps (limit 30)

The run ends in::

    SIGNOFF PASS vyatka_cce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 64 min 30 s, nearly all of it DRC (3,863 s, which started with the other checks). ``record`` is not applicable in a run that
writes the record (``runs/signoff.csv``).

All six flat sessions met their figures, but the first run of the script failed
on a warning that it did not know, which OpenSTA gives for ``hclk`` in
``shift``::

    Warning 1062: generated clock hclk source pin hclk missing paths from master clock clk.

No path joins the two pins, so the timer starts ``hclk``'s latency at its
own pin, which is what the common tester source means. The script now
allows that warning by its full text, and the run was repeated (below).

Own checks
----------

Each ran as its make target with the ``-o`` above, on T13 with S10:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``sim-scan-netlist``
     - pass: all 68 chains (slice chains 1,145 flops, top chains 962 and 963)
   * - ``sim-scan-netlist-bad``
     - refused as it must be: a bypassed flop in chain 2 of the slice, and
       ``scan_en`` changed within a 5 ns cycle
   * - ``sim-bist-netlist``
     - pass: March C- from the TAP, a stuck bit read back with its macro
       through the TAP and the register block
   * - ``sim-bist-netlist-bad``
     - refused as it must be: a fail map checked against the wrong macro
   * - ``sim-reset-x``
     - pass
   * - ``check-strip``
     - pass: SLVT 18.7% of the strip's cells (top 9.6%), outline 5.80:1
   * - ``check-floorplan-final``
     - pass at both levels
   * - ``ir-shift``
     - pass: 0.509% on VDD and 0.499% on VSS in scan shift (slice 0.107%,
       top 0.403%), typical corner
   * - ``flat-timing``
     - see above

Release bars
------------

``signoff run signoff/vyatka_cce.toml --release -j 6 --out
build/signoff/t13_release`` ran on the same databases at commit ``70f4ad8``,
with ``signoff/pending`` empty, in 82 minutes beside a build of the slice::

    SIGNOFF PASS vyatka_cce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passes there against the figures that the first run wrote. This
is no release run: the databases are not those of one ``make signoff`` from
a clean checkout, and the slice's release bars were not run.

Open
----

- T13 is not built from a clean checkout: its stages up to the ECO are
  T12's, run from the floorplan at ``181a1ee``. ``make signoff`` from a
  clean checkout now runs the trim after the strip's ECO.
- Flat hold at the fast corner is +1.6 ps on a scan path inside
  ``u_delta`` of every slice, which is S10's own worst hold, and +6.5 ps on
  the worst path across a slice boundary (``cs_ready[6]`` into slice 6).
  The two ``cs_ready`` paths that the trim left under its margin have no
  slower flavour on them, so more margin there needs a hold buffer and a
  route.
- The trim balances the clock at the slow corner, where the boundary skew
  is judged. RVT and SLVT buffers do not scale alike across corners, so the
  slices' ``clk`` pins are 8.8 ps apart at the slow corner and 31.4 ps at
  the fast one (one corner a session, OpenSTA on the final database).
  Every hold check and the port skew at every corner pass.
