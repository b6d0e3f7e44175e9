VYATKA-CCE integration notes
============================

VYATKA-CCE (``vyatka_cce``) is delivered as one hardened strip that sits between
the GPU's render backends to the north and the L2 slices to the south. It
contains eight hardened compression slices (``cce_slice``) in one row and the
shared logic at its west end. The behaviour at the ports and registers is given
in the interface specification, and the design itself in the specification.
These notes give what chip integration needs to place, clock, reset and power
the strip. Test access is described in the VYATKA-CCE test description.

The figures below come from the final databases of slice run S10 and strip
run T13 and from their sign-off runs, and each names its run. Release 1.0
(runs S11 and T14, built by ``make signoff`` from a clean checkout) wrote
the same GDS and netlists byte for byte, and its release runs give SIGNOFF
PASS at both levels with the same figures.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - die
     - 1,128.168 x 194.48 um (219,406 um²), 5.80:1
     - T13
   * - core
     - 1.08 um inside the die on every side
     - T13
   * - slices
     - 128.304 x 168.48 um each, placed R0 with the lower left corner at
       x = 40.176 + 136.944s um, y = 20.04 um, so the channels are 8.64 um
     - T13, S10
   * - west region
     - x = 0 to 40.176 um, the shared logic
     - T13
   * - bands
     - 20.04 um along the south edge, 5.96 um along the north edge
     - T13
   * - signal layers
     - M2 to M7 at the top, M2 to M6 inside the slices
     - T13, S10
   * - supply layers
     - M8 and M9 carry only VDD and VSS. M7 carries the top's vertical
       supply straps beside its signals.
     - T13

The strip's final database holds VDD and VSS as special nets with no ports.
Their M9 straps under the bumps (see Power) are where the package connects.

Pins
----

The strip has 2,458 signal pins, all on the north, south and west edges, and
none on the east edge (T13).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - order
   * - north
     - 1,040
     - M5
     - above each slice s, from west to east: ``rb_ready[s]``, ``rb_valid[s]``,
       then ``rb_data[128s]`` to ``rb_data[128s+127]``, 0.672 um apart. The
       group of slice s runs from x = 79.836 + 136.944s to
       166.380 + 136.944s um.
   * - south
     - 1,322
     - M5
     - below the west region, from west to east: ``meta_valid`` (x = 1.980 um),
       ``meta_ready``, ``meta_data[0]`` to ``meta_data[127]``, ``scan_in[64]``
       to ``scan_in[67]``, ``scan_out[64]`` to ``scan_out[67]`` (x = 38.172 um).
       Below each slice s, from west to east: columns c = 0 to 3, each
       ``scan_in[8s+c]``, ``cs_data[128s+16c]`` to ``cs_data[128s+16c+15]``,
       ``scan_out[8s+c]``; then ``cs_valid[s]``, ``cs_ready[s]``,
       ``cs_last[s]``, ``cs_restart[s]``; then columns 4 to 7 in the same form.
       Slice 0's pins run from x = 42.156 to 166.476 um, and each later
       slice's 136.944 um further east.
   * - west
     - 96
     - M4
     - from south to north, about 2 um apart: ``clk`` (y = 3.996 um),
       ``rst_n``, ``scan_en``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
       ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``htrans[0]`` and ``[1]``,
       ``hwrite``, ``hsize[0]`` to ``[2]``, ``haddr[0]`` to ``[11]``,
       ``hwdata[0]`` to ``[31]``, ``hrdata[0]`` to ``[31]``, ``hreadyout``,
       ``hresp`` (y = 190.476 um)

Between the four stream columns of a slice's west half and those of its east
half there is a gap of about 23 um on the south edge, below the slice's own
``clk`` pin and its reset, BIST and test pins, which connect only inside the
strip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - functional and BIST
     - scan shift
   * - ``clk``
     - GPU core clock
     - 1.0 GHz
     - 100 MHz from the tester
   * - ``hclk``
     - fabric clock of the AHB-Lite port
     - 400 MHz
     - 100 MHz from the tester, from the same source as ``clk`` and in phase
   * - ``tck``
     - JTAG chain of the chip
     - 50 MHz at most
     - 50 MHz at most

