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

The check ran 19 times over the 12 runs. The 12 runs took 36.4 s in all on
a loaded machine, close to the bench's 40 s budget. With it, mutants reached 28 of 30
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
met1, where the pins are. The counts after the first optimization
iterations are given below.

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
     - 6,743, 2,566, 1,586, 1,150, 848, 499
     - 5,957, 2,308, 1,206, 709, 428, 322

Outline B reached 0 violations after 2 h 0 min of routing (``drt_b.log``).
The antenna rounds of flow/drt.tcl then ran as below, each followed by a
detailed route of the changed nets::

    round 0   [INFO ANT-0002] Found 115 net violations.   Inserted 205 diodes.   32 min
    round 1   [INFO ANT-0002] Found 1 net violations.     Inserted 4 diodes.      5 min
    round 2   [INFO ANT-0002] Found 0 net violations.

Every route ended with ``Number of violations = 0``, and
``drt_violations.rpt`` is empty. Outline B's final database, netlist, DEF,
picture and GDS were written (flow/finish.tcl, flow/gds.py: top cell
``pcc_top``, 516 cells). Outline A was still routing when this record was
written (4 violations after its twentieth iteration).

The global router was left 55% of met1 (adjustment 0.45). A global route of
outline A's clock-tree database with that setting used 24.4% of met1's
resources, 19.9% of met2, 20.9% of met3 and 9.0% of met4, with no overflow.
Reserving more of met1 (0.6 on met1, 0.45 on met2, 0.2 and 0.15 above) made
the same route run its extra overflow iterations (24 of 30 and counting when
this record was written), so that setting needs more room than this
floorplan gives and was not adopted.

8 Outline B on its final netlist
================================

The own checks were run on outline B's final database and netlist. Each
passed::

    scan shift passed: 8 of 8 chains return the pattern at their length
    X check passed: 0 control outputs unknown in or after reset
    floorplan check passed      (utilization 48.00 %, 10 macros, pins, layers, 8 chains)

The chains hold 1,490 registers each on ``clk`` (seven chains) and 55 on
``ring_clk``.

9 Sign-off of outline B
=======================

``signoff run signoff/pcc_narrow.toml --record`` ran on outline B's final
database and GDS. The checks that had finished when this record was written
are given in the table below, with the command's own lines for each miss.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - check
     - result
     - figure or note
   * - lock, design, size, structure
     - pass
     - 
   * - bench, coverage, mutants
     - pass
     - survivors 5, 12, 93 and 107 as in section 5
   * - frozen, crossings, equiv, rtl
     - pass
     - rtl compared with ``scan_en`` and ``scan_mode`` at 0
   * - antenna, routing, grid, placement, macros
     - pass
     - 
   * - parasitics, corners, constrained, exceptions, sdc
     - pass
     - 
   * - power, ir
     - pass
     - SRAM power only as Liberty and the 4 mW per macro state; supplies fed
       over their 40 met5 pin shapes each
   * - electrical
     - fail
     - 4,358 pins over the 0.5 ns slew limit at ss_100C_1v60, 6 SRAM outputs
       over 27.56 fF
   * - slack
     - fail
     - setup -2.883 ns, hold -0.078 ns (ss), -0.044 ns (ff)
   * - clocks
     - fail
     - port registers up to 1.076 ns from their mean arrival (limit 0.5 ns)
   * - gatesim
     - fail
     - ``backpressure`` from random start seed 2
   * - lvs
     - pass
     - SRAMs compared as black boxes (the kit's)
   * - drc, goals, record
     - running
     - the kit's KLayout deck had been running for 25 minutes when this
       record was written

The misses, as the command printed them::

    FAIL  slack        35 of 42 items passed, 630 s
            fail setup/func/ss_100C_1v60: -2.8825 ns (at least 0), u_smoother.reading_reg/Q to u_state1.u_macro/addr1[6]; 28 of 21479 endpoints miss, by 37.17 ns in all
            fail hold/func/ss_100C_1v60: -0.077701 ns (at least 0), u_regs.cfg_mu_far[2]_reg/Q to u_forward.u_tap_update.mu_far[2]_reg/D; 2 of 21475 endpoints miss, by 0.146 ns in all
            fail hold/func/ff_n40C_1v95: -0.043635 ns (at least 0), u_regs.cfg_mu_echo[2]_reg/Q to u_forward.u_tap_update.mu_echo[2]_reg/D; 7 of 21475 endpoints miss, by 0.1327 ns in all
    FAIL  electrical   9 of 19 items passed, 623 s
            fail slew/func/ss_100C_1v60: 4358 pins over; worst _088356_/A1 1.269 ns (at most 0.5), _087880_/A1 1.267 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 6 pins over; worst u_frame_banks.u_comp1.u_macro/dout1[16] 32.32 fF (at most 27.56), u_state0.u_macro/dout1[1] 31.71 fF (at most 27.56)
    FAIL  clocks       12 of 16 items passed, 910 s
            fail port_skew/func/ss_100C_1v60/clk: 1.0756 ns (at most 0.5), u_sequencer.sts_stall_reg/CLK at 6.05, mean 7.126; 94 of 179 port registers over
            fail slew/func/tt_025C_1v80: 192.87 ps (at most 150), u_sequencer.sts_active_reg/CLK; 2 of 10485 pins over
    FAIL  gatesim      22 of 24 items passed, 840 s
            fail synth/test=backpressure: fails from seed2: BENCH FAIL 1 errors, after: case nominal: 25 blocks, 6400 soft symbols, 49 expected bursts

The gatesim miss is not in the netlists: the RTL bench fails the same way
with ``+verilator+seed+2``::

    ERROR 53800.0 ns [backpressure] P2(0) started before the P1(0) output had finished

The bench requires the whole output burst of P1(k) to have left before P2(k)
starts. The specification asks only that the subtraction of P1(k) has
finished (plan, section 3, and interface specification, section 4), and with
this seed's ``canc_ready`` pattern the last samples of P1(0) are still in
the subtractor's output buffer when P2(0) starts. Either the specification
must say which event ends the subtraction, or the bench must follow its
present text; neither has been changed, and the miss stays listed.

The slew and capacitance misses come from the extracted wires and the
antenna diodes added after the last electrical repair at global route, and
the hold misses from extraction after hold repair on global-route
parasitics. A scripted post-route repair stage on the routed database is the
fix; it does not exist yet.

10 Not run
==========

Outline A's detailed route had not finished when this record was written
(one violation left after its twenty-fourth iteration), so its fill, final
database, GDS, own checks and sign-off were not reached. The DRC, goals
and record checks of outline B's run, and so its verdict and
runs/signoff.csv, had not come in. The pin comparison of the two outlines
was not run on final databases, since outline A has none. ``make signoff``
has not been run end to end.
