VYATKA-CCE test description
===========================

VYATKA-CCE is tested in three ways. Full scan covers the logic of the eight
slices and of the shared logic through 68 chains. A March C- memory BIST tests
the 32 SRAM macros at the core clock. An IEEE 1149.1 TAP switches the strip
into scan mode, starts BIST and reads its result, and the register block can
start and read BIST as well. The ports themselves are given in the interface
specification, sections JTAG TAP (west edge) and Test ports.

Chain lengths, lockup latches and macro instances below are read from the
final databases of slice run S10 and strip run T13, which are named beside
their figures. The databases of release 1.0 (runs S11 and T14) are the same
layouts and netlists, so every figure holds for the release.

TAP
---

The TAP controller is the IEEE 1149.1 state machine. It samples ``tms`` and
``tdi`` on the rising edge of ``tck`` and changes ``tdo`` on the falling edge.
``tdo`` has no output enable and holds its last value outside Shift-IR and
Shift-DR. The strip has no boundary-scan register, so EXTEST and
SAMPLE/PRELOAD are not implemented, and every code not listed below, 0000
included, selects the bypass register.
The TAP runs at 50 MHz at most, and JTAG inputs and ``tdo`` are timed with 8 ns
outside the strip, counted from the ``tck`` pin.

The instruction register has 4 bits. Capture-IR loads 0101 into its shift
stage, so the first two bits out are 1 and then 0, as the standard asks. The
new instruction takes effect on the rising ``tck`` edge that leaves Update-IR.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - action
   * - 0001
     - ``IDCODE``
     - identification, 32 bits
     - none. This is the instruction after ``trst_n`` and after
       Test-Logic-Reset.
   * - 1000
     - ``SCAN_MODE``
     - bypass, 1 bit
     - ``test_mode`` is 1 from the edge that leaves Update-IR for as long as
       this is the instruction
   * - 1001
     - ``MBIST_RUN``
     - bypass, 1 bit
     - the edge that leaves Update-IR requests one BIST run
   * - 1010
     - ``MBIST_STATUS``
     - BIST status, 36 bits
     - none
   * - 1111
     - ``BYPASS``
     - bypass, 1 bit
     - none
   * - every other code
     - ``BYPASS``
     - bypass, 1 bit
     - none

Every register shifts from ``tdi`` toward ``tdo``, and bit 0 is shifted out
first. The data register has no update stage, so Update-DR does nothing in any
instruction.

.. list-table::
   :header-rows: 1

   * - register
     - length
     - captures
     - first bit out
     - ``tdi`` enters at
   * - instruction
     - 4
     - 0101
     - bit 0 (1)
     - bit 3
   * - bypass
     - 1
     - 0
     - bit 0
     - bit 0
   * - identification
     - 32
     - 0x1CCE0001
     - bit 0 (1)
     - bit 31
   * - BIST status
     - 36
     - bit 0 done, bit 1 pass, bit 2 refused, bit 3 busy, bits 35:4 fail map
       (fail-map bit i in bit 4 + i)
     - bit 0, done
     - bit 35

The identification value is ``JTAG_IDCODE`` in ``cce_pkg``. Its fields follow
IEEE 1149.1:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xCCE0
   * - 11:1
     - manufacturer identity
     - 0x000
   * - 0
     - fixed
     - 1

The manufacturer identity 0x000 is not a JEDEC code that names anyone. A chip
that reads the strip's IDCODE through its own JTAG chain must either accept it
or have ``JTAG_IDCODE`` changed in the RTL, which means a new netlist.

The BIST status is captured through two ``tck`` synchronizer stages from the
core clock. Its other bits are stable whenever busy reads 0, and they are not
defined while busy is 1.

Resets of the TAP
~~~~~~~~~~~~~~~~~

``trst_n`` acts asynchronously on the controller and on a few flops. The
Test-Logic-Reset state, reached by five ``tck`` edges with ``tms`` high, acts
one edge later: the instruction register is loaded at the first rising edge
*in* that state. So at least six ``tck`` edges with ``tms`` high are needed to
drop ``test_mode`` without ``trst_n``.

