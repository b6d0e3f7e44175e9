Strip run T12: scan enable at the shift cycle, port reference, hold margins
==========================================================================

Run T12 is the strip on S10's views with the changes that T11's sign-off
and flat timing asked for:

- ``scan_en`` in ``shift`` took each clock's scan flops against that
  clock's own edge, with the paths from one clock's reference through
  ``scan_en`` to the other clock's flops cut. T11 had applied the crossing
  bound of one core period to ``scan_en`` into the register block's hclk
  scan flops (-5.2 ns). The landing checks' early sign-off then refused
  the cut (``crossings/shift: clk to hclk: no bound on the paths to
  u_regs/u_idle_gate/u_icg/SE``), and a bound of one shift cycle breaks the
  specification's limit of 1 ns on ``set_max_delay``. The constraints of
  ``shift`` went back to one reference, and the miss stands (see Open).
- The flow's mode times ``scan_en`` at the shift cycle, a multicycle of 10
  with the shift budget outside, in place of a setup false path. T11's tree
  was slew buffers alone, 3.3 ns to slice 7, and missed shift setup by
  727 ps in flat timing. The netlist scan bench now asserts that
  ``scan_en`` changes only between ``clk`` edges at least 10 ns apart, and
  its bad run at a 5 ns shift cycle fails on it.
- The port budgets count from the strip's own registers in flat timing too,
  as in sign-off where the slices are blocks. With the slices' registers in
  the mean, T11's flat run read -9.2 ps of hold on ``meta_data``.
- The flow repairs the hold of inputs that end in a slice with 12 ps more,
  for the 5% derate on the slice's own clock tree that flat timing applies
  and the slice's view does not carry (``scan_in[54]`` into slice 6: -10.2 ps
  at sign-off, -20.4 ps flat, on T11).
- The ECO repairs the strip's hold to 12 ps, since T11's full route after
  the ECO took up to 17 ps from paths that it had left at 0.
- The bus-stage registers of each slice are balanced to the slice
  registers' mean arrival, not only through their tap's mean. T11's slice 0
  BIST stage was 25 ps ahead, and flat timing read 34.3 ps of boundary skew.

A first start (T12a) stopped in the global-route stage::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    10# sta::dbNetwork::vertexId(sta::Pin const*) const
    12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

``scan_en`` then had input delays against both clocks, each with a
register's clock pin as reference in the flow's two-corner sessions. The
shift hold repair of the tree stage left the hclk delay in the saved
constraints, and the next stage's reading of the flow's mode, which sets
only the clk delay, replaced it, after which OpenSTA read the deleted
reference pin. ``scan_en`` then took the hclk reference only in sessions of
one corner, where the reference is a number (commit 181a1ee), and the run
was started again from the floorplan. The constraints that T12's stages
read differ from the ones committed with this record only in the setup of
``scan_en`` into the register block's hclk scan flops in ``shift``, which
the flow reads for hold repair alone, so T12's database is signed off with
the committed constraints and ``make -o`` holds its stages.

Flow
----

``make NUM_CORES=10 final-top`` ran every stage from the floorplan on the
files of commit 181a1ee, with the synthesized netlist of T11 kept (its
inputs did not change).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - placement
     - 3 min 51 s
     -
   * - clock tree
     - 6 min 32 s
     - +118.6 ps setup, -20.2 ps hold; 4,392 hold buffers; slice clk pins 688.2 to 702.8 ps, taps within 7.2 ps of their targets
   * - global route
     - 16 min 9 s
     - repair: 152 buffers, 1,867 hold buffers to the 24 ps margin; +102.1 ps setup, -2.9 ps hold after the last clock balance (31 delay buffers); no overflow
