.. ---------------------------------------------------------------------------
.. mutants.rst : proofs for the four surviving mutants
.. ---------------------------------------------------------------------------

=========================================
Surviving mutants of the function checks
=========================================

1 Survivors
===========

``signoff run signoff/pcc.toml`` passed its bench, coverage and mutants
checks at 531b810, whose rtl/ is that of d443fe2, with four surviving
mutants. They are listed in the table below, as the tool reports them in
the run's mutants.csv. The draw's numbering moved with the RTL change, so
the survivor numbered 108 in the earlier draw is 107 now.

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 50

   * - survivor
     - draw
     - place
     - change
   * - 5
     - all
     - rtl/pcc_sequencer.sv:864
     - ``u_sequencer.soft_wr_data[25]`` stuck at 1 (Yosys's ``$dff``, pin
       Q, bit 25 of 32)
   * - 12
     - all
     - rtl/pcc_smoother.sv:91
     - ``slot == 2'd2`` inverted as the condition of ``if (slot == 2'd2)
       begin``, in the logic of ``u_smoother.freq``
   * - 93
     - control
     - rtl/pcc_echo_fir.sv:105
     - ``u_forward.u_echo_fir.load_taps`` stuck at 0 in ``load_taps |
       load_pending``, in the logic of ``u_forward.u_echo_fir.load_now``
   * - 107
     - control
     - rtl/pcc_sequencer.sv:640
     - bit 0 of ``desc_tag[fw_pass[1:0]] <= p2_tag`` stuck at 0 as the
       condition of ``desc_tag[fw_pass[1:0]] <= p2_tag``, in the logic of
       ``u_sequencer.desc_tag`` (Yosys's ``$bwmux``, pin S, bit 1 of 8)

No test at the ports was found for any of them (sections 3.1 to 3.4 give
the reasons), so each is answered by a proof as far as one was reached.
This record adds no test to the testbench.

2 Method
========

Mutants 12, 93 and 107 are made by ``formal/mutants/mutant_N/run.sh`` as a
copy of one RTL file under ``build/mutants_work/mutant_N`` with one line
changed, and the script stops if the copy equals the original. The same
script runs the proofs of its folder from the repository's root.
The RTL under rtl/ is not touched. The one-line changes are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - survivor
     - line of the copy
   * - 5
     - none: the proof is on the original block (section 3.1)
   * - 12
     - line 93 becomes ``end if (slot != 2'd2) freq <= st_rd_data[15:0];
       if (slot == 2'd2) begin``, so that ``phase`` and ``prediction`` keep
       their slot-2 load
   * - 93
     - line 105 becomes ``assign load_now = (1'b0 | load_pending) &
       ~|stage[PHASES-1:1];``, while line 115 keeps ``load_taps`` in
       ``load_pending``
   * - 107
     - line 640 becomes ``desc_tag[fw_pass[1:0]] <= (fw_pass[1:0] == 2'd3) ?
       {desc_tag[3][1], p2_tag[0]} : p2_tag;``

Survivor 107's entry was read from the tool's mutated netlist of that run:
the masked select bit is the one decoded from ``~fw_pass[1:0] == 0``, that
is entry 3, bit 1.

Every proof reads the RTL with ``read_slang`` and removes the RTL's own
assertions. The SBY proofs start with every register at zero and ``rst_n``
low in the first cycle, as ``core_rst_n`` is after power-up, and leave all
other inputs free in every cycle unless an assumption is stated. SBY runs
with ``multiclock off``, so the asynchronous resets act as synchronous
ones. EQY proves each partition by induction from any state in which the
matched nets agree. The fan-out checks are structural and have no start
state.

Every run in section 3 is on rtl/ as of d443fe2 and the rest of the tree
at HEAD, with the proof files as they stand in formal/mutants/. Times are
wall-clock times on a machine shared with a layout run, at most two proofs
at a time.

3 Results
=========

3.1 Survivor 5, soft-bank write data bit 25
-------------------------------------------

The stuck bit is a flop that is only ever loaded with 0. The bank word
goes through ``u_soft0`` or ``u_soft1`` to ``soft_rd_data``, of which
``pcc_far_regen`` reads bits 23:8 and 6:0. formal/mutants/mutant_5/cone.ys
elaborates the whole of ``pcc_top`` with behavioural SRAM and clock-gate
models (macro_models.v), maps memories to flops and every cell to single-bit
gates, and splits every wire into bits. It then takes the bit-level fan-out
cone of the flop, aliases included, and checks that it holds no output of
``pcc_top``. A flop whose output reaches no port can hold any value without
a change at the ports, so the check covers stuck at 1 and stuck at 0. As a
control, bit 8 of the same register must reach a port::

    ./formal/mutants/mutant_5/run.sh      (341 s; yosys 333 s, 1 thread)
    select -count @cone                   -> 9 objects.
    select -assert-none @cone o:* %i      passed
    control, bit 8: pcc_top/canc_data, pcc_top/ring_out
    PASS: no output of pcc_top depends on u_sequencer.soft_wr_data[25]

``opt`` is left out because it folds the always-zero bits 31:24 into
constants, and a ``keep`` attribute on ``u_sequencer.soft_wr_data`` holds
the flops through ``opt_clean``. ``opt_clean`` deletes only logic that
reaches no port, so the soft banks' bit-25 column is already gone when the
cone is taken, and a path to a port would have kept it. The nine objects
were counted, not listed.

**Proved** at the block level (structural, exact at the bit level): no
output of ``pcc_top`` depends on ``u_sequencer.soft_wr_data[25]``. This is
a Yosys fan-out proof, not an EQY or SBY run.

3.2 Survivor 12, smoother ``freq`` load
---------------------------------------

With the mutant, ``freq`` is loaded in slots 3, 0 and 1, so the word
written back for symbol k carries the gain of word 2k+1 in bits 15:0
instead of the filtered frequency. The change is unobservable if those
bits never reach a port. That needs three results: the mutated smoother
matches the original elsewhere, the subtractor ignores bits 15:0, and no
smoother sweep reads a word's low half that the smoother wrote before the
forward engine's Kalman filter writes that word again.

EQY compares the two smoothers through smoother_upper.sv, which leaves
``st_wdata[15:0]`` unconnected and brings out every other output.
``freq``, the low half of ``st_wdata`` and the multiplier's own nets are
unmatched, so the multiplier is proved whole inside the partitions of its
product. lower.sby then compares every output, ``st_wdata[15:0]``
included, and finds the expected difference. subtractor_cone.ys shows at
the bit level that no output of ``pcc_subtractor`` depends on
``st_rd_data[15:0]``, while bits 31:30 reach its outputs as a control::

    eqy -j 1 -f -d build/mutants_work/mutant_12/eqy formal/mutants/mutant_12/mutant_12.eqy
    Proved equivalence of partition ... (179 partitions)
    DONE (PASS, rc=0)        169 s, strategy sby, smtbmc yices, depth 8

    sby -f -d build/mutants_work/mutant_12/lower formal/mutants/mutant_12/lower.sby
    failed assertion ... at smoother_miter.sv:74.5-74.46 step 4     (gold_st_wdata == mutant_st_wdata)
    DONE (FAIL, rc=0)                                                 3 s (expect fail)

    yosys -q -l build/mutants_work/mutant_12/subtractor_cone.log formal/mutants/mutant_12/subtractor_cone.ys
    both select -assert checks passed                                33 s

**Bank order.** state_order.sby proves the third result on the whole of
``pcc_top``. The real sequencer, forward engine, smoother, clock gates and
state-bank port logic are kept. The cut points below leave the named
outputs free in every cycle, which can only add behaviour, and Yosys then
drops the logic that no longer reaches a check, among it every datapath.
``formalff -declockgate`` turns the clock gates (the latch model in
formal/mutants/mutant_5/macro_models.v) into clock enables, so the
smoother and the forward engine stop exactly when their gates close.

The following table lists the cut points.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - block
     - outputs left free
   * - ``pcc_subtractor``
     - every output, under the assumptions in the next table
   * - ``pcc_regs``
     - ``ctrl_run``, ``ctrl_freeze``, ``cfg_soft_margin``,
       ``cfg_wait_limit``
   * - frame banks, state and soft SRAMs
     - all read data and ``fb_rd_gnt``
   * - far-carrier regenerator, tap update and echo filter of
       ``pcc_forward``
     - all outputs, their gated clocks and ``far_busy``, ``update_busy``

A register loaded from free inputs in the first cycle picks one word of
one state bank. ``smoother_last`` is set by any reset and by a
smoother write of that word, and cleared by a forward write of it that
port 0 actually takes (the smoother wins when both write the bank). The
checks are that a smoother read of the word never finds
``smoother_last`` set, and never comes in a cycle in which either engine
writes that bank. Because the word is free, this holds for all 1,024
words. The same run proves that the subtractor never reads the
smoother's bank while the smoother is busy, and that ``sm_start`` comes
only when the smoother is idle, both of which are used below.

The main invariant counts passes. While ``smoother_last`` is set, the
forward pass that feeds the next sweep to read the word has not yet
written it. Helper assertions, all proved in the same run, tie the pass
counters together (``fw_done_count`` leads ``sm_count`` by at most 2,
and by 1 while a pass that has issued requests is under way) and tie the
sequencer's request count ``{fw_pass, fw_read_addr}`` to the Kalman
filter's entry count, its symbol frames and its write pointer. This gives
that Kalman pass m writes words 0 to 511 of bank m mod 2 in order, all
before its ``pass_done``, and none of them before smoother sweep m-2 is
done. Further helpers fix the smoother's read and write pointers within a
sweep. With these, k-induction closes at depth 4.

The proof assumes the following.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - assumption
     - source
   * - ``rst_n`` low in the first cycle
     - ``core_rst_n`` after power-up, as in section 2
   * - ``scan_en`` and ``scan_mode`` at 0
     - tb/pcc_tb.sv ties them off
   * - ``sb_done`` only while the sequencer's ``sb_running`` is set
     - reading of ``pcc_subtractor``, not proved
   * - subtractor ``st_rd_en`` only while ``sb_running`` is set
     - reading of ``pcc_subtractor``, not proved
   * - ``sb_st_progress`` at most 256
     - reading of ``pcc_subtractor`` (``read_symbol`` counts 0 to 256),
       not proved
   * - the latch-and-AND clock-gate model behaves as
       ``sky130_fd_sc_hd__sdlclkp_1``
     - macro_models.v, as in section 3.1

subtractor_reads.sby tries the three subtractor assumptions on the real
``pcc_subtractor`` behind its own clock gate, with ``start`` only when it
is idle. run.sh runs it only when named (``run.sh subtractor``). It was
run with run.sh's command and timeout, gave no verdict and is counted as
failed::

    timeout 1800 sby -f -d build/mutants_work/mutant_12/subtractor_reads formal/mutants/mutant_12/subtractor_reads.sby
    engine_0: 36 : ... (abc pdr, frame 36)
    ---- Keyboard interrupt or external termination signal ----   (stopped at 1800 s, rc 124)

**Stale port data.** At the start of a sweep the read port of the bank
still holds the last word read there, often by the subtractor from a word
that the smoother wrote, and the smoother samples it until its own first
read arrives in slot 2 of the first period. smoother_stale.sby runs both
smoothers from one port word whose low half is replaced, for the mutant
only, by a free value in those cycles and between sweeps (``start``,
``busy`` low, or the first period in slots 0 and 1). ``start`` is assumed
only on an idle smoother, which state_order.sby proves. It shows that
every output is equal, and ``st_wdata[31:16]`` whenever ``st_we`` is
high. The stale product reaches ``st_wdata[31:16]`` only in the first
period, whose difference is forced to zero and which writes nothing. Both
copies are read in one ``read_slang`` call from copies of the two files
with line 5 renamed, as for survivor 93. smoother_stale.sby hides the name
of the multiplier's ``p_early`` output, which the smoother leaves
unconnected. The name changes only the order of the SMT model's
definitions, but with it kept the prove task gave no induction verdict
within its 1800 s on this RTL.

run.sh runs all of it, each SBY task with a timeout of 1800 s::

    ./formal/mutants/mutant_12/run.sh                                  (600 s in all, rc 0)
    smoother_stale.sby prove          smtbmc yices, k-induction depth 8
      successful proof by k-induction.   DONE (PASS, rc=0)            246 s
    smoother_stale.sby stale_control  port also stale in slot 2 of the second period, bmc depth 24
      failed assertion ... smoother_stale.sv:104 step 13  (st_wdata[31:16] when st_we)
      DONE (FAIL, rc=0)                                                  3 s (expect fail)
    state_order.sby prove             smtbmc yices, k-induction depth 4
      successful proof by k-induction.   DONE (PASS, rc=0)             19 s
    state_order.sby cover             bmc depth 80                     DONE (PASS, rc=0)      77 s
      reached cover ... step 17   fourth request of the first pass
      reached cover ... step 55   first Kalman write of word 1, bank 0
    state_order.sby read_control      adds assert (!sm_read_here)
      returned FAIL for induction        DONE (UNKNOWN, rc=0)           19 s (expect unknown)
    state_order.sby forward_control   forward writes do not clear smoother_last
      failed assertion ... state_order.sv:279 (main invariant)
      returned FAIL for induction        DONE (UNKNOWN, rc=0)           20 s (expect unknown)

The controls show that the invariants still allow the smoother to read
the watched word, and that the proof needs the forward writes. The cover
run shows that the assumptions leave the block running from reset. Its
depth stops short of a full pass (2,048 cycles or more), so no
smoother sweep is reached from reset in a trace.

**Result.** Both tops start from the same state and inputs, and the
mutant's first difference is in ``sm_st_wdata[15:0]``. By induction over
cycles, using the results above, the two differ only in the low halves of
words that the smoother wrote last, in the low half of a read-port
register that read such a word, and inside the smoother. The forward
engine reads no state bank, so its words are equal as long as the
sequencer's inputs from the smoother and the subtractor are. The
subtractor ignores bits 15:0. Every read the smoother issues returns a
forward word, no other read replaces it during the sweep, and the stale
cycles do not reach its write-back.

**Proved** at the block level, from reset and under the assumptions in
the table: the mutated ``pcc_top`` equals the original at every port.
The three subtractor assumptions rest on reading (their PDR run stopped
at 1800 s without a verdict), and the step from the three SBY results to
the ports is the argument of the last paragraph, not a single run.

3.3 Survivor 93, echo-filter tap load
-------------------------------------

Read from the RTL, the mutant's tap load waits one cycle in
``load_pending``. If a sample is in flight both copies load together.
Otherwise the mutant loads one cycle later, so the swapping tap registers
and ``flip`` run in the opposite phase, which the datapath already
handles: the I and Q pairs change places and ``result_i`` and ``result_q``
each take the same value, two cycles apart. ``r_data`` therefore differs
between strobes, but not when ``r_valid`` is high, and the Kalman filter
takes ``r_data`` only with ``r_valid`` (``replica_wait``, since
``REPLICA_LAG`` is 19). A sample strobe in the ``load_taps`` cycle would
make the mutant load after that sample, with the old taps.

The proof has two parts. strobe.sby proves on the original sequencer that
``fw_pass_start`` (``load_taps``) never comes with ``smp_valid &
~smp_hist``::

    sby -f -d build/mutants_work/mutant_93/strobe formal/mutants/mutant_93/strobe.sby
    engine_0 (smtbmc yices) returned pass for induction
    successful proof by k-induction.   DONE (PASS, rc=0)     1 s

The filter part compares the original and the mutated ``pcc_echo_fir``
(``LANES`` = 1, as in ``pcc_forward``) for ``r_valid`` in every cycle and
``r_data`` when ``r_valid`` is high. The first miter, mutant_93.sby with
fir_miter.sv, keeps the real multipliers and reached no verdict. It was
run with ``run.sh prove bounded``. The bounded task was stopped at its
start, so it was not run on this RTL::

    timeout 1300 sby -f -d build/mutants_work/mutant_93/fir_prove formal/mutants/mutant_93/mutant_93.sby prove
    engine_0: 9 : 0 62 4 21 5 2 2 1 1 5790 ~19152 ...
    ---- Keyboard interrupt or external termination signal ----   (timeout 1300 s, abc pdr in frame 9)
    fir_prove: no verdict

In the opposite phase the copies form the same tap and sample products
in other cycles (the mutant's first multiplier cycle forms the product of
the original's fourth) and add them in another order, and neither engine
relates two multipliers with equal operands in different cycles. The
first cycle in which ``r_valid`` can rise after a load is step 10.

fir_free.sby therefore replaces every ``pcc_booth_mult`` in both copies
with mult_free.sv. Its product is a free input of the miter
(fir_free_miter.sv) in every cycle, and it keeps its operands two cycles
late as ``key``, as the real pipeline does. The miter assumes that a
product of one copy equals a product of the same tap in the other copy
from the same or one of the last three cycles whenever their keys are
equal. Any function of the operands meets this assumption, which is weaker
than being a function. ``pcc_booth_mult`` is two register stages behind
combinational logic, with no other state, so its product is such a
function of the operands two cycles earlier. The proof therefore holds for
every product function, the real multiplier included. The mutant changes
only the tap-load control, so both copies use the same function. With the
products free the solver only has to show that equal terms give equal
sums, which it does.

Both copies are read in one ``read_slang`` call, which needs two module
names, so run.sh writes gold_renamed.sv and mutant_renamed.sv with line 5
changed to ``module pcc_echo_fir_gold`` and ``module pcc_echo_fir_mutant``.
No other line differs from rtl/pcc_echo_fir.sv except line 105 of the
mutant. ``pcc_echo_fir`` holds no assertions, so none are removed.
``memory_map`` turns the delay line and the product history into flops
ahead of ``setundef -zero -init``, so that they start at zero as well.

The miter assumes the following about the filter's inputs.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - assumption
     - source
   * - no ``x_valid & ~x_hist`` in a ``load_taps`` cycle
     - strobe.sby, proved
   * - ``x_valid`` at least 4 cycles apart
     - assertion in ``pcc_kalman_fwd`` (line 986), not proved here
   * - ``taps_in`` held, and ``load_taps`` low, in the cycle after
       ``load_taps``
     - reading of ``pcc_forward`` (``h_p2_used`` takes ``h_refined`` on
       the ``second_start`` edge), not proved
   * - ``hist_load`` equal to ``load_taps``
     - ``pcc_forward``, lines 174 and 176
   * - equal keys give equal products within 3 cycles
     - holds for any function of the operands

Helper assertions, proved in the same run, let k-induction close at depth
10. They state that ``stage``, the delay line and the restore registers
are equal in both copies, and that the tap registers are in one of three
relations: in phase (equal taps, ``flip`` and ``load_pending``), one load
behind (the original loaded ``taps_in`` in the last cycle and the mutant
has ``load_pending`` set with no sample in multiplier cycles 1 to 3), or in
opposite phase (halves swapped, ``flip`` inverted, ``load_pending``
equal). run.sh runs the proof, a cover task and two controls with one
assumption dropped, each with a timeout of 1800 s::

    ./formal/mutants/mutant_93/run.sh                            (47 s in all, rc 0)
    fir_free.sby prove        smtbmc yices, depth 10
      engine_0 (smtbmc yices) returned pass for basecase
      engine_0 (smtbmc yices) returned pass for induction
      successful proof by k-induction.   DONE (PASS, rc=0)       40 s
    fir_free.sby cover        smtbmc yices, depth 24             DONE (PASS, rc=0)
      reached cover ... step 10   r_valid, sample multiplied in opposite phase
      reached cover ... step 8    r_valid low, r_data apart
    fir_free.sby any_product  no product assumption, bmc depth 14
      failed assertion ... fir_free_miter.sv:200 step 9          (expect fail)
    fir_free.sby any_strobe   no strobe exclusion, bmc depth 14
      failed assertion ... fir_free_miter.sv:200 step 9          (expect fail)

The controls run without the helper assertions. Both fail on the
``r_data`` assertion, so the products reach the check and the strobe
exclusion is needed. The any_strobe trace has ``load_taps`` with a sample
strobe in step 1, the case that strobe.sby rules out.

The same proof with ``smtbmc z3`` in place of yices, from a copy of
fir_free.sby with only the engine line changed, is not part of run.sh and
was not run on this RTL::

    sed 's/^smtbmc yices$/smtbmc z3/' formal/mutants/mutant_93/fir_free.sby > build/mutants_work/mutant_93/fir_free_z3.sby
    timeout 1800 sby -f -d build/mutants_work/mutant_93/fir_free_z3_prove build/mutants_work/mutant_93/fir_free_z3.sby prove

**Proved** at the filter level, from reset and under the assumptions in
the table: the mutated ``pcc_echo_fir`` gives the same ``r_valid`` in
every cycle and the same ``r_data`` whenever ``r_valid`` is high. The
``taps_in`` hold with the gap between ``load_taps`` pulses and the Kalman
filter's use of ``r_data`` only with ``r_valid`` are not proved and stay
reading arguments. The strobe spacing rests on an RTL assertion of
``pcc_kalman_fwd`` that is not proved here. mutant_93.sby, with the real
multipliers, stays undecided (counted as failed) and runs only when
named (``run.sh prove bounded``).

3.4 Survivor 107, descriptor tag entry 3
----------------------------------------

Passes run in the order P1(0), P1(1), P2(0), P1(2), P2(1) and so on, so a
second pass always has an even pass number and writes entry 0 or 2. The
mutated line differs from the original only when it runs with
``fw_pass[1:0]`` = 3, that is when ``fw_launch & next_second`` holds with
``fw_pass[1:0]`` = 3. Until that state is first reached both copies step
through the same states, so if the original never reaches it, the mutant
equals the original at every port in every cycle.

seq_parity.sv is bound into the original sequencer and asserts that this
state is unreachable, with four helper assertions on the pass order that
make it 1-inductive (all proved as well). The second pass's launch
condition and its soft wait decide when a pass starts, not the order of
passes::

    ./formal/mutants/mutant_107/run.sh                       (1 s in all, rc 0)
    engine_0 (smtbmc yices) returned pass for basecase
    engine_0 (smtbmc yices) returned pass for induction
    successful proof by k-induction.   DONE (PASS, rc=0)     1 s

The same run on a scratch copy of seq_parity.sv with entry 2 in place of
entry 3, outside the repository, fails in induction (DONE (UNKNOWN, rc=4)),
as it should, because second passes do write entry 2.

**Proved** at the sequencer level, from reset and under any inputs: the
mutated sequencer equals the original at every port. A direct miter of the
two sequencers is not kept and was not run on this RTL.

4 Summary
=========

The table below gives the state of each survivor without and with the
proofs.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - survivor
     - without the proofs
     - with the proofs
   * - 5
     - reading only
     - proved: no path to any port of ``pcc_top``
   * - 12
     - reading only
     - proved equal at the ports of ``pcc_top``, under three assumptions
       on the subtractor taken from reading (their PDR run undecided at
       1800 s)
   * - 93
     - reading only
     - proved equal at the filter's ports for any product function, under
       the strobe exclusion (proved) and three input assumptions taken
       from reading and an RTL assertion; the miter with real multipliers
       undecided
   * - 107
     - reading only
     - proved: the mutated sequencer equals the original at its ports

5 Not run or not proved
=======================

The tool reports the four survivors at 531b810, and will go on reporting
them, because its own proofs do not use the results above. The sign-off
checks were not run again for this record.

Two survivors are closed by proof (5 and 107). Survivor 93 is proved at
the filter level under input assumptions of which only the strobe
exclusion is proved. Survivor 12 is proved at the block level under three
assumptions on the subtractor that rest on reading. The open steps are
named in sections 3.2 and 3.3. The following were not done:

- a proof of the three subtractor assumptions of section 3.2
  (subtractor_reads.sby, ``abc pdr`` stopped at 1800 s in frame 36 without
  a verdict, counted as failed), and a trace from reset that reaches a
  smoother sweep, which is beyond the depth of the cover run
- a filter-level proof for survivor 93 with the real multipliers
  (``abc pdr`` stopped at 1300 s without a verdict; the bounded
  ``smtbmc yices`` task not run on this RTL), and proofs of the
  ``taps_in`` hold, the gap between ``load_taps`` pulses and the strobe
  spacing that the free-product proof assumes
- a full miter of the two sequencers for survivor 107, which the
  reachability proof of section 3.4 replaces
- an EQY or SBY run for survivor 5, whose proof is the Yosys fan-out check
  of section 3.1
- ``abc pdr`` with ``aigsmt z3`` on the filter, since the free-product
  proof decided, and the ``smtbmc z3`` copy of the free-product miter
  (the yices run decides)
- a new run of the sign-off mutants check, whose survivors are those of
  section 1