The three clocks are asynchronous to each other in functional operation and in
BIST. Each clock's tree is built inside the strip from its pin, so the chip
delivers each clock to its pin only. The core clock's tree runs as a trunk in
the south band and a balanced tree to a leaf below each slice, which drives the
slice's ``clk`` pin and a tap for the top's registers in that column.

Insertion delay
~~~~~~~~~~~~~~~

Arrival of the clock at the clock pins of the top's own flops and latches,
from the edge at the strip's pin, in mode ``func`` (run T13). It was measured
with OpenSTA on the final database and the sign-off's extracted parasitics,
one corner a session with that corner's sign-off libraries. Each figure is
the midpoint between the early and the late arrival under the 5% derate, as
sign-off and the constraints take it, and lies within 1 ps of the arrival
without derate.

.. list-table::
   :header-rows: 1

   * - clock
     - clock pins
     - slow corner, min / mean / max
     - typical corner
     - fast corner
   * - ``clk``
     - 3,792
     - 922.6 / 958.7 / 1,062.2 ps
     - 732.8 / 762.5 / 858.3 ps
     - 623.3 / 649.6 / 744.0 ps
   * - ``hclk``
     - 122
     - 153.4 / 157.8 / 169.3 ps
     - 114.1 / 117.9 / 125.1 ps
     - 91.7 / 95.3 / 101.1 ps
   * - ``tck``
     - 137
     - 103.6 / 113.0 / 126.5 ps
     - 75.9 / 85.8 / 94.6 ps
     - 60.0 / 70.3 / 77.2 ps

The mean of each clock is the reference of that clock's port budgets (below).
The port registers of each clock stay close to it: the sign-off's port-skew
check of T13 found the farthest ``clk`` port register (of 258) 18.8 ps from
the mean at the slow corner against a limit of 50 ps, the farthest ``hclk``
port register (of 76) 5.4 ps away and the farthest ``tck`` port register (of
21) 13.5 ps away.

The slices' registers sit behind their ``clk`` pins. Arrival at each slice's
``clk`` pin in T13, measured in the same sessions, and the mean arrival at
the slice's 304 port registers behind it, which the abstract of run S10 gives
as 266.7 ps (slow), 212.0 ps (typical) and 180.5 ps (fast) from the pin:

.. list-table::
   :header-rows: 1

   * - slice
     - ``clk`` pin, slow
     - typical
     - fast
     - port registers, slow
     - against the top's mean, slow
   * - 0
     - 706.7 ps
     - 566.2 ps
     - 485.1 ps
     - 973.4 ps
     - +14.7 ps
   * - 1
     - 709.1 ps
     - 569.8 ps
     - 489.1 ps
     - 975.8 ps
     - +17.1 ps
   * - 2
     - 707.1 ps
     - 565.5 ps
     - 483.6 ps
     - 973.8 ps
     - +15.1 ps
   * - 3
     - 706.2 ps
     - 563.2 ps
     - 480.5 ps
     - 972.9 ps
     - +14.2 ps
   * - 4
     - 710.2 ps
     - 580.7 ps
     - 505.9 ps
     - 976.9 ps
     - +18.2 ps
   * - 5
     - 713.5 ps
     - 584.0 ps
     - 509.8 ps
     - 980.2 ps
     - +21.5 ps
   * - 6
     - 715.0 ps
     - 586.0 ps
     - 511.9 ps
     - 981.7 ps
     - +23.0 ps
   * - 7
     - 708.4 ps
     - 578.9 ps
     - 504.5 ps
     - 975.1 ps
     - +16.4 ps

The slices' ``clk`` pins are within 8.8 ps of each other at the slow corner,
where the trim stage after the ECO balanced them. At the other corners they
are not as close. Slices 4 to 7 come 9 to 23 ps after slices 0 to 3 at the
typical corner and 15 to 31 ps after them at the fast corner, so the pins
span 22.8 ps and 31.4 ps there. Inside a slice, the S10 sign-off puts the
clock pins of all 9,168 sinks between 279.9 and 326.9 ps from the slice's
``clk`` pin at the slow corner (mean 303.7 ps).

