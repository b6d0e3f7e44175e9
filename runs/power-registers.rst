Register clock gating and clock-tree leaves in runs S10 and T13
===============================================================

Release 1.1 is to draw less power, and the registers' clock pins are a
large part of it. This record takes the sign-off of slice run S10 and of
strip run T13 and measures how often each register group is clocked in the
workload, how often its output changes, and what the clock tree around it
draws. It ends with a ranked list of changes for 1.1. Nothing was rebuilt,
timed or signed off for it. The RTL read is that of commit be44312, which
both runs were built from.

Method
------

``scripts/register_gating.py`` reads a run's netlist (``layout/final.v``),
activity (``activity/activity.tcl``) and power per instance
(``power/instances.tsv``). It walks the clock tree from the clock ports
through buffers and clock gates and writes the tables of this record. It was
run as::

    python3 scripts/register_gating.py build/signoff/s10_release --name S10 \
        --odb build/cce_slice/final.odb
    python3 scripts/register_gating.py build/signoff/t13_release --name T13 \
        --roots clk hclk tck --top 10 --list-uw 30 --odb build/vyatka_cce/final.odb

With ``--odb`` the script walks the routed database again in OpenROAD
(``read_db`` only, nothing is written) and stops if any leaf net there has
other sinks than in the netlist. The walks agreed on 826 leaf nets in S10 and
721 in T13. Both databases had the SHA-256 that the runs' ``report.json``
lists for them (``2aa5b7ec...`` for the slice, ``0b46bf44...`` for the strip).

The activity file gives each pin a density in transitions per second and a
duty. The clock port reads ``{2e+09 0.49997}``, two transitions in each 1 ns
cycle. A register's clocked share of cycles is therefore its ``CLK`` density
over 2e9, and the share of cycles in which its output changes is its ``QN``
density over 1e9. The power file gives a register's internal power only as a
whole, so the clock-pin part is read from the registers whose ``D`` and
``QN`` hold still for the whole workload, where the clock pin is all that
draws. An SDFHx1 clocked in every cycle draws 1.254 uW that way in S10. A
register's clock-pin power is that figure times its clocked share, and its
wasted power is the figure times the share of cycles in which it is clocked
and its output does not change. A group is one RTL register name, with the
bit index dropped and generate indices written as ``[*]``. In T13 the shares
count core-clock cycles, so ``hclk`` registers read 40% and ``tck`` ones 5%.

.. list-table:: S10: Clock-pin internal power of a register clocked in every cycle
   :header-rows: 1

   * - cell
     - registers
     - read from
     - power (uW)
   * - SDFHx1_ASAP7_75t_L
     - 8919
     - median of 510 still registers
     - 1.254
   * - SDFHx2_ASAP7_75t_L
     - 14
     - median of 3 still registers
     - 1.254
   * - SDFHx2_ASAP7_75t_R
     - 189
     - median of 13 still registers
     - 1.212
   * - SDFHx3_ASAP7_75t_L
     - 1
     - median of 1 still registers
     - 1.253
   * - SDFHx3_ASAP7_75t_R
     - 3
     - median of 3 still registers
     - 1.209
   * - SDFHx4_ASAP7_75t_L
     - 34
     - median of 32 still registers
     - 1.798

The workload is the bench's sustained run, 8253.5 ns at the typical corner::

    summary workload: 16000 tiles decoded (raw 16000, delta 0, predictive 0), 1 restarts per slice, 8253 clk edges

Its tiles are random, so every tile misses the history and neither encoder
is ever used. Two things follow. A datapath bit changes in about half of its
loads, so about half of a datapath group's wasted power is the data itself,
and no enable can recover it. And both encoders load their output banks for
every tile although no result of theirs is kept, which is where the largest
RTL savings below come from. Those savings are upper bounds.

Slice registers (S10)
---------------------

