.. ---------------------------------------------------------------------------
.. closure_run12.rst : post-route repair with the ancestors' guides
.. ---------------------------------------------------------------------------

============================================================================
Run 12: post-route repair with the ancestors' guides, and its sign-off
============================================================================

1 What was run
==============

- The post-route repair stage (flow/eco.tcl) with route guides built from
  the nets' ancestors (flow/eco_guides.tcl, section 2), on run 10's routed
  databases of both outlines (the same inputs as run 11: ``5_2_route.odb``
  and the stage's own extraction of it), 7 threads each, side by side, in a
  build folder of its own. Started 02:13, outline B ended after 1 h 11 min,
  outline A after 1 h 28 min.
- Fill, final database and GDS (flow/finish.tcl, flow/gds.py) of each
  result, then a whole ``signoff run signoff/NAME.toml -j 7`` of each level
  on them, side by side, from a checkout of commit ``9c98661`` whose build
  folder held only the scan netlist of run 10 and these final files
  (section 3).
- The nets left over the slew limit on outline A were read from the
  stage's own extraction (section 4).

2 Guides from the nets' ancestors
=================================

Run 11 (runs/closure_run11.rst, section 4.7) gave a net that the
incremental global route had sent round a crowded cluster its own old
guides back, where they covered all its pins. The worst detours were left:
nets whose pins the repair moved or added, and nets that the repair made.

Now every net that the stage changes is compared with its ancestors: the
nets that held any of its pins before the repair, and the net of its own
name. Their guides from the global-route stage are kept before the repair
starts. Where the incremental route's guides reach more than twice as far
as the ancestors' (plus 100 um), the net takes the ancestors' guides; a pin
outside them is joined to the nearest ancestor guide by a stub on met1 up
to that guide's layer, from the pin's gcell to the guide's nearest gcell.
A net without ancestors (between two new buffers) gets the rectangle round
its pins' gcells on met1 to met3.

.. list-table:: Repair stage on run 10's routes: run 11's last starts and run 12
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure (stage's own extraction after the repair)
     - A, run 11
     - A, run 12
     - B, run 11
     - B, run 12
   * - nets given other guides / stubs / nets without ancestors
     - 86 (own) / -- / --
     - 190 / 214 / 1
     - 81 (own) / -- / --
     - 216 / 239 / 2
   * - nets that kept the incremental route's guides
     - --
     - 5,701
     - --
     - 5,845
   * - detailed route: violations at the end / antenna nets left
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - rerouted nets over four times their half perimeter
     - 103
     - 33
     - 132
     - 33
   * - total wire length (um)
     - --
     - 4,580,263
     - --
     - 4,565,153
   * - setup WNS / TNS at ss (ns)
     - -4.869 / -63.55
     - -0.526 / -6.757
     - -9.172 / -273.05
     - -1.240 / -93.151
   * - hold WNS, slow / fast (ns)
     - +0.010 / +0.003
     - +0.023 / +0.006
     - +0.112 / +0.043
     - +0.128 / +0.042
   * - pins over the slew / capacitance limit
     - 1,927 / 13
     - 1,382 / 0
     - 1,939 / 20
     - 1,235 / 0

Run 10's routes before the stage read -0.875 ns (A) and -0.603 ns (B) at
ss, with 1,689 and 1,921 pins over the slew limit. On outline A every
figure of the stage is now better than its input. On outline B the
stage's worst slow-corner path is the flow's own ``set_max_delay 12.5``
from the ``scan_en`` port (constraints/pcc_flow.sdc), -1.071 ns through 28
buffers with one stage of 1.948 ns; sign-off holds ``scan_en`` constant in
both modes and does not time that path (section 3).

The antenna rounds inside the stage: outline A had 31 nets over their
ratio after the stage's route; three diode rounds left ``_002799_``, which
the buf_8 step mended; outline B had 27, and one after the first round,
none after the second.

3 Sign-off of the repaired databases
====================================

``signoff run`` on each level read the filled, streamed results of
section 2 (started 03:57, side by side, 7 jobs each). Its lines for the
checks that did not pass (pending reasons cut; the ``shift`` items repeat
the ``func`` ones):

.. code-block:: text

    pcc
      FAIL  structure    unread_input: scan_en; undriven: wire13012.A
      FAIL  antenna      pending/*: nothing fails under the pending row pcc:antenna: remove the row
      FAIL  equiv        registers: 10404 of 10485 registers' next states differ from the synthesised netlist
      OPEN  electrical   slew/func/ss_100C_1v60: 1382 pins over; worst u_frame_banks.u_ref2.u_macro/din0[8] 2.476 ns
                         slew/func/tt_025C_1v80: 192 pins over; slew/func/ff_n40C_1v95: 63 pins over
      OPEN  slack        setup/func/ss_100C_1v60: -0.52581 ns, u_smoother.st_we_reg/Q to u_state0.u_macro/din0[31]; 21 of 21479 endpoints miss, by 4.508 ns in all
                         hold/func/tt_025C_1v80: -0.030576 ns, u_sequencer.fw_sym_count[2]_reg/Q to u_forward.u_far_regen.sym_limit[2]_reg/D; 3 of 21475 endpoints
      FAIL  gatesim      final/test=*: all 12 tests fail from seed2, seed3, ones (BENCH FAIL too many errors)
      FAIL  clocks       pending/*: nothing fails under the pending row pcc:clocks: remove the row
      FAIL  rtl          outputs: 3 of 47 outputs differ from the RTL: frm_tag[0], frm_tag[1], soft_ready;
                         registers: 10141 of 10415; macros: 137 of 586 macro inputs
    pcc_narrow
      OPEN  electrical   slew/func/ss_100C_1v60: 1235 pins over; worst load_slew8599/A 1.765 ns
                         slew/func/tt_025C_1v80: 139 pins over; slew/func/ff_n40C_1v95: 35 pins over
      OPEN  slack        setup/func/ss_100C_1v60: -1.2398 ns, u_forward.u_kalman.u_m1.p[22]_reg/Q to u_forward.u_kalman.st_wdata[1]_reg/D; 44 of 21484 endpoints miss, by 22.53 ns in all
      FAIL  clocks       pending/*: nothing fails under the pending row pcc_narrow:clocks: remove the row

Every other check that had finished passed on both levels (outline A: size,
design, grid, bench, crossings, placement, macros, parasitics, coverage,
corners, power, constrained, exceptions, sdc, ir, routing, mutants, lvs;
outline B as well: structure, frozen, equiv, gatesim, rtl). The kit's DRC
deck, the goals and the record step had not ended when this section was
written; section 3.3 gives what they read.

3.1 What passes now
-------------------

- clocks: every item passes on both levels, the port registers of ``clk``
  within 0.5 ns of their mean arrival at every corner and the clock slew
  at most 150 ps at tt on every register clock pin. The only failure is the
  pending row, under which nothing fails any more. Run 10 had 0.930 ns (A)
  and 0.571 ns (B) of port skew and 316 ps and 248 ps of clock slew: the
  stage's port-register delay cells and clock-slew buffers (flow/eco_clock.tcl,
  flow/clock_slew.tcl) mend them on routed wires.
- antenna on outline A: the buf_8 step mended ``_002799_`` inside the
  stage (section 2); the pending row is stale.
- hold on outline B at every corner, and on outline A at ss and ff.

3.2 The scan-enable port lost in the stage
------------------------------------------

The structure check on outline A found ``scan_en`` unread and the input of
``wire13012`` undriven. The stage's buffer-run step removes runs of three
or more buffers on failing setup paths and makes each merged net again as a
new net, named ``NAME_eco``; on outline A one such run lay on the
``scan_en`` tree (the flow's SDC times ``scan_en`` with a ``set_max_delay``
of 12.5 ns), so the port's net became ``scan_en_eco``. The netlist writer
gave ``scan_en_eco`` a wire of its own and left the port unconnected:
``sky130_fd_sc_hd__buf_6 wire13012 (.A(scan_en_eco), ...`` in the final
netlist, with no driver of ``scan_en_eco``. Every scan flop's select then
floats, which the equivalence, RTL and gate-level simulation checks read
as 10,404 registers that differ and 12 failing tests; outline B had no
buffer run on a port's net and passed all three.

Fix: the merged net takes the old net's name back once the old net is
destroyed (flow/eco.tcl), and a new own check, ``check_port_nets``
(flow/common.tcl), stops the stage if any port sits on a net of another
name, after the merge and before the stage's database is written. Run on
this start's outline-A database it fails as it should::

    FAIL: ports on nets of another name: scan_en (net scan_en_eco)

and on run 10's routed outline A it passes (``every port on its own
net``).

3.3 DRC, goals and record
-------------------------

The kit's DRC deck passed on both GDS (outline A after 3,412 s, outline B
after 3,070 s; "density was not checked"), and the goals passed on both
(die areas 7,636,700 and 7,005,200 um2). The record step failed on each
level only because the slack differs from the figure that run 10 recorded
in runs/signoff.csv, which a run without ``--record`` compares against:

.. code-block:: text

    pcc         fail setup_slack_ns: -0.52581, recorded as -0.87532 (within 0.25)
    pcc_narrow  fail setup_slack_ns: -1.2398, recorded as -0.60321 (within 0.25)

The verdicts:

.. code-block:: text

    SIGNOFF FAIL pcc (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, antenna, clocks, record; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL pcc_narrow (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not applicable: lock, rebuilt, levels, faults

Against run 10, outline B now fails only slack and electrical (clocks and
record fail on a stale row and the recorded figure); outline A fails
those two and the four functional checks that section 3.2 traces to the
lost ``scan_en`` port. Figures from the sign-off runs' ``figures`` lines:
cell area 937,500 um2 (A) and 923,440 um2 (B), wire length 4,580,300 and
4,565,200 um, power 163.18 and 163.02 mW.

4 What the first start left
===========================

4.1 Slew
--------

The 1,382 pins over the slew limit on outline A (stage's extraction, ss)
lie on 282 nets (read with ``report_check_types -max_slew -violators`` and
each net's routed wire, run on the stage's database and extraction). By
their routes: 16 nets run over four times their half perimeter plus
100 um, 69 have a half perimeter over 800 um, and 197 are neither. 195 of
the 282 nets were already in run 10's database. 120 are driven by a
buf_12, buf_16 or clkbuf_16, most of them repair buffers named
``wireNNNN``, ``gain`` or ``load_slew``; the worst:

.. code-block:: text

    net11490  slew 2.480 ns  wire 2876 um  half perimeter 757 um   12 loads  clkbuf_16 wire11490 (11 antenna diodes and u_ref2 din0[8])
    net6705   slew 2.200 ns  wire 2897 um  half perimeter 146 um    1 load   clkbuf_16 load_slew6705
    net9144   slew 2.050 ns  wire 3061 um  half perimeter 511 um    4 loads  clkbuf_16 wire9144
    net13256  slew 1.630 ns  wire 2945 um  half perimeter 833 um    9 loads  buf_16 wire13256
    net13211  slew 1.170 ns  wire 1983 um  half perimeter 974 um    1 load   buf_16 wire13211 (831 um on met1, 1062 on met2)

On these 120 nets the slew at ss grew as k L^2 with the routed length L
(k = 2.2e-7, 3.9e-7 and 7.6e-7 ns/um^2 at 10%, median and 90%), and the
routes ran 1.0, 1.67 and 3.4 times the half perimeter. repair_design,
which the stage runs on the extracted wires, sees these nets over the
limit but rebuffers each on the straight Steiner tree of the placement
estimate, where a strong buffer over 500 to 1,000 um meets the limit: it
left them as they were, or resized their drivers. For the second start
the stage buffers every wire over 450 um (flow/eco.tcl): 0.45 ns at
k = 7.6e-7 is 770 um of route, 460 um of estimate at the median ratio.

4.2 Setup on outline B
----------------------

Outline B's worst path is still the Kalman filter's state write data,
``u_forward.u_kalman.u_m1.p[22]_reg`` to ``st_wdata[1]_reg`` (12.95 ns of
data, -1.240 ns against run 10's -0.603 ns on ``p[24]``). Two nets on it
grew: the repair sized ``_086928_`` up from a31oi_1 to a31oi_2, the
legalization moved it about 30 um, and the net from ``_086917_`` to it
came back with 169 um of wire for a half perimeter of 42 um (11.6 um in
run 10, 4.7 fF to 41.2 fF); the net after it went from 42 to 157 um. The
stage kept those nets' incremental route, since it reached less than twice
the ancestors' extent plus 100 um. For the second start a net takes the
ancestors' guides once its new ones reach over 1.25 times theirs plus two
gcells (flow/eco_guides.tcl).

4.3 Hold at tt on outline A
---------------------------

Outline A missed hold at tt by 31 ps on 3 endpoints
(``u_sequencer.fw_sym_count[2]_reg`` to
``u_forward.u_far_regen.sym_limit[2]_reg``), while ss and ff, the corners
that the stage repairs, passed. The stage loaded only the slow and fast
views. For the second start it loads the typical view as well, with an
extraction at the kit's nominal rules (flow/extract.tcl writes
``5_2_route_typ.spef``), so that hold is repaired at all three corners;
its first reading of run 10's outline A at tt was -0.023 ns, equal to run
10's sign-off figure.

5 Attempts added to each failing check
======================================

Run 11's table of attempts (runs/closure_run11.rst, section 5) gains these
rows from run 12's first start, each signed off:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - check
     - attempt (section)
     - effect in sign-off
   * - slack, setup
     - 5. Repair stage with the ancestors' guides (section 2)
     - outline A -0.875 ns (run 10) to -0.526 ns; outline B -0.603 to
       -1.240 ns (a moved cell's detour, section 4.2)
   * - slack, hold
     - 4. Hold repair on extracted wires, routed with the ancestors' guides
       (section 2)
     - outline B met at every corner; outline A met at ss and ff, -0.031
       ns at tt (section 4.3)
   * - electrical
     - 4. Repair on extracted wires, routed with the ancestors' guides
       (section 2)
     - slew misses at ss 1,689 to 1,382 (A) and 1,921 to 1,235 (B), no
       capacitance miss
   * - clocks
     - 4. Port-register delay cells and clock-slew buffers on extracted
       wires, routed with the ancestors' guides (section 2)
     - pass on both outlines
   * - antenna (outline A)
     - 4. The buf_8 step inside the repair stage (section 2)
     - pass

The second start of the stage (typical corner timed, wires over 450 um
buffered, guides replaced from 1.25 times their ancestors' extent) is
section 6.

6 Second start, stopped
=======================

The second start (from 04:25, both outlines, 7 threads each) had the
stage's changes of sections 3.2 and 4: the merged net keeps its name and
``check_port_nets`` guards the ports, the typical corner is timed (with
``5_2_route_typ.spef`` from flow/extract.tcl), wires over 450 um are
buffered, and a net takes its ancestors' guides once the incremental
route reaches over 1.25 times their extent plus two gcells. Its first
figures on outline A (stage's summary):

.. code-block:: text

    routed, extracted
      typ    setup WNS    2.997 ns  TNS      0.000 ns  hold WNS   -0.023 ns  TNS     -0.069 ns
    after chain removal, extracted and estimated
      slow   setup WNS   -0.378 ns  TNS     -0.988 ns  hold WNS   -0.015 ns  TNS     -0.015 ns
    2826 cells added, resized, moved or turned; nets with changed pins 3246, without wires 1888,
      with wires the router cannot read 2369; 7935 nets to route again
    guides over 1.25 times their ancestors' extent: 901 nets given the ancestors' guides
      (1019 stubs to pins outside them, 23 nets without ancestors on their pins' rectangle),
      7034 kept the incremental route's

The typical corner read -0.023 ns of hold on run 10's routes, as run 10's
sign-off did at tt. The wire bound went into the ``repair_design`` of the
buffer-run step as well, which repairs the whole design: there it inserted
1,452 buffers in 1,060 nets (outline A; 1,367 in 1,026 on B), against 89
in 14 in the first start, and the stage changed 2,826 cells and 7,935 nets
(first start: 1,485 and 5,891). The detailed route of those nets did not
converge: outline A went from 36,363 violations after the first iteration
to 4,171, 3,258, 2,539, 2,364, 2,004, 1,869 and 1,765 after the tenth
(outline B 2,420 after the ninth), about 8 minutes an iteration, mostly
shorts on met1 to met3 (506, 472 and 437 on A). Both were stopped at 05:55.

For the third start, the buffer-run step's ``repair_design`` is back
without the bound, and the bound applies only to the nets still over the
slew limit on their extracted wires after the data repair's
``repair_design``: the others are held dont-touch while ``repair_design
-max_wire_length 450`` runs (``repair_long_nets`` in flow/eco.tcl). On the
first start's outline-B result this selects 309 nets out of about 95,400
signal nets.

7 Third start
=============

Started at 05:57 on both outlines (7 threads each) with the stage of commit
``bfc3bb6``, on run 10's routes and the three extractions of the second
start. The stage's summary up to the detailed route:

.. code-block:: text

    outline A
      long nets: 61 nets over the slew limit after repair, the others (96604) held
      after the long nets' repair: 96 pins over their slew limit, 0 over their capacitance limit
      1528 cells added, resized, moved or turned; nets with changed pins 1061, without wires 617,
        with wires the router cannot read 2369; 5946 nets to route again
      guides over 1.25 times their ancestors' extent: 662 nets given the ancestors' guides
        (731 stubs to pins outside them, 8 nets without ancestors on their pins' rectangle),
        5284 kept the incremental route's
    outline B
      long nets: 84 nets over the slew limit after repair, the others (95055) held
      after the long nets' repair: 159 pins over their slew limit, 0 over their capacitance limit
      1665 cells added, resized, moved or turned; nets with changed pins 1170, without wires 649,
        with wires the router cannot read 2221; 6159 nets to route again
      guides over 1.25 times their ancestors' extent: 638 nets given the ancestors' guides
        (680 stubs to pins outside them, 4 nets without ancestors on their pins' rectangle),
        5521 kept the incremental route's

The changed nets are back to the first start's count (5,891 on A), and the
tighter bound gives the ancestors' guides to 662 nets instead of 190.
Violations after each iteration of the detailed route:

.. code-block:: text

    outline A  23542 6038 5253 2435 1696 1170 990 713 658 500 311 153 141 110 73
               21 21 21 15 15 14 12 8 8 8 8 8 0
    outline B  23004 6253 5356 2551 1823 1287 1025 867 685 587 380 231 213 157
               155 147 147 248 124 46 15 15 7 3 3 3 3 2 2 2 2 1 1 1 1 0

against 25,943, 5,531, 4,720, 1,528, 828, 527, 321 and 258 after the
third to tenth iterations of the first start on A: the route ended clean
on both outlines, after 28 iterations (A) and 36 (B) against about 13,
and by 07:40 both were in their first antenna round.

7.1 Lost with the session, resumed
----------------------------------

The session that ran the third start ended at 07:54 with both outlines in
their antenna rounds; nothing after the global route had been saved. The
stage is now two (commit ``1d0bf84``): flow/eco.tcl ends with the saved
global route (``5_3_eco_grt.odb``), and flow/eco_drt.tcl routes the nets
without wires in detail (exactly the nets that the repair changed, since it
destroyed their wires), saves the detailed route (``5_3_eco_drt.odb``),
runs the antenna rounds and reports. It was run on the third start's saved
global routes from 07:57 (7 threads each): the detailed routes repeated the
first session's violation counts iteration for iteration and ended clean
again (28 and 36 iterations).

Outline B went on through its diode rounds, fill, GDS and sign-off. Outline
A's diode rounds left ``_002799_`` over its ratio, as in the first start,
and the buf_8 step's detailed route stopped at once:

.. code-block:: text

    [ERROR DRT-0218] Guide is not connected to design for net fw_st_wdata\[17\]
    ... 49 nets in all, each routed, untouched by the step and spread over the core
    Error: eco_drt.tcl, 62 DRT-0218

In a session that has not run the incremental global route before, its
start and end rewrote the guides of routed nets that it did not route
again; the step had passed in the first start, where the repair had run
the incremental route in the same session. The antenna and violation
rounds (flow/antenna.tcl) now keep every signal net's guides around an
incremental route and give them back to each net that still has its wire
(commit ``97fdc87``). Resumed from the saved detailed route
(``ECO_DRT_RESUME=1``), the first diode round then stopped with DRT-1231
at ``u_regs.bus_rdata[3]_reg/RESET_B``: pin access was now computed with
the diodes in place. The diode rounds' route now restarts past DRT-1231 as
the buffer step's does (commit ``7362e72``). The second resume routed the
net of that pin (``u_regs.ring_reset_n``) again, placed the diodes, put
the buf_8 in front of ``u_sequencer.soft_wr_addr[1]_reg/D``, gave 16,812
routed nets their guides back, and ended with no net over its antenna
ratio at 10:22.

7.2 Figures after the repair
----------------------------

The stage's own figures on its extraction of the repaired routes
(``eco_drt_summary.rpt``; setup and TNS include the flow SDC's
``set_max_delay`` on ``scan_en``, which sign-off does not time):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 10 (no stage)
     - first start
     - third start
   * - A setup WNS at ss (ns)
     - -0.875
     - -0.526
     - -0.470
   * - A hold WNS ss / tt / ff (ns)
     - -0.015 / -0.023 / -0.007
     - +0.023 / -- / +0.006
     - +0.076 / -0.000 / +0.011
   * - A pins over the slew limit at ss
     - 1,689
     - 1,382
     - 825
   * - B setup WNS at ss (ns)
     - -0.603
     - -1.240
     - -0.645
   * - B hold WNS ss / tt / ff (ns)
     - -0.046 / -0.071 / -0.067
     - met
     - +0.123 / +0.053 / +0.039
   * - B pins over the slew limit at ss
     - 1,921
     - 1,235
     - 847
   * - nets over 4 times their half perimeter (A / B)
     - --
     - 33 / 33
     - 18 / 20

Outline A's worst path is now ``u_smoother.st_we_reg`` to
``u_state0.u_macro/din0[8]`` (-0.470 ns): after three repair buffers it
runs through 33 clkbuf_1 and clkbuf_2 cells (``wire3518`` to ``wire3486``,
about 0.22 ns each) that the placement repair strung towards the state
bank. On run 10's routes that path had +0.06 ns, so the buffer-run step,
which took only failing paths, left it. Outline B's worst path is the
Kalman filter's, ``u_forward.u_kalman.u_m1.p[22]_reg`` to
``st_wdata[1]_reg`` (-0.645 ns, 12.52 ns of data through 30 cells, 1.1 ns
of it in three repeaters on the way to the capture register).

7.3 Sign-off of outline B
-------------------------

``signoff run signoff/pcc_narrow.toml -j 7`` on the filled and streamed
third-start result of outline B (from a checkout whose signoff/pending
still held run 10's rows; 43 minutes):

.. code-block:: text

    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 847 pins over; worst _118380_/A1 1.619 ns (at most 0.5), _117068_/A1 1.436 ns
            fail slew/func/tt_025C_1v80: 56 pins over; worst _118380_/A1 1.051 ns
            fail slew/func/ff_n40C_1v95: 11 pins over; worst _118380_/A1 0.7283 ns
    OPEN  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.64482 ns (at least 0), u_forward.u_kalman.u_m1.p[22]_reg/Q to
                 u_forward.u_kalman.st_wdata[1]_reg/D; 19 of 21484 endpoints miss, by 3.958 ns in all
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row pcc_narrow:clocks: remove the row
    PASS  drc          3 of 3 items passed, 2579 s
    SIGNOFF FAIL pcc_narrow (not signed off): 27 passed; failed: clocks; open: slack, electrical

Every check but slack and electrical passes: hold at every corner (worst
+0.039 ns), the clocks items (the failure is only the stale pending row),
antenna, DRC with the kit's deck, LVS, structure, equivalence, RTL
comparison and gate-level simulation. The slew misses fell from 1,235 to
847 at ss, none over the capacitance limit.

7.4 Sign-off of outline A
-------------------------

``signoff run signoff/pcc.toml -j 7`` on the filled and streamed
third-start result of outline A (same checkout as section 7.3; 43
minutes):

.. code-block:: text

    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 825 pins over; worst wire13285/A 1.3 ns (at most 0.5), ANTENNA_854/DIODE 1.255 ns
            fail slew/func/tt_025C_1v80: 68 pins over; worst wire13285/A 0.8953 ns
            fail slew/func/ff_n40C_1v95: 14 pins over; worst wire13285/A 0.629 ns
    OPEN  slack        39 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.46963 ns (at least 0), u_smoother.st_we_reg/Q to u_state0.u_macro/din0[8];
                 16 of 21479 endpoints miss, by 3.313 ns in all
            fail hold/func/tt_025C_1v80: -0.000466 ns (at least 0), u_sequencer.fw_sym_count[4]_reg/Q to
                 u_forward.u_far_regen.sym_limit[4]_reg/D; 1 of 21475 endpoints miss, by 0.000466 ns in all
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row pcc:antenna: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row pcc:clocks: remove the row
    PASS  drc          3 of 3 items passed, 2564 s
    FAIL  record       16 of 17 items passed
            fail setup_slack_ns: -0.46963, recorded as -0.87532 (within 0.25)
    SIGNOFF FAIL pcc (not signed off): 24 passed; failed: antenna, clocks, record; open: slack, electrical

Antenna and clocks fail only on the checkout's stale pending rows; record
fails because the setup figure differs from run 10's in runs/signoff.csv
(this run was not ``--record``). Structure, equivalence, RTL comparison
and gate-level simulation pass again: the stage kept ``scan_en`` on its
port. The worst slew pin, ``wire13285/A``, sits on ``net13285``, which the
repair's incremental route took 1,396 um for a half perimeter of 263 um.
The hold miss at tt (0.5 ps) is the stage's figure as well (section 7.2).

8 Not run, and next
===================

- No ``make signoff`` ran in run 12: every start of the repair stage read
  run 10's routed databases, and the sign-offs of sections 3 and 7 read
  the results from build folders of their own. The first clean-checkout
  ``make signoff`` with the stage is run 13 (runs/closure_run13.rst).
- Outline A's worst path runs through 33 small repeaters that the
  placement repair strung towards ``u_state0``, on a path that had +0.06
  ns before the stage, and the buffer-run step took only failing paths.
  The step now takes every path with less than 0.3 ns of slack (section
  9).
- The hold miss at tt that the stage's detailed route left on outline A
  gets a delay cell in a stage of its own (section 10).
- Outline B's worst path is 12.5 ns of the Kalman filter's logic into
  ``st_wdata[1]_reg``, whose last 1.1 ns are three repeaters on the way to
  the register; moving the state write-data registers next to their logic
  (their paths to the state bank have a cycle of their own) was not tried.
- Outline B's ``scan_en`` tree is timed by the flow's ``set_max_delay``
  and repaired for it (-0.339 ns in the third start's timing report),
  while sign-off holds ``scan_en`` constant in both modes and does not
  time it.
- The long-net repair matched the timer's violator report against the
  database by name, and the timer's names drop the database's escapes: on
  outline A's third start one bus net (``pass_taps[124]``, 5 violating
  pins before the repair) was held from the repair. The stage now looks
  the database's name up through the timer (commit ``c4b4d58``); no start
  has run with it.
- The slew misses are counted per pin, and antenna diodes count. Sign-off's
  slew report of outline A (ss, ``func``) read against the final netlist
  by a one-off script (not kept): 787 of the listed cell pins resolve to
  153 nets, up to 14 pins a net, most of them diodes (``net13131``,
  ``net13285``); 182 listed pins were not resolved (names with escapes),
  and the list's count differs from sign-off's 825, which was not
  explained. The misses sit on a few hundred nets at most.

9 Fourth start, outline A: buffer runs within 0.3 ns of failing
================================================================

The buffer-run step now takes every path with less than 0.3 ns of slack
at ss (commit ``7eb15ef``). Counted on run 10's routes and extraction
before the start (a one-off session calling the step's search):

.. code-block:: text

    outline A  margin 0.0: 25 endpoints, 29 runs    margin 0.3: 156 endpoints, 178 runs    margin 0.5: 219 endpoints, 244 runs
    outline B  margin 0.0: 23 endpoints,  9 runs    margin 0.3:  96 endpoints,  73 runs    margin 0.5: 171 endpoints, 146 runs

At 0.3 ns the step takes outline A's run of 33 cells to ``u_state0``
(``wire3518`` to ``wire3486``) and about a dozen runs of 26 to 38 small
repeaters on the state banks' data inputs. The fourth start runs on run
10's outline A from 10:37 (7 threads, ``nice 10``, beside run 13). The
stage's summary:

.. code-block:: text

    buffer chains: 156 endpoints under the margin at the slow corner, 178 runs of 3 or more buffers, 673 buffers
    37 merged nets made again
    after chain removal, extracted and estimated
      slow   setup WNS    0.019 ns  TNS      0.000 ns  hold WNS   -0.015 ns  TNS     -0.015 ns
    1622 cells added, resized, moved or turned; nets with changed pins 1187, without wires 743,
      with wires the router cannot read 2356; 6038 nets to route again
    guides over 1.25 times their ancestors' extent: 710 nets given the ancestors' guides

Setup after the chain removal reads +0.019 ns on the mixed extracted and
estimated wires (first start: -0.103 ns). The detailed route reached 0
violations after 22 iterations:

.. code-block:: text

    23914 6507 5829 2204 1248 903 736 508 408 341 151 141 118 118 115 79 5 5 5 1 1 0

The antenna rounds left ``_002799_`` after three diode rounds, as before;
the buf_8 step gave 16,843 routed nets their guides back after its
incremental route (the fix of section 7.1 at work in a fresh session) and
left no net over its ratio; 17 changed nets came back over four times
their half perimeter. The stage saved its database and its three
extractions, then stopped before its figures with a Tcl error ("can't
read group_path_count"): its scripts in the run's folder had been
replaced by the next commit's while it ran, and the error came where the
new text differs from the old, so the session most likely read part of
the new file (not checked further). The figures come from the hold stage instead, which
reads the same database and extractions; it was started at 12:27,
followed by fill, GDS and sign-off:

.. code-block:: text

    after the repair stage, extracted
      slow   setup WNS   -0.446 ns  TNS     -2.825 ns  hold WNS    0.083 ns  TNS      0.000 ns
      fast   setup WNS    4.232 ns  TNS      0.000 ns  hold WNS    0.007 ns  TNS      0.000 ns
      typ    setup WNS    3.239 ns  TNS      0.000 ns  hold WNS    0.011 ns  TNS      0.000 ns
      hold misses: 0 endpoints

``signoff run signoff/pcc.toml -j 7`` on the filled and streamed result,
from a checkout of main whose signoff/pending held the third start's rows:

.. code-block:: text

    OPEN  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.44649 ns (at least 0), u_forward.u_kalman.late_fshift[0]_reg/Q to
                 u_forward.u_kalman.st_wdata[1]_reg/D; 9 of 21479 endpoints miss, by 1.663 ns in all
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 830 pins over; worst wire13387/A 1.31 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 51 pins over
            fail slew/func/ff_n40C_1v95: 2 pins over
    PASS  drc          3 of 3 items passed, 2990 s
    SIGNOFF FAIL pcc (not signed off): 26 passed; failed: record; open: slack, electrical

The run of 33 repeaters to ``u_state0`` is gone from the failing paths:
outline A's worst path is now the Kalman filter's state write data, as on
outline B, and setup goes from -0.470 to -0.446 ns with 9 failing
endpoints instead of 16 (1.663 ns in all instead of 3.313). The slew
misses are about as before (830 against 825 at ss, 51 against 68 at tt, 2
against 14 at ff); hold is met at every corner without a delay cell.

10 Hold stage on the third start of outline A
=============================================

flow/eco_hold.tcl (commit ``fa0fee2``) reads the repaired database and its
extraction, puts a delay cell in front of each endpoint that misses hold
at any corner if the endpoint keeps 0.5 ns of setup slack at ss, legalizes
the new cells with every other cell locked, routes the changed nets with
the other nets' guides kept, and extracts again. On the third start's
outline A (4 threads, from 10:53, 14 minutes):

.. code-block:: text

    after the repair stage, extracted
      typ    setup WNS    3.238 ns  TNS      0.000 ns  hold WNS   -0.000 ns  TNS     -0.000 ns
      hold misses: 1 endpoints
        u_forward.u_far_regen.sym_limit[4]_reg/D: hold -0.0005 ns at typ, setup slack 6.857 ns at ss:
          eco_hold_0 (sky130_fd_sc_hd__buf_1)
      1 delay cells added, 2 nets routed again
    after the delay cells, extracted
      slow   setup WNS   -0.470 ns  TNS     -4.774 ns  hold WNS    0.076 ns  TNS      0.000 ns
      fast   setup WNS    4.229 ns  TNS      0.000 ns  hold WNS    0.011 ns  TNS      0.000 ns
      typ    setup WNS    3.238 ns  TNS      0.000 ns  hold WNS    0.020 ns  TNS      0.000 ns
      after the delay cells, extracted: 825 pins over their slew limit, 0 over their capacitance limit

Its first try named the endpoint by the timer's name, which drops the
database's escapes, and found no cell; the cell is now found through the
timer. Fill, GDS and ``signoff run signoff/pcc.toml -j 7`` followed, from a
checkout of ``fa0fee2`` (whose signoff/pending holds the third start's
rows):

.. code-block:: text

    OPEN  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.46963 ns (at least 0), u_smoother.st_we_reg/Q to
                 u_state0.u_macro/din0[8]; 16 of 21479 endpoints miss, by 3.313 ns in all
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 825 pins over; worst wire13285/A 1.3 ns (at most 0.5)
    PASS  drc          3 of 3 items passed, 3006 s
    FAIL  record       16 of 17 items passed
            fail setup_slack_ns: -0.46963, recorded as -0.87532 (within 0.25)
    SIGNOFF FAIL pcc (not signed off): 26 passed; failed: record; open: slack, electrical

Hold now passes at every corner on outline A (worst +0.011 ns); setup and
slew are as before the stage. Record fails only because the run was not
``--record`` and its setup figure differs from run 10's in
runs/signoff.csv. The sign-off took 50 minutes beside the other runs.

The layouts after fill, written by flow/finish.tcl and scaled to 720
pixels with ImageMagick, are doc/images/run12_final_a.png (third start
and hold stage) and doc/images/run12_final_b.png (third start). The
sign-off reports' excerpts of both results are in runs/excerpts_run12.rst
(scripts/excerpts.py); its global-route overflow is run 10's, whose routes
the stage repaired.

11 Attempts added by the later starts
=====================================

Section 5's table gains these rows; each was signed off except where
said.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - check
     - attempt (section)
     - effect in sign-off
   * - slack, setup
     - 6. Long-net bound on the slew violators only, guides replaced from
       1.25 times the ancestors' extent (third start, section 7)
     - outline A -0.526 (first start) to -0.470 ns; outline B -1.240 to
       -0.645 ns (run 10: -0.603 ns)
   * - slack, setup
     - 7. Buffer runs taken on every path within 0.3 ns of failing
       (fourth start, section 9)
     - outline A -0.470 to -0.446 ns, 16 to 9 failing endpoints; the
       worst path is now the Kalman filter's
   * - slack, hold
     - 5. Hold stage after the repair's route (section 10)
     - outline A met at every corner (tt -0.0005 to +0.020 ns in the
       stage, +0.011 ns worst in sign-off); outline B met without it
   * - electrical
     - 5. Long-net bound (450 um) on the nets still over the slew limit
       on their extracted wires (third start, section 7)
     - slew misses at ss 1,382 to 825 (A) and 1,235 to 847 (B), no
       capacitance miss