The project's flat timing of T13 with S10 passes. It measured at most
17.8 ps of skew at the slow corner between a top register and a slice
register that exchange data (``g_slice[1].u_bist_stage`` into
``u_bist/op_data`` of slice 1), against a target of 30 ps. The smallest hold
margin on a path through a slice port is 6.5 ps at the fast corner, from
``cs_ready[6]`` into slice 6.

Port budgets
------------

Each port has a budget outside the strip, and the strip meets its own part of
the cycle against it. For ``clk`` and ``hclk`` ports the outside delay counts
from the mean clock arrival at the strip's registers in the table above, so an
input of 450 ps must reach the pin no later than 450 ps after the clock edge
that the strip's registers see. For example, at the slow corner a render
backend register whose clock arrives with the same 958.7 ps of insertion as the
strip's registers may take 450 ps from its clock to the ``rb_data`` pin. A
register that is clocked 50 ps earlier gains those 50 ps for setup and loses
them for hold. JTAG ports count from the ``tck`` pin. The minimum outside delay
is 0 on every port, so the chip may change an input at the clock edge seen by
the strip's registers and may capture an output at that edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input outside
     - output outside
     - modes
   * - ``rb_valid``, ``rb_data``
     - ``clk``
     - 450 ps
     - 
     - ``func``, ``bist``
   * - ``rb_ready``
     - ``clk``
     - 
     - 400 ps
     - ``func``, ``bist``
   * - ``cs_valid``, ``cs_last``, ``cs_restart``, ``cs_data``
     - ``clk``
     - 
     - 400 ps
     - ``func``, ``bist``
   * - ``cs_ready``
     - ``clk``
     - 400 ps
     - 
     - ``func``, ``bist``
   * - ``meta_valid``, ``meta_data``
     - ``clk``
     - 
     - 500 ps
     - ``func``, ``bist``
   * - ``meta_ready``
     - ``clk``
     - 500 ps
     - 
     - ``func``, ``bist``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - ``hclk``
     - 1.1 ns
     - 
     - ``func``, ``bist``
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 
     - 1.1 ns
     - ``func``, ``bist``
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck`` pin
     - 8 ns
     - 8 ns
     - every mode
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 450 ps (``scan_in`` reaches only deselected scan inputs)
     - 400 ps (``scan_out`` is held low)
     - ``func``, ``bist``
   * - every port
     - its own
     - 40% of the period (4 ns)
     - 40% of the period (4 ns)
     - ``shift``

Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every output
with a load of 10 fF. The fabric releases ``hresetn`` on an ``hclk`` edge, so
its release has the budget of the other AHB-Lite inputs (1.1 ns outside,
minimum 0), and its recovery and removal are timed at the register block's
held-transfer flop and at its reset synchronizer. ``rst_n`` and ``trst_n`` are
asynchronous and have no budget. The strip bounds the path from each of them to
its flops by 1 ns without a hold check.

In T13 every port meets its budget at every corner and in every mode
(sign-off ``slack``). The smallest margins are 56.7 ps of setup on the
``meta_data`` outputs at the slow corner and 5.9 ps of hold on ``hrdata`` at
the fast corner. ``meta_ready`` has 149.9 ps of setup slack at the slow
corner.

Resets
------

The minimum lengths are those of the interface specification, section Clocks
and resets, which also lists what each reset alone clears and what it leaves.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - assertion and release
     - inside the strip
   * - ``rst_n``
     - 16 ``clk`` cycles with ``clk`` running
     - asynchronous assertion, released through a two-stage synchronizer
     - the slices, the coalescer and the BIST controller enter and leave
       reset on the same ``clk`` edge. The interface specification, section
       Clocks and resets, gives the edge counts and the transfers that can
       still happen after ``rst_n`` falls.
   * - ``hresetn``
     - 4 ``hclk`` cycles with ``hclk`` running
     - asynchronous assertion, release synchronous to ``hclk`` as AHB-Lite
       requires
     - the register block is in reset from the next ``hclk`` edge and leaves
       it at the third edge after the release. A transfer in the first cycle
       is held with ``hreadyout`` low and then completes.
   * - ``trst_n``
     - 20 ns, ``tck`` need not run
     - asynchronous, released with ``tms`` high
     - the TAP controller, its instruction (IDCODE), ``test_mode`` and its
       BIST request at once

