Release 1.0: make signoff from a clean checkout (runs S11 and T14)
=================================================================

Release 1.0 is the product of one ``make signoff`` on a fresh clone of
commit ``5cad0e3``. We call its slice S11 and its strip T14. Both came out
byte for byte as the final GDS of runs S10 and T13, which had been built
stage by stage over several runs, and both pass the release bars of
``signoff run --release``.

Build
-----

The clone's ``build`` was a link to a cache folder that held the slice's
stages up to detailed routing from an earlier fresh clone of ``78f2783``
(``make NUM_CORES=8 final-slice abstract-slice``, 2 h 4 min beside other
runs). No slice script or constraint changed between the two commits, so
every key of those stages was unchanged and make went on from the slice's
ECO. The strip had no stage in the folder and was built from synthesis.

::

    make NUM_CORES=12 -k -j3 signoff SIGNOFF_ARGS="--release --record -j 8"

A first start on commit ``0af2e9d`` failed in the strip's synthesis within
a minute, and was stopped 11 minutes in, with the slice's ECO still
running under ``-k``::

    ERROR: File `build/vyatka_cce/results/asap7/vyatka_cce/base/1_1_yosys_canonicalize.rtlil' not found or is a directory
    make[1]: *** [/opt/orfs/flow/Makefile:268: do-yosys] Error 1

Under ``make -j3`` the sub-make of the flow ran its two synthesis goals side
by side, since the flow's ``do-`` goals have no prerequisites among
themselves. The runs before had built their stages with make without
``-j``. The flow's
sub-make now gets ``-j1`` (``5cad0e3``), and the build was started again on
a new clone of that commit.

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - result
   * - start
     - 11:43:30
     -
   * - strip synthesis
     - 11:44:04
     - netlist equal to T12's
   * - slice ECO
     - 13:01:35
     - the same leaf split and full route as S10 (26,924, 6,155, 5,509, 278, 22 and 0 violations after its six passes), 12 threads beside the landing checks
   * - slice final and views
     - 13:10:11
     - GDS, LEF and the three Liberty views equal to S10's
   * - strip floorplan, placement, clock tree
     - 13:25:36
     - databases equal to T12's
   * - strip routing
     - 14:29:54
     - 0 violations after seven passes, as T12
   * - strip ECO
     - 15:02:34
     - 58 delay buffers, 23,503 nets routed again, as T12
   * - strip trim
     - 15:05:19
     - 74 chain and 10 leaf buffers, 13 cells for hold, as T13
   * - strip final
     - 15:10:16
     - GDS and netlist equal to T13's

The build took 3 h 26 min 46 s from the slice's ECO on. With the 2 h 4 min
of the earlier slice stages, a build from an empty folder takes about
5.5 hours at 8 to 12 threads.

.. list-table::
   :header-rows: 1

   * - file
     - MD5
     - equal to
   * - ``build/cce_slice/final.gds``
     - ``ac772cd34e699a934aa125ebc22138b4``
     - S10's
   * - ``build/cce_slice/final.odb``
     - ``0d4d8afd174e8bc6a961551a5c1c01f0``
     - S10's
   * - ``build/vyatka_cce/final.gds``
     - ``449161207fe76eeae712d0e465f42225``
     - T13's
   * - ``build/vyatka_cce/final.v``
     - ``1ffdc7d093c48d2dbabb56794eb0284b``
     - T13's

The strip's databases from the route stage on are 8 bytes longer than
T12's and T13's, and its SPEF differs in the date line. We did not look for
the 8 bytes. The layout and the netlist that sign-off reads are the same.

Sign-off
--------

Both sign-off steps of ``make signoff`` stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and cannot
write that file in the same run. Since the databases equal those of S10 and
T13, the committed record already holds their figures, and the two
sign-off commands were run again by hand in the same clone without
``--record``, as ``make signoff SIGNOFF_ARGS="--release -j 8"`` runs them.
``make signoff`` went on with the project's own checks (below).

``make NUM_CORES=12 signoff-slice SIGNOFF_ARGS="--release -j 8"``, 25 min
30 s, beside the strip's flow::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vyatka_cce.toml --release -j 8``, 47 min 7 s,
beside the own checks. This one was started without make, because a
second make beside the own checks' sub-makes would have rewritten the
stage keys' input lists at the same moment::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vyatka_cce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compares the main figures with ``runs/signoff.csv``, and both
runs gave the committed figures to every digit that the record keeps: setup
+56.7 ps, hold +2.9 ps, 386.57 mW and 262,640 um of wire at the strip, and
+37.5 ps, +1.6 ps and 46.84 mW at the slice.

Own checks
----------

``make signoff`` ran the own checks one after another on the release
databases once both levels were built, and every one passed. The make
ended at 15:58:51 after 4 h 15 min 21 s, with exit status 2 from the two
refused sign-off steps alone::

    make: Target 'signoff' not remade because of errors.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``
     - pass in every mode at both corners: setup +37.5 ps (``func``, ``bist``) and +357.5 ps (``shift``) at the slow corner, hold +1.6 ps inside each slice and +6.5 ps across a boundary at the fast corner, boundary skew 17.8 ps against 30 (280 pairs); each figure equal to T13's
   * - ``sim-scan-netlist``
     - ``SCAN NETLIST PASS: 68 chains`` (slice chains 1,145 flops, top chains 962 and 963)
   * - ``sim-scan-netlist-bad``
     - refused as it must be: a bypassed flop in chain 2 of the slice (8 of 68 chains failed), and ``scan_en`` changed within a 5 ns cycle
   * - ``sim-bist-netlist``
     - ``BIST NETLIST PASS``: March C- from the TAP on every macro, done 2,660 core cycles after Update-IR, a stuck bit in ``g_slice[3].u_slice.u_history/u_ram_hi/u_macro`` read back as fail-map bit 13 through the TAP and the register block, and a stuck bit in every macro as ``ffffffff``
   * - ``sim-bist-netlist-bad``
     - refused as it must be: the fail map checked against the wrong macro
   * - ``sim-reset-x``
     - ``RESET-X PASS``; the copy without ``meta_valid``'s reset refused
   * - ``check-strip``
     - SLVT 18.7% of the strip's 481,335 cells (slice 19.1%, top 9.6%), limit 28%
   * - ``check-floorplan-final``
     - pass at both levels: starting utilization 53.7%, ports on their edges in bit order, macros in R0 or MY, channels 8.6 um, chains 1,145 flops at the slice and 962 to 963 at the top
   * - ``ir-shift``
     - pass: 0.509% on VDD and 0.499% on VSS in scan shift (slice 0.107% and 0.117%, top 0.403% and 0.381%), typical corner, against 2.4%

Hand-off
--------

``make -j3 handoff NUM_CORES=1 HANDOFF_RUN="release 1.0: S11 and T14"``
ran in the same clone after the sign-off, in 4 min 7 s::

    handoff_manifest.py: 33 files, run release 1.0: S11 and T14, commit 5cad0e3f79cdb84e12e8355ca46da5434dfc68cf (clean)

23 of the 33 files equal those of the hand-off of T13 and S10 byte for
byte, among them both GDS, the four netlists, both LEF and every Liberty
view. The six SPEF differ in their date line, the slice's three slow-corner
SDC in the order of two derate lines, and the strip's database in the 8
bytes above.

Open
----

- ``make signoff`` has not built both levels from an empty build folder in
  one invocation. The slice's stages through detailed routing came from an
  earlier fresh clone in the same folder, reused by their keys, and the
  sign-off steps were run by hand after make's own refused ``--release``
  with ``--record``. Run from an empty folder, the build and the sign-off
  together would take about six and a half hours at 8 to 12 threads.
- The weaknesses listed with S10 and T13 stand, since the databases are
  theirs: thin fast-corner hold margins (+1.6 ps flat inside a slice,
  +2.9 ps at the strip's sign-off) and the slices' ``clk`` pins 31.4 ps
  apart at the fast corner after a trim that balances at the slow one.