.. list-table:: S10: Register groups by wasted clock power
   :header-rows: 1

   * - register group
     - flops
     - clock
     - clocked (%)
     - Q changes (%)
     - clock-pin internal (mW)
     - wasted (mW)
   * - ``u_match/g_diff[*].g_endpoint[*].entry_difference``
     - 512
     - ``u_match/u_diff_gate``
     - 24.2
     - 7.5
     - 0.156
     - 0.108
   * - ``u_pred/out_payload``
     - 512
     - ``u_pred/u_payload_gate``
     - 24.2
     - 11.4
     - 0.156
     - 0.083
   * - ``u_input/beat_data``
     - 128
     - ``u_input/u_gate``
     - 99.2
     - 48.5
     - 0.159
     - 0.081
   * - ``u_delta/out_payload``
     - 512
     - ``u_delta/u_payload_gate``
     - 24.2
     - 11.7
     - 0.156
     - 0.080
   * - ``u_pack/g_fifo[*].entry``
     - 2451
     - ``u_pack/g_fifo[*].u_gate, 19 gates``
     - 5.1
     - 2.6
     - 0.157
     - 0.078
   * - ``u_pack/cs_data``
     - 128
     - ``u_pack/u_out_gate``
     - 96.9
     - 48.5
     - 0.156
     - 0.078
   * - ``u_delta/g_stage[*].slot``
     - 512
     - ``u_delta/u_compare_gate``
     - 24.2
     - 12.1
     - 0.156
     - 0.078
   * - ``u_history/tile_hold``
     - 512
     - ``u_history/u_hold_gate``
     - 24.2
     - 12.1
     - 0.156
     - 0.078
   * - ``u_pack/payload``
     - 512
     - ``u_pack/u_choice_gate``
     - 24.2
     - 12.1
     - 0.156
     - 0.078
   * - ``u_pack/raw_hold``
     - 512
     - ``u_pack/u_raw_gate``
     - 24.2
     - 12.1
     - 0.156
     - 0.078
   * - ``u_pred/tile``
     - 512
     - ``u_pred/u_capture_gate``
     - 24.2
     - 12.1
     - 0.156
     - 0.078
   * - ``u_endpoint/g_beat[*].slot``
     - 512
     - ``u_endpoint/g_beat[*].u_gate, 4 gates``
     - 24.2
     - 12.1
     - 0.156
     - 0.078
   * - ``u_pred/groups``
     - 507
     - ``u_pred/u_group_gate``
     - 24.2
     - 12.0
     - 0.153
     - 0.077
   * - ``u_pred/move``
     - 139
     - ``u_pred/u_move_gate``
     - 24.2
     - 0.0
     - 0.042
     - 0.042
   * - ``u_endpoint/key_min``
     - 32
     - ``u_endpoint/u_key_gate``
     - 96.9
     - 19.9
     - 0.039
     - 0.031
   * - ``u_endpoint/key_max``
     - 32
     - ``u_endpoint/u_key_gate``
     - 96.9
     - 20.3
     - 0.039
     - 0.031
   * - ``u_match/distance``
     - 88
     - ``u_match/u_sum_gate``
     - 24.2
     - 8.4
     - 0.027
     - 0.017
   * - ``u_delta/skip``
     - 53
     - ``u_delta/u_skip_gate``
     - 24.2
     - 0.0
     - 0.016
     - 0.016
   * - ``u_pred/width_select``
     - 32
     - ``u_pred/u_move_gate``
     - 24.2
     - 0.0
     - 0.013
     - 0.013
   * - ``u_match/g_entry[*].entry``
     - 512
     - ``u_match/g_entry[*].u_gate, 8 gates``
     - 3.0
     - 1.0
     - 0.019
     - 0.013
   * - free-running, 62 groups
     - 157
     -
     -
     -
     - 0.201
     - 0.168
   * - all, 102 groups
     - 9160
     -
     -
     -
     - 2.499
     - 1.446

The slice's 9160 flops draw 2.499 mW at their clock pins, of which 1.446 mW
is wasted in the sense above. The top of the list is the 512-bit banks of
the tile pipeline. Every one of them is already behind a gate that opens in
24.2% of cycles, once for each tile (2000 tiles in 8253 cycles for each
slice), and their outputs change in about half of their loads, as random
data do. ``u_pred/move``, ``u_delta/skip`` and ``u_pred/width_select`` hold
still only because every random tile spans the full range of each channel.
The two 128-bit port registers, ``u_input/beat_data`` and ``u_pack/cs_data``,
have gates that are open almost all the time on purpose (specification,
section Clocks, resets and modes). Only 157 flops are free-running, and they
draw 0.201 mW together.

.. list-table:: S10: Clock gates
   :header-rows: 1

   * - gate
     - gates
     - open (%)
     - flops
     - gate power (mW)
     - tree cells below
     - tree power below (mW)
   * - ``u_delta/u_compare_gate``
     - 1
     - 24.2
     - 533
     - 0.002
     - 54
     - 0.164
   * - ``u_delta/u_payload_gate``
     - 1
     - 24.2
     - 518
     - 0.001
     - 64
     - 0.179
   * - ``u_delta/u_skip_gate``
     - 1
     - 24.2
     - 58
     - 0.001
     - 16
     - 0.036
   * - ``u_endpoint/g_beat[*].u_gate``
     - 4
     - 24.2
     - 512
     - 0.005
     - 130
     - 0.388
   * - ``u_endpoint/u_key_gate``
     - 1
     - 96.9
     - 64
     - 0.003
     - 16
     - 0.153
   * - ``u_history/u_hold_gate``
     - 1
     - 24.2
     - 512
     - 0.001
     - 54
     - 0.163
   * - ``u_input/u_gate``
     - 1
     - 99.2
     - 128
     - 0.003
     - 33
     - 0.381
   * - ``u_match/g_entry[*].u_gate``
     - 8
     - 3.0
     - 512
     - 0.004
     - 126
     - 0.039
   * - ``u_match/u_diff_gate``
     - 1
     - 24.2
     - 576
     - 0.001
     - 66
     - 0.182
   * - ``u_match/u_result_gate``
     - 1
     - 24.2
     - 8
     - 0.001
     - 3
     - 0.010
   * - ``u_match/u_sum_gate``
     - 1
     - 24.2
     - 88
     - 0.001
     - 16
     - 0.040
   * - ``u_pack/g_code[*].u_gate``
     - 5
     - 4.8
     - 40
     - 0.003
     - 15
     - 0.010
   * - ``u_pack/g_fifo[*].u_gate``
     - 19
     - 5.1
     - 2451
     - 0.009
     - 619
     - 0.370
   * - ``u_pack/u_choice_gate``
     - 1
     - 24.2
     - 520
     - 0.001
     - 62
     - 0.174
   * - ``u_pack/u_out_gate``
     - 1
     - 96.9
     - 128
     - 0.002
     - 33
     - 0.357
   * - ``u_pack/u_raw_gate``
     - 1
     - 24.2
     - 512
     - 0.001
     - 59
     - 0.178
   * - ``u_pred/u_capture_gate``
     - 1
     - 24.2
     - 576
     - 0.001
     - 80
     - 0.225
   * - ``u_pred/u_group_gate``
     - 1
     - 24.2
     - 507
     - 0.001
     - 54
     - 0.164
   * - ``u_pred/u_move_gate``
     - 1
     - 24.2
     - 225
     - 0.001
     - 34
     - 0.096
   * - ``u_pred/u_payload_gate``
     - 1
     - 24.2
     - 519
     - 0.001
     - 63
     - 0.192
   * - ``u_pred/u_width_gate``
     - 1
     - 24.2
     - 16
     - 0.001
     - 4
     - 0.012

