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

![Routed strip, run T7: eight slices east of the shared logic, with the M7 to M9 grid](runs/vyatka_cce_routed.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, the review of its plan in `doc/design_review.rst` and
its use in a chip in `doc/integration.rst`.

## Status

The design is **not signed off**. Both levels are routed with no router
violation and have their GDS, and each has been through a full `signoff
run` in `func`, `shift` and `bist`.

- The slice (run S7) gives SIGNOFF OPEN: 26 checks pass, among them slack
  in every mode and corner (+22.3 ps setup, +17.5 ps hold), clocks,
  electrical, DRC and LVS. The one miss is IR drop, 0.449% against the
  specification's 0.4% share of the slice, at the staging macros' pins.
  Its figures are recorded in `runs/signoff.csv`.
- The strip (run T7) was routed and finished against the final views of the
  previous slice, run S6, whose abstract is the same file as S7's. Its
  routed clock tree put the slices' clock pins 79 ps apart, so it misses
  setup by 31.8 ps on `cs_ready` into the early slices, hold by 23 ps on
  BIST results out of slice 4 and by 174 ps on one TAP path in scan shift,
  and port skew (111.7 ps against 50). The ECO stage that balances the tree
  on extracted parasitics and repairs those paths works up to routing, but
  its detailed route stops on a pin without access point (DRT-1231) every
  time, so T7 without the ECO is the strip's database
  (`runs/top-eco.rst`). The sign-off rows of the strip are in
  `signoff/pending`.

Figures come from the RTL of commit `770c66d`, which is frozen. Run S7 is
the slice's flow of commit `19f5cc5` (its ECO stage found nothing to
repair); run T7 is the strip's flow of commit `d23fc33`, which had no ECO
stage yet, on the views of S6. Each figure names its run, and
`runs/runs.rst` lists the runs. A clean `make signoff` at this commit would
build the strip on S7, and keep it unrepaired if its ECO route stops again
(below).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, slice | 1.0 GHz, 5% OCV, 30 ps setup uncertainty | +22.3 ps setup in func and bist, routed and extracted (`signoff run`) | S7 |
| slice hold | met at slow and fast | +17.5 ps at the fast corner | S7 |
| core clock, slow corner, strip | 1.0 GHz | -31.8 ps setup (`cs_ready[4]` into slice 4, 8 endpoints), routed and extracted | T7 |
| strip hold | met at slow and fast | -23.0 ps in func (slice 4's BIST results), -174.2 ps in shift (one TAP path, TCK's 600 ps uncertainty) | T7 |
| skew across a slice boundary | 30 ps, flat timing | 90 ps at the slow corner (`scripts/flat_timing.sh`); sign-off port skew of the strip 111.7 ps against 50 | T7 with S6 |
| strip throughput | at least 128 GB/s | 128.02 GB/s | bench test=workload |
| first-beat latency | at most 20 cycles | 16 cycles | bench test=workload |
| slice size, `HISTORY_ENTRIES` 8 to 16 | about 27,000 instances | 48,741 cells at 8 entries (1.8 times) | S7 |
| top's own logic | about 14,000 instances | 10,088 cells after synthesis, 19,564 routed (8,775 repair buffers, most of them hold buffers for TCK) | T7 |
| SLVT share | at most 28% of the strip | 19.4% (slice 19.6%, top 13.8%), `scripts/check_strip.py` | T7 with S6 |
| slice starting utilization | 54% | 53.7% (die 128.304 x 168.48 um) | S7 |
| strip outline | about 6:1 | 1,128.2 x 194.48 um, 5.80:1 | T7 |
| channels between slices | at most 10 um | 8.64 um | T7 |
| scan chains | 8 per slice, 4 at the top, within 5% | 1,144 to 1,145 flops per slice chain, 929 to 930 at the top; all 68 shift on the final netlists of T7 and S6 | S7, T7 |
| memory BIST from the TAP | passes, fault read back | March C- passes on the final netlists, stuck bits read back with their macro | T7 with S6 |
| static IR drop | 2.0% top plus 0.4% slice | slice 0.449% (not met); strip 3.35% on VSS, 3.28% on VDD (not met) | S7, T7 |
| static IR drop in scan shift | 2.4% for both levels | 1.48% on VSS (slice 0.18%, top 1.30%), extracted parasitics (`scripts/ir_shift.sh`) | T7 with S6 |
| mutants, coverage | signoff bars | slice 93.3% (control 95%), top 96.7% (control 90%); 100% lines and branches | S7, T7, CI |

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

- Strip timing and clock balance: the ECO stage on run T7 balanced the
  slices' clock pins to within 14.5 ps and repaired every path on estimates
  for the changed nets, but its incremental detailed route stops with
  DRT-1231 on `u_coalescer/held_codes[454]/SE`, a pin whose cell and
  neighbours the ECO leaves alone. Routing that cell's neighbours again and
  running the flow's pin access first did not help. Where the router stops,
  the ECO stage now keeps the routed database as it came and says so, so
  `make signoff` goes on to sign-off with the strip unrepaired. Next: find why the router loses that
  pin's access (it has one preferred access point in the database), or
  balance the tree before routing with clock wires held to M5 and M6.
- IR drop. Slice: 0.449% against 0.4%, at the staging macros' M4 supply
  pins, which take vias only from the M5 straps that cross them; next, finer
  M5 straps over the macros in the macro grid. Strip: 3.35% against 2.0%
  over the slices; next, denser M7 and M8 straps.
- DRC at the strip: `top_bumps.tcl` draws each bump as a 16 um square on
  its M9 strap, and M9 may be at most 2 um wide (88 markers). The pads must
  be drawn as strap-width fingers, or left to the IR model alone.
- Crossings at the strip: the first stages of the BIST status synchronisers
  also feed scan lockup latches, because the top's chains change clock
  branch right after them. The scan stitch must keep lockups off a
  synchroniser's first stage, as it already does at a chain's end.
- Flat timing of T7 with S6 fails: setup -37.5 ps and hold -35.4 ps across
  the levels, and 90 ps of port skew across the levels against 30 ps, all
  from the same clock imbalance.
- The strip was built on the slice of run S6. A strip built on S7, with its
  final views, is the next full run.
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
    make signoff            # both levels to GDS (ECO stage included), signoff run at each, then own-checks
    make handoff            # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff
    make own-checks         # flat timing, scan and BIST netlist runs, reset run, strip, floorplan, IR in shift

`make signoff` has not yet run from a clean checkout in one go: each stage
of runs S7 and T7 was run through its own target or its recipe's commands.
`make handoff` has not run either; its commands wrote the strip's abstract
and slow timing model from run T7 by hand.

The test command is `bash .ci/run`. It took 16.4 minutes on a clean clone
with an empty HOME and four threads at commit `73609ea`, beside an ECO run
on the machine: the
testbench, mutants and coverage run beside the slice's flow through global
placement, and the top's early run reads views of the globally placed slice.
Results go to `build/`, which may be a link to a cache folder.