.. list-table::
   :header-rows: 1

   * - flops
     - ``trst_n`` low
     - Test-Logic-Reset state
   * - controller state
     - Test-Logic-Reset
     - (is the state)
   * - instruction
     - IDCODE
     - IDCODE at each rising edge in the state
   * - ``test_mode``
     - 0
     - 0 at each rising edge in the state
   * - instruction shift stage (4 bits)
     - not reset
     - not reset, loaded with 0101 in Capture-IR
   * - data shift register (36 bits)
     - not reset
     - not reset, loaded in Capture-DR
   * - ``tdo`` flop
     - 0
     - keeps its value
   * - BIST request to the core clock
     - 0
     - not affected
   * - status and acknowledge synchronizers
     - not reset
     - not affected

A BIST request that ``trst_n`` cuts short may still start a run or not, as the
interface specification says in section Clocks and resets. ``rst_n`` and
``hresetn`` have no effect on the TAP.

Scan
----

Every flop of the slice is a scan flop, and so is every flop of the top
except the 142 listed under Flops without scan. The scan flops are ``SDFHx*``
cells, which shift from their ``SI`` input to their only output, ``QN``. The
chains are stitched by placement after global placement: eight per slice, one
per column of the slice with its pins on the south edge beneath that column,
and four at the top, which run out along the south band and back through the
west region.

Test mode and clocks
~~~~~~~~~~~~~~~~~~~~

``test_mode`` is not a pin. It is 1 while ``SCAN_MODE`` is the TAP's
instruction, and its only job is to release ``scan_out`` (an AND gate per
chain holds each ``scan_out`` low while it is 0). ``scan_en`` is a pin. It
selects the ``SI`` input of every scan flop, is the test enable of every clock
gate (``ICGx2`` behind ``cce_clock_gate``), so every register is clocked during
shift, and keeps the SRAM macros idle: their enables are gated with
``scan_en`` so that the random contents of the chains cannot write them.

In shift, ``clk`` and ``hclk`` are driven at 100 MHz by the tester from one
source and in phase, because every top chain passes from ``hclk`` flops to
``clk`` flops. ``tck`` is needed only to load ``SCAN_MODE`` and may stop
afterwards. The scan ports are timed in shift only, with 40% of the 10 ns
period outside the strip: ``scan_in`` may change up to 4 ns after the clock
edge at the strip's registers, and ``scan_out`` is valid from 4 ns before the
next edge. ``scan_en`` has the same 4 ns outside and must change only
between shift cycles, with ``clk`` and ``hclk`` edges at least 10 ns apart
on either side of the change, because its tree is timed at the shift cycle
and not at the functional clock. Each chain ends in a lockup latch that is open while the clock is
low, so ``scan_out`` moves after the falling edge of ``clk`` and is strobed in
the low phase, before the next rising edge.

The macros are not scanned and sit idle in shift. Their outputs feed scan
flops, so a pattern generator must treat the read data of all 32 macros as
unknown in capture. The scan shift simulation models them that way.

Procedure
~~~~~~~~~

1. Reset the TAP with ``trst_n``, or with six ``tck`` edges with ``tms``
   high, and load ``SCAN_MODE`` (1000). Leave the TAP in Run-Test/Idle.
   ``test_mode`` is 1 from the edge that leaves Update-IR. ``tck`` may then
   stop, and ``trst_n`` must stay high.
2. With ``scan_en`` low, hold ``rst_n`` and ``hresetn`` low for their minimum
   lengths (16 and 4 clock cycles) with the clocks running, and release them.
   The reset synchronizers are not scanned and must be in their released
   state. Keep both resets high and ``hsel`` low for the rest of the test.
3. Raise ``scan_en`` and shift at 100 MHz for the length of the longest chain,
   1,145 cycles (runs S10 and T13).
4. For a capture, lower ``scan_en`` and pulse ``clk`` or ``hclk`` once at the
   shift rate, never both in the same cycle, then raise ``scan_en`` again and
   unload while the next pattern loads.
5. Leave scan mode by loading another instruction or by resetting the TAP.
   ``scan_out`` is then held low. Apply ``rst_n`` and ``hresetn`` before
   functional use, since the chains leave every register in a random state.

No at-speed capture mode is constrained. Capture is timed at the shift rate
in the sign-off mode ``shift``, and the functional paths at 1 GHz only in
``func``, so a launch-on-capture at the core clock would need a mode of its
own.

