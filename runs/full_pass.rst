.. ---------------------------------------------------------------------------
.. full_pass.rst : first pass of both outlines to GDS and sign-off
.. ---------------------------------------------------------------------------

==================================================
Run 6: both outlines from placement to sign-off
==================================================

1 What was run
==============

The RTL of commit ``28526ab`` (the registered tap step of section 2) was
synthesized and scan-inserted once, and both outlines were built from that
netlist with ``make THREADS=8 BUILD=build/pcc gds-a`` and ``gds-b``, run side
by side. Placement is wirelength-driven (``GPL_TIMING`` = 0). Timing is at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with 5% derates and 0.4 ns of
setup uncertainty.

2 RTL change
============

``u_tap_update.word`` was the worst placed group of run 5 (-0.97 ns), from
``shifter[39]`` through the saturation detect of ``refined_step``. The
shifter holds still in the cycle before ``TURN`` and ``UPDATE``, so the
saturated step is now a register loaded from it in every cycle, and the
detect moves off the tap update path. The bench passed (16 of 16 items,
``sample_cycles`` 8.000), as did mutants and coverage.

The RTL is frozen at commit ``28526ab``. The paths that the later stages of
this run miss lie in the floorplan (outline B) or wait for post-route repair
(outline A), not in the RTL. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded here.

3 Placement
===========

After the first setup repair, legalization cost outline A 0.2 ns: repeaters
that the estimate had put over a macro were moved to either side of it,
leaving long hops behind weak drivers. flow/place.tcl now repairs once more
on the legal placement. The figures are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure (slow corner, ideal clocks)
     - outline A
     - outline B
   * - WNS after global placement (ns)
     - -6.091
     - -6.138
   * - WNS after repair (ns)
     - -0.501
     - -2.663
   * - WNS after detailed placement (ns)
     - -0.697
     - -4.049
   * - WNS after the second repair (ns)
     - +0.036
     - -2.691
   * - TNS after the second repair (ns)
     - 0.000
     - -28.854
   * - cells, taps left out
     - 93,428
     - 93,985
   * - overflow of the trial global route (tracks)
     - 3
     - 2

Outline A meets the placed goal of -0.63 ns with 0.67 ns to spare. Outline
B misses on the read address of the state banks. Their ``addr1`` pins lie on
the macros' east edges, which in outline B are 60 um from the core edge, and
the address nets from ``u_sequencer`` and ``u_smoother`` run around the
macros. Electrical repair strings about 50 small repeaters on such a net,
some 20 um apart, and the worst path spends 10 ns in them::

    u_sequencer.sm_bank_reg/CLK -> ... -> wire2898/X -> u_state0.u_macro/addr1[5]
    -4.049   slack (VIOLATED)   (after detailed placement)

Mirroring the state banks would turn their write ports to the edge instead.
Moving the state-bank column west, to leave a channel of logic on its east
side in both outlines, is the change for the next pass; it has not been
made.

4 Clock trees
=============

The tree of run 4 clocked the SRAMs up to 3.3 ns after their registers: the
tree builder puts the SRAM clock pins on one tree with the clock gates and
pads that tree to the gates' subtrees. Three versions of flow/cts.tcl were
run on one placement of outline A (the placement before the second repair,
4 threads each). The table below gives the results.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (after tree repair)
     - stock balancing
     - ``-no_insertion_delay``
     - SRAM pins on register leaves
   * - slow setup WNS (ns)
     - -1.367
     - -1.973
     - -0.016
   * - slow / fast hold WNS (ns)
     - +0.104 / +0.037
     - +0.114 / +0.043
     - +0.099 / +0.045
   * - hold buffers
     - 1,139
     - 7,565
     - 1,917
   * - worst setup skew (ns)
     - 4.578
     - 5.259
     - 4.485

With the stock balancing the worst path ran from ``u_comp0`` (clock latency
9.93 ns) to its read register (6.68 ns). ``-no_insertion_delay`` stopped the
padding of free registers and left 9.5 ns of latency on gated ones. The
third version takes the SRAM clock pins off before the tree is built and
hangs each on the nearest leaf buffer of its clock's register tree; it is
the one in flow/cts.tcl. Its results on both outlines are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - outline A
     - outline B
   * - slow setup WNS / TNS before repair (ns)
     - -0.750 / -8.82
     - -2.867 / -35.82
   * - slow setup WNS / TNS after repair (ns)
     - -0.004 / -0.004
     - -2.487 / -28.77
   * - hold WNS after repair, slow / fast (ns)
     - +0.099 / +0.045
     - +0.220 / +0.023
   * - hold buffers
     - 1,917
     - 1,883
   * - latest register latency of ``clk`` (ns)
     - 7.49
     - 7.48

The worst setup skew, 4.5 to 4.8 ns, is still from registers to the
forward engine's clock gate, whose own subtree holds the nested gates of the
Kalman filter. It binds only the gates' enables, which are met.

5 Bench and mutants
===================