The 53 gates draw 48 uW themselves. The tree below a gate often draws more
than the flops that it clocks: ``u_input/u_gate`` drives 33 buffers
(0.381 mW) for 128 flops whose clock pins draw 0.159 mW, and
``u_pack/u_out_gate`` and ``u_pack/g_fifo[0]`` are much the same. The entries
``g_fifo[1]`` to ``g_fifo[18]`` never opened in S10, because every beat
bypassed the queue.

Three pairs of banks always hold the same value. Each pair loads one net
under gates that share one enable net:

.. list-table:: S10: Registers with the same D net and the same clock
   :header-rows: 1

   * - register groups
     - bits
   * - ``u_history/tile_hold``, ``u_pred/tile``
     - 512
   * - ``u_delta/g_stage[*].slot``, ``u_pack/raw_hold``
     - 511
   * - ``u_match/key_hold``, ``u_pred/minimum``
     - 18
   * - ``u_match/key_hold``, ``u_pred/maximum``
     - 16

``u_pred/tile`` and ``u_history/tile_hold`` both take ``tile`` at
``key_valid``, and ``u_pred/minimum`` and ``u_pred/maximum`` are the two
halves of ``u_match/key_hold``, loaded at the same ``key_valid``. The delta
encoder's ``tile`` register (``g_stage[0].slot`` in the netlist) and
``u_pack/raw_hold`` both take ``tile_hold`` at ``block_valid``. The table
misses the bits whose net a repair buffer split (one of 512 and 30 of 64),
but the RTL gives every bit of each pair the same source and the same
enable.

Free-running groups
~~~~~~~~~~~~~~~~~~~

.. list-table:: S10: Free-running groups of 16 flops or more
   :header-rows: 1

   * - register group
     - flops
     - clock
     - clocked (%)
     - Q changes (%)
     - clock-pin internal (mW)
     - wasted (mW)
   * - none
     -
     -
     -
     -
     -
     -

The slice has no free-running group of 16 flops or more. The widest have 8
bits: ``u_staging/stored`` (a counter), ``u_match/entry_valid`` (loads at
``sum_valid``, a register) and ``u_pack/sc_code`` (loads at ``code_pop``,
combinational from ``code_count`` and ``sc_credits``). Next come
``u_bist/op_addr`` (7 bits, no enable, constant outside BIST) and the
staging pointers and ``read_addr`` (7 bits, loaded at ``write_valid``, a
register, and at ``schedule``, combinational from the credits and
``stored``). Gating every free-running flop perfectly would save 0.168 mW
in S10. A new gate draws 0.4 to 2.6 uW itself, and in this flow it gets at
least one BUFx24 below it, which drew 0.6 to 15 uW at the gated rates of
S10. An 8-bit group's clock pins draw 10 uW, so we leave these groups as
they are.

Top's own logic (T13)
---------------------