In ``shift`` the constraints take ``hclk`` as a copy of ``clk``, since both
come from one tester source, so paths between the two clocks are timed like
paths of one clock. The exception is the register block's crossings from
``hclk`` into the ``D`` inputs of core-clock flops (``u_regs/meta_idle`` and
the acknowledge synchronizers), whose hold is not checked in ``shift``. The
core clock's tree is about 800 ps longer than the fabric clock's at the slow
corner and 550 ps longer at the fast corner (run T13, from the mean insertion
delays in the integration notes, section Insertion delay), so with both
clocks pulsed in one capture cycle those flops could take the new value
instead of the old one. This is why step 4 pulses one clock at a time.
During shift the ``D`` inputs are not used, because ``scan_en`` selects
``SI``.

Chains
~~~~~~

Chain c of slice s is on ``scan_in[8s+c]`` and ``scan_out[8s+c]``, and the four
top chains are on bits 64 to 67. The slice is hardened once, so chain c has the
same length in every slice. A chain takes as many shift cycles as it has scan
flops, since its lockup latches add none. The lengths come from the
``scan_chains.txt`` of the final databases (slice S10, strip T13), and the scan
shift simulation measured the same delays on the final netlists.

===  ========  ===============  ================  ==========  ==============  ========
bit  chain of  input            output            scan flops  lockup latches  inverted
===  ========  ===============  ================  ==========  ==============  ========
0    slice 0   ``scan_in[0]``   ``scan_out[0]``   1,145       1               yes
1    slice 0   ``scan_in[1]``   ``scan_out[1]``   1,145       1               yes
2    slice 0   ``scan_in[2]``   ``scan_out[2]``   1,145       1               yes
3    slice 0   ``scan_in[3]``   ``scan_out[3]``   1,145       1               yes
4    slice 0   ``scan_in[4]``   ``scan_out[4]``   1,145       1               yes
5    slice 0   ``scan_in[5]``   ``scan_out[5]``   1,145       1               yes
6    slice 0   ``scan_in[6]``   ``scan_out[6]``   1,145       1               yes
7    slice 0   ``scan_in[7]``   ``scan_out[7]``   1,145       1               yes
8    slice 1   ``scan_in[8]``   ``scan_out[8]``   1,145       1               yes
9    slice 1   ``scan_in[9]``   ``scan_out[9]``   1,145       1               yes
10   slice 1   ``scan_in[10]``  ``scan_out[10]``  1,145       1               yes
11   slice 1   ``scan_in[11]``  ``scan_out[11]``  1,145       1               yes
12   slice 1   ``scan_in[12]``  ``scan_out[12]``  1,145       1               yes
13   slice 1   ``scan_in[13]``  ``scan_out[13]``  1,145       1               yes
14   slice 1   ``scan_in[14]``  ``scan_out[14]``  1,145       1               yes
15   slice 1   ``scan_in[15]``  ``scan_out[15]``  1,145       1               yes
16   slice 2   ``scan_in[16]``  ``scan_out[16]``  1,145       1               yes
17   slice 2   ``scan_in[17]``  ``scan_out[17]``  1,145       1               yes
18   slice 2   ``scan_in[18]``  ``scan_out[18]``  1,145       1               yes
19   slice 2   ``scan_in[19]``  ``scan_out[19]``  1,145       1               yes
20   slice 2   ``scan_in[20]``  ``scan_out[20]``  1,145       1               yes
21   slice 2   ``scan_in[21]``  ``scan_out[21]``  1,145       1               yes
22   slice 2   ``scan_in[22]``  ``scan_out[22]``  1,145       1               yes
23   slice 2   ``scan_in[23]``  ``scan_out[23]``  1,145       1               yes
24   slice 3   ``scan_in[24]``  ``scan_out[24]``  1,145       1               yes
25   slice 3   ``scan_in[25]``  ``scan_out[25]``  1,145       1               yes
26   slice 3   ``scan_in[26]``  ``scan_out[26]``  1,145       1               yes
27   slice 3   ``scan_in[27]``  ``scan_out[27]``  1,145       1               yes
28   slice 3   ``scan_in[28]``  ``scan_out[28]``  1,145       1               yes
29   slice 3   ``scan_in[29]``  ``scan_out[29]``  1,145       1               yes
30   slice 3   ``scan_in[30]``  ``scan_out[30]``  1,145       1               yes
31   slice 3   ``scan_in[31]``  ``scan_out[31]``  1,145       1               yes
32   slice 4   ``scan_in[32]``  ``scan_out[32]``  1,145       1               yes
33   slice 4   ``scan_in[33]``  ``scan_out[33]``  1,145       1               yes
34   slice 4   ``scan_in[34]``  ``scan_out[34]``  1,145       1               yes
35   slice 4   ``scan_in[35]``  ``scan_out[35]``  1,145       1               yes
36   slice 4   ``scan_in[36]``  ``scan_out[36]``  1,145       1               yes
37   slice 4   ``scan_in[37]``  ``scan_out[37]``  1,145       1               yes
38   slice 4   ``scan_in[38]``  ``scan_out[38]``  1,145       1               yes
39   slice 4   ``scan_in[39]``  ``scan_out[39]``  1,145       1               yes
40   slice 5   ``scan_in[40]``  ``scan_out[40]``  1,145       1               yes
41   slice 5   ``scan_in[41]``  ``scan_out[41]``  1,145       1               yes
42   slice 5   ``scan_in[42]``  ``scan_out[42]``  1,145       1               yes
43   slice 5   ``scan_in[43]``  ``scan_out[43]``  1,145       1               yes
44   slice 5   ``scan_in[44]``  ``scan_out[44]``  1,145       1               yes
45   slice 5   ``scan_in[45]``  ``scan_out[45]``  1,145       1               yes
46   slice 5   ``scan_in[46]``  ``scan_out[46]``  1,145       1               yes
47   slice 5   ``scan_in[47]``  ``scan_out[47]``  1,145       1               yes
48   slice 6   ``scan_in[48]``  ``scan_out[48]``  1,145       1               yes
49   slice 6   ``scan_in[49]``  ``scan_out[49]``  1,145       1               yes
50   slice 6   ``scan_in[50]``  ``scan_out[50]``  1,145       1               yes
51   slice 6   ``scan_in[51]``  ``scan_out[51]``  1,145       1               yes
52   slice 6   ``scan_in[52]``  ``scan_out[52]``  1,145       1               yes
53   slice 6   ``scan_in[53]``  ``scan_out[53]``  1,145       1               yes
54   slice 6   ``scan_in[54]``  ``scan_out[54]``  1,145       1               yes
55   slice 6   ``scan_in[55]``  ``scan_out[55]``  1,145       1               yes
56   slice 7   ``scan_in[56]``  ``scan_out[56]``  1,145       1               yes
57   slice 7   ``scan_in[57]``  ``scan_out[57]``  1,145       1               yes
58   slice 7   ``scan_in[58]``  ``scan_out[58]``  1,145       1               yes
59   slice 7   ``scan_in[59]``  ``scan_out[59]``  1,145       1               yes
60   slice 7   ``scan_in[60]``  ``scan_out[60]``  1,145       1               yes
61   slice 7   ``scan_in[61]``  ``scan_out[61]``  1,145       1               yes
62   slice 7   ``scan_in[62]``  ``scan_out[62]``  1,145       1               yes
63   slice 7   ``scan_in[63]``  ``scan_out[63]``  1,145       1               yes
64   top       ``scan_in[64]``  ``scan_out[64]``  963         15              yes
65   top       ``scan_in[65]``  ``scan_out[65]``  962         15              no
66   top       ``scan_in[66]``  ``scan_out[66]``  962         15              no
67   top       ``scan_in[67]``  ``scan_out[67]``  962         15              no
===  ========  ===============  ================  ==========  ==============  ========