``signoff run signoff/pcc.toml --only lock,design,bench,mutants,coverage`` on
the RTL of section 2 passed, with five surviving mutants. The bench now times
every second-pass sweep that nothing can hold (the subtraction two passes
before it has left at least 16 cycles earlier): the next first pass must
start exactly 2048 cycles after it. That check catches survivor 103, a
stuck bit of the sequencer's gap counter, which delays a second pass that
starts on the wrong parity by one cycle::

    ERROR 130262.5 ns [silent] P1(2) started 2049 cycles after P2(0), expected 2048 for an unheld sweep

The check ran 19 times over the 12 runs. With it, mutants reached 28 of 30
over all modules and 18 of 20 in control logic, and coverage 99.41% of lines
and 99.14% of branches. The four other survivors were judged unobservable at
the ports by reading the RTL, not by proof or simulation, and stay listed:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - survivor
     - mutant
     - why no port shows it
   * - 5
     - ``u_sequencer.soft_wr_data[25]`` stuck at 1
     - bits 31:24 of a soft-bank word are written as zero and never read;
       ``pcc_far_regen`` reads bits 23:8 and 6:0
   * - 12
     - the smoother's ``slot == 2`` condition for ``freq`` inverted
     - ``freq`` feeds only bits 15:0 of the word written back, which are
       rewritten by the next forward pass before anything reads them
   * - 93
     - ``load_taps`` stuck at 0 in the echo filter's ``load_now``
     - the tap load moves one cycle later, while no sample is in flight, and
       loads the same taps
   * - 107
     - one write enable of ``u_sequencer.desc_tag`` stuck at 0
     - it belongs to entry 3, which second passes (always of even pass
       number) never write

6 Global route
==============

The first version of flow/grt.tcl stopped on both outlines with GRT-0232
(routing congestion too high) at the end of its first incremental route,
although outline B's first route had no overflow and ``-allow_congestion``
was given. The stage now repairs on the routed parasitics, legalizes, and
routes again in full. Pin access took 8 to 10 minutes of each run, and the
hold repair of outline A on routed parasitics about 35 minutes, at 8
threads. The summaries (``grt_summary.rpt``) give the figures in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - outline A
     - outline B
   * - slow setup WNS / TNS at the first route (ns)
     - -1.468 / -146.1
     - -3.004 / -147.0
   * - overflow at the first route (tracks)
     - 1
     - 1
   * - slow setup WNS / TNS after repair (ns)
     - -0.458 / -10.16
     - -3.023 / -39.63
   * - hold WNS after repair, slow / fast (ns)
     - +0.216 / +0.040
     - +0.204 / +0.020
   * - overflow after repair (tracks)
     - 0
     - 0
   * - diodes inserted
     - 1,995
     - 1,759
   * - slow setup WNS after antenna repair (ns)
     - -0.488
     - -3.134
   * - hold WNS after antenna repair, slow / fast (ns)
     - +0.218 / -0.026
     - +0.141 / +0.002

Antenna repair is the last step of the stage and is not followed by
electrical repair. It left a slew of 3.19 ns (limit 0.5 ns) on
``_115661_/A`` and 0.44 pF on ``_115660_/Y`` (limit 0.21 pF) in outline A,
and 1.22 ns on ``_088356_/A1`` in outline B, and it cost outline A 26 ps of
fast hold.

The worst setup paths after global route (``grt_timing.rpt``, slow corner)
are these::

    outline A
    Startpoint: u_forward.u_kalman.u_m1.p[28]_reg
    Endpoint: u_forward.u_kalman.st_wdata[1]_reg
       8.069    8.069   clock network delay (propagated)
       7.352   19.852   clock network delay (propagated)
              -0.488   slack (VIOLATED)

    outline B
    Startpoint: u_smoother.reading_reg
    Endpoint: u_state1.u_macro (falling edge-triggered flip-flop clocked by clk)
              -3.134   slack (VIOLATED)

In outline A the Kalman filter's state write-back loses 0.72 ns to the later
clock of its launching multiplier register, which lies deeper in the gated
tree. Outline B's worst path is the state banks' read address of section 3.

7 Detailed route
================

Detailed routing of both outlines started from the databases of section 6
at 8 threads each, side by side. Most violations are shorts and spacing on
met1, where the pins are. The counts after each optimization iteration, as
far as they had come when this record was written, are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - iteration
     - outline A
     - outline B
   * - 0
     - 50,640
     - 47,637
   * - 1
     - 28,597
     - 25,110
   * - 2
     - 26,329
     - 23,546
   * - 3 to 8
     - not reached
     - 5,957, 2,308, 1,206, 709, 428, 322

Outline B's first iterations took 14 to 19 minutes each and the later ones
3 to 8 minutes. The global router was left 55% of met1 (adjustment 0.45);
reserving more of met1 for pin access (0.6 on met1, 0.45 on met2, 0.2 and
0.15 above) is the change to judge at global route in the next pass.

8 Not run
=========

Fill, the final databases, the GDS, the whole sign-off of either outline,
power and IR drop, and the own checks on the final netlists were not reached
in this run. No post-route repair stage exists yet.
