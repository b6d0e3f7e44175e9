VYATKA-CCE interface specification
==================================

VYATKA-CCE is the color compressor between the GPU's eight render-backend
clusters and L2. Each of its eight slices takes 4x4 RGBA8 tiles from one render
backend and sends a compressed stream toward L2, and every tile's size code goes
through a metadata coalescer onto one metadata port. This document gives what is
seen at the ports and in the registers, fully enough to build a testbench from.
All numbers that verification needs are given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - function
   * - ``clk``
     - core, 1.0 GHz (100 MHz in scan shift)
     - slices, metadata coalescer, BIST controller, south-band pipeline
   * - ``hclk``
     - fabric, 400 MHz (100 MHz in scan shift)
     - register block and its AHB-Lite port
   * - ``tck``
     - JTAG, 50 MHz
     - TAP controller
   * - ``rst_n``
     - asynchronous assert, active low
     - core reset
   * - ``hresetn``
     - asserted asynchronously, released synchronously to ``hclk`` as AHB-Lite requires
     - register-block reset
   * - ``trst_n``
     - asynchronous, active low
     - TAP reset

The three clocks are asynchronous to each other. Every port is sampled and
driven on the rising edge of its clock, except ``tdo``, which changes on the
falling edge of ``tck``.

Reset lengths and the effect of each reset alone:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - every slice (tiles, queues, history valid bits), the coalescer and its
       codes, the BIST controller and its status
     - the register block, the core-side copy of ``META_IDLE``, the TAP, the
       restart numbers
   * - ``hresetn``
     - 4 ``hclk`` cycles, with ``hclk`` running
     - the register block; ``META_IDLE`` returns to its reset value and is sent
       to the core side again
     - all core-side state, BIST status, the TAP
   * - ``trst_n``
     - 1 ``tck`` period (20 ns); ``tck`` need not run
     - TAP controller (Test-Logic-Reset), instruction register (IDCODE),
       ``test_mode``
     - all core-side and register-block state