Each slice chain ends in one lockup latch, ``scan_lockup_<c>_out`` (a
``DLLx1``) inside the slice, clocked like the chain's last flop, followed by
the ``test_mode`` gate ``scan_out_gate_<c>`` and the buffer
``scan_out_buffer_<c>``. In the strip these are
``g_slice[s].u_slice/scan_lockup_<c>_out`` and so on.

A top chain has a lockup latch wherever it passes from one clock branch to
another. A branch is the ``hclk`` tree, or one tap of the ``clk`` tree (the
west region or one slice column of the south band). Each top chain in run T13
holds 14 such latches, ``scan_lockup_<bit>_<position>`` where position is the
index of the flop that follows (counted from 0), and one more,
``scan_lockup_<bit>_out``, before its ``scan_out`` gate. Each chain runs
through the ``hclk`` flops of the register block once, so it has one latch
into them and one out of them:

.. list-table::
   :header-rows: 1

   * - bit
     - ``clk`` flops
     - ``hclk`` flops
     - latches between ``clk`` taps
     - latch from ``clk`` to ``hclk``
     - latch from ``hclk`` to ``clk``
     - latch before ``scan_out``
   * - 64
     - 934
     - 29
     - 12
     - 1
     - 1
     - 1
   * - 65
     - 933
     - 29
     - 12
     - 1
     - 1
     - 1
   * - 66
     - 933
     - 29
     - 12
     - 1
     - 1
     - 1
   * - 67
     - 934
     - 28
     - 12
     - 1
     - 1
     - 1

