VYATKA-CCE design review
========================

The plan of VYATKA-CCE was reviewed by reading it against the requirements. The
review worked concrete cases through the plan step by step (queue occupancy,
resets and mode changes, budgets across the levels and corners, the power and
test plans) and kept only faults that a case could show. Findings 1 to 12 came
from the first review. Findings 13 to 16 came from a second reading of the plan
after those fixes were in. Findings P1 to P5 came from a reading of the power
plan of release 1.1 (macro clock gates, a staging bypass and more register
gating) against the released RTL, flow hooks, testbench and macro models.
Findings F1 to F3 came from a reading of the laid-out strip of release 1.1
against the requirements and the interface specification, and F3 changes the
plan's bump array.
Each fix is now part of the specification, the interface specification or
both.

Each row names the testbench run or the sign-off run that must show that the
fix holds, and its state at the commit named in the README. The testbench
runs were made by ``signoff run --only lock,design,bench`` at both levels.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 28 16 12

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - 1
     - With a 16-beat output queue, every tile raw and ``cs_ready`` high, tile
       k+4 reserves while 12 beats are in flight and 2 are still draining, and
       asks for 4 more. Its reservation slips by 2 cycles every 4 tiles, so the
       strip makes 114 GB/s. After about 290 tiles the staging buffer is full
       and the latency goes past 20 cycles.
     - high
     - Output queue of 20 beats and size-code queue of five codes, derived from
       the reservation loop. Any added pipeline stage re-derives both.
     - ``test=workload``, with ``input_gb_per_s`` at least 128 and
       ``latency_cycles`` at most 20, at the length of finding 15
     - passes
   * - 2
     - After a core reset the index register and the history macros keep their
       old contents. A first tile equal to one sent before the reset is coded
       as a delta against an entry that the decoder never received.
     - medium
     - Match-valid bit, delta only with a valid match, valid bits and victim
       pointer cleared by the reset, a restart sent first.
     - ``test=reset_core``: reset in mid-traffic, then the last tile again,
       checked by the testbench's decoder
     - passes
   * - 3
     - Ties go to the lower index. Tiles of text share one key, so a repeated
       glyph is coded against an older glyph and costs 27 bytes where 3 would
       do.
     - low
     - Ties go to the most recently written entry.
     - ``test=history``: repeated tiles with equal keys, sizes compared with
       the model
     - passes
   * - 4
     - ``HISTORY_ENTRIES`` is set after the first synthesis and published
       nowhere. A decoder built for 16 entries, reading a stream from an
       encoder with 12, decodes tile 13 against the wrong entry.
     - low
     - The entry count is readable in the ``ID`` register and stated in the
       interface specification.
     - ``test=ahb``: the ``ID`` register read and compared with the model
     - passes
   * - 5
     - BIST started while tiles are buffered overwrites the staging buffer,
       whose pointers still show 80 beats, and leaves key-table entries valid
       over history words that BIST has zeroed.
     - high
     - BIST starts only when every slice is drained and is refused otherwise,
       with idle cycles around the macro switch. The history is cleared and a
       restart is sent after BIST.
     - ``test=bist_refused``: BIST requested while ``cs_ready`` is low, refused,
       no tile lost. ``test=bist_tap``: traffic after BIST decodes correctly.
     - passes
   * - 6
     - A core reset reaches the coalescer before the slices. Beats of a tile
       leave without their size code, and every later tile of that slice is
       cut at the wrong beat.
     - medium
     - ``cs_last`` on the stream, one reset depth for the slices and the
       coalescer, a restart first after the reset.
     - ``test=reset_core``: reset in each cycle of a tile's output with
       ``cs_ready`` toggling, re-framed by the testbench's decoder
     - passes
   * - 7
     - A TAP reset released through a two-flop synchronizer ignores TMS on the
       first two TCK edges, so an instruction load that starts at once loads
       nothing.
     - medium
     - ``trst_n`` resets the TAP controller and the instruction register
       directly.
     - ``test=reset_tap``: instruction load from the first TCK edge after
       ``trst_n`` rises
     - passes
   * - 8
     - BIST select held by case analysis in both ``func`` and ``bist`` leaves
       about 800 macro-mux inputs per slice, and the switch itself, untimed.
     - medium
     - No case analysis on BIST select in ``func``, and idle cycles around the
       switch.
     - the ``func`` timing reports of sign-off at both levels, which include
       the macro-mux paths
     - passes: slice +37.5 ps (S10), strip +56.7 ps (T13)
   * - 9
     - ``scan_out`` held to 400 ps at 1 GHz is launched by the lockup latch on
       the falling edge and misses by 35 to 50 ps.
     - medium
     - ``scan_out`` is held low by ``test_mode`` outside test mode, so the scan
       ports carry paths in ``shift`` alone.
     - sign-off ``sdc`` and ``slack`` in ``func``, with ``scan_out`` constant
     - ``sdc`` passes at both levels; ``func`` setup +37.5 ps (S10) and +56.7 ps (T13)
   * - 10
     - With a top share of 1.8%, the staging macros of neighbouring slices
       under one bump cell give 1.8% to 3.7% of drop before any logic is
       counted.
     - medium
     - The limit is split into 2.0% for the top and 0.4% for the slice, the
       staging macros of neighbouring slices are kept apart, and each bump is
       modelled as a pad on the straps beneath it.
     - sign-off ``ir`` at both levels, and the project's scan-shift IR figure
     - passes: slice 0.283% (S10), strip 1.71% (T13), scan shift 0.509% (T13 with S10)
   * - 11
     - The slice's limits carry no port budgets. A slice closed against 0 ps
       outside passes its own sign-off and fails only when timed flat.
     - medium
     - The slice's budgets are derived from the top's and set in the slice's
       own configuration, because a partition's budgets follow the top and are
       not locked.
     - the project's flat timing across the levels, in every mode and corner
     - passes in every mode at both corners: hold +1.6 ps at the fast corner, 17.8 ps of boundary skew (T13 with S10)
   * - 12
     - The size check allows 1.5 times the ``cells`` figure, and ``cells`` is
       twice the plan, so a design at three times the planned count passes.
     - low
     - Kept. ``cells`` is a ceiling, because synthesis settings alone move the
       count by half. The count against 27,000 and 14,000 is the project's own
       figure, and ``HISTORY_ENTRIES`` is set from it.
     - the project's cell count at each synthesis
     - counted at each synthesis (runs/slice-size.rst)
   * - 13
     - BIST could start after a slice had accepted part of a tile. The drained
       reports and the start both cross the pipelined south band, so a drained
       report that left a slice just before it accepted a beat can still
       reach the controller, which then starts BIST over that beat.
     - high
     - On a request the controller first holds every slice (``rb_ready``
       low), waits a full round trip of the south band, then samples the
       drained reports, and refuses the run if any slice is not drained.
     - ``test=bist_refused``
     - passes
   * - 14
     - A core reset alone left compressed beats and size codes unpaired, with
       no way to realign them. Codes waiting in the coalescer are lost while
       their tiles' beats have already left, and a reset in the middle of a
       tile joins the old beats to the next tile.
     - high
     - A restart beat on the compressed stream, flagged by the new port
       ``cs_restart``, carries a 6-bit restart number that no reset clears.
       The restart code carries the same number, and the interface
       specification gives receivers a pairing rule.
     - ``test=reset_core``
     - passes
   * - 15
     - A throughput run of 400 tiles cannot see a queue that is one tile too
       shallow. With a 21-cycle reservation loop the strip makes 121.9 GB/s,
       yet 400 tiles fill only about 76 of the 128 staging beats, so
       ``rb_ready`` never falls and the accepted bytes read 128 GB/s.
     - medium
     - At least 2,000 tiles per slice at full rate, and the run fails if any
       ``rb_ready`` falls after the first accepted beat.
     - ``test=workload``
     - passes
   * - 16
     - An AHB-Lite transfer in the first ``hclk`` cycle after ``hresetn``
       rises was accepted and lost. The two-flop synchronizer holds the
       register block in reset for two more edges, and a slave cannot refuse
       an address phase.
     - medium
     - An address-phase capture, cleared by ``hresetn`` itself, holds the
       transfer with ``hreadyout`` low until the register block has left
       reset.
     - ``test=reset_fabric``
     - passes
   * - P1
     - Separate read and write clock gates on a staging register file stop
       ``rclk`` in the write-only passes of March C-. The macro model counts
       writes on ``rclk``, so the March watch fails in ``test=bist_tap``.
     - high
     - One gate per macro for both clock pins, open in any cycle with a read
       or a write, BIST included (``u_macro_gate`` in each macro wrapper).
     - ``test=bist_tap``, ``test=bist_regs``, the BIST run on the final
       netlist
     - RTL runs pass; the BIST run passes on the final netlists of S13 and
       T17
   * - P2
     - The clock-tree hooks took every macro clock pin off its net and put
       all of a macro's pins back on the net of its first pin. With two gated
       nets a write would happen only in read cycles.
     - high
     - One gated net per macro. The hooks take each macro's pins and its own
       gate off the tree and connect that gate's net again.
     - sign-off ``gatesim``, ``equiv``, ``rtl``, the BIST run on the final
       netlist
     - sign-off checks pass in S13 and T17; the BIST run passes on their
       final netlists
   * - P3
     - With no sinks on the gated net while the tree is built, the old hook
       drove the macro pins straight from a bare gate: about 90 ps of slew at
       the typical corner against 60 ps, 76 ps more delay at the slow corner
       and about 37 ps less hold at the fast corner on the 688 macro inputs.
     - high
     - The gate is fed from the tree two levels above the nearest register
       leaf and drives the pins through a clock buffer beside the macro, so
       gate and buffer stand in for the two buffers above the registers. The
       gate cell is the existing ``ICGx2``, which the four-state reset run
       already models.
     - sign-off ``clocks``, ``slack`` at both corners, flat timing, the
       four-state reset run
     - reset run passes; ``clocks`` and ``slack`` pass in S13 (hold
       +3.2 ps); flat timing passes on T17 with S13 (hold +2.5 ps at the
       fast corner)
   * - P4
     - A staging bypass of one register gives a 15-cycle latency in place of
       the macro path's write on one edge and registered read on the next,
       and the testbench wants exactly 16.
     - high
     - Two 128-bit bypass stages, selected as the macro read is, so the bypass
       takes the macro path's cycles.
     - ``test=workload``, ``test=backpressure``
     - passes
   * - P5
     - The fallback for a missed power goal or a new mutant survivor cannot
       pass ``--release``, which allows nothing open, and an extra testbench
       does not count at a release.
     - medium
     - A missed goal or an unanswered survivor is listed in
       ``tb/pending``, and the release is then SIGNOFF OPEN, which the
       README states as not signed off.
     - README and ``tb/pending`` at the release
     - open
   * - F1
     - With ``META_IDLE`` 1 every code closes a beat. The coalescer cleared its
       registered round-robin choice in the cycle after each load, so it
       wrote a beat only every other cycle, and eight slices at full rate
       ran at 55% of 128 GB/s with ``rb_ready`` falling.
     - high
     - The choice is made from the send buffers as they stand after the
       current cycle's grant, starting after the slice just served, so a beat
       is written in every cycle that an output entry is free.
     - ``test=backpressure``, whose last phase runs 500 raw tiles a slice at
       ``META_IDLE`` 1 with ``rb_ready`` watched
     - passes at RTL and on the final netlists of both levels (sign-off
       ``bench`` and ``gatesim``, runs S13 and T17)
   * - F2
     - The fabric releases ``hresetn`` on ``hclk`` edge N and the chip's
       wiring brings it to the pin 2 ns later. The release then reaches the
       held-transfer flop inside its recovery window at edge N+1, and a
       transfer sampled there completes while the block is in reset (a write
       is lost, a read returns 0).
     - medium
     - The release has the AHB-Lite budget against ``hclk`` (1.1 ns outside),
       so recovery and removal are timed at that flop and at the reset
       synchronizer, and the integration notes state the budget.
     - sign-off ``sdc`` and ``slack`` (recovery, removal) in every mode and
       corner
     - passes in run T17: removal +47.4 ps at the fast corner, recovery
       +959.6 ps at the slow corner, in every mode
   * - F3
     - Each rail had its own 50 um bump array, offset by 25 um, so each VDD
       bump stood 35.4 um from a VSS bump and the IR sign-off fed each rail
       from about twice the bumps that a 50 um pitch allows.
     - medium
     - One array at 50 um pitch with the rails alternating along rows and
       columns, and M9 straps of both rails every 4 um so that every pad
       lands on its own rail.
     - sign-off ``ir`` and the project's IR in scan shift
     - sign-off ``ir`` passes in run T17 (1.57% on VDD, 1.44% on VSS);
       scan shift 0.545% on VDD and 0.519% on VSS against 2.4% for both
       levels

The stock behavioural model of ``fakeregfile_128x64`` in the platform is
single-port and writes ``new | old``. The staging and BIST simulations therefore
need a model written from the macro's Liberty pins. This is an implementation
note and not a fault of the plan.

The testbench has twelve runs. Four of them (``test=backpressure``,
``test=reset_min``, ``test=tap`` and ``test=bist_regs``) cover no single finding
and are not listed above.

Three weaknesses were found while the design was built, and are kept here
because they follow from the plan:

- The match uses the key alone, so an older entry that holds the tile exactly
  loses to a newer entry with the same endpoints. The reference model's test
  ``test_tie_hides_older_exact_match`` shows a tile that then goes raw at 64
  bytes. The rule was kept, because it is part of the stream format.
- In the first strip floorplan a slice's east staging macro and the next
  slice's upper history macro stand about 26 um apart, so one bump cell can
  feed both. The strip's sign-off reads 1.71% of drop against its
  share of 2.0% (T13).
- With all slices closing their metadata beats together, the last slice in
  the round-robin lost packing time, and its latency reached 21 cycles. The
  coalescer now gives every slice a send buffer (runs/bench-latency.rst).
