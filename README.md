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

![Strip of run T21, the strip that the tree builds, by unit: eight slices east of the shared logic, the coalescer (orange) and TAP at the west end, bus stages in the south band.](runs/vyatka_cce_units_t21.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, the review of its plan in `doc/design_review.rst`, its
use in a chip in `doc/integration.rst` and its production test in
`doc/test.rst`.

## Status

| release | commit | state |
|---|---|---|
| 1.0 | `5cad0e3` | SIGNOFF PASS at both levels with `--release` (runs S11, T14) |
| 1.1 | not yet | slice S13 and strip T21, both built by one `make signoff` from an empty build folder at `b85252d`, give SIGNOFF PASS (28 and 29 checks, not release runs), and every own check passes, flat timing included |

Release 1.0 stays buildable from its commit: `git checkout 5cad0e3` in a
clone with an empty `build/`, then `make NUM_CORES=12 -k -j3 signoff
SIGNOFF_ARGS="--release -j 8"`. A tag `v1.0` was made on that commit where
the release was built, but tags do not travel with the repository, so the
commit is the name of the release.

**Release 1.1** is in progress. Its baseline is `runs/power-1.0.rst`: the
slice draws 46.84 mW in the workload (S10), 30.31 mW of it in the four
SRAMs, whose clocks ran free, and the strip 386.6 mW (T13). The RTL now
gives each SRAM one clock gate, open in any cycle with an access, and the
staging buffer a bypass of two 128-bit registers taken while it is empty,
with the macro path's cycles. The testbench passes unchanged on that RTL
(input 128.02 GB/s, latency 16 cycles) and every beat of the workload takes
the bypass. The flow's clock hooks feed each SRAM gate from the register
tree and drive the pins through a buffer beside the macro. A `[[goal]]` on
`power_mw` stands in each level's configuration.

The slice of 1.1 gives **SIGNOFF PASS** (28 checks, not a release run) in
run S12c (`runs/slice-s12.rst`): 34.75 mW in the workload against the goal
of 37.0 mW, setup +40.4 ps, hold +3.2 ps at the fast corner. It took two
changes to the slice's flow after routing: the ECO moves registers that lie
over 40 um from their leaf buffer to a buffer of their own, and a new trim
stage fixes the last hold and slew misses by threshold-voltage swaps.
Run S13 rebuilt the slice by `make signoff` (synthesis through detailed
routing from an empty folder, the ECO on in a later invocation) and wrote
S12c's GDS byte for byte. Its sign-off gave SIGNOFF PASS with 28 checks,
`gatesim` included, on the testbench with the full-rate phase
(`runs/top-t17.rst`), and 34.79 mW in the workload.

The strip of 1.1 is run T17 (`runs/top-t17.rst`), built on S13 by the
same `make signoff`, with three mends since the earlier strip T16c:

- The metadata coalescer chooses its next slice from the send buffers as
  they stand after each grant, so a closed beat is written in every cycle
  that an output entry is free. Before, it cleared its registered choice
  after every load and wrote a beat only every other cycle, and with
  `META_IDLE` 1 to 3 the strip ran at 55% to 68% of 128 GB/s. The
  testbench's `backpressure` run ends with a full-rate phase at
  `META_IDLE` 1, and passes on the RTL and on the final netlists of both
  levels (sign-off `bench` and `gatesim`).
- `hresetn`'s release has the AHB-Lite budget against `hclk` (1.1 ns
  outside, minimum 0), so recovery and removal at the register block's
  held-transfer flop and the fabric reset synchronizer are timed in every
  mode and corner. At sign-off the worst removal slack is +47.4 ps at the
  fast corner and the worst recovery slack +959.6 ps at the slow corner.
- The bumps are one array at 50 um pitch, 23 x 4 with VDD and VSS
  alternating (46 each), over M9 straps of both rails every 4 um, and
  sign-off `ir` and the IR run in scan shift are fed from it. Sign-off reads
  1.57% on VDD and 1.44% on VSS against the top's 2.0% (T16c read 1.27% on
  the earlier offset arrays).

T17 gave SIGNOFF PASS with every own check passing, but the strip's flow
has changed since, so `make signoff` no longer builds it. The strip that
the tree builds is run T21 (`runs/top-t21.rst`), on slice S13. The flow
now repairs timing only after each stage's last clock balance, as the
specification's clocking section describes, and at the end of global
routing it takes out hold buffers that the balance has made surplus. This
mends a flat-timing miss of the strip of `77f1fa0` (run T18), where
`cs_ready[4]` to `[6]` missed setup inside their slices by up to 26.2 ps
(`runs/top-t18.rst`, `runs/top-t19.rst`).