The slices hold 8 x 9,160 = 73,280 scan flops and the top 3,849, so the strip
has 77,129. The chains of each level are within 0.1% of each other (1,145
flops in every slice chain, 962 and 963 at the top). One full load takes 1,145
shift cycles, 11.45 us at 100 MHz.

Inversion
~~~~~~~~~

A scan flop passes its ``SI`` value on inverted, because ``QN`` is its only
output. The lockup latch and the ``test_mode`` gate do not invert. So a chain
of n scan flops returns its input inverted when n is odd: every slice chain
and top chain 64 are inverted, and top chains 65 to 67 are not (runs S10 and
T13). A flush pattern such as 0011 repeated comes out of ``scan_out[1]``
after 1,145 shift cycles as 1100 repeated.

The same rule places a value in a given flop. Counting the flop next to
``scan_in`` as position 1, the value v reaches the flop at position p as
v XOR ((p - 1) mod 2), and the content c of that flop shows at ``scan_out``
after n - p shift cycles as c XOR ((n - p + 1) mod 2). A pattern
generator that reads the netlist works this out by itself. The rule matters
for patterns that are written or checked by hand.

Flops without scan
~~~~~~~~~~~~~~~~~~

The slice has none. At the top, 142 flops stay out of the chains, and their
faults are not covered by scan:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - clock
     - reason
   * - TAP: controller (16 flops, one-hot), instruction, ``test_mode``,
       ``tdo``, BIST request, instruction and data shift registers, status and
       acknowledge synchronizers
     - 137
     - ``tck``
     - the TAP drives ``test_mode`` and is the way into scan mode. Shifting it
       would change the instruction in mid-shift. It is exercised by its own
       JTAG operations.
   * - reset synchronizers of ``rst_n`` and ``hresetn`` (two stages each)
     - 4
     - ``clk``, ``hclk``
     - set asynchronously from the pins, and their outputs are the resets of
       the design
   * - AHB-Lite first-cycle capture (``u_regs/held_valid``)
     - 1
     - ``hclk``
     - cleared asynchronously by ``hresetn`` itself

The counts are those of the strip's final netlist of run T13 (28
``DFFASRHQNx1`` and 114 ``DFFHQNx1``).

Scan results
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - scan shift simulation through all 68 chains on the final netlists
       (``scripts/netlist_sim.py scan``, Verilator)
     - pass: every chain's measured delay equals its flop count and its
       polarity the table above, with no mismatch and no unknown over 256 or
       more compared cycles per chain. ``scan_out`` is low after
       ``SCAN_MODE`` is left.
     - T13 with S10
   * - flops reached from no ``scan_in``
     - none at either level (9,160 scan flops in the slice, 3,849 at the top)
     - T13 with S10
   * - chain balance and lockup placement (``scripts/check_floorplan.py`` on
       the final databases)
     - pass: 1,145 flops in every slice chain, 962 to 963 per top chain,
       a lockup latch at every change of clock branch and none after a
       synchronizer's first stage
     - S10, T13
   * - sign-off timing in ``shift``, slice
     - pass at every corner: setup +542.1 ps at the slow corner, hold
       +1.6 ps at the fast corner
     - S10
   * - sign-off timing in ``shift``, strip
     - pass at every corner: setup +540.0 ps and ``scan_out`` +376.9 ps at
       the slow corner, hold +2.9 ps at the fast corner (a path between
       stages of ``g_slice[6].u_bist_stage``, the same path as in ``func``)
     - T13
   * - static IR drop in scan shift at 100 MHz, both levels
     - pass: 0.509% on VDD and 0.499% on VSS against 2.4%
       (``scripts/ir_shift.sh``)
     - T13 with S10