At power-up all three resets must be asserted for their minimum lengths with
``clk`` and ``hclk`` running. ``trst_n`` is needed even in a chip that never
uses the TAP, because the TAP has no other reset. From a random state, ``tck``
with ``tms`` high reaches Test-Logic-Reset within five edges, but on the way
it can pass Update-IR with a random instruction, which can set ``test_mode`` or
request a BIST run. Without ``trst_n``, at least six such edges must be given
while ``rst_n`` is still low. The resets may be released in any order, and
each domain may be reset alone later.

``scan_en`` must be held low whenever the strip is in functional use, because
it opens every clock gate and keeps the SRAM macros idle.

Receivers of the stream and the metadata
----------------------------------------

The compressed stream of slice s goes to the L2 slice below it, and the size
codes of all slices leave on the one metadata port below the west end. A
receiver pairs, per slice, the codes with the tiles in order, and re-aligns
them at every restart by the rule of the interface specification, section
Compressed stream. The formats are given there and in sections Tile encoding
and Metadata port.

For the chip this means:

- Each slice sends a restart (one restart beat on its stream and one restart
  code among its size codes, both with the same 6-bit restart number) after
  every ``rst_n`` and after every BIST run. ``hresetn`` and ``trst_n`` alone
  cause none.
- A receiver need not be reset with the strip. It re-aligns at the restart
  whose number both sides carry and discards the codes and beats that are
  still unpaired, because codes that wait in the coalescer at a core reset are
  lost while their tiles may already have left.
- The restart numbers have no reset, so a receiver reads the first one instead
  of expecting a value, and pairs nothing before it sees the first restart on
  both sides.
- The decoder's history is cleared at each restart.
- ``cs_ready`` and ``meta_ready`` must keep the slices draining during a BIST
  request, or the run is refused (see the test description).

Test
----

The TAP, the 68 scan chains, the flops without scan and the memory BIST are
described in the VYATKA-CCE test description. For the chip:

- ``scan_in[67:0]``, ``scan_out[67:0]`` and ``scan_en`` go to tester access.
- In shift the tester drives ``clk`` and ``hclk`` at 100 MHz from one source
  in phase.
- In the chip's JTAG chain the strip's instruction register is 4 bits and its
  bypass register 1 bit. ``tdo`` has no output enable and holds its last value
  outside the Shift states, so a chain that needs a high-impedance ``tdo``
  must add the enable outside the strip.

Power
-----

The strip has one supply, ``VDD`` with ``VSS``. Both rails are fed from one
array of bumps at 50 um pitch over the whole strip, 23 columns by 4 rows
centred on the die, with ``VDD`` and ``VSS`` alternating along every row and
every column, so that no two bumps stand closer than 50 um. The M9 straps of
the two rails alternate every 4 um, and each bump's 16 um pad lands on the two
1.6 um straps of its rail under it. The IR analysis feeds the rail along those
two 16 um fingers (1,564 feed points on each rail).

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - bump centres
   * - ``VDD``
     - 46
     - (14.084 + 50i, 22.24 + 50j) um with i + j even, i = 0 to 22, j = 0 to 3
   * - ``VSS``
     - 46
     - the same with i + j odd

The strip of run T17 is signed off on this bump map: sign-off ``ir`` reads
1.57% on ``VDD`` and 1.44% on ``VSS`` for the top's grid in the workload,
against the top's 2.0% (runs/top-t17.rst).

The IR limit of the specification is 3% per rail at 1.25 times the workload's
power, which is 2.4% at that power, shared as 2.0% for the top's grid and 0.4%
for each slice. Drop in the package and the bumps is outside that budget.

Release 1.1 gates each SRAM's clock and passes beats past the staging
buffer while it is empty. Slice run S13 of release 1.1, which is signed
off, draws the figures below at the typical corner (the backlog figure is
from S12, whose netlist differs from S13's only in the ECO's repairs). The
strip of 1.1 on S13 signs off in run T17. Neither level has yet been
built as a release (one ``make signoff`` from an empty folder with
``--release``), so the hand-off views are still those of release 1.0.

