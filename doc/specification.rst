VYATKA-CCE specification
========================

VYATKA-CCE compresses the color output of the GPU's render backends on its way
to L2. The strip holds eight identical compression slices in one row and the
shared logic at its west end. Each slice serves one render-backend cluster. It
takes a 4x4 RGBA8 tile as four 128-bit beats, one tile every four core cycles,
and sends a shorter encoding of the tile, or the raw tile, on its compressed
stream toward L2. Every tile's size code goes to the metadata coalescer at the
top, which packs the codes of all slices onto one metadata port. At 1.0 GHz the
strip takes 8 x 16 bytes per cycle, which is 128 GB/s.

What is seen at the ports and in the registers, the tile encoding and the
pairing of size codes with tiles are given in the interface specification. This
document describes how the design produces that behaviour, how it is laid out
and how its sizes and budgets follow from the data flow.

The slice is hardened once and placed eight times. The top contains the eight
slice instances (``g_slice[s].u_slice``), the coalescer, the register block,
the TAP, the memory BIST controller and the south-band pipeline.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - planned instances
     - macros
   * - slice
     - ``cce_slice``
     - 48,740 each, with 8 history entries (first estimate 27,000 with 12)
     - two ``fakeram7_64x256``, two ``fakeregfile_128x64``
   * - top
     - ``vyatka_cce``
     - 10,669 of its own (first estimate 14,000)
     - the 32 macros of the slices
   * - strip
     - 
     - 8 x 48,740 + 10,669 = 400,589 after synthesis
     - 32