`make NUM_CORES=14 -k -j3 signoff SIGNOFF_ARGS="--record -j 8"` at commit
`b85252d` built both levels from an empty build folder in 4 h 11 min to
GDS, and the sign-off of both and the own checks in 1 h 25 min more. The
slice's GDS is S13's byte for byte. Both levels give **SIGNOFF PASS** (not
release runs):

- slice S13, 28 checks: setup +40.4 ps, hold +3.2 ps at the fast corner,
  34.79 mW in the workload against the goal of 37.0 mW;
- strip T21, 29 checks: setup +5.8 ps on `meta_data[108]`, hold +11.6 ps
  at the fast corner, 290.31 mW against the goal of 309.0 mW, IR drop
  1.57% on VDD and 1.44% on VSS against 2.0%, DRC and LVS pass.

The project's own checks pass on S13 and T21: flat timing in every mode
and corner (setup +5.8 ps at the slow corner, hold +1.2 ps at the fast
corner, skew across a slice boundary 23.9 ps against 30), scan shift
through all 68 chains and March C- from the TAP on the final netlists
(each with its bad run refused), the four-state reset run, the SLVT share
(17.2%), the floorplan and scan targets, and IR drop in scan shift
(0.545% on VDD, 0.519% on VSS against 2.4%). `signoff/pending` does not
exist and `tb/pending` holds no row.

`--release` has not been run on 1.1, so it is not released. The table
below gives the figures of S13 and T21.

**Release 1.0** is commit `5cad0e3`. `make signoff` on a fresh
clone of it built both levels (slice run S11, strip run T14), reusing the
slice's stages through detailed routing from an earlier fresh clone in the
same build folder (see Open items), and
`signoff run --release` gives **SIGNOFF PASS** at both: the slice with 29
checks and the strip with 30. The project's own checks pass on the same
databases, and `make handoff` wrote the views from them. The final GDS of
both levels are byte for byte those of runs S10 and T13, which had been
built stage by stage, so the figures in this section keep those runs' names. The
record is `runs/release-1.0.rst`; this README and that record were
committed after the release commit and change no stage's inputs.

- The slice (S10, and S11 from `make signoff`) takes an ECO stage after
  detailed routing. It split the gated clock leaf in `u_delta` whose four
  flops read 60.6 ps of clock-pin slew after routing, and routed the slice
  again in full, clean. Setup is +37.5 ps, hold +1.6 ps, clock-pin slew
  52.3 ps against 60, port skew 14.2 ps, IR drop 0.262% on VDD and 0.283%
  on VSS against 0.4%.
- The strip (T13, and T14 from `make signoff`) takes an ECO stage with a
  full route after detailed routing and a trim stage after that. The ECO's
  route moved the slices' `clk` pins up to 48.5 ps apart, and the trim
  brought them back by swapping the threshold-voltage flavour of
  delay-chain buffers, with routing and placement kept
  (`runs/top-t13.rst`). Setup is +56.7 ps in `func` and `bist` and
  +376.9 ps in `shift`, hold +2.9 ps at the fast corner, port skew 18.8 ps
  against 50, IR drop 1.71% on VDD and 1.61% on VSS against 2.0%, and DRC
  and LVS pass. In `shift` the constraints take `hclk` as a copy of `clk`,
  since the tester drives both from one source.
- The project's own checks on the final databases of both levels: flat
  timing in every mode at both corners (setup +37.5 ps, hold +1.6 ps at the
  fast corner inside each slice and +6.5 ps across a boundary, skew across
  the slice boundary 17.8 ps against 30), scan
  shift through all 68 chains, March C- from the TAP with a stuck bit read
  back through the TAP and the register block (each with its bad run
  refused), the four-state reset run, the SLVT share (18.7%), the
  floorplan and scan targets, and IR drop in scan shift (0.509%).

Each figure names its run, and `runs/runs.rst` lists the runs. S11 and T14
wrote the same databases as S10 and T13, and their sign-off gave the same
figures.

