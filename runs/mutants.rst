Mutants and coverage
====================

We ran ``signoff run signoff/cce_slice.toml --only bench,mutants`` and the
same for ``signoff/vyatka_cce.toml``. The runs before the change were made on
the RTL of commit 275ee31 with the bench of that commit. The RTL moved to
commit 770c66d while the bench was being reworked (the SRAM enables are now
held off in scan shift and the output queue's clock gates changed), so the
runs after the change were made on the RTL of commit 770c66d with the bench
of this change. signoff draws mutants from each expression's text, so the two
draws differ in a few places, and survivor numbers are those of each run.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - mutants caught
     - control mutants caught
     - survivors
   * - slice
     - before (RTL 275ee31)
     - 93.3% (28 of 30)
     - 90% (18 of 20)
     - 11, 26, 102, 107
   * - slice
     - after (RTL 770c66d)
     - 93.3% (28 of 30)
     - 95% (19 of 20)
     - 11, 26, 103
   * - top
     - before (RTL 275ee31)
     - 86.7% (26 of 30)
     - 90% (18 of 20)
     - 2, 6, 10, 12, 98, 104
   * - top
     - after (RTL 770c66d)
     - 96.7% (29 of 30)
     - 90% (18 of 20)
     - 10, 98, 103
   * - slice
     - input gate on ``rb_ready`` (RTL 5180d0b)
     - 93.3% (28 of 30)
     - 95% (19 of 20)
     - 11, 26, 103
   * - top
     - coalescer skid register (RTL a897126)
     - 96.7% (29 of 30)
     - 90% (18 of 20)
     - 10, 98, 103
   * - slice
     - reset register by the pin (RTL b995def)
     - 93.3% (28 of 30)
     - 95% (19 of 20)
     - 11, 27, 103
   * - top
     - metadata output buffer of two entries (RTL b995def)
     - 96.7% (29 of 30)
     - 90% (18 of 20)
     - 10, 98, 103
   * - slice
     - SRAM clock gates and staging bypass (release 1.1 RTL)
     - 93.3% (28 of 30)
     - 90% (18 of 20)
     - 11, 27, 99, 105
   * - top
     - SRAM clock gates and staging bypass (release 1.1 RTL)
     - 96.7% (29 of 30)
     - 90% (18 of 20)
     - 10, 99, 104
   * - slice
     - coalescer loads a beat in every free cycle (RTL e16ede9)
     - 93.3% (28 of 30)
     - 90% (18 of 20)
     - 11, 27, 99, 105
   * - top
     - coalescer loads a beat in every free cycle (RTL e16ede9)
     - 96.7% (29 of 30)
     - 95% (19 of 20)
     - 10, 99

The two rows of RTL b995def come from ``--only lock,design,bench,mutants,coverage``
at each level, and coverage passed at both. Slice survivor 27 is the
predictive encoder's skip term that survivor 26 was before (the draw is
numbered afresh). Slice survivor 103 is now the reset of the packer's
``stage_valid`` held off. We reasoned, without a proof, that it cannot be
caught: the register takes its input from stages that are in reset, so it is
cleared within two cycles of the specified 16-cycle reset anyway.

The slice row of the release 1.1 RTL comes from ``--only mutants,coverage``
on the RTL with the SRAM clock gates and the staging bypass, the top row from
``--only lock,design,bench,mutants,coverage``, and coverage passed at both.
The top's survivors are the expressions of 10, 98 and 103 above. Survivors 11, 27 and 105 are the expressions of 11, 27 and 103 above.
Survivor 99 is new: ``bypass`` stuck at 0 in the write enable of the low
staging file, so a beat that takes the bypass is also written into the
macro. The read pointer passes that address with the beat, and the next write
there comes before any read of it, so only the macro's power changes. The
locked testbench does not watch functional macro writes, and signoff's rules
set aside idle pins and unused reads but not an extra write, so the mutant
stays a survivor. This is reasoning, not a proof.

The earlier two rows come from ``make bench`` (``--only
lock,design,bench,mutants,coverage``) on the RTL after the two changes that
keep ``rb_valid`` and ``meta_ready`` off clock-gate enables. The draw named the
same survivors, for the same expressions, and coverage passed at both levels.