The history depth is the sizing parameter ``HISTORY_ENTRIES`` in ``cce_pkg``
(8 to 16 are acceptable, 12 is planned). It sits in the package because the
slice is instantiated without a parameter override. After the first synthesis
it is set to the value whose cell count comes nearest 27,000. If no value in
the range reaches the plan, the count is reported against the plan and nothing
is added or removed to reach it. The entry count changes the slice's area but
not its throughput. No value reaches the plan: the flow's first synthesis gave
53,286 cells at 12 entries and 48,521 at 8, so ``HISTORY_ENTRIES`` is 8
(runs/slice-size.rst). The planned counts are therefore those of the frozen
netlist: 48,740 cells per slice and 10,669 for the top's own logic. The first
estimate left out the two encoders' 512-bit stage registers and the 20-beat
output queue. The RTL changes after freeze moved the counts slightly: 48,742
per slice with the slice's reset register (run S9's synthesis) and 10,677 at
the top with the first metadata skid register (run T10's synthesis).

Slice
-----

Data flow
~~~~~~~~~

Beats arrive on ``rb_*`` and are registered by the input stage, then written
into the staging buffer. The staging buffer is a 128-beat FIFO and is the only
place where a tile waits. A tile leaves it only when the output queue and the
size-code queue can take the tile's worst case, four beats and one code, on top
of everything already reserved. From there on nothing in the slice can stall,
so the 512-bit datapath has no stall enable. Back-pressure from L2 or from the
coalescer fills the queues, stops the reservations and holds tiles in the
staging buffer, and ``rb_ready`` falls when the staging buffer is nearly full.

At full rate without back-pressure the staging buffer holds nothing that the
next stage could not take at once, yet writing each beat into the register
files and reading it back costs more power than all of the slice's flops. So
a beat that finds the buffer empty and is scheduled in the cycle of its write
goes past the macros: one 128-bit register takes it at the edge where the
write would have been, and a second one at the edge of the read, so the
bypass has exactly the cycles of the macro path. The read data of the buffer
is the second register whenever the last beat read went that way. Pointers
and counters move as for a written beat, and the macros stay idle. After a
stall the backlog drains at one beat a cycle while new beats keep arriving,
so the buffer stays in use until the input pauses.

Leaving the staging buffer, the endpoint unit folds each beat into the running
per-channel minimum and maximum and assembles the 512-bit tile. The eight
endpoints form the tile's key. The history match compares the key with every
valid history entry at once and picks the closest one. The history store reads
that entry's 16 pixels, and the delta encoder marks and compacts the pixels that
differ. In parallel the predictive encoder codes every pixel as residuals from
the tile's minimum at a per-channel width. The output packer keeps the shorter
allowed encoding, or the raw tile, forms the size code and writes the beats into
the output queue.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - input stage
     - ``cce_input``
     - registers the render-backend beat and drives ``rb_ready`` from the
       staging buffer's free space and the BIST hold
   * - staging buffer
     - ``cce_staging``
     - 128-beat FIFO in two ``fakeregfile_128x64`` (bits 63:0 and 127:64 of a
       beat at one address), the bypass registers, read scheduling and the
       reservation counters
   * - endpoint unit
     - ``cce_endpoint``
     - per-channel minimum and maximum over the four beats, tile assembly
   * - history match
     - ``cce_history_match``
     - key table of ``HISTORY_ENTRIES`` x 64 bits in flops with valid bits,
       distance to every valid entry, argmin, match-valid bit, victim pointer
   * - history store
     - ``cce_history_store``
     - two ``fakeram7_64x256``, pixels 0 to 7 in one and 8 to 15 in the other,
       addressed by the entry index
   * - delta encoder
     - ``cce_delta_enc``
     - 16-bit mask of the pixels that differ from the chosen entry, compaction
       of the differing pixels
   * - predictive encoder
     - ``cce_pred_enc``
     - channel widths, residuals from the tile minimum, packing
   * - output packer
     - ``cce_out_pack``
     - choice of kind, size code, output queue and size-code queue, restart
       beat and restart code
   * - BIST port
     - ``cce_bist_port``
     - applies BIST operations to the four macro wrappers, a sticky fail bit per
       macro, the drained report

Each macro sits behind a wrapper (``cce_sram_history``, ``cce_sram_staging``)
that holds its BIST muxes, its comparator and its clock gate. The macro models
take their clock power on every edge, whatever the enables say, so each macro
gets one gate that is open in any cycle with a read or a write, BIST included.
A staging register file has one gate for both of its clock pins, because
March C- writes without reading and the write must still see ``rclk``. The
gate's test pin is tied low, since the enables are off in scan shift and the
macros are not scanned.

History
~~~~~~~

The rules of the history are part of the stream format and are given in the
interface specification, section Tile encoding. In short, every tile, whatever
its kind, is written into the entry at the round-robin victim pointer after it
has been matched. The match is the valid entry with the smallest sum of the
eight absolute endpoint differences, and among equal distances the most
recently written entry wins. A decoder keeps the same history from the stream.

The key table holds the keys and valid bits in flops, so all entries are
compared in one stage. The pixels live in the history macros at the entry's
index. To break ties we extend each 11-bit distance with the entry's age,
counted back from the victim pointer, so the argmin needs no separate priority
logic. Ties matter more than one might expect. Text and flat-shaded regions
repeat tiles that share one key, and a repeated tile coded against its own
earlier copy is a delta with no differing pixels, 20 bits or 3 bytes (field 2).
Coded against an older tile with six differing pixels, the same tile costs 27
bytes.

Delta coding is allowed only when the match-valid bit is set. After a core
reset and after BIST every valid bit and the victim pointer are cleared, and the
slice sends a restart first (see Restart below). The macros keep their old
contents, but no entry is valid until it has been written again.

Two ordering rules keep the history consistent between back-to-back tiles:

- The key table takes a tile's key at edge 10, after its own argmin at edge 9,
  so the next tile's match (edges 11 to 13) already sees it.
- A tile's history read is at edge 10 and its own write into the victim entry
  at edge 11. Reads fall on phase 2 and writes on phase 3 of each tile's
  four-cycle slot, so a single-port history macro never sees both in one cycle,
  and the read of an entry that is also the victim returns the old pixels.

Any change to the pipeline must keep both rules.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Edges are counted from the core edge that transfers beat 0 (edge 0). The table
follows one tile without back-pressure. The next tile runs the same table four
edges later.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - operation
   * - 0 to 3
     - input stage
     - beats 0 to 3 captured in the input register
   * - 1 to 4
     - staging buffer
     - each beat written
   * - 2 to 5
     - staging buffer
     - each beat read (the register file's read is the pipeline register). At
       edge 2 the reservation of four output beats and one code is taken.
   * - 3 to 6
     - endpoint unit
     - each beat folded into the running minimum and maximum and placed in the
       tile register. The key is complete after edge 6.
   * - 7
     - history match
     - absolute endpoint differences against every entry
   * - 8
     - history match
     - distance sums, extended with the entry age
   * - 9
     - history match
     - argmin into the index register, match-valid bit
   * - 10
     - history store, match
     - history read at the index in both macros. The key table takes this
       tile's key at the victim entry.
   * - 11
     - history store, delta encoder
     - this tile written into its victim entry. The read data is compared
       with the tile and the mask is registered.
   * - 12, 13
     - delta encoder
     - count and compaction of the differing pixels
   * - 7 to 13
     - predictive encoder
     - channel widths, residuals and packing, in parallel with the match and
       the delta encoder
   * - 14
     - output packer
     - choice of kind and size code. Reserved beats that the encoding does not
       need are returned.
   * - 15
     - output packer
     - first beat in the output register
   * - 16
     - output packer
     - first beat transferred on ``cs_*``

The first compressed beat is transferred 16 cycles after the first input beat,
against the specification's limit of 20. The four spare cycles are held for
fixes that placement shows to be needed, for example a register stage on the
history read data where the 512 bits run past the macros. Each spare cycle that
is used is recorded in the run record with the path that needed it, and it
re-derives the queue depths below and re-checks the two history rules above.

Queue depths
~~~~~~~~~~~~

A reservation is taken at edge 2 and each reserved beat is handed back when it
is transferred on the compressed stream. For a raw tile, the worst case, the
transfers are at edges 16 to 19, so a beat is reserved for 18 cycles (edges 2
to 19). The return is registered. ``cs_ready`` arrives late at the south edge
(450 ps of the period lie outside the slice), so it drives only the load of the
output register, and the reservation counter counts a transfer from a
registered copy. That adds two edges before a returned beat can be reserved
again, and the loop is 20 cycles.

At full rate the slice reserves one beat per cycle on average (four per tile,
one tile per four cycles), and each beat stays reserved for the 20 cycles of the
loop. So 20 beats are reserved at any time, and the output queue holds 20
beats. Counted in tiles, that is three tiles in flight, the one still draining
and the new one. The same loop at one code per tile covers 20 / 4 = 5 tiles,
so the size-code queue holds five codes.

If the loop grows by one cycle and the depths do not, the slice waits one cycle
every five tiles. With a 21-cycle loop a slice takes 5 tiles per 21 cycles,
which is 64 x 5 / 21 = 15.24 bytes per cycle, and the strip 121.9 GB/s.

The staging buffer holds 128 beats. ``rb_ready`` is registered, so it falls
while four entries are still free, which leaves room for the beats that can
arrive before the lower ``rb_ready`` reaches the render backend.

Size-code link
~~~~~~~~~~~~~~

Each slice sends its codes to the coalescer over a credit-based link
(``sc_valid``, ``sc_code[7:0]`` and ``sc_credit``), because the link crosses up
to about 900 um of the south band. Both directions run through ``BUS_STAGES``
= 4 register stages. A credit is out for one round trip:

.. list-table::
   :header-rows: 1

   * - step
     - edges
   * - slice output register
     - 1
   * - stages toward the coalescer
     - 4
   * - write into the coalescer's input queue
     - 1
   * - credit returned on the pop, stages back to the slice
     - 4
   * - slice's credit register
     - 1
   * - round trip
     - 11

A slice produces at most one code every four cycles, so ceil(11 / 4) = 3 codes
can be in flight. ``SC_CREDITS`` = 4, one per entry of the coalescer's input
queue, which gives the link one credit to spare. When the credits run out, codes
wait in the slice's size-code queue, and then tiles wait in the staging buffer.

Restart
~~~~~~~

After every core reset and after every BIST run each slice sends a restart
before any tile. The restart is one restart beat on the compressed stream
(``cs_restart`` and ``cs_last`` high) and one restart code in its size-code
stream. Both carry the slice's 6-bit restart number, which is a count that no
reset clears. A receiver pairs the codes of the metadata port with the tiles of
the compressed stream by the rule of the interface specification, section
Compressed stream. The restart number lets it find the point where both sides
start again. This is needed because a core reset loses the codes that wait in
the coalescer while their tiles' beats have already left, and a reset in the
middle of a tile's output would otherwise join the old beats to the next tile.

The restart number flops have no reset, so their value after power-up is
arbitrary. A testbench reads the first restart number instead of assuming one.

Shared logic
------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - metadata coalescer
     - ``cce_meta_coalescer``
     - ``clk``
     - a four-entry input queue per slice, packs up to 15 codes of one slice
       into a beat, round-robin over slices with a closed beat
   * - register block
     - ``cce_regs``
     - ``hclk``
     - AHB-Lite slave, control, status, BIST result, crossings to ``clk``
   * - TAP
     - ``cce_tap``
     - ``tck``
     - IEEE 1149.1 controller, 4-bit instruction register, IDCODE, BYPASS,
       SCAN_MODE, MBIST_RUN, MBIST_STATUS
   * - BIST controller
     - ``cce_mbist_ctrl``
     - ``clk``
     - March C- sequencer, command bus to every slice, fail map of 32 macros
   * - bus pipeline
     - ``cce_bus_stage``
     - ``clk``
     - ``BUS_STAGES`` register stages for the core reset, the size-code links
       and the BIST bus, one pipeline per slice in the south band

The coalescer moves one code per cycle from a slice's input queue into that
slice's beat. It closes the beat at 15 codes, after ``META_IDLE`` cycles without
a code, or on a flush, and sends closed beats round-robin into an output
buffer of two entries. A beat is written whenever an entry is free, one in
every cycle while closed beats wait, because the registered round-robin choice
is made from the send buffers as they stand after the current cycle's grant.
``meta_data`` shows the entry at the read pointer. ``meta_ready`` arrives late
from the L2 side, so it moves only the read pointer, the entry count and
``meta_valid``, and reaches no clock gate and no wide select. At full rate the eight slices make two codes per cycle, so with full
beats the metadata port is busy in about 2 / 15, or 13%, of the cycles. Short
idle timeouts close partial beats and raise that share.

The register block carries writes of ``FLUSH``, ``BIST_START`` and
``META_IDLE`` to the core clock by four-phase handshakes (``cce_handshake_req``
and ``cce_handshake_ack``) with the data held stable, and status comes back
through two-flop synchronizers (``cce_sync``). It also holds the first-cycle
capture. The register block leaves reset two ``hclk`` edges after ``hresetn``
rises, because its reset goes through a synchronizer, but AHB-Lite lets a master
start a transfer on the first edge, and a slave cannot refuse an address phase.
A small capture, cleared by ``hresetn`` itself, takes that address phase and
holds the data phase with ``hreadyout`` low until the block is out of reset.

The bus pipeline has no reset. Every source is held at its reset value for the
whole core reset, which is longer than the pipeline, so the stages are flushed
before any block leaves reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - uncertainty, hold / setup
     - domain
   * - core
     - ``clk``
     - 1.0 ns (10 ns in shift)
     - 8 / 30 ps (8 / 300 ps in shift)
     - slices, coalescer, BIST controller, bus pipeline
   * - fabric
     - ``hclk``
     - 2.5 ns (10 ns in shift)
     - 75 / 75 ps (75 / 300 ps in shift)
     - register block
   * - JTAG
     - ``tck``
     - 20 ns
     - 600 / 600 ps
     - TAP

The three clocks are asynchronous to each other in functional operation. Every
crossing goes through a synchronizer wrapper or a handshake whose data is held
stable, and each is bounded by ``set_max_delay`` of one core period. In scan
shift the tester drives ``clk`` and ``hclk`` at 100 MHz from one source, in
phase, and the shift constraints create ``hclk`` as a copy of ``clk`` at its
own pin, so a chain that passes from ``hclk`` flops to ``clk`` flops is timed
at its lockup latch like a path of one clock. The core clock's tree is about
800 ps longer than the fabric clock's at the slow corner, so the register
block's functional crossings from ``hclk`` into core-clock ``D`` inputs would
miss hold if both clocks captured on one edge. Their hold is not checked in
``shift``, because ``scan_en`` deselects ``D`` in every shift cycle, and a
capture cycle pulses ``clk`` or ``hclk``, never both (test description,
section Procedure).

Every pipeline register bank is clock-gated with its valid bit through
``cce_clock_gate`` (an ``ICGx*`` cell), whose test enable is ``scan_en``, so
every register shifts in scan mode. No port input drives a clock gate's
enable, because a gate is clocked well before the registers behind it and its
enable would leave the strip too little of the cycle. The input register's gate
follows ``rb_ready`` and loads every beat that could be taken, and the output
register's gate opens whenever a beat could be loaded, so ``rb_valid`` and
``cs_ready`` select only what the registers keep.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through ``cce_reset_sync`` at
the top. The synchronized reset reaches the slices, the coalescer and the BIST
controller through the same number of register stages, so they leave reset
on one edge, and no beat or code of a tile outlives the other half of its
pairing. Each slice registers its ``rst_n`` once by the pin and drives its own
reset fan-out from that flop, so only one register of the slice meets the
top's reset stage. The coalescer and the BIST controller therefore get
``BUS_STAGES`` + 1 stages, one more than a slice's pipeline. ``hresetn`` resets the register block through its own synchronizer,
with the first-cycle capture beside it. ``trst_n`` resets the TAP controller
and its instruction register directly, because TMS is high at its release and
Test-Logic-Reset is stable. An instruction load that starts on the first TCK
edge after ``trst_n`` rises is therefore taken.

Datapath registers have no reset, and control registers use a synchronous
reset. A synchronous reset is only a data input, so every such flop can be a
scan flop.

The minimum length of each reset and what each one alone clears are given in the
interface specification, section Clocks and resets. The shortest core reset that
clears the design is a few cycles: the two synchronizer edges and one flush of
the ``BUS_STAGES`` stages while both sides are in reset. The specified 16
``clk`` cycles leave a wide margin over this, including a reset in the middle of
a BIST run, where the functional macro select must travel back through the
stages before the slices leave reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` 1 GHz, ``hclk`` 400 MHz, ``tck`` 50 MHz
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``clk`` and ``hclk`` 100 MHz from the tester, ``tck`` 50 MHz
     - ``test_mode`` 1; ``scan_en`` is left free
   * - ``bist``
     - ``clk`` 1 GHz, ``hclk`` 400 MHz, ``tck`` 50 MHz
     - ``test_mode`` 0, ``scan_en`` 0, BIST select (``bist_mode``) 1

In ``func`` the BIST select is left live on purpose. Both inputs of every macro
mux and the switch itself are then timed, which is about 800 mux inputs per
slice. ``bist`` times the BIST side with the select held. Setup is timed at the
slow corner (SS, 0.63 V, 100 C) and hold at both corners, with 5% OCV.

In ``shift`` the scan enable is not held, so its change is timed to every
scan flop's SE pin and every clock gate's test enable within the shift cycle
at the slow corner and for hold at the fast one, with the scan ports' shift
budget of 40% of the period against the core clock. Since ``hclk`` is a copy
of ``clk`` in ``shift``, the register block's scan flops take it as a path of
one clock too. Timed as a crossing under the bound of one core period, a
budget of 4 ns outside could not have met it (run T12: -5.0 ns). The flow
runs the clocks at their functional periods, so its own mode times
``scan_en`` at the shift cycle by a multicycle of 10, with the shift budget
outside, and leaves the paths into the register block, which are crossings
there, out of repair. The scan shift bench on the final
netlist asserts that ``scan_en`` changes only between ``clk`` edges at least
10 ns apart.

The flow's mode also repairs the hold of the inputs that end in a slice
(``rb_valid``, ``rb_data``, ``cs_ready`` and the slice chains' ``scan_in``)
with 12 ps more than the budget asks. Flat timing derates the slice's own
clock tree on the capture side of these checks, which the slice's timing
view does not carry, and reads them 10 to 12 ps worse than the strip's
sign-off.

``test_mode`` is not a pin. It is 1 while SCAN_MODE is the TAP's current
instruction. Outside test mode ``scan_out`` is held low by ``test_mode``, and
``scan_in`` reaches only scan inputs that ``scan_en`` deselects, so the scan
ports carry paths only in ``shift``.

Test architecture
-----------------

The design has full scan. Scan flops are ``SDFHx*`` cells of the same size and
Vt as the flops they replace. Their QN output inverts the chain between
stages, so each chain inverts its data once per flop. The chains are stitched
after global placement in placement order: eight per slice, in eight columns
across the slice with each column's ``scan_in`` and ``scan_out`` pins on the
south edge beneath it, and four at the top. No chain is more than 5% longer
than the shortest chain at its level.

Lockup latches (``DLLx1``) sit where a chain leaves a slice and where it crosses
from one clock branch to another. Every slice chain ends in a lockup latch
before its ``scan_out`` pin, because the next element is outside the slice, on
the top's clock tree. A top chain has a lockup latch wherever it passes from one
clock branch to another, including the passage from ``hclk`` flops to ``clk``
flops. A branch is a clock's root, and for the core clock also the tap (slice
column or west region) that a flop hangs on. A flop behind a clock gate hangs
on its gate's tap. The stitch runs before the tree is built, so it chooses
each region from the place of the gate (or of the free-running flop) and
keeps it on that cell, and the tree hangs the cell on that region's tap.

No lockup latch follows a synchronizer's first stage, since the latch would
be a second reader of a node that may be metastable. Within each run of flops
on one branch the first stages go first, so the last flop before a change of
branch is never one of them, and a first stage that has no other flop of its
branch in its chain changes places with such a flop of another chain.

The latch holds the last flop's data until the falling edge, which gives the
receiver half a shift period of hold margin against the skew between the
branches.

Three groups of flops stay out of the chains:

- The TAP. It runs on ``tck`` and decodes SCAN_MODE, which drives
  ``test_mode``. Shifting it would change the instruction and so drop
  ``test_mode`` in the middle of a shift. It is reset asynchronously by
  ``trst_n`` and is tested through its own JTAG operations.
- The reset synchronizers of ``rst_n`` and ``hresetn``. They are set
  asynchronously from pins and their outputs are the resets of the design, so
  shifting them would reset the chains' own logic in every capture.
- The AHB-Lite first-cycle capture. It is cleared asynchronously by ``hresetn``
  itself and must see the first ``hclk`` edge after ``hresetn`` rises, so it
  cannot take a scan path without losing that property.

Faults in these flops are not covered by scan. The project's scan shift
simulation on the final netlist shifts a pattern through all 68 chains, and its
BIST simulation on the final netlist runs March C- from the TAP and reads the
result.

BIST
----

BIST runs March C- at the core clock on all 32 macros at once. A run is
requested by ``MBIST_RUN`` through the TAP or by ``CTRL.BIST_START``, and both
requests reach the controller through handshakes into ``clk``. The controller
starts only from a state where no slice holds any part of a tile. Because the
drained reports and the hold both cross the pipelined south band, it follows a
fixed protocol:

1. Hold. The controller raises the hold on the BIST bus and sets
   ``BIST_BUSY``. Each slice drops ``rb_ready`` when the hold reaches it, and
   keeps sending the tiles it already holds.
2. Round-trip wait. The controller waits for at least one round trip of the
   south band (about 12 edges: the hold register, ``BUS_STAGES`` stages out,
   the slice's input register and ``rb_ready``, its drained register and
   ``BUS_STAGES`` stages back). A drained report that arrives after this wait
   left the slice after ``rb_ready`` was already low, so a beat accepted before
   the hold arrived can never hide behind an old report. The wait is also
   longer than two TCK periods (40 core cycles), so the TAP side has seen
   ``BIST_BUSY`` before any status bit changes.
3. Drained check. The controller samples every slice's drained report once.
   Drained means the input register, the staging buffer, the pipeline, the
   output queue and the size-code queue are empty.
4. Refuse. If any slice is not drained, the controller releases the hold, sets
   ``BIST_REFUSED`` and clears ``BIST_BUSY``. Nothing is lost, because every
   accepted tile is still sent.

Otherwise the controller switches the macro muxes to the BIST side, waits idle
cycles so that the switch never meets a functional access, and runs the six
March C- elements with one operation per cycle over addresses 0 to 127. The
history macros take addresses 0 to 63 and ignore the rest, so each macro sees a
complete March C- over its own addresses. The staging macros set the length at
10 operations x 128 addresses = 1,280 cycles. The waits around it take under
200 more, so a run stays within the interface specification's 2,000 core cycles.

Each operation travels down the bus with the same depth to every slice. The
comparator beside each macro checks the read data against the expected
background that came down the bus with the operation, and keeps a sticky fail
bit. After the last compares the controller captures the 32-bit fail map
(bit 4s+m for macro m of slice s), switches the muxes back, waits idle cycles
again, sets ``BIST_DONE`` and ``BIST_PASS`` and releases the hold. Every slice
then clears its history and sends a restart.

Slice floorplan
---------------

The slice outline is 128.304 um by 168.48 um. It was first planned at about
104 by 136 um for 27,000 instances, but the slice synthesizes to 48,521 cells at
the smallest history (8 entries), and the outline follows from that area at 54%
starting utilization, counted as standard cells, taps and macros over the slice
core at the start of placement.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - standard cells after synthesis, with scan flops
     - 7,589 um²
   * - two ``fakeram7_64x256``, 33.25 x 46.8 um
     - 3,112 um²
   * - two ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 562 um²
   * - taps and end caps
     - 77 um²
   * - total at the start of placement
     - 11,340 um²
   * - core for 54%
     - 21,000 um²

The aspect ratio is then chosen for the strip. The strip is 20 um taller than a
slice (the two bands) and 102.8 um wider than eight slices (west region,
channels and margins), so a strip of 6:1 needs 8w = 6h + 17.2 with a core
of (w - 2.16)(h - 2.16) = 21,000 um². That gives the slice 128.304 x 168.48 um
(297 steps of 0.432 um, the common pitch of the M5 tracks and the sites, and
616 rows of core), and 54.0% at the start of placement.

The history stack (two macros and a gap, about 96 um) takes the north 57% of
the height at the west edge, which leaves about 70 um below it for the
packer and output queue.

Data moves from north to south. The macros are found by master and instance
path and placed as follows. Every macro keeps R0 or MY, so its M4 pins stay on
the M4 tracks. The macros' pins all lie on one long edge, the west edge in R0.

.. list-table::
   :header-rows: 1

   * - macro
     - instance in the slice
     - orientation
     - place
   * - history, pixels 8 to 15
     - ``u_history.u_ram_hi.u_macro``
     - MY, pins east
     - west edge, top of the stack, against the north edge
   * - history, pixels 0 to 7
     - ``u_history.u_ram_lo.u_macro``
     - MY, pins east
     - west edge, below the other history macro with a 2.16 um gap
   * - staging, bits 63:0
     - ``u_staging.u_ram_lo.u_macro``
     - MY, pins east
     - north edge, west of the pair
   * - staging, bits 127:64
     - ``u_staging.u_ram_hi.u_macro``
     - R0, pins west
     - north edge, east of the pair

The history stack stands at the slice's west edge with its pins facing east. Its
pin edge carries 521 pins on M4 in 46.8 um per macro, so it gets a keep-out
channel of 4.32 um at half density beside the row halo of 1.08 um, which leaves
room for the pin escapes and the hold buffers on the inputs. The delta
encoder's compare logic is placed along that edge, where the 512 read bits come
out, and the index register sits beside the address pins.

The staging pair stands at the north edge, centred on the width east of the
history pin channel and 16 um apart, with the pins facing each other across the
input register and the fold logic. The key table and the distance trees sit
east of the history stack, between the staging pair and the south third. The
predictive encoder, the output packer and the output queue fill the south
third, above the compressed-stream pins.

::

          rb_ready, rb_valid, rb_data[127:0] (M5, bit order)
   +---------------------------------------------------------+
   | history     |   staging  input and  staging             |
   | pixels 8-15 |   63:0     fold       127:64              |
   | (MY) pins ->|   (MY) ->          <- (R0)                |
   |             |                                           |
   |-------------|   key table, distance trees, argmin       |
   | history     |   delta compare along the history pins    |
   | pixels 0-7  |                                           |
   | (MY) pins ->|                                           |
   +-------------+                                           |
   |   predictive encoder, output packer, output queue       |
   +---------------------------------------------------------+
      scan and cs_data columns, cs_* and sc_*, clk, rst_n, bist_*

Because the history stack sits at each slice's west edge and the staging pair
east of it, the staging pairs of neighbouring slices are a slice pitch (136.9 um)
apart, and so are the history stacks. No bump cell holds the staging macros of
two slices. The nearest macros of two slices are a slice's east staging macro
and the next slice's upper history macro, about 39 um apart, and a bump cell
over that gap feeds both (6.5 mW of macro power by the estimates below). The
top's IR run measures that corner.

The pins are on M5. The north edge carries ``rb_ready``, ``rb_valid`` and
``rb_data[127:0]`` in bit order, centred over the input register. The south edge
carries eight columns, each with ``scan_in[c]``, 16 bits of ``cs_data`` and
``scan_out[c]``. The other compressed-stream and size-code pins sit west of the
``clk`` pin and the reset, test and BIST pins east of it. The ``clk`` pin is at
the middle of the south edge. The prefix ``cfg_`` is kept for static
configuration from the register block, which joins the east group.

The slice routes signals on M2 to M6. Its grid has M1 and M2 rails on every row
boundary, M5 straps that also take vias to the macros' M4 supply pins, and M6
straps that are the slice's supply pins for the top, each pair of straps on a
2.7 um and a 5.4 um pitch. Over the staging macros the M5 straps stand at
half their pitch, because a staging macro's M4 pins take their current only through the
vias of the straps that cross it (0.449% of drop at one of them in run S7,
against the slice's 0.4%).

Strip floorplan
---------------

The strip is 1,128.2 um by 194.48 um, 5.80:1. The slices sit in one row
between a north band and a south band, and the shared logic takes a region at
the west end, next to the AHB-Lite, JTAG and clock pins.

.. list-table::
   :header-rows: 1

   * - direction
     - part
     - size
   * - height
     - south band, with the 1.08 um margin
     - 20.04 um
   * -
     - slice
     - 168.48 um
   * -
     - north band, with the margin
     - 5.96 um
   * -
     - strip
     - 194.48 um
   * - width
     - margin and west region
     - 40.176 um
   * -
     - eight slices
     - 8 x 128.304 = 1,026.4 um
   * -
     - seven channels between slices
     - 7 x 8.64 = 60.5 um
   * -
     - margin
     - 1.08 um
   * -
     - strip
     - 1,128.2 um

The slice's outline was chosen for a strip of 6:1 with a south band of 14 um.
On the first routed trial of the top, global routing overflowed at the west
end of that band, where every bus pipeline, the clock trunk and the shared
logic's own wires meet, once the repair after global routing had added its
buffers. The band is therefore 20 um, which makes the strip 5.80:1.

Slice s starts at x = 40.176 + 136.944s um, so every slice origin is on the
0.432 um grid of the M5 tracks and the sites, which makes the channels 8.64 um.
The shared logic (about 10,700 cells after synthesis) fills the west region of
40 x 168 um at a bit over a third, and the placer puts the rest of the top's
cells in the bands.

The north band holds the render-backend port buffers. Its wires run straight
from the strip's north pins to the slice pins below them, so 6 um (22 rows) is
enough. The south band holds the compressed-stream and scan port buffers, the
lockup latches, the bus-pipeline stages with their repeaters, and the clock
trunk.

M7 is vertical, and M8 and M9 carry only power. Over a slice the top has no
horizontal signal layer free, so no top signal can cross a slice from west to
east, and every east-west bus runs in the south band on M2 to M6. At the west
end of the band each slice's pipeline has 29 wires (reset, 13 BIST command
bits, 5 result bits, 9 code bits and the credit), 232 in all. M4 and M6 give
about 500 horizontal tracks in 14 um, so the buses alone take under half of
them. The shared logic's own wires and its hold buffers crowd the same corner,
though, which is why the band grew to 20 um (about 700 tracks on M4 and M6).

The channels carry no bus. They are 8.64 um wide so the top's router can reach
the pins near a slice's corners and the M7 straps can drop to the top's rails
between slices. That is under the specification's limit of 10 um.

Clock plan
----------

The core clock enters at the ``clk`` pin on the west edge. A root buffer beside
the pin drives a trunk that runs east in the south band to the middle of the
slice row, with a buffer every 140 um at most. From there a balanced binary
tree feeds a leaf below each slice: the root splits to the middles of slices
0 to 3 and 4 to 7, each of those to the middles of two slice pairs, and each
of those to two slices. Both halves of every split see the same wire and the
same buffers, so the eight leaves are reached at the same time.

Each leaf drives two buffers. One drives the slice's ``clk`` pin, at the middle
of the slice's south edge. The other is the tap for the top's registers in that
slice's column (the bus-pipeline stages and port logic in the bands), and the
first leaf also drives a tap for the shared logic in the west region. The tool
builds the trees below the taps, below each clock gate, and for ``hclk`` and
``tck``, and nothing above the taps. Its clusters hold at most 16 sinks within
30 um. The tool can still leave a leaf buffer some way from the sparse
bus-stage flops of the south band that it drives, so each leaf buffer is then
moved to the middle of its sinks, and a leaf whose sinks span more than 30 um
is split between two buffers on the same input, again until no leaf is that
wide. On run T10's trial tree this took the worst clock slew at the slow
corner from 70.9 to 38.9 ps, against the limit of 60 ps at the typical
corner. T10 itself stopped after three rounds of splitting and kept a leaf
of four bus-stage flops over 119 um, whose clock pin read 70.3 ps at the
typical corner, so the splitting now runs until every leaf fits.

The slices' registers sit behind their ``clk`` pin by the slice's own insertion
delay. The target is the mean clock arrival at the registers of the slice's
stage ports (``sc_*``, ``bist_*`` and ``rst_n``), the registers that the top's
bus stages exchange data with, which the slice's abstract stage writes beside
its views together with the mean over all port registers (275.5 and 276.0 ps
at the slow corner for run S8). After the tool's trees are built,
each tap is delayed by a chain of buffers until the mean arrival at its
registers equals that of the slice in its column, at the slow corner. Below a
tap the tool balances a gated branch only coarsely against a free-running
one: in run T8 the free-running registers of the west region came about
120 ps before the gated ones, and the coalescer's free-running port
registers missed the port-skew limit by 61 ps. So each leaf of the tool's
trees that drives a port register (a register at the end of a path from an
input or at the start of a path to an output) and is still early is delayed
to 25 ps before the same target, by a chain of buffers put in as high in its
tree as the leaves below agree. The 25 ps keep the port registers inside
the 50 ps port-skew window while leaving hold margin on the inputs that they
capture. Balancing every leaf this way needed hundreds of chains,
whose derates cost the scan paths between them their hold slack, and the
hold buffers that followed congested the west region (run T9's first
starts). Every tap shares the trunk and tree with the slices, so the top's registers and the
slices' registers differ only below a leaf, where both are cell delays that
track across corners. The target is 30 ps of skew between any slice's
registers and the top's registers that exchange data with it, measured by the
project's flat timing. ``hclk`` and ``tck`` enter on the west edge and feed
only the register block and the TAP in the west region.

Placement estimates put the eight ``clk`` pins within about 17 ps, but each
global route takes the trunk and branches its own way: run T7's extraction
had them 79 ps apart. So the leaves and taps are balanced again, with the
same chains of buffers, on each stage's real wires. At the end of the tree
stage it is done on a global route of its own, and after the last global
route the new buffers are routed incrementally. Every leaf is delayed to the
latest slice pin, and to later still where a tap's registers are later than
their slice's, then each tap is delayed to its target, and then each early
port-register leaf. The ECO stage does the same on extracted parasitics
when routing has left the slices' ``clk`` pins more than 20 ps apart.

Timing is repaired after each stage's last balance, because a hold buffer
put in against the arrivals before a balance can be surplus after it, and
its delay then costs setup that the strip's views do not show in full. The
tree stage and the ECO stage balance first and repair after. The
global-route stage has to repair on its first route, route again from
scratch and balance on that route, and the resizer refuses to run once the
balance has edited the database. So at the end of that stage every hold
buffer whose hold slack at both corners, less its own delay, is still at
least the stage's 24 ps margin is taken out, one at a time on the timing as
it stands, and put back if its loads then miss the 10 ps to which the
stage repairs hold in scan shift.

The ECO then routes the strip again in full, clock nets included, which
moves the arrivals once more (run T12: slice pins 728.6 to 777.1 ps at the
slow corner). Because each slice's stage registers stand at the west end of
its column and hang on the tap of the column to the west, two neighbours
that differ leave one of them off its target. The trim stage after the ECO
corrects this without touching the routing. The buffers of the delay chains
are LVT, and each can take its RVT flavour (about 2.8 ps slower at the slow
corner) or its SLVT flavour (faster), which have the same footprint and
pins. The slices' pins go to the middle of their range, each tap to the
slices whose stage registers it clocks, and any stage register still more
than 10 ps off takes another flavour of its own leaf buffers. The trim is
made at the slow corner, where the boundary skew is judged, and the two
flavours do not scale alike across corners, so the slices' pins spread
more at the fast corner (run T13: 8.8 ps apart at the slow corner, 31.4 ps
at the fast one).

A register fed from another tap's tree, or from a slice, is the one that
this costs. Its launching and capturing clocks share nothing below the
west tree, so 5% OCV acts on some 350 ps of each, and an SLVT swap changes
a BUFx12f by about 2.8 ps at the slow corner but only 0.6 ps at the fast
one. In run T15 two stages of slice 3's BIST bus, one on each side of the
tap 1 to tap 2 boundary, went from the ECO's hold margin of 12 ps to
-12.2 ps at sign-off. So the ECO gives such registers 15 ps more hold
uncertainty on their clock pins for its hold repair, which the full route
and the trim then consume. What the trim still finds under 2 ps after its
data-path swaps it answers with a slower flavour of the launching register
(about 9 ps more clock-to-output at the fast corner for an SDFHx1) and then
of the capturing one, while each keeps 20 ps of setup. Hold buffers put in
by the trim itself would need the strip routed again in place. A trial of
that on T15's database, with nine such buffers, had the router 20% into
its first pass with 404 violations after ten minutes on four threads, and
was stopped.

Outputs that start in a slice (``cs_valid``, ``cs_last``, ``cs_data`` and
``rb_ready``) need more hold
than the strip's sign-off shows, for the same reason as the inputs that end
in one: flat timing derates the slice's own clock tree on the launch side,
which the slice's timing view does not carry (run T16b: ``cs_data[451]`` at
-1.1 ps flat against +11.1 ps with the slice's timing view). The trim gives each such
port 12 ps more than its hold margin by slower flavours of the strip's
cells between the slice and the port.

Inside the slice the tool builds one tree for the registers and clock gates.
It would put the SRAMs on a tree of their own, clocked well before the
registers, so each macro's clock gate and pins are held off the tree while it
is built. The gate is then fed from the tree two levels above the register
leaf nearest to the macro, and drives the macro's pins through a clock buffer
beside it, so that gate and buffer stand where the two buffers above those
registers stand. A bare gate on the pins would give about 90 ps of slew at the
typical corner against the limit of 60 ps, and a leaf shared with registers
slowed them to 157 ps. After routing, the slice's ECO splits any leaf whose
clock pins read over 57 ps at the slow corner, and gives the registers that
lie over 40 um from their leaf buffer a twin of that buffer among them,
because a full route can run such a lone wire a longer way (run S12: 41.8 ps
before the ECO's route, 67.8 ps after). The slice's trim stage then swaps
threshold-voltage flavours for the last hold and slew misses of that route.

A lockup latch stands beside the flop that it feeds and takes the clock of
the flop before it, which can be some way off. A latch more than 25 um from
the buffer that drives its clock gets a clock buffer of its own beside it,
which keeps its clock slew within the limit.

Power plan
----------

Both rails are fed from one array of bumps at 50 um pitch over the whole
strip, 23 columns by 4 rows centred on the 1,128.2 x 194.5 um die, with VDD
and VSS alternating along every row and every column (46 bumps each). No two
bumps stand closer than 50 um, so each rail's own bumps form a lattice
70.7 um apart on the diagonal. No point inside the array, between its outer
rows and columns of bumps, is more than 50 um from a bump of either rail.
Outside them the distance grows to 54.7 um along the north and south edges
and 67.8 um at the die's corners. Each bump is modelled as a pad on the M9
straps beneath it, not as a single point. The top grid has M7 vertical straps over
the whole strip, which land on the slices' M6 pins, and M8 horizontal and M9
vertical straps. The top's signal routing stops at M7. The M1 and M2 rails of
the bands and channels take their vias from M5 straps, which stop 0.54 um
short of a slice, so that they still cross the last rail beside it.

M7 to M9 have about 0.4 ohm a square, so their straps carry most of the top's
drop. M9 straps of 1.6 um alternate between the rails every 4 um over the
whole strip, because every bump column carries both rails, and each 16 um pad
covers two straps of its own rail wherever it stands. Each rail has a 1.9 um
M8 strap every 6 um. In run T8 the drop at a slice grew with the distance
from the slice's middle to the nearest bump column of the rail (8.9 mV at
no distance, 14.8 mV at 24 um), which is the M8 run between them, so T9 has
twice T8's M8 copper. M8 straps stand 1.1 um apart, since the rules want
1 um beside a long edge. M7 straps of 0.544 um stand every 10.8 um for each
rail. M9 may be at most 2 um wide, so the pad is drawn as a 16 um finger on
each of the two straps of its rail below it (the bump itself sits above M9,
which this stack does not draw), and the IR analysis feeds the rail along
those fingers. Sign-off puts the top's drop at 1.57% on VDD and 1.44% on
VSS in run T17 (runs/top-t17.rst).

The static IR limit is 3% per rail at 1.25 times the power of the random-content
workload in which every tile misses the history. Drop scales with power, so at
the workload's power the limit is 3% / 1.25 = 2.4%. The drops of the levels add,
so the limit is shared out: 2.0% for the top (bumps, M9, M8 and M7 down to the
slice pins) and 0.4% for the slice (its M6 pins down to the rails). The same
limit holds in scan shift.

The macros are modelled for IR at 4 mW per ``fakeram7_64x256`` and 2.5 mW per
``fakeregfile_128x64``, both estimates, which is 13 mW per slice and 104 mW for
the strip.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - basis
   * - core setup path
     - about 820 ps of logic and wire between flops
     - 1000 ps period, 30 ps uncertainty, 5% OCV, flop overhead
   * - macro read path
     - 240 ps macro output, about 670 ps after it
     - 218 ps in the macro's Liberty plus 10% derate
   * - macro input path
     - about 800 ps to the macro pins
     - 50 ps macro setup
   * - render-backend ports at the top
     - 450 ps outside on inputs, 400 ps on ``rb_ready``
     - the specification's limits
   * - compressed stream at the top
     - 400 ps outside on outputs and ``cs_ready``
     - the specification's limits
   * - metadata port
     - 500 ps outside
     - the specification's limits
   * - AHB-Lite, JTAG
     - 1.1 ns, 8 ns outside (JTAG from the TCK pin)
     - the specification's limits
   * - scan ports
     - 40% of the shift period (4 ns) outside
     - the specification's limits
   * - slice ports
     - see Slice port budgets
     - derived from the top's budgets
   * - static IR drop
     - 2.0% top plus 0.4% slice
     - 3% at 1.25 times the workload's power
   * - SRAM power for IR
     - 4 mW per ``fakeram7_64x256``, 2.5 mW per ``fakeregfile_128x64``
     - estimates
   * - Vt mix
     - SLVT at most 28% of the strip's instances
     - the specification's limit
   * - latency
     - 16 of 20 cycles
     - pipeline table

Core setup path. Of the 1000 ps period, 30 ps go to setup uncertainty, which
leaves 970 ps. The capturing ``SDFHx1`` needs about 25 ps of setup and the
launching one about 80 ps from clock to QN. Both are read from the kit's
slow-corner LVT Liberty at a 20 ps clock slew and a few femtofarads of load. The
late derate of 1.05 applies to the launch and the data path, so the logic and
wire may take (970 - 25) / 1.05 - 80 = 820 ps at nominal delay. The derate on
the uncommon part of the clock paths comes off this, and its size comes from
the clock-tree run.

Macro read path. Both macro models give 218 ps from clock to output, and they
are typical-only views (0.7 V, 25 C). The constraints give them a 10% derate in
place of the 5% OCV, so a read takes 240 ps. The path after the macro then has
(970 - 25 - 240) / 1.05 = 671 ps, about 670 ps. For the staging macros this
covers the endpoint fold behind the register-file outputs. For the history
macros it covers the compare of the 512 read bits with the tile and the mask
register, which is why the compare logic is placed along the macros' pin edge.
These figures rest on the typical-only SRAM model and are estimates.

Macro input path. The macros' setup is 50 ps, so the index register and the
write data have (970 - 50) / 1.05 - 80 = 796 ps, about 800 ps, to reach the
address and data pins.

Port budgets at the strip. A port's outside delay counts from the mean clock
arrival at the strip's own registers, about 0.9 ns at the slow corner.
Sign-off and flat timing time one corner a session and set that mean as a
number, so the launch or capture outside takes no derate. Flat timing leaves
the slices' registers out of the mean, as sign-off does with the slices as
blocks, so both time the ports against the same reference. The flow's repairs time both
corners in one session, where one number cannot serve both, so they count
from the register nearest the mean and take back the difference between
its arrival and the mean: its late arrival at the slow corner for setup and
its early arrival at the fast corner for hold. The timer takes these
arrivals on an input's outside launch and on an output's outside capture
alike, so the difference comes off an input's value and is added to an
output's. That is exact for setup at the slow corner and hold at the fast
one (runs/top-port-reference.rst). Left derated, the reference register's tree
cost every port path about 60 ps of setup and 28 ps of hold, and the hold
buffers that the flow added for it came back as setup misses.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice is timed alone against budgets derived from the top's. Each slice
budget is the top's outside delay plus what the top adds between its pin and
the slice pin. They are set in the slice's own constraints and sign-off
configuration, because a partition's budgets follow the top and are not locked.
The project's flat timing across the levels checks that the split holds.

.. list-table::
   :header-rows: 1

   * - slice ports
     - outside the slice
     - derivation
   * - ``rb_valid``, ``rb_data``
     - 500 ps
     - 450 ps at the top plus about 50 ps of north-band buffer and wire
   * - ``rb_ready``
     - 450 ps
     - 400 ps at the top plus the north band
   * - ``cs_valid``, ``cs_last``, ``cs_restart``, ``cs_data``, ``cs_ready``
     - 450 ps
     - 400 ps at the top plus about 50 ps of south-band buffer and wire
   * - ``sc_*``, ``bist_*``, ``rst_n``
     - 400 ps each way
     - between the slice pins and the south-band stage registers
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 450 ps in, 400 ps out (40% of the period in ``shift``)
     - as the top's scan ports

The 50 ps of a band covers one port buffer at the slow corner and the few
micrometres of wire to the slice pin, with OCV. The size-code link, the BIST
bus and the reset meet a stage register of the bus pipeline placed in the south
band below the slice. The stage's clock-to-output, a repeater and the wire to
the pin fit in 400 ps, which leaves 570 ps inside the slice to its first or from
its last register. The 30 ps skew target across the slice boundary comes out of
these margins.

Vt mix. SLVT may take at most 28% of the strip's instances, about 64,400 of
230,000. Each slice and the top are held to 28% on their own, so the strip
meets the limit whatever the split. LVT is used first, RVT freely.

Measured figures
----------------

Every figure above is a derivation or an estimate. The measured figures come
from the runs below and are recorded with the run that made them.

.. list-table::
   :header-rows: 1

   * - figure
     - run
   * - cell count against 48,740 and 10,669
     - the project's cell count at each synthesis
   * - slack in every mode and corner, port budgets, skew at port registers
     - sign-off at each level
   * - skew across slice boundaries, slice budgets against the top
     - the project's flat timing across the levels
   * - static IR drop in function
     - sign-off ``ir`` at each level
   * - static IR drop in scan shift
     - the project's scan-shift IR figure
   * - SLVT share
     - the project's Vt count
   * - ``input_gb_per_s``, ``latency_cycles``
     - the testbench run ``test=workload``
   * - shift through every chain
     - the project's scan shift simulation on the final netlist
   * - March C- from the TAP, result read back
     - the project's BIST simulation on the final netlist

The workload run sends at least 2,000 random tiles to every slice at full rate
and fails if any ``rb_ready`` falls after the first accepted beat. A shorter run
cannot see a queue that is one beat too shallow. With a 21-cycle loop the
staging buffer gains only one beat in 21 cycles, so 400 tiles (1,600 cycles)
fill about 76 of its 128 beats, ``rb_ready`` never falls, and the accepted
bytes still read 128 GB/s. The specification's limits hold ``input_gb_per_s``
to at least 128 and ``latency_cycles`` to at most 20.