.. list-table::
   :header-rows: 1

   * - workload, per slice
     - release 1.0 (S10)
     - release 1.1 (S13)
   * - random raw tiles at full rate (``test=workload``)
     - 46.84 mW
     - 34.79 mW
   * - of which SRAM (with 13.0 mW of the specification's estimates), in S12
     - 30.31 mW
     - 16.22 mW
   * - staging backlog draining at full rate
     - 46.40 mW
     - 43.49 mW
   * - strip in the workload
     - 386.6 mW (T13)
     - 290.55 mW (T17)

A backlog builds when the stream stalls at full rate and lasts until the
render backend pauses, since the staging buffer drains one beat a cycle.
In that state every slice in it draws about 43.5 mW, and a strip with all
eight slices in it about 360 mW. Plan the supply for that case, not only
for the workload.

In scan shift at 100 MHz the strip takes 100.6 mW (12.1 mW per slice),
about 144 mA per rail, and the drop of both levels together is 0.545% on VDD
and 0.519% on VSS (``scripts/ir_shift.sh``, T17 with S13, typical corner).

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` builds the hand-off views from the final
databases of both levels into ``build/handoff/``. None of them is committed.
Every view is keyed on the final stages of both levels, so make writes them
again only when the content behind those stages changes.

.. list-table::
   :header-rows: 1

   * - files
     - contents
   * - ``cce_slice.odb``, ``vyatka_cce.odb``
     - the final OpenROAD database of each level
   * - ``cce_slice.gds``, ``vyatka_cce.gds``
     - the routed layout, with the slices placed in the strip's GDS and every
       date set to zero, so that the same database always gives the same file
   * - ``LEVEL.v``
     - final Verilog netlist after routing, scan stitched, without
       physical-only cells or supply pins (the final report's netlist)
   * - ``LEVEL_physical.v``
     - the same netlist with the physical-only cells (tap cells, fillers,
       decaps) and the supply pins
   * - ``cce_slice.lef``, ``vyatka_cce.lef``
     - abstract with the outline, the signal pins, the supply pins and the
       routing obstructions
   * - ``cce_slice_CORNER.lib``
     - the slice's timing model at ``slow``, ``fast`` and ``typical``, the
       one that the strip's flow and sign-off read
   * - ``vyatka_cce_CORNER.lib``
     - the strip's timing model at ``slow`` and ``fast``; the strip's
       configuration has no typical libraries
   * - ``LEVEL_CORNER.spef``
     - parasitics extracted from the final layout at ``slow``, ``fast`` and
       ``typical``, one session each, with the final report's rules
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of ``func``, ``shift`` and ``bist`` at ``slow`` and
       ``fast``, as the timer holds them on the final database
   * - ``MANIFEST.csv``
     - size and SHA-256 of every file, the run named by ``HANDOFF_RUN``, the
       commit and whether the worktree was clean, and the hand-off key

The kit's extraction rules have one model, so the three SPEF files of a level
carry the same parasitics and differ only in their header date.

The project's SDC files read ``SIGNOFF_MODE`` and count the port budgets from
the mean clock arrival at the level's registers, measured in the session.
The hand-off copies are written by ``write_sdc`` after ``read_sdc`` in a
session with the final database, its SPEF and one corner's libraries, so the
port delays in them are numbers for that corner (for example, the strip's
``cs_ready`` inputs at 1,358.7 ps maximum in ``func`` at the slow corner on
run T13). They hold no Tcl and need no file of the project.

Each Liberty view is written in a session that has only its own corner loaded,
from an SDC without a driving cell on the clock port. With several corners
loaded, every view would get the slow clock-to-output, and with the driving cell
the clock port's buffer would be counted into every arc.

Three limits of these views follow from the flow as it stands, found by reading
it rather than by a run:

- The strip's final database has no supply ports, so its LEF will have no VDD
  or VSS pin. The chip must connect the supplies at the M9 straps of the GDS.
- The SDC takes its mode from the environment variable ``SIGNOFF_MODE`` and
  sources the sign-off tool's helper for the mean clock arrival. Outside this
  flow the port budgets of this document have to be set by hand.
- The views of release 1.0 were written by ``make handoff`` from the
  release databases at commit ``5cad0e3`` (33 files, manifest run "release 1.0: S11 and T14", clean worktree).
