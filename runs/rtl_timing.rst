.. ---------------------------------------------------------------------------
.. rtl_timing.rst : RTL changes for the long placed paths
.. ---------------------------------------------------------------------------

==========================================
Run 5: RTL changes for the placed paths
==========================================

1 What was run
==============

The paths of run 3 were shortened in the RTL in three groups. After each
group the bench was run (``signoff run signoff/pcc.toml --only bench``) and
outline A was synthesized and placed with the non-timing-driven flow that
continuous integration uses (``make THREADS=4 GPL_TIMING=0 place-a``). That
flow gave -3.69 ns on the unchanged RTL, against -2.755 ns with timing-driven
placement (run 3). The timing-driven flow has not been run on the new RTL,
and no stage after placement either.

2 Changes
=========

The groups are given in the table below, with the failing groups of run 3
that each addresses. No loop got longer and no latency at a port or
register that the specification states changed.

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - group
     - change
     - addresses
   * - 1
     - ``pcc_kalman_fwd``: hand-written ripple-carry sums (observation
       difference, 35-bit accumulator, update, detector, frequency and
       phase sums) replaced by plain additions, which synthesis maps to
       carry-lookahead adders; accumulator controls registered one step
       ahead from ``corr_step``; the slot fields that ``slot_early`` and
       ``slot_late`` selected copied when the sample enters and at step 8;
       ``predicted + Q`` registered in step 9; the innovation noise added
       in one carry-save step before the clamp
     - ``acc_i``, ``acc_q``, ``tu_phase``, ``phase_data``,
       ``frequency_data``, ``fr_status``, ``st_wdata``, ``detector``,
       ``innovation_sum``
   * - 1
     - ``pcc_sequencer``: a registered ``deadline_zero`` flag in place of
       the 17-bit compare of ``deadline_timer`` with zero, which synthesis
       had shared with the decrement's borrow chain
     - ``soft_count``, ``soft_wr_*``, ``soft_closed``, ``soft_accepting``;
       the worst path started at ``deadline_timer``, not at the soft-symbol
       input
   * - 1
     - ``pcc_tap_update``: the 15-bit ripple loops of the rotation and
       derotation high halves written as additions with carry-in
     - ``e``, ``e_i``
   * - 2
     - ``pcc_sincos``: the first stage registers only the table offset and
       quadrant, and the look-up and mirror are in the second stage;
       output latency stays 2 cycles
     - sine and cosine magnitudes
   * - 2
     - ``pcc_kalman_fwd``: the smoothing denominator registered in step 10
       and normalized in step 11 by a second normalizer, since steps 3 and
       11 of symbols 8 cycles apart meet
     - ``innovation``, ``smooth_normal``
   * - 3
     - ``pcc_top``: the smoother's state-bank write selects come from
       per-bank copies of ``sm_bank``, one cycle late; ``sm_bank`` changes
       only at a smoother launch, at least 3 cycles after the last
       write-back of the pass before, which an assertion states
     - ``u_state0`` SRAM inputs

3 Result
========

The figures after each group are given in the table below, all from the
non-timing-driven flow on outline A.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 14 14 12

   * - RTL
     - synthesis cells
     - placed cells
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - before (run 2)
     - 82,644
     - --
     - -3.69
     - -509
     - --
   * - after group 1
     - 83,168
     - 94,196
     - -2.416
     - -100.3
     - 189
   * - after group 2
     - 83,187
     - 93,658
     - -1.429
     - -33.4
     - 68
   * - after group 3
     - 82,963
     - 93,194
     - -0.975
     - -15.1
     - 107

The bench passed after each group; on the final RTL all 12 runs pass and the
workload prints ``FIGURE sample_cycles 8.000``.

4 Remaining paths
=================

The goal of -0.63 ns is still missed by 0.35 ns in this flow. The worst
remaining groups are:

* ``u_tap_update.word`` (16 endpoints, -0.97 ns): from ``shifter[39]``
  (fanout about 40) through the saturation detect of ``refined_step``, a
  17-bit add and saturation, with about 1.5 ns of wire. Registering
  ``refined_step`` or its saturation flag while the shifter is idle before
  the update is the next change; it has not been made.
* ``u_subtractor.slots`` (90 endpoints, -0.31 ns), from ``calc_slot``. It
  was met after group 2, so it moves with the placement.
* ``u_kalman.st_wdata`` (1 endpoint, -0.04 ns), from ``late_fshift``
  through the correction shift, saturation and the frequency clamp.

5 Not checked
=============

The first version of this record said that the bench did not evaluate
assertions. That was wrong: Verilator 5.046 checks them unless it is given
``--no-assert``, and the bench's build command (``bench/build.log.cmd`` in
the sign-off output) has no such flag. To show it, the assertion in
``pcc_top`` was inverted in a scratch copy of the repository and the bench
was run with ``signoff run signoff/pcc.toml --only bench``. Every run failed
on it::

    FAIL  bench        0 of 12 items passed, 134 s
            fail run/test=workload: %Error: pcc_top.sv:510: Assertion failed in pcc_tb.dut: 'assert' failed.

The assertions in ``pcc_top``, ``pcc_kalman_fwd`` and ``pcc_tap_update``
therefore held in every passing bench run.

Each change group was measured as a whole, not each change alone. Synthesis
merges flops with equal inputs even under a keep attribute, so later
register copies need distinct inputs.