The shift simulation runs the netlists without cell delays, so it checks the
connections and polarities of the chains, not their timing. Timing rests on
the sign-off mode ``shift``, which passes at both levels. The project's flat
timing across the levels passes in ``shift`` too (T13 with S10), with
+357.5 ps of setup at the slow corner and +1.6 ps of hold at the fast
corner. No pattern generator has been run on the netlists, so no fault
coverage is known.

Memory BIST
-----------

The BIST controller (``cce_mbist_ctrl``) sits in the west region on the core
clock. It sends one operation per cycle down a pipelined bus, four stages deep
to every slice, and each slice's BIST port applies it to its four macro
wrappers. The comparator beside each macro checks the read data against the
expected value that came down the bus with the operation and sets a sticky
fail bit. The fail bits come back through four more stages, so the controller
only has to wait for the last compares before it captures the fail map.

The algorithm is March C- with solid backgrounds (words of all zeros and all
ones): up w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up r0.
The controller counts addresses 0 to 127. The staging macros take all of them,
and the history macros, which have 64 words, ignore addresses 64 to 127, so
each macro sees a complete March C- over its own words. The run is at speed
only when ``clk`` runs at 1.0 GHz, and ``hclk`` or ``tck`` must run for the
result to be read.

Starting a run
~~~~~~~~~~~~~~

A run is requested by loading ``MBIST_RUN`` into the TAP or by writing 1 to
``CTRL.BIST_START``. Both requests cross into the core clock by handshake, and
either one starts a run when it reaches the idle controller. A request that
arrives during a run is ignored, and the status of that run answers both.

The controller first raises the hold, which makes every slice drop
``rb_ready``, and waits for more than a round trip of the south band. It then
samples each slice's drained report once. A slice is drained when its input
register holds no beat, its staging buffer is empty, every reservation of the
output queue (20 beats) and of the size-code queue (5 codes) has come back,
which means no tile is in its pipeline, output queue or size-code queue, and
no restart is pending. Codes already in the coalescer do not count. If any
slice is not drained, the controller sets refused, releases the hold and
clears busy, and every tile that was accepted is still sent. So ``cs_ready``
and ``meta_ready`` must let the slices drain while BIST is requested, or the
run is refused.

Run time
~~~~~~~~

The phases below are counted in core cycles from the cycle in which the
controller takes the request, as the RTL of ``cce_mbist_ctrl`` sets them
(``HOLD_CYCLES``, ``SWITCH_CYCLES``, ``DRAIN_CYCLES`` and ``SETTLE_CYCLES``, each
a count down to zero, so one cycle longer than its value).

.. list-table::
   :header-rows: 1

   * - phase
     - core cycles
     - what happens
   * - hold
     - 49
     - hold raised and busy set, the slices drop ``rb_ready``. At the end the
       drained reports are sampled and done, pass, refused and the fail map
       are cleared.
   * - enter
     - 17
     - macro muxes switched to the BIST side, sticky fail bits cleared, idle
       cycles so the switch never meets a functional access
   * - March C-
     - 1,280
     - 10 operations x 128 addresses (640 reads, 640 writes)
   * - drain
     - 25
     - the last compares return. At the end the fail map, done and pass are
       captured and the muxes switched back.
   * - leave
     - 17
     - idle cycles after the switch back. Each slice clears its history and
       sends its restart when the switch reaches it.
   * - settle
     - 49
     - hold released, every slice raises ``rb_ready`` again. Busy clears at
       the end.
   * - run
     - 1,437
     - busy is set for the whole run, the hold for the first 1,388 cycles
   * - refused run
     - 98
     - hold and settle only

The netlist BIST simulation measured ``rb_ready`` held for 1,388 core cycles in
each of its three runs (run T13 with S10), which agrees with the table. The
request itself reaches the controller 3 to 4 core cycles after the ``tck`` edge
that leaves Update-IR, or after the ``hclk`` edge that ends the write, and
busy reaches the TAP and the register block through two synchronizer stages
of their own clocks.

At 1.0 GHz a run takes 1.44 us, which is 72 ``tck`` periods at 50 MHz. The
netlist simulation, which polls ``MBIST_STATUS`` back to back, saw the result
after three captures, 2,660 core cycles after the load of ``MBIST_RUN``
(T13 with S10).

From the TAP
~~~~~~~~~~~~

1. Load ``MBIST_RUN`` (1001). The edge that leaves its Update-IR requests
   the run.