.. list-table:: T13: Register groups by wasted clock power
   :header-rows: 1

   * - register group
     - flops
     - clock
     - clocked (%)
     - Q changes (%)
     - clock-pin internal (mW)
     - wasted (mW)
   * - ``g_slice[*].u_bist_stage/stage``
     - 312
     - ``tree``
     - 100.0
     - 0.0
     - 0.389
     - 0.389
   * - ``g_slice[*].u_code_stage/stage``
     - 216
     - ``tree``
     - 100.0
     - 5.4
     - 0.270
     - 0.255
   * - ``g_slice[*].u_result_stage/stage``
     - 120
     - ``tree``
     - 100.0
     - 0.0
     - 0.150
     - 0.150
   * - ``g_slice[*].u_bist_stage/q``
     - 104
     - ``tree``
     - 100.0
     - 0.0
     - 0.130
     - 0.130
   * - ``u_coalescer/g_slice[*].idle_count``
     - 128
     - ``u_coalescer/g_slice[*].u_idle_gate, 8 gates``
     - 99.2
     - 24.4
     - 0.160
     - 0.120
   * - ``g_slice[*].u_code_stage/q``
     - 72
     - ``tree``
     - 100.0
     - 5.4
     - 0.090
     - 0.086
   * - ``g_slice[*].u_result_stage/q``
     - 40
     - ``tree``
     - 100.0
     - 0.0
     - 0.050
     - 0.050
   * - ``u_coalescer/count``
     - 32
     - ``tree``
     - 100.0
     - 12.1
     - 0.040
     - 0.035
   * - ``g_slice[*].u_reset_stage/stage``
     - 24
     - ``tree``
     - 100.0
     - 0.0
     - 0.030
     - 0.030
   * - ``u_coalescer/g_slice[*].fill``
     - 24
     - ``tree``
     - 100.0
     - 16.2
     - 0.030
     - 0.025
   * - free-running, 83 groups
     - 1337
     -
     -
     -
     - 1.439
     - 1.380
   * - all, 92 groups
     - 3991
     -
     -
     -
     - 1.679
     - 1.581

.. list-table:: T13: Free-running groups of 16 flops or more
   :header-rows: 1

   * - register group
     - flops
     - clock
     - clocked (%)
     - Q changes (%)
     - clock-pin internal (mW)
     - wasted (mW)
   * - ``g_slice[*].u_bist_stage/stage``
     - 312
     - ``tree``
     - 100.0
     - 0.0
     - 0.389
     - 0.389
   * - ``g_slice[*].u_code_stage/stage``
     - 216
     - ``tree``
     - 100.0
     - 5.4
     - 0.270
     - 0.255
   * - ``g_slice[*].u_result_stage/stage``
     - 120
     - ``tree``
     - 100.0
     - 0.0
     - 0.150
     - 0.150
   * - ``g_slice[*].u_bist_stage/q``
     - 104
     - ``tree``
     - 100.0
     - 0.0
     - 0.130
     - 0.130
   * - ``g_slice[*].u_code_stage/q``
     - 72
     - ``tree``
     - 100.0
     - 5.4
     - 0.090
     - 0.086
   * - ``g_slice[*].u_result_stage/q``
     - 40
     - ``tree``
     - 100.0
     - 0.0
     - 0.050
     - 0.050
   * - ``u_coalescer/count``
     - 32
     - ``tree``
     - 100.0
     - 12.1
     - 0.040
     - 0.035
   * - ``g_slice[*].u_reset_stage/stage``
     - 24
     - ``tree``
     - 100.0
     - 0.0
     - 0.030
     - 0.030
   * - ``u_coalescer/g_slice[*].fill``
     - 24
     - ``tree``
     - 100.0
     - 16.2
     - 0.030
     - 0.025
   * - ``u_regs/u_status_sync/q``
     - 36
     - ``tree``
     - 40.0
     - 0.0
     - 0.018
     - 0.018
   * - ``u_regs/u_status_sync/stage1``
     - 36
     - ``tree``
     - 40.0
     - 0.0
     - 0.018
     - 0.018
   * - ``u_coalescer/g_slice[*].write_pointer``
     - 16
     - ``tree``
     - 100.0
     - 18.2
     - 0.020
     - 0.016
   * - ``u_coalescer/g_slice[*].read_pointer``
     - 16
     - ``tree``
     - 100.0
     - 18.2
     - 0.020
     - 0.016
   * - ``g_slice[*].u_credit_stage/stage``
     - 24
     - ``tree``
     - 100.0
     - 48.5
     - 0.030
     - 0.015
   * - ``u_tap/dr_shift``
     - 36
     - ``tree``
     - 5.0
     - 0.0
     - 0.002
     - 0.002
   * - ``u_tap/u_status_sync/q``
     - 36
     - ``tree``
     - 5.0
     - 0.0
     - 0.002
     - 0.002
   * - ``u_tap/u_status_sync/stage1``
     - 36
     - ``tree``
     - 5.0
     - 0.0
     - 0.002
     - 0.002
   * - ``u_tap/state``
     - 16
     - ``tree``
     - 5.0
     - 0.0
     - 0.001
     - 0.001

The top's 3991 registers draw 1.679 mW at their clock pins, 1.439 mW of it
in 1337 free-running flops, 933 of which are bus stages.
A bus stage (``cce_bus_stage``) is a plain pipeline with no load enable, so
a gate needs a qualifier from outside it.

* ``u_bist_stage`` (416 flops in four stages for each of the eight slices,
  0.519 mW) never changes in functional operation. Its sources are
  ``u_mbist``'s outputs, which change only while that controller's ``busy``
  register is set. ``busy`` rises on the edge that sets ``bist_hold`` and
  falls 48 cycles (``SETTLE_CYCLES``) after the last change. A register in
  ``u_mbist`` that follows ``busy`` and is set in reset can be carried along
  each slice's stages in a free-running bit of its own and enable one gate
  for each stage. Set in reset, it keeps the stages flushing while the core
  reset is held (specification, section Shared logic). Each gate's enable is
  then a register.
