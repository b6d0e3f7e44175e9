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

![Strip of run T12 by unit: eight slices east of the shared logic, the coalescer (orange) and TAP at the west end, bus stages in the south band](runs/vyatka_cce_units.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, the review of its plan in `doc/design_review.rst`, its
use in a chip in `doc/integration.rst` and its production test in
`doc/test.rst`.

## Status

The strip is **not signed off**; the slice is. Figures come from runs S10
(slice) and T12 (strip, on S10's views). S10 ran the slice's ECO, final and
abstract stages of commit `f11b272` on S9's routed database and was signed
off at `181a1ee`. T12 ran the strip's flow of commit `181a1ee` from the
floorplan (its synthesis kept from T11), and its sign-off and the own
checks of both levels ran at commit `9a76136`, whose constraints differ
from the flow's only in `shift` (below).

- The slice (run S10) gives **SIGNOFF PASS** with 28 checks. The ECO stage
  split the gated clock leaf in `u_delta` whose four flops read 60.6 ps of
  clock-pin slew in S9, and routed the slice again in full, clean. Setup is
  +37.5 ps, hold +1.6 ps, clock-pin slew 52.3 ps against 60, port skew
  14.2 ps, IR drop 0.262% on VDD and 0.283% on VSS against 0.4%.
- The strip (run T12) routed with no violation, and its ECO stage balanced
  the clock again, added 215 hold buffers to a 12 ps margin and routed the
  strip again in full, clean. Its full sign-off gives SIGNOFF FAIL with
  26 checks passed, DRC, LVS, IR, clocks, routing and crossings among
  them; `electrical` and `levels` failed only on pending rows from T11,
  which nothing fails under any more (a run of those two alone then
  passed), and `slack` stays open. In `func` and `bist` setup is +62.1 ps (T11: +40.9 ps);
  hold misses by 5.2 ps at the fast corner on one endpoint inside slice 6's
  BIST bus stage (T11: -10.2 ps on eight); clock slew, port skew
  and crossings pass, and the one slew pin of T11 is gone; IR drop is 1.71% on VDD and 1.61% on VSS
  against 2.0%. In `shift` the slices' `scan_en` paths now pass, because
  the flow times `scan_en` at the shift cycle; the register block's hclk
  scan flops still miss by 5.0 ns, because `scan_en`'s 4 ns budget outside
  counts against the core clock and the crossing bound of 1 ns applies to
  them.
- The project's own checks on the final databases of T12 and S10:
  scan shift through all 68 chains, March C- from the TAP with a stuck bit
  read back through the TAP and the register block (each with its bad run
  refused), the four-state reset run, the SLVT share (18.7%), the
  floorplan and scan targets and IR drop in scan shift (0.509%) pass.
  Flat timing fails: in `func` and `bist` setup is +37.5 ps and
  hold +18.8 ps at the slow corner, but hold is -8.9 ps at the fast corner
  on 21 endpoints (the worst ten are `cs_ready[5]` and `cs_ready[6]` into
  their slices and one bus stage), skew across the slice boundary is 44.6 ps against 30 (slice
  4's bus stages about 40 ps ahead of the slice, T11: 34.3 ps), and in
  `shift` the register block's `scan_en` crossing misses as in sign-off.

Each figure names its run, and `runs/runs.rst` lists the runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, slice | 1.0 GHz, 5% OCV, 30 ps setup uncertainty | +37.5 ps setup in func and bist, routed and extracted (`signoff run`) | S10 |
| slice hold | met at slow and fast | +1.6 ps at the fast corner | S10 |
| core clock, slow corner, strip | 1.0 GHz | +62.1 ps in func and bist; in shift -5,012.5 ps from `scan_en` into the register block (below) | T12 |
| strip hold | met at slow and fast | -5.2 ps at the fast corner on 1 endpoint inside slice 6's BIST bus stage | T12 |
| clock-pin slew | 60 ps at typical | slice 52.3 ps; strip passes | S10, T12 |
| port skew | 5% of the period | slice 14.2 ps; strip passes (sign-off `clocks`) | S10, T12 |
| skew across a slice boundary | 30 ps, flat timing | 44.6 ps at the slow corner (`scripts/flat_timing.sh`, FAIL) | T12 with S10 |
| strip throughput | at least 128 GB/s | 128.02 GB/s | bench test=workload |
| first-beat latency | at most 20 cycles | 16 cycles | bench test=workload |
| slice size, `HISTORY_ENTRIES` 8 to 16 | 48,740 cells (frozen netlist; first estimate 27,000) | 48,742 cells at 8 entries | S9, S10 |
| top's own logic | 10,669 cells (frozen netlist; first estimate 14,000) | 10,549 cells after synthesis (sign-off `size`), 21,591 logic cells routed, most of the rest hold buffers for TCK | T12 |
| SLVT share | at most 28% of the strip | 18.7% (top 9.4%), `scripts/check_strip.py` | T12 with S10 |
| slice starting utilization | 54% | 53.7% (die 128.304 x 168.48 um) | S8, same outline and placement in S9 and S10 |
| strip outline | about 6:1 | 1,128.2 x 194.48 um, 5.80:1 | T12 |
| channels between slices | at most 10 um | 8.6 um | T12 |
| scan chains | 8 per slice, 4 at the top, within 5% | 1,145 flops in every slice chain, 962 to 963 at the top; all 68 shift on the final netlists | T12 with S10 |
| memory BIST from the TAP | passes, fault read back | March C- passes on the final netlists, a stuck bit read back with its macro through the TAP and the register block | T12 with S10 |
| static IR drop | 2.0% top plus 0.4% slice | slice 0.262% on VDD, 0.283% on VSS; strip 1.71% on VDD, 1.61% on VSS (386.5 mW) | S10, T12 |
| static IR drop in scan shift | 2.4% for both levels | 0.509% on VDD, 0.499% on VSS (slice 0.107%, top 0.403%), extracted parasitics (`scripts/ir_shift.sh`) | T12 with S10 |
| mutants, coverage | signoff bars | slice 93.3% (control 95%), top 96.7% (control 90%) on the RTL of b995def; `mutants` and `coverage` pass in the sign-off of S10 and T12 | RTL runs, S10, T12 |

## RTL freeze

The RTL was frozen at commit `770c66d`. Four changes followed, each with a
run's report as its reason: the slice's input register is gated on
`rb_ready` instead of `rb_valid` (`5180d0b`) and the coalescer had a skid
register at the metadata port (`a897126`), both from run T9b; the slice
registers its `rst_n` once by its pin, with one more reset stage for the
coalescer and the BIST controller, and the coalescer's output is a buffer of
two entries whose read pointer is all that `meta_ready` moves (`b995def`),
both from run T10. The planned instance counts are the frozen netlist's
(48,740 cells per slice at `HISTORY_ENTRIES` = 8, 10,669 for the top's own
logic), because no depth in the accepted range comes near the first
estimate of 27,000 (`runs/slice-size.rst`); that estimate left out the two
encoders' 512-bit stage registers and the 20-beat output queue. The outlines
are unchanged:

| level | die | core | measure |
|---|---|---|---|
| slice | 128.304 x 168.48 um | 1.08 um margin on every side | 53.7% of the core at the start of placement |
| strip | 1,128.168 x 194.48 um | slices from x = 40.176 um, 8.64 um channels | aspect 5.80:1 |

A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- `scan_en` into the register block's hclk scan flops in `shift`
  (-5.0 ns): the specification's shift budget puts 4 ns outside against
  the core clock, and its crossing bound of 1 ns on `set_max_delay` then
  holds these flops. A second reference against `hclk` makes every
  core-clock scan flop a crossing, and the landing checks' early sign-off
  refused a false path as an unbounded crossing. The next step is one clock
  for `clk` and `hclk` in `shift`, where the tester drives both from one
  source, with the hold of functional crossings in capture handled apart.
- Strip hold at the fast corner: -5.2 ps on one bus-stage endpoint at
  sign-off, and -8.9 ps on `cs_ready` inputs into slices 5 and 6 in flat
  timing, where the slice's own clock tree takes its 5% derate. Next: a hold
  ECO on the routed database that keeps the clock nets' wires, so that the
  route after it does not move the arrivals.
- Skew across the slice boundary, 44.6 ps against 30 in flat timing: the
  ECO balances the clock on placement estimates of its new nets and then
  routes every net again, clock nets included, so slice 4's bus stages end
  about 40 ps ahead of the slice. Next: keep the clock wires in the ECO's
  route, or balance the bus-stage leaves on the extraction after it.
- The strip's sign-off of T12 still carried the pending rows of T11 for the
  slew pin and for the slice's report; both pass now and the rows are gone,
  so the next full run judges them afresh.
- `make signoff` has not run in one go from a clean checkout, and no
  release run has been made. The test description and integration notes
  still quote runs S8 and T10 for insertion delays, chain lengths and
  places.
- Survivors of the mutants that cannot show at the ports are listed with
  their reasons in `runs/mutants.rst`.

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
    make -j3 handoff NUM_CORES=1 HANDOFF_RUN=T12   # hand-off views of both levels in build/handoff
    make own-checks         # flat timing, scan and BIST netlist runs, reset run, strip, floorplan, IR in shift

`make signoff` has not yet run from a clean checkout in one go. For run
S10, `make NUM_CORES=10 eco-slice final-slice abstract-slice` ran the
slice's ECO on S9's routed database and `make signoff-slice
SIGNOFF_ARGS="--record -j 4"` signed it off. For run T12, `make
NUM_CORES=10 final-top` took the strip from the floorplan to GDS, ECO
included, and `make -o build/vyatka_cce/final.gds -o
build/vyatka_cce/floorplan.odb signoff-top SIGNOFF_ARGS="--record -j 8"`
ran its sign-off, with the `-o` holding T12's stages after the later change
to the constraints of `shift`. The own checks ran as their make targets one
by one with the same `-o`: `make own-checks` runs each check in a make of
its own, which does not pass `-o` on and would have rebuilt the strip.

Each stage is keyed on the content of the scripts that its own level
sources, and the strip's stages on the slice's views and GDS rather than on
the slice's scripts. The final stages set every date in the GDS to zero
(`scripts/gds_stamp.py`), so a GDS written again from the same database has
the bytes that sign-off judged.

`make handoff` writes, for both levels, the final database, the GDS, the
netlist without physical-only cells and one with them, the LEF, SPEF at the
slow, fast and typical corners and the SDC of each mode at the slow and fast
corners, with the slice's Liberty at three corners and the strip's at two.
`build/handoff/MANIFEST.csv` lists each file's size and SHA-256, the run
named by `HANDOFF_RUN`, the commit and whether the worktree was clean. It
ran on the final databases of runs T12 and S10 (`HANDOFF_RUN="T12 with
S10"`, with `-o` on the strip's final and floorplan stages): 33 files, three
sessions of one thread at a time, at commit `9a76136` with the records of
these runs not yet committed.

The test command is `bash .ci/run`. It took 21 min 11 s on a clean clone
with an empty HOME at commit `c88af09`, with the machine otherwise idle
(28 min 28 s at `9a76136` at low priority beside the strip's ECO route). The testbench, mutants and coverage run beside the
slice's flow through global placement, and the top's early run reads views
of the globally placed slice. Results go to `build/`, which may be a link to
a cache folder.