The targets against the strip that the tree builds, S13 and T21, from
the one invocation of `make signoff` at `b85252d`:

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, slice | 1.0 GHz, 5% OCV, 30 ps setup uncertainty | +40.4 ps setup in func and bist, routed and extracted (`signoff run`) | S13 |
| slice hold | met at slow and fast | +3.2 ps at the fast corner | S13 |
| core clock, slow corner, strip | 1.0 GHz | +5.8 ps in func and bist, +360.5 ps in shift | T21 |
| strip hold | met at slow and fast | +11.6 ps at the fast corner (+29.8 ps at the slow) | T21 |
| clock-pin slew | 60 ps at typical | slice 38.8 ps; strip 38.7 ps | S13, T21 |
| port skew | 5% of the period | slice 19.2 ps; strip 25.8 ps | S13, T21 |
| skew across a slice boundary | 30 ps, flat timing | 23.9 ps at the slow corner (`scripts/flat_timing.sh`, every mode and corner passes, setup +5.8 ps, hold +1.2 ps at the fast corner) | T21 with S13 |
| strip throughput | at least 128 GB/s | 128.02 GB/s | bench test=workload, sign-off `bench` of S13 and T21 |
| first-beat latency | at most 20 cycles | 16 cycles | bench test=workload, sign-off `bench` of S13 and T21 |
| slice size, `HISTORY_ENTRIES` 8 to 16 | 48,740 cells (frozen netlist; first estimate 27,000) | 49,552 cells at 8 entries after synthesis of release 1.1's RTL (44,902 without buffers and ties, sign-off `size`) | S13 |
| top's own logic | 10,669 cells (frozen netlist; first estimate 14,000) | 10,523 cells after synthesis (sign-off `size`), 21,545 cells placed, most of the rest hold buffers for TCK | T21 |
| SLVT share | at most 28% of the strip | 17.2% (top 8.8%), `scripts/check_strip.py` | T21 with S13 |
| slice starting utilization | 54% | 54.4% (die 128.304 x 168.48 um), `scripts/check_floorplan.py` | S13 |
| strip outline | about 6:1 | 1,128.2 x 194.48 um, 5.80:1 | T21 |
| channels between slices | at most 10 um | 8.6 um | T21 |
| scan chains | 8 per slice, 4 at the top, within 5% | 1,177 to 1,178 flops in every slice chain, 962 to 963 at the top; all 68 shift on the final netlists | T21 with S13 |
| memory BIST from the TAP | passes, fault read back | March C- passes on the final netlists, a stuck bit read back with its macro through the TAP and the register block | T21 with S13 |
| static IR drop | 2.0% top plus 0.4% slice | slice 0.313% on VDD, 0.358% on VSS; strip 1.57% on VDD, 1.44% on VSS (290.31 mW) | S13, T21 |
| static IR drop in scan shift | 2.4% for both levels | 0.545% on VDD, 0.519% on VSS, extracted parasitics (`scripts/ir_shift.sh`) | T21 with S13 |
| workload power | 1.1 goal: slice 37.0 mW, strip 309.0 mW | slice 34.79 mW, strip 290.31 mW (release 1.0: 46.84 and 386.6 mW) | S13, T21 |
| mutants, coverage | signoff bars | slice 93.3% (control 90%), top 96.7% (control 95%); `mutants` and `coverage` pass in the sign-off of S13 and T21 | S13, T21 |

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

Release 1.1:

- The strip's setup margin at the slow corner is +5.8 ps at sign-off and
  flat (T21), on the metadata port: the coalescer's output read pointer
  selects between its two entries for all 128 `meta_data` bits, and the
  path runs through two buffers of that fanout and a NAND2x1 to the port
  against 500 ps outside. Setup is met, but under the 25 ps that release
  1.0 held. The ECO's own view read -10.2 ps there before its repair.
- `--release` has not been run on 1.1. Its one `make signoff` from an
  empty build folder (S13 and T21) used `--record`, which `--release`
  cannot be given with.
- With a staging backlog draining at full rate, a slice draws 43.5 mW
  (S12), over the workload's goal of 37.0 mW. The goals are set on the
  workload, and the case is given in `doc/integration.rst` for the chip's
  power plan.
- Slice mutant survivor 99 is new: the bypass held off in a staging
  file's write enable, which writes a beat that went past the macros into
  a slot that is never read. The testbench cannot see it and signoff's
  rules do not set it aside (`runs/mutants.rst`).
- Further levers were measured and not built (`runs/power-registers.rst`):
  smaller clock-tree buffers (about 2 mW a slice), gating the encoders'
  payload registers on tiles whose encoding cannot win (up to 1.5 mW a
  slice), and the top's BIST bus stages. The slice has no free-running
  register group of 16 bits or more.