2. Load ``MBIST_STATUS`` (1010) and wait in Run-Test/Idle. At 1.0 GHz, 80
   ``tck`` periods at 50 MHz after step 1 cover the run.
3. Pass through Capture-DR and shift out 36 bits, done first. If busy
   (bit 3) is 1, capture again.
4. Read the outcome from bits 0 to 2 and the fail map from bits 35:4.

From the register block
~~~~~~~~~~~~~~~~~~~~~~~

1. Write 0x2 to ``CTRL`` (0x004).
2. Wait 16 ``hclk`` cycles, then read ``STATUS`` (0x00C) until ``BIST_BUSY``
   (bit 0) reads 0. A read in the first few cycles can still show the
   previous run.
3. Take ``BIST_DONE``, ``BIST_PASS`` and ``BIST_REFUSED`` (bits 1 to 3) from
   that read, and read ``BIST_FAIL`` (0x010) while ``BIST_BUSY`` is 0.

Outcome
~~~~~~~

.. list-table::
   :header-rows: 1

   * - busy
     - done
     - pass
     - refused
     - meaning
   * - 1
     - any
     - any
     - any
     - request taken, run or refusal in progress. The other bits are not
       defined.
   * - 0
     - 1
     - 1
     - 0
     - run finished, every macro passed, fail map zero
   * - 0
     - 1
     - 0
     - 0
     - run finished, the fail map names every macro that failed
   * - 0
     - 0
     - 0
     - 1
     - refused, a slice was not drained and no macro was touched
   * - 0
     - 0
     - 0
     - 0
     - no run since the last ``rst_n``

``rst_n`` clears the status and abandons a run in progress. ``hresetn`` and
``trst_n`` leave the status as it is.

Fail map
~~~~~~~~

Bit 4s + m of the fail map belongs to macro m of slice s. It is bit 4s + m of
``BIST_FAIL`` and bit 4s + m + 4 of the TAP's BIST status register.

.. list-table::
   :header-rows: 1

   * - m
     - master
     - contents
     - instance in ``cce_slice``
     - place in the slice (um, lower left), orientation
   * - 0
     - ``fakeram7_64x256``
     - history, pixels 0 to 7
     - ``u_history/u_ram_lo/u_macro``
     - (1.08, 71.616), MY
   * - 1
     - ``fakeram7_64x256``
     - history, pixels 8 to 15
     - ``u_history/u_ram_hi/u_macro``
     - (1.08, 120.576), MY
   * - 2
     - ``fakeregfile_128x64``
     - staging, bits 63:0 of a beat
     - ``u_staging/u_ram_lo/u_macro``
     - (66.528, 133.776), MY
   * - 3
     - ``fakeregfile_128x64``
     - staging, bits 127:64 of a beat
     - ``u_staging/u_ram_hi/u_macro``
     - (90.936, 133.776), R0

Places are from the final slice database of run S10. Slice s is placed in R0
with its lower left corner at x = 40.176 + 136.944s um, y = 20.04 um (run
T13), so macro 1 of slice 3 has its lower left corner at (452.088, 140.616) in
the strip.

In the final netlists the slices are the instances ``g_slice[0].u_slice`` to
``g_slice[7].u_slice`` of ``vyatka_cce`` (escaped names), and inside
``cce_slice`` the macro names are flat escaped names that keep their
hierarchy with ``/``, for example ``\u_history/u_ram_hi/u_macro``. The full path
of each macro, checked against the final netlists of S10 and T13:


