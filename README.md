# VYATKA-CCE

VYATKA-CCE is the lossless framebuffer color compressor between a mobile GPU's
eight render-backend clusters and L2. Each of its eight slices takes one 4x4
RGBA8 tile every four core cycles (128 GB/s for the strip) and sends the
shortest of a delta encoding against a history of recent tiles, a predictive
encoding from the tile minimum, or the raw tile. A metadata coalescer gathers
every tile's size code onto one port. An AHB-Lite register block, an IEEE
1149.1 TAP and a March C- memory BIST over all 32 SRAM macros complete the
shared logic. The target is ASAP7 at 1.0 GHz at the slow corner, with full
scan. The slice is hardened once and placed eight times in one row.

![Routed strip, run T8: eight slices east of the shared logic, with the M7 to M9 grid](runs/vyatka_cce_routed_t8.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, the review of its plan in `doc/design_review.rst` and
its use in a chip in `doc/integration.rst`.

## Status

The design is **not signed off**.

- The slice (run S7) gives SIGNOFF OPEN: 26 checks pass, among them slack
  in every mode and corner (+22.3 ps setup, +17.5 ps hold), clocks,
  electrical, DRC and LVS. The one miss is IR drop, 0.449% against the
  specification's 0.4% share of the slice, at the staging macros' pins.
  `make signoff-slice SIGNOFF_ARGS=--record` ran it in full at commit
  `cdd5819`, and `runs/signoff.csv` holds its figures.
- The strip (run T8, on the views of S7) has a full sign-off run of make's
  final database, recorded in `runs/signoff.csv`: SIGNOFF FAIL, 21 checks
  pass, crossings, DRC and LVS among them. Open are setup (-127.9 ps on
  `rb_valid[5]` into slice 5), hold (-1.7 ps at the fast corner inside one
  bus stage), port skew (110.2 ps against 50), clock slew at one lockup
  latch (64.3 ps against 60), 16 slew pins and IR drop (2.115% against the
  top's 2.0%). T8's ECO stage made setup 8 ps worse and hold 4 ps worse
  than the routed database without it, and its own route ended at 1,007
  violations; the ECO stage now keeps the routed database in that case.
- The project's own checks ran on T8's final databases, and all but the
  reset run again on T9b's (see the table, `signoff/pending` and
  `runs/top-t9.rst`).
- Runs T9 and T9b (`runs/top-t9.rst`) change the top's clock balance, the
  shift hold pass, the lockup clocks, the scan stitch's clock regions and
  the M8 straps against T8's misses. T9 stopped on congestion in its
  global-route stage. T9b (flow of commit `f435bc1`) routed with no
  violation; its routed database, finished without the ECO stage, went
  through part of sign-off: port skew passes (34.7 ps against 50, T8
  110.2), IR on VDD passes (1.717%), and VSS reads 1.61% at the slices but
  7.15% along one row of the south band below slice 0, where a clock buffer
  stands on a rail fed from far away. Setup stays at -133.4 ps on
  `rb_valid[5]`, which feeds a clock gate's enable inside the slice, and
  hold at -7.2 ps; clock slew (68.8 ps at 35 pins) and 48 slew pins are new
  misses. DRC (on the deck's 452 sampled windows) and LVS pass on T9b;
  the ECO stage and the other checks have not run on it.

Figures come from the RTL of commit `770c66d`, which is frozen. Run S7 is
the slice's flow of commit `19f5cc5` (its ECO stage found nothing to
repair). Run T8 was routed by the flow of commit `ef18d75` on the views of
S7, and its ECO and final stages ran the scripts of commit `c8a1a9d`. Run T9
ran the flow of commit `88561ba` and stopped in its global-route stage; run
T9b ran the flow of commit `f435bc1` to a routed database. Each figure
names its run, and `runs/runs.rst` lists the runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, slice | 1.0 GHz, 5% OCV, 30 ps setup uncertainty | +22.3 ps setup in func and bist, routed and extracted (`signoff run`) | S7 |
| slice hold | met at slow and fast | +17.5 ps at the fast corner | S7 |
| core clock, slow corner, strip | 1.0 GHz | -127.9 ps setup on `rb_valid[5]` into slice 5, 61 endpoints (full run) | T8 |
| strip hold | met at slow and fast | -1.7 ps at the fast corner inside one bus stage (2 endpoints); shift met | T8 |
| skew across a slice boundary | 30 ps, flat timing | 78.8 ps at the slow corner (`scripts/flat_timing.sh`, FAIL); sign-off port skew of the strip 110.2 ps against 50 | T8 with S7 |
| strip throughput | at least 128 GB/s | 128.02 GB/s | bench test=workload |
| first-beat latency | at most 20 cycles | 16 cycles | bench test=workload |
| slice size, `HISTORY_ENTRIES` 8 to 16 | about 27,000 instances | 48,741 cells at 8 entries (1.8 times) | S7 |
| top's own logic | about 14,000 instances | 10,080 cells after synthesis, 19,899 routed, most of the rest hold buffers for TCK | T8 |
| SLVT share | at most 28% of the strip | 18.9% (slice 19.1%, top 13.8%), `scripts/check_strip.py` | T8 with S7 |
| slice starting utilization | 54% | 53.7% (die 128.304 x 168.48 um) | S7 |
| strip outline | about 6:1 | 1,128.2 x 194.48 um, 5.80:1 | T8 |
| channels between slices | at most 10 um | 8.6 um | T8 |
| scan chains | 8 per slice, 4 at the top, within 5% | 1,144 to 1,145 flops per slice chain, 929 to 930 at the top; all 68 shift on the final netlists; 685 changes of clock tap in the top's chains without a lockup latch on T8 (`check_floorplan.py`, FAIL), none on T9b (pass) | S7, T8, T9b |
| memory BIST from the TAP | passes, fault read back | March C- passes on the final netlists, stuck bits read back with their macro | T8 with S7 |
| static IR drop | 2.0% top plus 0.4% slice | slice 0.449% (not met); strip 2.115% on VDD, 2.085% on VSS (T8, not met); T9b 1.717% on VDD, 7.15% on VSS along one row (1.61% at the slices), partial run | S7, T8, T9b |
| static IR drop in scan shift | 2.4% for both levels | 1.11% on VSS (slice 0.10%, top 1.02%), extracted parasitics (`scripts/ir_shift.sh`) | T8 with S7 |
| mutants, coverage | signoff bars | slice 93.3% (control 95%), top 96.7% (control 90%); 100% lines and branches | S7, T8, CI |

## RTL freeze

The RTL is frozen at commit `770c66d`; nothing under `rtl/` has changed
since. The outlines that 54% starting utilization gives from the frozen
netlist (48,741 cells with `HISTORY_ENTRIES` = 8) are:

| level | die | core | measure |
|---|---|---|---|
| slice | 128.304 x 168.48 um | 1.08 um margin on every side | 53.7% of the core at the start of placement |
| strip | 1,128.168 x 194.48 um | slices from x = 40.176 um, 8.64 um channels | aspect 5.80:1 |

A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Strip port skew (T8: 110.2 ps against 50): T9b passes with 34.7 ps by
  delaying the early leaves of port registers, on a partial run.
- Strip setup on the render-backend inputs (T8: -127.9 ps, T9b: -133.4
  ps). `rb_valid` feeds the enable of the slice's input clock gate, so the
  slice's view asks for 120 ps of setup at the slow corner and 101 ps of
  hold at the fast one against its `clk` pin, which leaves the top's path
  about 17 ps; the flow's hold pass then spends 125 ps there on an HB4
  cell. Next: keep `rb_valid` off the clock gate's enable in the slice
  (an RTL change after freeze, with T9b as its report), and a hold pass
  with buffers only ahead of the one that may use HB cells.
- Lockup latches at the top: 685 changes of core clock tap inside the top's
  chains had none on T8's final database, because the stitch and the tree
  placed gated flops in different regions. The stitch now decides the
  region and the tree follows it: T9b stitched 62 lockup latches, and
  `check_floorplan.py` passes on its final database.
- Clock slew and slew at the strip (T9b: 68.8 ps at 35 clock pins of the
  bus stages, 48 pins over the slew limit in one bus stage).
- IR drop. Slice: 0.449% against 0.4%, at the staging macros' M4 supply
  pins, which take vias only from the M5 straps that cross them, and at
  the north edge between the staging macros (0.401%); next, finer M5 over
  the macros, which needs a slice run and a strip run after it. Strip
  (T8: 2.115% against 2.0%): T9b's doubled M8 gives 1.717% on VDD and
  1.61% on VSS at the slices; one row of the south band below slice 0
  needs its own connection to the grid (7.15% at a clock buffer).
- The ECO stage at the strip: T8's ECO route ended at 1,007 violations
  (spacing between rails and the coalescer's clock nets) and lost setup;
  the stage now keeps the routed database when its route is not clean.
- Flat timing of T8 with S7 fails: setup -158.1 ps at the slow corner
  (2,084 paths across the levels, worst `rb_valid[5]` into slice 5's input
  clock gate), hold -1.7 ps at the fast corner (2 endpoints in a bus
  stage), and 78.8 ps of port skew across the levels against 30. On T9b:
  setup -160.9 ps (990 endpoints), hold -19.9 ps in shift at the fast
  corner from input ports into slice registers, 84.5 ps across the levels.
- The slice is 1.8 times its planned size with the smallest history
  (`runs/slice-size.rst`).
- Survivors of the mutants that cannot show at the strip's ports are listed
  with their reasons in `runs/mutants.rst`.

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
its built-in `read_slang`, Verilator, Icarus Verilog 13 (the four-state reset
run), OpenROAD and OpenSTA, KLayout's Python module,
Python 3.11 with pytest, and the machine's `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS counts as signed off.

## Use

    make ci                 # the landing checks (.ci/run calls this)
    make model-test         # reference model tests
    make bench              # signoff lock, design, bench, mutants, coverage at both levels
    make place-slice timing-slice
    make place-top timing-top
    make -k -j3 signoff     # both levels to GDS (ECO stage included), signoff run at each, then own-checks
    make handoff            # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff
    make own-checks         # flat timing, scan and BIST netlist runs, reset run, strip, floorplan, IR in shift

`make signoff` has not yet run from a clean checkout in one go. Its slice
part (`make signoff-slice`) ran whole on the slice's up-to-date build. For
run T8, `make final-top` took the strip from its floorplan through the ECO
stage to GDS, and `make signoff-top SIGNOFF_ARGS=--record` ran the full
sign-off on it. The own checks then ran one by one on T8's final
databases (`make -o` on the final GDS files, because `eco.tcl` had changed
after T8's ECO and make would have run that stage again). `make handoff`
has not run; its commands wrote the strip's abstract and slow timing model
from run T7 by hand.

The test command is `bash .ci/run`. It took about 18 minutes on a clean
clone with an empty HOME and four threads at commit `824b4e0`, beside other
runs: the testbench, mutants and coverage run beside the slice's flow
through global placement, and the top's early run reads views of the
globally placed slice.
Results go to `build/`, which may be a link to a cache folder.
