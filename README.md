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

![Placed slice, 8-entry history, run S4](runs/cce_slice_placed.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, the review of its plan in `doc/design_review.rst` and
its use in a chip in `doc/integration.rst`.

## Status

The design is **not signed off**. RTL, testbench, reference model, constraints
and the flow exist at both levels; both levels are placed at 1 GHz and the
slice has its clock tree. The top's clock tree, routing, GDS and the full
sign-off runs are the next work. Figures below come from
runs on the RTL of commit `b5a3ea0`, and each names its run (see
`runs/runs.rst`). One exception: run T1 placed a top synthesized before the
coalescer's send buffers of that commit. Also, the landed commit repacks two
arrays of the coalescer so that synthesis maps them to flops, with the bench
run again on it.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, placed slice | 1.0 GHz, 5% OCV, 30 ps setup uncertainty | WNS +117.4 ps placed, +38.6 ps after the clock tree, TNS 0 (func and bist) | S4 |
| slice hold after the clock tree | met at slow and fast | +29.4 / +14.6 ps | S4 |
| core clock, slow corner, placed strip | WNS no worse than -50 ps at placement | WNS +181.2 ps in func and bist (-78.8 ps in the first run, T1) | T2 |
| strip throughput | at least 128 GB/s | 128.02 GB/s | bench test=workload |
| first-beat latency | at most 20 cycles | 16 cycles | bench test=workload |
| slice size, `HISTORY_ENTRIES` 8 to 16 | about 27,000 instances | 48,521 cells at 8 entries (1.8 times) | S2 |
| top's own logic | about 14,000 instances | 10,088 cells with the coalescer's send buffers | top synthesis of `d3d4241` |
| SLVT share | at most 28% of the strip | 28.8% of the slice after synthesis, not met | S2 |
| slice starting utilization | 54% | 53.9% (die 159.408 x 136 um) | S4 |
| strip outline | about 6:1 | 1,377 x 156 um, 8.8:1, not met | T2 |
| channels between slices | at most 10 um | 8.64 um | T2 |
| mutants, coverage | signoff bars | pass at both levels | CI |
| hold, IR drop, DRC, LVS, scan and BIST on the final netlist | signoff and own scripts | not run | |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- The top's clock tree is the tool's, not the planned trunk; a trial read
  -467.8 ps of setup after it (`runs/top-place.rst`).
- Clock trees, routing, GDS, extraction and the full `signoff run` at both
  levels have not been run.
- The project's own scripts for flat timing across the levels, the scan shift
  and BIST simulations on the final netlist, the four-state reset simulation
  and static IR drop in scan shift are not written yet.
- The slice is 1.8 times its planned size with the smallest history
  (`runs/slice-size.rst`), the SLVT share is over its limit, and the strip is
  8.8:1 against about 6:1.
- `bash .ci/run` took 54 minutes on a clean clone with an empty HOME (four
  threads), against the aim of 20: the top's early run reads slice views
  written after the slice's clock tree, and the top's mutants take 12 minutes.
- Surviving mutants (within the bars) are listed in `runs/mutants.rst`; they
  still need better tests.

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
its built-in `read_slang`, Verilator, OpenROAD, KLayout's Python module,
Python 3.11 with pytest, and the machine's `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS counts as signed off.

## Use

    make ci                 # the landing checks (.ci/run calls this)
    make model-test         # reference model tests
    make bench              # signoff lock, design, bench, mutants, coverage at both levels
    make place-slice timing-slice
    make place-top timing-top
    make signoff            # both levels to GDS, then signoff run at each

The test command is `bash .ci/run`. Results go to `build/`, which may be a
link to a cache folder.
