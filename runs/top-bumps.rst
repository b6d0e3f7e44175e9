Bump array B1: both rails on one 50 um array
============================================

Until T16c each rail had its own bump array at 50 um pitch, with the VSS
array offset from the VDD array by 25 um in both directions: 88 VDD and 69
VSS bumps, each VDD bump 35.4 um from the nearest VSS bump. The
specification's bumps are at 50 um pitch over the whole strip, which leaves
room for about 92 sites for both rails together, so the sign-off figures of
T13 (1.71%) and T16c (1.27%) were read with about twice the sources that the
package gives each rail.

Change
------

``top_bumps.tcl`` places one array of 23 x 4 bumps at 50 um pitch, centred on
the die, with VDD and VSS alternating along every row and column (46 of
each). Since every bump column now carries both rails, ``top_pdn.tcl`` runs
M9 straps of the two rails alternately every 4 um over the whole strip
(1.6 um wide, 2.4 um gaps), in place of groups of four straps of one rail
under each bump column. Each 16 um pad lands on two straps of its rail, and
the stage stops if a pad finds fewer. Per rail, M9 carries 20% of the strip's
width against 12.8% before.

Estimate
--------

Both bump maps were built on a scratch floorplan of the strip with the
current scripts, the slice's views taken from its global placement (its
outline and M6 supply pins are those of the final slice), and analysed with
OpenROAD's ``analyze_power_grid`` at the typical corner (0.70 V): each slice
draws 36.3 mW (an eighth of T16c's 290.4 mW), the top's own cells, still
unplaced, are left out, and each finger of a pad is a 16 um source. This is a
development estimate, not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - bump map
     - VDD drop
     - VSS drop
   * - per-rail arrays (T16c's), estimate
     - 8.71 mV, 1.24%
     - 8.24 mV, 1.18%
   * - per-rail arrays, T16c sign-off ``ir``
     - 1.27%
     -
   * - one alternating array (B1), estimate
     - 9.50 mV, 1.36%
     - 8.62 mV, 1.23%

The tool's lines for B1::

    Net              : VDD
    Total power      : 2.90e-01 W
    Worstcase IR drop: 9.50e-03 V
    Net              : VSS
    Worstcase IR drop: 8.62e-03 V

The estimate on the earlier map lies within 0.03 points of T16c's sign-off,
so the top's 2.0% share is expected to hold on B1 without other changes to
the grid. Not run yet: the strip's sign-off ``ir`` and the project's IR in
scan shift on a strip laid out with B1.