* ``u_code_stage`` (288 flops): the valid bit is set in 24.2% of cycles,
  and the code bits never change, since every code of this workload is the
  same raw code. A gate on the 8 code bits of each stage, enabled by the
  valid bit of the stage before it (a register), would clock them in 24.2%
  of cycles and save 0.24 mW. In S10 a gate of 8 flops has three buffers
  below it, which at 24.2% of cycles would draw about 10 uW, so the 32 gates
  would cost more than they save while the trees are built of BUFx24.
* ``u_result_stage`` (160 flops) carries ``bist_drained`` and ``bist_fail``
  from the slice, and no register at its west end knows when they change.
  We leave it.
* ``u_reset_stage`` carries the reset, and the synchronizers in ``u_regs``
  and ``u_tap`` sample inputs of other clocks. These stay free-running. The
  TAP's own registers run on ``tck`` and draw under 10 uW in all.
* The coalescer's ``count``, ``fill`` and queue pointers (88 flops, 0.110 mW)
  load at ``pop``, ``push`` and ``move``, which are combinational from
  registers. Each group is 2 to 4 bits for each slice, too small for a gate.

The only registers of T13 that share a source and a clock are the first
BIST stages of the eight slices (78 bits), which are separate copies on
purpose.

.. list-table:: T13: Clock gates
   :header-rows: 1

   * - gate
     - gates
     - open (%)
     - flops
     - gate power (mW)
     - tree cells below
     - tree power below (mW)
   * - ``u_coalescer/g_output[*].u_gate``
     - 2
     - 6.5
     - 254
     - 0.001
     - 64
     - 0.051
   * - ``u_coalescer/g_slice[*].g_code[*].u_gate``
     - 120
     - 1.6
     - 960
     - 0.053
     - 362
     - 0.083
   * - ``u_coalescer/g_slice[*].g_entry[*].u_gate``
     - 32
     - 6.1
     - 256
     - 0.020
     - 96
     - 0.079
   * - ``u_coalescer/g_slice[*].u_held_gate``
     - 8
     - 1.6
     - 992
     - 0.004
     - 249
     - 0.055
   * - ``u_coalescer/g_slice[*].u_idle_gate``
     - 8
     - 99.2
     - 128
     - 0.020
     - 30
     - 0.351
   * - ``u_mbist/u_result_gate``
     - 1
     - 0.8
     - 32
     - 0.000
     - 11
     - 0.001
   * - ``u_regs/u_core_idle_gate``
     - 1
     - 0.0
     - 16
     - 0.000
     - 4
     - 0.000
   * - ``u_regs/u_idle_gate``
     - 1
     - 0.2
     - 16
     - 0.000
     - 4
     - 0.000

Clock tree of the slice (S10)
-----------------------------