- Hand-off views of 1.1 have not been written.
- The strip's ECO route held one violation through most of its iterations
  in T16 (the stage then kept the routed database without the ECO) and
  T16b (cleared at the 32nd). In T17 and T21 it ended clean, at the
  seventh and the sixth iteration, but nothing in the flow rules out a
  kept violation.
- Hold at the fast corner is thin in flat timing: +1.2 ps on `scan_in[48]`
  into a scan input of slice 6 (T21), where the strip's sign-off, which
  reads the slice through its timing view, gives +11.6 ps. Why the two
  differ by 10 ps was not looked into. The trim balances the taps' delay
  chains at the slow corner only.

Release 1.0:

The release 1.0 databases had no open item. What stays open:

- `make signoff` has not built both levels from an empty build folder in
  one invocation. For release 1.0 the slice's stages through detailed
  routing came from an earlier fresh clone of `78f2783` in the same build
  folder (no slice input differs), reused by their keys, and the strip and
  everything after the slice's routing were built in the release run. The
  two sign-off steps inside make refused `--release` together with
  `--record` and were run again by hand without `--record`, in the same
  clone. From an empty folder the build takes about 5.5 hours at 8 to 12
  threads, and the strip's sign-off about 50 minutes more (47 min for T14).
- Margins are thin at the fast corner: flat hold is +1.6 ps inside every
  slice (S10's own worst path) and +6.5 ps across a slice boundary
  (`cs_ready[6]`), and the strip's sign-off hold is +2.9 ps. The trim
  balances the clock at the slow corner, and the slices' `clk` pins spread
  to 31.4 ps at the fast corner, because RVT and SLVT buffers do not scale
  alike.
- In `shift` the hold of the register block's crossings from `hclk` into
  core-clock `D` inputs is not checked, because the core clock's tree is
  about 800 ps longer than the fabric clock's at the slow corner. The test description has
  the tester pulse `clk` or `hclk` in a capture cycle, never both; no
  bench checks a capture cycle.
- The slice's abstract takes its mean port-register arrival over 304
  registers, and the slice sign-off's port-skew check counts 313. The
  abstract leaves out `scan_en` and `test_mode` and reads the flow's
  constraints; which nine registers differ was not looked into.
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
    make NUM_CORES=12 -k -j3 signoff SIGNOFF_ARGS="--release -j 8"   # both levels to GDS, signoff run at each, own-checks
    make -j3 handoff NUM_CORES=1 HANDOFF_RUN="release 1.0"           # hand-off views of both levels in build/handoff
    make own-checks         # flat timing, scan and BIST netlist runs, reset run, strip, floorplan, IR in shift
    make port-view          # the strip's port paths in the flow's two-corner view, to set beside sign-off's

The release was built by `make NUM_CORES=12 -k -j3 signoff` on a fresh
clone of `5cad0e3` (`runs/release-1.0.rst`). `SIGNOFF_ARGS="--record"`
renews `runs/signoff.csv` from the sign-off runs, and `--release` applies
the release bars, which compare the figures with that file. The two cannot
be given together. The Makefile's default of four threads makes a build
from an empty folder take well over the 5.5 hours that it takes at 8 to 12.
Stages held with `make -o` are passed to the own checks by `make
own-checks HOLD="-o ..."`.

The slice's flow after detailed routing is the ECO stage (`eco.tcl`: slew,
hold and setup repair, a split of slow or far clock leaves, and a full
route again) and then the trim stage (`slice_trim.tcl`: slew and hold by
threshold-voltage swaps on the extraction of that route, which it keeps).
The strip's flow after detailed routing is the ECO stage (`eco.tcl` with
`top_eco.tcl`: clock balance, hold and slew repair, and a full route again)
and then the trim stage (`top_trim.tcl`: clock trim and hold by
threshold-voltage swaps on the extraction of that route, which it keeps).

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
named by `HANDOFF_RUN`, the commit and whether the worktree was clean. For
release 1.0 it ran in the release clone at `5cad0e3` with a clean worktree
(`HANDOFF_RUN="release 1.0: S11 and T14"`): 33 files in 4 min 7 s. 23 of
them equal the earlier hand-off of T13 and S10 byte for byte. The SPEF
differ in their date line, three slice SDC in the order of two derate
lines, and the strip database in 8 bytes.

The test command is `bash .ci/run`. It passed in 20 min 4 s on a clean
clone with an empty HOME at commit `071ce66`, with nothing else running,
and took 15 min 58 s at `35e96f1`.
The testbench, mutants and coverage run beside the
slice's flow through global placement, and the top's early run reads views
of the globally placed slice. Results go to `build/`, which may be a link to
a cache folder.