=======  ==========  =====  =  =================================================
map bit  status bit  slice  m  instance
=======  ==========  =====  =  =================================================
0        4           0      0  ``g_slice[0].u_slice/u_history/u_ram_lo/u_macro``
1        5           0      1  ``g_slice[0].u_slice/u_history/u_ram_hi/u_macro``
2        6           0      2  ``g_slice[0].u_slice/u_staging/u_ram_lo/u_macro``
3        7           0      3  ``g_slice[0].u_slice/u_staging/u_ram_hi/u_macro``
4        8           1      0  ``g_slice[1].u_slice/u_history/u_ram_lo/u_macro``
5        9           1      1  ``g_slice[1].u_slice/u_history/u_ram_hi/u_macro``
6        10          1      2  ``g_slice[1].u_slice/u_staging/u_ram_lo/u_macro``
7        11          1      3  ``g_slice[1].u_slice/u_staging/u_ram_hi/u_macro``
8        12          2      0  ``g_slice[2].u_slice/u_history/u_ram_lo/u_macro``
9        13          2      1  ``g_slice[2].u_slice/u_history/u_ram_hi/u_macro``
10       14          2      2  ``g_slice[2].u_slice/u_staging/u_ram_lo/u_macro``
11       15          2      3  ``g_slice[2].u_slice/u_staging/u_ram_hi/u_macro``
12       16          3      0  ``g_slice[3].u_slice/u_history/u_ram_lo/u_macro``
13       17          3      1  ``g_slice[3].u_slice/u_history/u_ram_hi/u_macro``
14       18          3      2  ``g_slice[3].u_slice/u_staging/u_ram_lo/u_macro``
15       19          3      3  ``g_slice[3].u_slice/u_staging/u_ram_hi/u_macro``
16       20          4      0  ``g_slice[4].u_slice/u_history/u_ram_lo/u_macro``
17       21          4      1  ``g_slice[4].u_slice/u_history/u_ram_hi/u_macro``
18       22          4      2  ``g_slice[4].u_slice/u_staging/u_ram_lo/u_macro``
19       23          4      3  ``g_slice[4].u_slice/u_staging/u_ram_hi/u_macro``
20       24          5      0  ``g_slice[5].u_slice/u_history/u_ram_lo/u_macro``
21       25          5      1  ``g_slice[5].u_slice/u_history/u_ram_hi/u_macro``
22       26          5      2  ``g_slice[5].u_slice/u_staging/u_ram_lo/u_macro``
23       27          5      3  ``g_slice[5].u_slice/u_staging/u_ram_hi/u_macro``
24       28          6      0  ``g_slice[6].u_slice/u_history/u_ram_lo/u_macro``
25       29          6      1  ``g_slice[6].u_slice/u_history/u_ram_hi/u_macro``
26       30          6      2  ``g_slice[6].u_slice/u_staging/u_ram_lo/u_macro``
27       31          6      3  ``g_slice[6].u_slice/u_staging/u_ram_hi/u_macro``
28       32          7      0  ``g_slice[7].u_slice/u_history/u_ram_lo/u_macro``
29       33          7      1  ``g_slice[7].u_slice/u_history/u_ram_hi/u_macro``
30       34          7      2  ``g_slice[7].u_slice/u_staging/u_ram_lo/u_macro``
31       35          7      3  ``g_slice[7].u_slice/u_staging/u_ram_hi/u_macro``
=======  ==========  =====  =  =================================================

BIST results
~~~~~~~~~~~~

The netlist BIST simulation (``scripts/netlist_sim.py bist``, Verilator) runs
March C- from the TAP on the final netlists with the project's behavioural
models of the two macros, and reads each result through the TAP and through
the register block.

.. list-table::
   :header-rows: 1

   * - case
     - ``MBIST_STATUS``
     - ``STATUS``, ``BIST_FAIL``
     - result
   * - no fault
     - 0x000000003
     - 0x00000006, 0x00000000
     - pass
   * - read bit 17 stuck at 1 in ``g_slice[3].u_slice/u_history/u_ram_hi/u_macro``
     - 0x000020001
     - 0x00000002, 0x00002000
     - pass, bit 13 (slice 3, m = 1) named
   * - read bit 17 stuck at 1 in all 32 macros
     - 0xFFFFFFFF1
     - 0x00000002, 0xFFFFFFFF
     - pass, every macro named

All three runs are from run T13 with S10.

What the BIST does not cover:

- With solid backgrounds, faults between bits of one word (for example two
  adjacent bit lines shorted together) are not targeted.
- The fail map names the macro, not the address or the bit, so diagnosis
  below the macro needs another method.
- The macro models are behavioural models written from the macros' Liberty
  pins, and the kit's macros are abstract views, so the simulation shows the
  sequencing and the fail logic, not bit-cell behaviour.
- At speed, the BIST bus depends on the strip's timing in ``bist``. In run
  T13 that mode passes sign-off at every corner. The worst hold is +2.9 ps
  at the fast corner, on a path between two stages of slice 6's BIST bus
  (``g_slice[6].u_bist_stage``), so the bus has little hold margin. Setup is
  at least +56.7 ps at the slow corner, on the metadata outputs, which BIST
  does not use.