Every clock buffer of the slice is BUFx24_ASAP7_75t_L. The tree builder
chose that cell itself, as the clock-tree log of the slice build shows::

    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
    [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
    [INFO CTS-0051] Sink buffer is BUFx24_ASAP7_75t_L.

The ``Dummy loads inserted`` lines of the same log add up to the 622 dummy
loads below.

.. list-table:: S10: Clock tree
   :header-rows: 1

   * - part
     - cells
     - main cells
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - branch buffers, ungated
     - 25
     - BUFx24_ASAP7_75t_L x25
     - 0.294
     - 0.123
     - 0.418
   * - leaf buffers, ungated
     - 42
     - BUFx24_ASAP7_75t_L x42
     - 0.488
     - 0.303
     - 0.792
   * - branch buffers, below gates
     - 184
     - BUFx24_ASAP7_75t_L x184
     - 0.401
     - 0.245
     - 0.648
   * - leaf buffers, below gates
     - 806
     - BUFx24_ASAP7_75t_L x806
     - 1.763
     - 0.959
     - 2.731
   * - of these, delay buffers
     - 18
     - BUFx24_ASAP7_75t_L x18
     - 0.208
     - 0.053
     - 0.262
   * - dummy loads
     - 622
     - INVx2_ASAP7_75t_L x114, INVx3_ASAP7_75t_SL x99
     - 0.137
     - 0.000
     - 0.142
   * - clock gates
     - 53
     - ICGx2_ASAP7_75t_L x53
     - 0.036
     - 0.012
     - 0.048
   * - register clock pins
     - 9160
     -
     - 2.499
     -
     -

The 1057 buffers draw 4.587 mW, nearly twice the 2.499 mW at the register
clock pins. With the dummy loads and the gates they make up the 4.78 mW that
S10's report gives as clock power. A BUFx24 clocked in every cycle draws
about 11.6 uW of internal power, nine times a flop's clock pin, and a leaf
drives 10.9 sinks on average.

.. list-table:: S10: Leaf buffers by sinks
   :header-rows: 1

   * - sinks
     - leaf buffers
     - buffer power (mW)
   * - 0
     - 22
     - 0.182
   * - 1
     - 10
     - 0.168
   * - 2
     - 3
     - 0.091
   * - 3
     - 5
     - 0.086
   * - 4
     - 30
     - 0.184
   * - 5 to 8
     - 319
     - 0.896
   * - 9 to 16
     - 272
     - 1.002
   * - 17 to 24
     - 173
     - 0.843
   * - 25 or more
     - 14
     - 0.071

.. list-table:: S10: Leaf buffers with 4 sinks or fewer
   :header-rows: 1

   * - sinks
     - tree
     - leaves
     - sinks in all
     - buffer cells
     - buffer power (mW)
   * - clock gates
     - ungated
     - 21
     - 53
     - BUFx24_ASAP7_75t_L x21
     - 0.354
   * - dummy load only
     - below a gate
     - 21
     - 0
     - BUFx24_ASAP7_75t_L x21
     - 0.152
   * - fakeregfile_128x64
     - ungated
     - 2
     - 4
     - BUFx24_ASAP7_75t_L x2
     - 0.072
   * - flops
     - below a gate
     - 23
     - 92
     - BUFx24_ASAP7_75t_L x23
     - 0.054
   * - fakeram7_64x256
     - ungated
     - 2
     - 2
     - BUFx24_ASAP7_75t_L x2
     - 0.048
   * - dummy load only
     - ungated
     - 1
     - 0
     - BUFx24_ASAP7_75t_L x1
     - 0.031

.. list-table:: S10: Leaf buffers with 4 sinks or fewer drawing 10 uW or more
   :header-rows: 1

   * - leaf net
     - buffer cell
     - sinks
     - dummy loads
     - clocked (%)
     - buffer power (uW)
   * - ``clknet_sram_u_staging_u_ram_hi_u_macro``
     - BUFx24_ASAP7_75t_L
     - fakeregfile_128x64 (2)
     - 0
     - 100.0
     - 35.9
   * - ``clknet_sram_u_staging_u_ram_lo_u_macro``
     - BUFx24_ASAP7_75t_L
     - fakeregfile_128x64 (2)
     - 0
     - 100.0
     - 35.9
   * - ``clknet_1_1__leaf_clk``
     - BUFx24_ASAP7_75t_L
     - dummy load only (0)
     - 1
     - 100.0
     - 30.9
   * - ``clknet_leaf_2_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (4)
     - 0
     - 100.0
     - 25.2
   * - ``clknet_sram_u_history_u_ram_hi_u_macro``
     - BUFx24_ASAP7_75t_L
     - fakeram7_64x256 (1)
     - 0
     - 100.0
     - 24.0
   * - ``clknet_sram_u_history_u_ram_lo_u_macro``
     - BUFx24_ASAP7_75t_L
     - fakeram7_64x256 (1)
     - 0
     - 100.0
     - 23.9
   * - ``clknet_leaf_13_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (1)
     - 1
     - 100.0
     - 19.4
   * - ``clknet_leaf_6_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (2)
     - 1
     - 100.0
     - 19.2
   * - ``delaynet_2_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (3)
     - 0
     - 100.0
     - 19.2
   * - ``clknet_leaf_8_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (3)
     - 0
     - 100.0
     - 18.1
   * - ``clknet_leaf_10_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (4)
     - 0
     - 100.0
     - 17.9
   * - ``clknet_leaf_9_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (4)
     - 0
     - 100.0
     - 17.9
   * - ``clknet_leaf_11_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (4)
     - 0
     - 100.0
     - 17.5
   * - ``clknet_leaf_12_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (4)
     - 0
     - 100.0
     - 17.5
   * - ``clknet_leaf_3_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (4)
     - 0
     - 100.0
     - 17.4
   * - ``u_endpoint/delaynet_5_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (3)
     - 0
     - 100.0
     - 16.4
   * - ``delaynet_12_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (3)
     - 0
     - 100.0
     - 16.3
   * - ``clknet_leaf_7_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (4)
     - 0
     - 100.0
     - 16.2
   * - ``u_match/delaynet_4_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (3)
     - 0
     - 100.0
     - 15.9
   * - ``clknet_leaf_0_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (1)
     - 0
     - 100.0
     - 15.8
   * - ``clknet_leaf_1_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (1)
     - 0
     - 100.0
     - 15.3
   * - ``clknet_leaf_5_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (1)
     - 0
     - 100.0
     - 15.2
   * - ``clknet_3_1__leaf_u_endpoint/key_clock``
     - BUFx24_ASAP7_75t_L
     - flops (4)
     - 1
     - 96.9
     - 15.2
   * - ``clknet_leaf_4_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (1)
     - 0
     - 100.0
     - 14.6
   * - ``clknet_4_2__leaf_u_input/data_clock``
     - BUFx24_ASAP7_75t_L
     - flops (4)
     - 1
     - 99.2
     - 14.1
   * - ``u_delta/u_skip_gate/delaynet_9_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (1)
     - 0
     - 100.0
     - 13.2
   * - ``u_match/u_sum_gate/delaynet_1_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (1)
     - 0
     - 100.0
     - 13.1
   * - ``u_pack/g_code[2].u_gate/delaynet_11_clk``
     - BUFx24_ASAP7_75t_L
     - clock gates (1)
     - 0
     - 100.0
     - 13.0

The 70 leaves with four sinks or fewer draw 0.710 mW. The four SRAM leaves
are on purpose, since ``cts_post.tcl`` gives each macro a buffer of its own
at its clock pins, for its slew and its rail current. 22 leaves drive
nothing but one dummy load (0.183 mW). The 21 ungated leaves that feed
clock gates drive one to four gates each (0.354 mW), and seven of them are
delay buffers that the tree builder put in front of gates. The 23 gated
leaves with four flops or fewer draw 54 uW in all and are not worth
touching.

Dropping the dummy-only leaves and regrouping the gate-feeding leaves into
four or five leaves of up to 16 gates would save about 0.3 mW per slice, and
only when the tree is built again anyway. The buffer cell is the larger
lever. The kit's typical LVT Liberty gives BUFx6f about a quarter of
BUFx24's internal energy for each transition (1.44 against 5.67 fJ at its
smallest slew and load) and BUFx12f half of it.