The slice row of RTL e16ede9 draws the same survivors, for the same
expressions, as the slice row of release 1.1 above. The top row comes from ``--only
lock,design,bench,mutants,coverage`` with the testbench whose ``backpressure``
run ends in a full-rate phase at ``META_IDLE`` 1, and coverage passed. Its
survivor 10 is the clock-gate inversion of 10 above, and its control
survivor 99 is the expression of 98 above: ``element`` bit 1 inverted on the
hold input of its state multiplexer, which only the states outside ``ENTER``
and ``MARCH`` select. Control mutant 104 was set aside by signoff's rule.

Both levels pass the bench with the final bench files. The bench figures are
unchanged: ``input_gb_per_s`` 128.02 and ``latency_cycles`` 16 at both
levels. signoff reported 10.4 s of RTL simulation for the twelve runs at the
slice level and 9.2 s at the top (13.5 s and 12.3 s before, on a machine
shared with other jobs).

What the bench checks now
-------------------------

Every BIST run was judged only by its fail map, and the macro models injected
one stuck-at-1 read bit. A missing compare, an extra read or a wrong address
order all pass such a run. The bench now does the following:

- The macro models report every access to ``cce_sram_fault_pkg``. From a
  BIST request until its hold of ``rb_ready`` ends, the bench holds each
  macro's accesses against March C- as the interface specification gives it
  (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, words of all
  zeros and all ones, addresses 0 to 127 for staging and 0 to 63 for
  history). All 32 macros must see the whole sequence and nothing else, and a
  refused request must leave every macro untouched. This runs in
  ``bist_tap``, ``bist_regs``, ``bist_refused`` and ``reset_fabric``.
- The models take a stuck value (0 or 1), an optional single address and a
  second fault. ``bist_tap`` runs four fault runs of two faults each, which
  put a fault in each macro of slice 0 and in one macro of another slice,
  with both stuck values on both macro kinds and at the first and last
  words. ``bist_regs`` adds a run with the same fault in all 32 macros, where
  the fail map must read all ones through both the register block and the
  TAP.
- ``bist_tap`` ends with a core reset after a failed run and expects
  ``STATUS``, ``BIST_FAIL`` and MBIST_STATUS to read zero.
- ``bist_regs`` writes ``CTRL`` right behind ``BIST_START`` and expects wait
  states, because a write to ``CTRL`` while a request is in its handshake is
  held.
- In ``workload``, ``history`` and ``backpressure`` the models flag any
  functional access of a history macro at or above word 8, because the
  history is addressed by the entry index.

Each new check was seen to fail once on a copy of the RTL with the matching
fault: the staging read enable held on in BIST mode (slice 107), a BIST
address bit of the history inverted, the staging comparator's enable held off
(top 2), the BIST request handshake reporting idle early (top 12) and the
functional history address bit 4 set (top 6).

Survivors
---------

None of these can be seen at the strip's ports.

- Slice 11: the reset value of ``bist_fail`` bit 3 inverted. The slice's fail
  bits reach the top only through the BIST controller's capture at the end of
  a run, and every run clears them first, so the reset value is never read.
  Reading ``BIST_FAIL`` after a core reset (now done after a failed run)
  gives zero either way.
- Slice 26: ``arrives`` of bit 13 in the last stage of the predictive
  encoder's tag network ignores its move bit. An enumeration of all 9^4
  channel-width combinations (a short script on the tag and data networks,
  not kept) shows that the changed move only clears a group bit that is
  already zero, so no tile can show it.
- Slice 103 (102 before): the reset of the packer's ``stage_valid`` lost.
  The bits are fed by a valid bit that is reset, so they are clear after four
  cycles of reset, and the specification's minimum core reset is 16 cycles.
  Only a shorter reset than the specification allows would show it.
- Top 10: the clock of key-table entry 4's clock gate in slice 2 inverted.
  The entry then loads the same key half a cycle early, and the next match
  reads the table four cycles later. At the RTL's zero delay this cannot be
  seen.
- Top 98: ``element`` bit 1 inverted while the sequencer is outside its
  March state. The element only matters while ``bist_cmd_valid`` is high, so
  no macro access and no status bit changes.
- Top 103 (104 before): ``sc_code`` of slice 2 loaded in every cycle. It
  changes only while ``sc_valid`` is low, and the coalescer takes a code only
  with ``sc_valid``.

Not run
-------

Gate-level simulation of the bench was not run in these runs; the full
sign-off runs of each level run it.
