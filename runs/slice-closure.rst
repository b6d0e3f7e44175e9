Slice closure: SRAM clocks, grid and slew margin
================================================

Run S6 failed four sign-off checks, all from two causes. Both history SRAMs
had their clock pins hung on the leaf of the register nearest to them, a
``clk_regs`` leaf whose BUFx24 sat at (64.5, 158.8) um, 30 um east of the
macros' pins and 40 um north of the lower one. That leaf's 11 registers (the
BIST check and expected flops of all four wrappers) saw 157 ps of clock slew
at the typical corner against 60, and the late arrival put them 51.9 ps from
the mean of the port registers against 50. The same buffer was the worst IR
point of the slice::

    drop/VSS: 1.231 % (at most 0.4), 8.62 mV at clkbuf_4_10__f_clk_regs (64.53, 158.76)

It sat at the end of a row segment that ends at the staging macro's halo, so
its rail was fed from one M5 strap 4.5 um away. All 145 cells over 0.4% were
in the rows beside the staging macros. The remaining misses were slew on the
history BIST data fan-out (106 pins, worst 353.8 ps against 320, only on
extracted wires) and the eight ``scan_out`` ports, driven straight by their
``test_mode`` gates.

Run S7 kept the netlist, outline and pins of S6 and changed the flow:

- each SRAM gets a clock buffer of its own beside its clock pins, fed from
  the net above that leaf (``flow/scripts/cts_post.tcl``),
- M5 straps at a 2.7 um pitch instead of 5.4; M6, the slice's supply pins,
  is unchanged, so the abstract is the same file as S6's,
- repair keeps 20% of slew and 10% of capacitance margin,
- the scan stitch puts a BUFx4 between each ``scan_out`` gate and its port,
- hold repair keeps 25 ps (15 in S6), because flat timing reads hold inside
  a block a few ps worse than the block alone.

.. list-table::
   :header-rows: 1

   * - stage
     - S6 setup / hold (ps)
     - S7 setup / hold (ps)
     - note
   * - clock tree
     - +12.8 / +15.0
     - +40.6 / +4.3
     - S7 inserted 7,757 hold buffers, S6 4,568
   * - global route
     - 
     - +16.2 / +25.0
     - 352 more hold buffers, no overflow
   * - routed, extracted (flow)
     - 
     - +22.3 / +17.4
     - no slew or capacitance miss
   * - ``signoff run``
     - +33.2 / +1.8
     - +22.3 / +17.5
     - every mode and corner

Detailed routing of S7 took 1 h 20 min on six threads and peaked at 21.7 GB;
the first iteration left 27,971 violations and the ninth none. The ECO stage
found nothing to repair::

    [INFO FLW-0080] eco.tcl: before: setup 22.3 ps, hold 17.5 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0082] eco.tcl: nothing to repair, the routed database is kept

The first final database of S7 failed ``drc`` (13,425 V1 enclosures, 1,414
M3 corner spacings) and ``lvs`` (21 wires of the database missing from the
GDS). Its DEF was 42 MB against 80 MB, with wires written as chains of vias
on M1. The ECO session had extracted parasitics and then written the
database, and the extractor reorders the wires it reads. Extraction now runs
in a session of its own (``flow/scripts/eco_extract.tcl``), and the ECO
session extracts again only after writing. The database rebuilt that way
passes both.

The full ``signoff run`` of S7 passes every check but one:

.. list-table::
   :header-rows: 1

   * - check
     - S6
     - S7
   * - ir
     - 1.23% (VSS), 8.62 mV at a clock buffer
     - 0.449% (VDD), 3.14 mV at the staging macro ``u_staging/u_ram_lo``
   * - clocks
     - 157.3 ps slew on 14 pins, port skew 51.9 ps
     - pass
   * - electrical
     - 106 slew misses, 8 ports without a buffer
     - pass
   * - drc, lvs, routing, slack, power
     - pass
     - pass; power 46.9 mW

The drop left is at the staging macro's own supply pins, which take vias
only from the M5 straps that cross them. The next step is a macro grid with
M5 straps at a finer pitch over the four macros, which changes the
floorplan stage and needs a new run.