The registers of the slices, the coalescer and the BIST controller are in
reset from the sixth ``clk`` edge after ``rst_n`` falls (four south-band stages
and the slice's own reset register, since the synchronizer asserts at once).
Ports can still transfer at the first six ``clk`` edges after ``rst_n`` falls,
and at none from the seventh. These registers leave reset at the eighth ``clk``
edge after ``rst_n`` rises (two synchronizer stages, four south-band stages and
the slice's reset register), or at the ninth when the rise comes so close to a
``clk`` edge that the synchronizer misses it. ``rb_ready`` rises and the
restart beat is offered from that edge.

A pulse on ``rst_n`` that begins before the third ``clk`` edge after the
previous release joins the previous reset, and one restart follows. A later
pulse is a reset of its own. The release before it then gives a restart too,
which the new reset may cut short, so that its restart beat or its restart code
can be lost. Each restart advances the restart number.

A core reset discards every tile that a slice holds, including a partly received
tile, and every size code held in the coalescer. A BIST run in progress is
abandoned, and the BIST status reads as idle, not done. A flush or BIST request
from the register block or the TAP whose handshake is cut by, or made during, a
reset of either side may take effect or not; no other outcome is possible, and
the handshake recovers by itself after the reset.

No port accepts a transfer while the logic behind it is in reset. ``rb_ready``
is low while a slice is in reset, and ``cs_valid``, ``meta_valid`` are low.
``hreadyout`` is high while ``hresetn`` is low. An AHB-Lite transfer whose
address phase is sampled on the first or second ``hclk`` edge after ``hresetn``
rises is held with ``hreadyout`` low in its data phase until the register block
has left reset, and then completes normally (a write takes effect, a read
returns the register's value).

Render-backend port (north edge)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``rb_valid[7:0]``
     - in
     - slice s: a beat is offered
   * - ``rb_ready[7:0]``
     - out
     - slice s: a beat is taken at this edge if ``rb_valid`` is high
   * - ``rb_data[1023:0]``
     - in
     - slice s in bits 128s+127 to 128s

A beat is transferred at a rising ``clk`` edge where both ``rb_valid[s]`` and
``rb_ready[s]`` are high. The render backend keeps ``rb_valid`` and the data
stable until the beat is transferred. ``rb_ready`` does not depend on
``rb_valid`` in the same cycle.

Every four transferred beats of a slice form one tile. Beat b carries pixels 4b
to 4b+3 of the tile in raster order, pixel 4b+q in bits 32q+31 to 32q. A pixel
is 32 bits: red in bits 7:0, green 15:8, blue 23:16 and alpha 31:24. There is
no framing signal: the first beat transferred after a core reset or after a BIST
run is beat 0 of a tile.

``rb_ready`` is low during a core reset, while BIST holds the slice, and when the
staging buffer (128 beats) is close to full. With the compressed stream and the
metadata port always ready, a slice accepts one beat every cycle indefinitely,
which gives the strip 128 GB/s, and ``rb_ready`` never falls after the first
transfer.

Latency: with no back-pressure, an empty slice and the tile's four beats on
consecutive edges, the first beat of a tile's compressed encoding is transferred
on ``cs_*`` 16 ``clk`` cycles after the edge that transferred the tile's beat 0.
The limit is 20 cycles.

Tile encoding
-------------

Every tile is coded as raw, delta or predictive, and a restart has a code of its own. The key of a tile is its eight
endpoints, the minimum and maximum of each channel over the 16 pixels.

History. The slice keeps ``HISTORY_ENTRIES`` entries (8; readable in the ``ID``
register), each holding a tile's key and its 16 pixels, and a valid bit. After a
restart (below) all entries are invalid and the victim pointer is 0. Every tile,
whatever its kind, is written into the entry at the victim pointer after it has
been matched, and the pointer then advances by one, wrapping from
``HISTORY_ENTRIES``-1 to 0. A decoder keeps the same history from the stream.

Match. The distance of a tile to a valid entry is the sum of the eight absolute
differences between the tile's endpoints and the entry's (0 to 2040). The match
is the valid entry with the smallest distance. Among equal distances the most
recently written entry wins. With no valid entry there is no match.

Kinds and payloads (payload bit 0 first):

.. list-table::
   :header-rows: 1

   * - kind
     - code
     - payload
     - length in bits
   * - raw
     - 0
     - pixel p in bits 32p+31 to 32p
     - 512
   * - delta
     - 1
     - bits 3:0 the match's entry index, bits 19:4 the mask (bit 4+p set when
       pixel p differs from pixel p of the entry), then the differing pixels
       in ascending pixel order, the j-th in bits 20+32j+31 to 20+32j
     - 20 + 32n, with n differing pixels
   * - predictive
     - 2
     - bits 31:0 the channel minimums (red 7:0, green 15:8, blue 23:16,
       alpha 31:24), bits 47:32 the widths (wR 35:32, wG 39:36, wB 43:40,
       wA 47:44), then for each pixel p a group of W = wR+wG+wB+wA bits at
       bit 48+pW, holding the residuals of red, green, blue and alpha from
       the group's bit 0 upward
     - 48 + 16W
   * - restart
     - 3
     - none (a restart beat, below)
     - 0

The width of a channel is the number of bits of (maximum - minimum): 0 when they
are equal, otherwise floor(log2(maximum - minimum)) + 1. A residual is the pixel's
channel value minus the channel minimum.

Choice: delta is allowed when there is a match and its length is below 512 bits
(n at most 15). Predictive is allowed when its length is below 512 bits (W at
most 28). The shorter allowed one is sent; the two lengths can never be equal.
With neither allowed the tile is sent raw.

Size code, 8 bits: ``{kind[1:0], field[5:0]}``. For raw, delta and predictive the
field is the payload length in bytes minus one, with bytes = ceil(length / 8):
raw 63, delta 4n+2, predictive 2W+5. For restart the field is the restart
number.

Compressed stream (south edge)
------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``cs_valid[7:0]``
     - out
     - slice s: a beat is offered
   * - ``cs_ready[7:0]``
     - in
     - slice s: L2 takes the beat at this edge
   * - ``cs_last[7:0]``
     - out
     - last beat of a tile, or a restart beat
   * - ``cs_restart[7:0]``
     - out
     - restart beat
   * - ``cs_data[1023:0]``
     - out
     - slice s in bits 128s+127 to 128s

The payload of a tile is sent in ceil(bytes / 16) beats, payload bit i in bit
i mod 128 of beat i / 128. Bits past the payload length are zero. A raw tile
takes exactly four beats. Once ``cs_valid`` is high it stays high, with the beat
unchanged, until the beat is transferred. Tiles leave a slice in the order they
arrived. ``cs_last`` is high on the last beat of every tile.

Restart. After every core reset and after every BIST run a slice sends one
restart code as its first size code, and one restart beat as its first stream
beat. The restart beat has ``cs_restart`` and ``cs_last`` high and carries the
restart number in ``cs_data`` bits 5:0, all other bits zero. The restart number
is a 6-bit count of the slice's restarts. It is not reset by any reset, so its
value after power-up is arbitrary, and it increments by one (modulo 64) at each
restart. The restart code and the restart beat of one restart carry the same
number.

Pairing rule for a receiver: per slice, the size codes of the metadata port and
the tiles of the compressed stream pair in order. When a restart code with
number N and a restart beat with number N have both been seen, every code before
that restart code and every beat before that restart beat that is still unpaired
is discarded, and pairing starts again after both. A run of beats that a core
reset cut before its ``cs_last`` ends at the restart beat and is discarded too.
Before the first restart seen after power-up nothing is paired. A receiver
clears its copy of the history at each restart.

Metadata port (south edge, below the west end)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``meta_valid``
     - out
     - a metadata beat is offered
   * - ``meta_ready``
     - in
     - the beat is taken at this edge
   * - ``meta_data[127:0]``
     - out
     - ``{count[3:0], 1'b0, slice[2:0], codes[119:0]}``

A metadata beat holds ``count`` (1 to 15) size codes of one slice, code j in bits
8j+7 to 8j in the order the slice produced them; codes past ``count`` are zero.
``meta_valid`` and the beat stay stable until transferred. A slice's codes appear
across beats in the order the slice produced them.

The coalescer closes a slice's beat when it holds 15 codes, when that slice has
sent no code for ``META_IDLE`` core cycles while the beat holds at least one code
(never when ``META_IDLE`` is 0), or when a flush request arrives while the beat
holds at least one code. Slices with a closed beat are served round-robin, up to
one beat per cycle, so the order of beats of different slices is free and a
testbench must not depend on it. A slice whose beat is closed and not yet sent
holds back its later codes, which in the end holds back its tiles at
``rb_ready``. Codes held back behind a closed beat go into the next beat, which
needs a close of its own (15 codes, the timeout or another flush).

A new non-zero ``META_IDLE`` applies from the slice's next code. A count already
running ends by the value it started with, and a beat that waited while the
value was 0 closes as soon as a non-zero value arrives. After power-up the core
side's value is arbitrary until the reset value has arrived.

AHB-Lite register port (west edge)
----------------------------------

Ports ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
``hwdata[31:0]``, ``hready`` (in) and ``hrdata[31:0]``, ``hreadyout``, ``hresp``
(out) follow AMBA 3 AHB-Lite. ``hresp`` is always OKAY. A transfer is a NONSEQ or
SEQ address phase with ``hsel`` and ``hready`` high. Registers are 32 bits at
word addresses; ``haddr[1:0]`` and ``hsize`` select byte lanes of a write, and a
read returns the whole word. Unmapped addresses read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0xCC010808
     - [31:24] 0xCC block code, [23:16] revision 0x01, [15:8] slices (8),
       [7:0] ``HISTORY_ENTRIES`` (8)
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - [0] ``FLUSH``: write 1 to close every slice's non-empty metadata beat;
       [1] ``BIST_START``: write 1 to request a BIST run; reads as 0
   * - 0x008
     - ``META_IDLE``
     - RW
     - 0x00000040
     - [15:0] idle timeout in core cycles, 0 disables; [31:16] read as 0
   * - 0x00C
     - ``STATUS``
     - RO
     - see below
     - [0] ``BIST_BUSY``, [1] ``BIST_DONE``, [2] ``BIST_PASS``,
       [3] ``BIST_REFUSED``, [4] ``FLUSH_PENDING``, [5] ``CONFIG_PENDING``,
       [31:6] read as 0
   * - 0x010
     - ``BIST_FAIL``
     - RO
     - see below
     - bit 4s+m set when macro m of slice s failed (m: 0 history pixels 0 to 7,
       1 history pixels 8 to 15, 2 staging bits 63:0, 3 staging bits 127:64)

Requests that meet on one resource:

- A write to ``META_IDLE`` is carried to a core-side copy by a handshake.
  ``CONFIG_PENDING`` is high until the core side has taken the value. A write
  to ``META_IDLE`` while ``CONFIG_PENDING`` is high is held with ``hreadyout``
  low until the previous value has been taken, so the core side always ends
  with the last value written. A read returns the last value written.
- ``FLUSH`` and ``BIST_START`` are carried by handshakes too. A ``CTRL`` write
  that selects byte 0 is held with ``hreadyout`` low while either request is
  in its handshake, whatever bits it sets. ``FLUSH_PENDING`` is high until the
  core side has taken the flush request.
- A write to ``CTRL`` that does not select byte 0, or to ``META_IDLE`` that
  selects neither byte 0 nor byte 1, changes nothing and is never held.
- With ``clk`` at 1.0 GHz and ``hclk`` at 400 MHz, ``FLUSH_PENDING`` and
  ``CONFIG_PENDING`` fall within 7 ``hclk`` cycles of the edge that ends the
  write's data phase, or of ``hresetn`` rising.
- A BIST request from the register block and one from the TAP (instruction
  ``MBIST_RUN``) start one run when either reaches the idle controller; a request
  that arrives while a run is in progress is ignored, and the status of that run
  answers both.
- Status bits cross from the core clock through synchronizers. They are stable
  whenever ``BIST_BUSY`` reads 0; a testbench reads ``BIST_FAIL`` only then.

The core-side copy of ``META_IDLE`` is not cleared by ``rst_n``. After
``hresetn`` the register block sends its reset value to the core side without
any access, and ``CONFIG_PENDING`` reads 1 until it has arrived. The BIST bits
of ``STATUS`` and ``BIST_FAIL`` show the core side's BIST status, which
``hresetn`` does not clear and ``rst_n`` does (all zero). While ``BIST_BUSY``
is 1, the other BIST bits are not defined. ``BIST_BUSY`` reads 1 at the latest
16 ``hclk`` cycles after the data phase of a ``BIST_START`` write that starts a
run.

BIST
----

BIST tests all 32 macros at the core clock with March C-: up w0; up (r0, w1);
up (r1, w0); down (r0, w1); down (r1, w0); up r0, where 0 and 1 are words of all
zeros and all ones. Staging macros take addresses 0 to 127 and history macros 0
to 63. A run is requested by ``CTRL.BIST_START`` or by the TAP's ``MBIST_RUN``.

On a request the controller sets ``BIST_BUSY`` and clears ``BIST_DONE``,
``BIST_PASS``, ``BIST_REFUSED`` and the fail map, and first holds every slice:
``rb_ready`` falls in every slice at the latest 32 core cycles after the data
phase of the ``BIST_START`` write or the Update-IR of ``MBIST_RUN``. After a full round trip
of the south-band pipeline it checks that every slice is drained (staging
buffer, pipeline, output queue and size-code queue empty). If one is not, it
releases the hold, sets ``BIST_REFUSED``, clears ``BIST_BUSY``, and nothing is
lost: every tile already accepted is still sent. Otherwise it switches the macros
to BIST, runs March C- after idle cycles, switches back, sets ``BIST_DONE``,
sets ``BIST_PASS`` when the fail map is zero and clears ``BIST_BUSY``. Every
slice then restarts (restart code and restart beat, history invalid) and raises
``rb_ready`` again. A run takes under 2,000 core cycles.

JTAG TAP (west edge)
--------------------

Ports ``tck``, ``tms``, ``tdi``, ``trst_n`` (in) and ``tdo`` (out). The TAP
controller follows IEEE 1149.1. ``tms`` and ``tdi`` are sampled on the rising
edge of ``tck``; ``tdo`` changes on the falling edge and holds its last value
outside the Shift states. The strip has no output enable for it, which departs
from IEEE 1149.1, where TDO floats outside the Shift states. The instruction register
has 4 bits and captures 0101. After Test-Logic-Reset the instruction is IDCODE.
Registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - action
   * - 0001
     - ``IDCODE``
     - 32 bits, captures 0x1CCE0001
     - none
   * - 1000
     - ``SCAN_MODE``
     - 1-bit bypass
     - ``test_mode`` is 1 while this is the current instruction
   * - 1001
     - ``MBIST_RUN``
     - 1-bit bypass
     - Update-IR with this instruction requests one BIST run
   * - 1010
     - ``MBIST_STATUS``
     - 36 bits, captured at Capture-DR
     - [0] done, [1] pass, [2] refused, [3] busy, [35:4] fail map
   * - 1111 and all others
     - ``BYPASS``
     - 1 bit, captures 0
     - none

``trst_n`` resets the controller and the instruction register directly, so an
instruction load that starts on the first ``tck`` edge after ``trst_n`` rises is
taken.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[67:0]``
     - in
     - chain inputs: slice s chain c at bit 8s+c, top chains at 64 to 67
   * - ``scan_out[67:0]``
     - out
     - chain outputs, low whenever ``test_mode`` is 0

In functional operation ``scan_en`` is 0 and ``scan_in`` is ignored. The scan
chains, their lengths and the cells that are not scanned are listed in the
test description.

Testbench hooks of the macro models
-----------------------------------

The behavioural models of ``fakeram7_64x256`` and ``fakeregfile_128x64`` in
``tb/models`` read the package ``cce_sram_fault_pkg``. Setting its string
``stuck_path`` to the end of a macro instance's hierarchical name (for example
``g_slice[3].u_slice.u_history.u_ram_hi.u_macro``) and ``stuck_bit`` to a read-data
bit index makes that bit of that macro read as 1 at every address until
``stuck_path`` is set back to the empty string. The macro instances are named:

.. list-table::
   :header-rows: 1

   * - macro m
     - instance within slice s
   * - 0
     - ``g_slice[s].u_slice.u_history.u_ram_lo.u_macro``
   * - 1
     - ``g_slice[s].u_slice.u_history.u_ram_hi.u_macro``
   * - 2
     - ``g_slice[s].u_slice.u_staging.u_ram_lo.u_macro``
   * - 3
     - ``g_slice[s].u_slice.u_staging.u_ram_hi.u_macro``

``stuck_value`` chooses whether the bit reads as 1 (the default) or 0, and
``stuck_address`` limits the fault to one address (-1, the default, means
every address). A second fault is set the same way with ``second_path``,
``second_bit``, ``second_value`` and ``second_address``, and
``clear_faults()`` removes both. A path that is only a suffix, such as
``u_macro``, matches every macro.

The models also report each access to the package. After ``march_start()``
and while ``march_watch`` is set, every macro's accesses must be exactly
March C- over its own address range. ``march_summary()`` gives the number of
macros that finished it and of those that stopped part-way, and
``march_errors`` counts departures from it. With
``entry_limit`` set, a functional access to a history word at or above it is
counted in ``entry_errors``, because the history is addressed by entry index.