Clock tree of the strip (T13)
-----------------------------

.. list-table:: T13: Clock tree
   :header-rows: 1

   * - part
     - cells
     - main cells
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - branch buffers, ungated
     - 270
     - BUFx12f_ASAP7_75t_L x152, BUFx12f_ASAP7_75t_SL x48
     - 1.802
     - 0.938
     - 2.743
   * - leaf buffers, ungated
     - 244
     - BUFx24_ASAP7_75t_L x224, BUFx12f_ASAP7_75t_L x12
     - 2.640
     - 0.894
     - 3.536
   * - branch buffers, below gates
     - 255
     - BUFx24_ASAP7_75t_L x253, BUFx12f_ASAP7_75t_L x2
     - 0.163
     - 0.041
     - 0.208
   * - leaf buffers, below gates
     - 492
     - BUFx24_ASAP7_75t_L x492
     - 0.319
     - 0.075
     - 0.400
   * - of these, delay buffers
     - 1
     - BUFx24_ASAP7_75t_L x1
     - 0.005
     - 0.001
     - 0.006
   * - dummy loads
     - 161
     - BUFx4f_ASAP7_75t_R x34, BUFx2_ASAP7_75t_R x33
     - 0.125
     - 0.000
     - 0.126
   * - clock gates
     - 173
     - ICGx2_ASAP7_75t_L x173
     - 0.083
     - 0.016
     - 0.099
   * - register clock pins
     - 3991
     -
     - 1.679
     -
     -

.. list-table:: T13: Leaf buffers with 4 sinks or fewer
   :header-rows: 1

   * - sinks
     - tree
     - leaves
     - sinks in all
     - buffer cells
     - buffer power (mW)
   * - clock gates
     - ungated
     - 50
     - 173
     - BUFx24_ASAP7_75t_L x46, BUFx12f_ASAP7_75t_L x4
     - 0.811
   * - flops
     - ungated
     - 46
     - 98
     - BUFx24_ASAP7_75t_L x39, BUFx24_ASAP7_75t_R x4
     - 0.623
   * - dummy load only
     - ungated
     - 15
     - 0
     - BUFx24_ASAP7_75t_L x15
     - 0.270
   * - latches
     - ungated
     - 16
     - 40
     - BUFx24_ASAP7_75t_L x16
     - 0.226
   * - flops
     - below a gate
     - 322
     - 1283
     - BUFx24_ASAP7_75t_L x322
     - 0.111
   * - cce_slice
     - ungated
     - 8
     - 8
     - BUFx12f_ASAP7_75t_L x8
     - 0.104
   * - latches
     - below a gate
     - 2
     - 4
     - BUFx24_ASAP7_75t_L x2
     - 0.000

The strip's own tree draws 6.887 mW in buffers, four times the 1.679 mW at
its registers' clock pins. Apart from the eight slice leaves of the clock
plan, 127 ungated leaves, almost all BUFx24, drive four sinks or fewer and
draw 1.930 mW. 56 of them were made by the leaf splitting of the clock plan
(specification, section Clock plan). 50 feed the top's 173 gates at the full
clock rate (0.811 mW), although the coalescer's 152 code and entry gates
open in 1.6% and 6.1% of cycles.

Recommendations for release 1.1
-------------------------------

Savings are for one slice in the S10 workload unless marked T13, and the
strip has eight slices. They add only roughly, because items 1 and 5 make
the trees counted in items 2 to 4 cheaper. Items 1 to 5 come to at most
about 4.7 mW of the slice's 46.84 mW in S10, of which 30.31 mW is in the
macros, so about 38 mW for the strip. A new gate is a
``cce_clock_gate`` with ``scan_en`` on its test enable, so the flops behind
it still shift, and the stitch puts a lockup latch wherever a chain passes
onto its branch (specification, section Test architecture). The enables
below are registers or short logic on registers, because a gate is clocked
earlier than its registers by its own delay and the tree below it, which is
up to four BUFx24 levels in S10.

