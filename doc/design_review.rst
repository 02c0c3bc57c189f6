.. ---------------------------------------------------------------------------
.. design_review.rst : review findings on the plan and their closure
.. ---------------------------------------------------------------------------

==================================
Campobasso-PCC design review
==================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from a reading of the plan and the
requirements. Each finding below came with a failing case worked through the
plan. The table gives each case, its severity, the fix (or the reason for
none), and the test or run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot barriers leave no cycle for pipeline latency: a block takes 4106
       to 4126 cycles and ``comp_ready`` falls from block 3 on.
     - serious
     - Banks handed over by address, readers ahead of writers in the same
       order, passes back to back, refined taps applied one pass later.
     - ``workload``: every pair accepted within 2 cycles, ``FIGURE
       sample_cycles`` held to 8.0 by the locked goal
   * - R2
     - Frame banks turned a quarter cannot reach the met5 grid; 24 of 40 mW of
       macro load unsupplied.
     - serious
     - Macros only in R0, MX, MY or R180; met5 straps with at least two of each
       net over every macro.
     - floorplan orientation check in CI; ``signoff run --early``; grid check
   * - R3
     - A single complex gain cannot regenerate a far carrier off the sample
       grid: -7 dB at half a sample, -9.9 dB at 1 kHz.
     - serious
     - Three far taps refined per block, rotated by a far-carrier phase
       advanced by a per-block frequency estimate.
     - model scenario ``far_offset`` (plan, section 2.10); bench
       ``far_offset``
   * - R4
     - The tap update correlates an error turned by the differential phase
       and diverges past 90 degrees.
     - serious
     - The error is rotated back by the filtered phase before the correlation.
     - model and bench ``freq_1k`` (1 kHz, 24 blocks)
   * - R5
     - The soft-symbol stream marks no block boundary; a reset or a short
       block misaligns every later block, and a silent decoder holds every
       bank.
     - serious
     - First-symbol flag, discard until the next flag after reset, timeout
       with missing symbols at zero reliability and ``sts_late``.
     - bench ``soft_reset``, ``short``, ``silent``
   * - R6
     - With a toggle request, a ring reset alone after an odd number of
       writes looks like a new write.
     - serious
     - Level handshakes, configuration in the ``clk`` domain, each reset
       synchronized into the other domain and clearing both handshake ends;
       stated minimum reset lengths.
     - bench ``resets`` (odd and even write counts, each phase of a transfer,
       minimum length)
   * - R7
     - After a long ``canc_ready`` stall a full-rate refill overwrites the
       previous block's reference tail before the second pass reads it.
     - serious
     - The writer is held off every word a pending pass still reads, the
       history included.
     - bench ``stall``, compared with the model
   * - R8
     - The cancelled-sample burst rate was not stated; a slower demodulator
       stretches every block.
     - serious
     - Burst rate stated (one per 2 cycles) with the effect of slower
       acceptance.
     - bench ``backpressure`` (``canc_ready`` random at 50%)
   * - R9
     - A multi-byte parameter written byte by byte tears at a block boundary.
     - minor
     - Shadow registers and one commit, applied at the next first-pass start.
     - bench ``ring`` (commit across a block boundary)
   * - R10
     - The last samples of a block lack symbols of the next block, and block 0
       reads a soft bank never written.
     - minor
     - Symbols outside the block are zero; the first and last four symbols
       carry no observation weight.
     - four-state simulation of the first block after reset
   * - R11
     - About 60 multipliers make the design near 52,000 cells at 6 taps.
     - minor
     - ``ECHO_TAPS`` set by the first synthesis; planned size corrected.
     - trial synthesis record in runs/
   * - R12
     - Soft symbols carry no block identity: after a core reset the decoder's
       next block is taken as block 0, and a late block k and a dropped block
       k followed by k+1 look the same.
     - serious
     - ``frm_tag`` gives the block number modulo 4 with each burst; the
       decoder returns it in the first symbol's reliability bits; a flagged
       block whose tag matches no block awaiting its second pass is
       discarded.
     - bench ``soft_reset`` (core reset after a first-pass burst, decoder
       answering the old block), ``wrong_tag``
   * - R13
     - With a silent decoder each second pass waits for the deadline plus the
       margin; the forward engine has no idle cycle, so the delay accumulates
       and ``comp_ready`` falls after about 12 blocks.
     - serious
     - The wait also ends where the second pass is held for a symbol while
       the frame writer is ``WAIT_LIMIT`` samples or more into the block it is
       writing, which bounds the lag.
     - bench ``silent`` (20 blocks, every pair accepted within 2 cycles)
   * - R14
     - Independent composite and reference handshakes: a core reset between
       composite n and reference n leaves the streams one sample apart for
       good.
     - serious
     - The two streams are accepted only in pairs, both readies in one cycle
       after both valids have been seen.
     - bench ``resets`` (core reset in mid-traffic, paired-acceptance
       assertion)
   * - R15
     - If a first pass took the taps current at its start, a refinement that
       finished late would be used or not depending on timing, so the output
       would depend on stalls.
     - minor
     - A first pass uses the taps of the preceding second pass; a second pass
       the latest refined set.
     - bench ``stall`` and ``backpressure`` compared with the model
   * - R16
     - A short soft block followed by the next block's flagged symbol would
       be discarded if only the oldest pending block could open.
     - minor
     - Either of the two blocks awaiting a second pass may open; a flag for
       the other closes the open block.
     - bench ``short``
   * - R17
     - If the forward engine read the previous block's last ``ECHO_TAPS``-1
       reference samples at the start of every pass, each pass would take
       (512 + ``ECHO_TAPS`` - 1) x 4 cycles, 4136 cycles a block at 6 taps,
       and ``comp_ready`` would be held back from block 26 on.
     - serious
     - The forward engine keeps the last reference samples of its previous
       pass of each type, which are exactly the next pass's history, and
       restores them at the pass start; only the subtraction reads history
       from the frame bank.
     - ``workload`` (sample_cycles 8.0), and a 40-block run of the sequencer
   * - R18
     - The backward sweep and subtraction of P1(k) end about 2122 cycles
       after its forward sweep, and P2(k) is due 4096 cycles after that
       sweep, since the forward engine has no idle cycle. A second pass that
       waited for all 256 symbols would leave the decoder about 1974 cycles,
       not half a block period, and a decoder that used its budget would
       delay every later pass until ``WAIT_LIMIT`` ended the waits with
       symbols missing.
     - serious
     - The second pass starts with symbols 0 to 5 and trails the soft-symbol
       writer, reading symbol j about 8(j-5) cycles after its start, so a
       decoder whose last symbol comes 2048 cycles after the last first-pass
       sample never holds it (interface specification, sections 3.3 and 4).
     - bench ``phase_noise`` (nominal rate, last symbol 2040 cycles after the
       last first-pass sample), ``backpressure`` (peak input, 1989 cycles),
       ``short`` (late decoders held at the start and within the sweep)