.. list-table:: S10 and T13: changes for release 1.1, ranked by saving
   :header-rows: 1

   * - rank
     - change
     - saving (mW)
     - cost
     - timing risk
   * - 1
     - Smaller clock buffers: a ``CTS_BUF_LIST`` of BUFx4f, BUFx6f and
       BUFx12f for the slice, and the same for the top's tree below its taps
     - about 2.0 per slice and 2.0 in T13, estimated from the Liberty ratio
       on internal power alone
     - no flops or gates, flow settings only
     - medium: the tree is built again, so the slice's insertion delay and
       stage-register arrival move, and the strip's balance and trim run
       again. Leaf slew must stay inside its limit with a weaker cell, the
       SRAM buffers of ``cts_post.tcl`` included, since they copy the leaf's
       cell
   * - 2
     - Merge the duplicate banks: one of ``u_pred/tile`` and
       ``u_history/tile_hold``, one of the delta encoder's ``tile`` and
       ``u_pack/raw_hold``, and ``u_match/key_hold`` with ``u_pred/minimum``
       and ``u_pred/maximum``
     - 0.90 (0.45, 0.41 and 0.05: the removed flops' internal power and
       their share of the tree below their gate)
     - 1088 flops fewer, no new gates
     - medium: one bank drives two units across the slice, so the predictive
       residuals (cycle 9) and the delta compaction (cycle 12) get longer
       wires, against S10's setup slack of +37.5 ps
   * - 3
     - Gate the predictive encoder's ``groups`` on
       ``valid[9] && (width_sum_held <= LARGEST_ALLOWED)``, and move
       ``out_payload`` to a new gate on
       ``valid[12] && (width_sum_held <= LARGEST_ALLOWED)``, keeping
       ``out_width_sum`` and ``out_allowed`` on ``u_payload_gate``
     - up to 1.04, or 4.3 pJ for each tile that cannot use the predictive
       code
     - one gate and a 6-bit compare (or one flop holding the compare from
       edge 9)
     - low: ``width_sum_held`` is a register from edge 9, one compare ahead
       of the enable
   * - 4
     - Move the delta encoder's ``out_payload`` to a new gate on
       ``valid[12] && match && !(&mask)``, and enable ``u_skip_gate`` with
       ``valid[11] && match && !(&mask)``, keeping ``out_count`` and
       ``out_allowed`` on ``u_payload_gate``
     - up to 0.49, or 2.0 pJ for each tile that the delta code cannot take
     - one gate and a 16-input AND
     - low: ``match`` and ``mask`` are registers from edge 11
   * - 5
     - Build the slice's tree without dummy loads (``-dont_use_dummy_load``
       through ``CTS_ARGS``) and without the dummy-only leaves
     - about 0.3
     - none
     - medium: skew inside the slice moves and hold is repaired again
   * - 6
     - T13: gate each stage of ``u_bist_stage`` on a copy of ``u_mbist``'s
       ``busy``, set in reset, carried along the stages
     - about 0.47 (T13), after 32 new enable flops
     - 32 gates and 32 flops
     - medium: the stage registers sit on the taps that the trim balances,
       so balance, trim and port skew are run again
   * - 7
     - T13: parent gates in the coalescer, one for each slice's 15 code
       gates (enable ``pop``) and one for its 4 entry gates (enable
       ``push``), so that the leaves feeding them run at about 24% of
       cycles
     - about 0.5 (T13), estimated from the 0.811 mW of those leaves
     - 16 gates
     - low: ``pop`` and ``push`` come from registers, and the code and
       entry registers get one more gate delay on their clock

Not recommended: gating the slice's free-running flops (0.168 mW at most,
less than the gates and buffers would draw), gating the code bits of
``u_code_stage`` in T13 (0.24 mW, less than 32 gated trees of BUFx24 would
draw), and narrowing the gates of the two port registers, whose narrower
enables would be the ports ``rb_valid`` and ``cs_ready``. Narrowing the
input gate to accepted beats would gain 2.3% of 0.159 mW in S10 anyway.

What was not run
----------------

No change above was made, built, simulated, timed or signed off, and the
savings are estimates from the power and activity of S10 and T13. Items 1
and 5 rest on the Liberty ratio and count internal power only. The enable
arrival of the new gates was not timed. Items 3 and 4 leave out the logic
behind the banks that would stop toggling, and item 2 leaves out the wires
that would stay. With real frames, items 3 and 4 save their energy only on
the tiles that cannot use the code, and the workload has none that can. The
sign-off's power check counts no glitches, and its SRAM power is the macro
estimate of the specification.

The script was run three times on bad input and stopped each time with exit
status 1. It was given a copy of S10's activity with one line cut short,
then a run folder without ``instances.tsv``, then an ``instances.tsv`` with a
word in place of a number::

    register_gating.py: build/gating_bad/activity/activity.tcl:1000: not read: set "::so::activity(clkbuf_4_0__f_u_pack.g_fifo\[6\].entry_clock.Y)" {0}
    exit status 1
    register_gating.py: [Errno 2] No such file or directory: 'build/gating_bad/power/instances.tsv'
    exit status 1
    register_gating.py: build/gating_bad/power/instances.tsv:5000: not read: u_delta/out_payload[201]$_DFF_P_   SDFHx1_ASAP7_75t_L  none    2.5721599072880963e-8   2
    exit status 1
