============================================================================
Run 15: outline B's east strip, the clock tree's port delay groups, stubborn
repair-route spots
============================================================================

Run 15 is ``make -j2 THREADS=7 signoff`` at ``nice 5`` from a clean clone
on an empty build folder, at the RTL freeze of run 14, restarted in the
same build folder in a second session and finished there by hand with
the make's own commands (section 5 lists every start and step). Both
outlines reached GDS and ``signoff run --record``: SIGNOFF FAIL on both,
outline A -0.368 ns, outline B -0.413 ns, hold met, DRC clean (section
7). It carries three flow changes over run 14:

- flow/floorplan.tcl (commit ``4463123``): outline B's strip east of the
  state banks is soft-blocked but for a 40 um band at each side pin of the
  banks' read ports (run 14 record, section 8). Outline A is unchanged.
- flow/eco_clock.tcl (commit ``968864e``): early port registers of one
  clock net share a delay cell only within 30 um of each other (section 1).
- flow/eco_drt.tcl (commit ``968864e``): a violation spot that the repair
  route's first spot round leaves is treated with more room (section 2).

1 Port delay groups (clock tree and repair stages)
==================================================

Cause. In run 14's outline B, sign-off's port skew check failed on
``frm_last_reg``, 0.875 ns from the mean arrival of ``clk`` at the slow
corner. Read from that run's routed database (``5_2_route.odb``, a probe
script outside the flow): the clock tree stage had hung two early port
registers of ``clknet_4_15_0_clk_regs``, an upper net of the tree,
``frm_last_reg`` at x = 2,312 um and ``skid_data[13]_reg`` at
x = 2,690 um, on one delay cell (``eco_port_delay_010336``,
clkdlybuf4s25_2) placed between them, since flow/eco_clock.tcl grouped the
early registers of a net by their order in x alone, three to a cell. The
delay cell's 380 um of wire gave ``frm_last_reg`` a clock slew of
0.706 ns at the slow corner (the repair stage's log); the repair stage's
clock-slew buffer (``eco_clock_slew_0``) then put a further buffer delay
in front of it.

Change. The early port registers of one net are clustered as the
clock-slew step clusters its registers: a register joins the first
cluster whose first register lies within 30 um in x and in y, three
registers a cluster at most, most-early first.

Trial. The clock tree stage was run on run 14's outline-B placement
(``3_place.odb``) in a worktree, 4 threads (not the make's 7, so the tree
differs in detail from run 14's): the stage found 1 early group on
``clknet_4_15_0_clk_regs`` and gave its two registers a delay cell each
(0.495 and 0.494 ns early, clkdlybuf4s25_2), and 49 late port registers
moved up the tree, as before.

2 Stubborn spots in the repair route
====================================

Cause. In run 14 outline A's repair route left one short after its first
spot round: ``net6412`` (driven by the repair buffer ``wire6412``, buf_4
at (2,269.18, 748.00), MX) across the ``vccd1`` met1 rail at
x = 2,270.72 um, y = 747.76 to 748.24 um. The second round moved the two
cells under the marker (``_086430_``, ``wire6412``; 3.2 um at most) and
routed 47 nets again, and the short came back; two diode rounds and a
third spot round kept it. Read from the saved main route
(``5_3_eco_drt.odb``): the spot lies in a block of abutting cells
north-west of ``u_state0``'s top-left corner (x = 2,254 to 2,288 um,
y = 737 to 756 um), the rows full, among them eight of the repair's wire
and load-slew buffers; ``net6412`` has seven pins spread from
(2,254, 737) to (2,313, 797).

Change. From a spot's second round on, the cells of the marker's signal
nets within 20 um of it move with the cells under it, with four sites of
padding each side (two in the first round), and the nets within 10 um
(5 um in the first round) are routed again. Each spot round now saves its
database (``5_3_eco_spot.odb``) and its marker file, and
``ECO_DRT_RESUME=spot`` resumes the stage from there; two rounds follow the
main route and two the diode rounds, as before.

Trial. The stage was run in a worktree of ``968864e`` (three spot rounds
in that trial's copy of the script; the committed one has two) on a copy
of run 14's saved main route of outline A (``ECO_DRT_RESUME=1``, 7
threads at ``nice 10``, beside the make):

- first spot round: the same 7 cells moved and 143 nets routed again as
  in run 14, and the same iterations (1,611, 851, 737, 694 ...
  violations) to the same single marker, ``net6412`` on the ``vccd1``
  rail at (2,270.72, 747.76) - (2,270.86, 748.24) on met1, after 40
  iterations (07:24 to 09:31). In its saved database ``net6412`` has a
  met1 jog from (2,270.79, 747.49) to (2,270.79, 749.19) across the rail,
  from the row below to ``wire6412``'s output pin.
- second spot round (the new treatment): 4 cells moved with 4 sites of
  padding (``_086430_``, ``wire6412``, ``_086331_``, ``_086228_``;
  ``wire6412`` went to the row below, (2,269.18, 745.28), R0), 126 nets
  within 10 um routed again; 507 violations at the first iteration, 1
  from the 28th, and the router's marker file at the end of its 40
  iterations named the same short in the same box.
- The saved database of that round has no such shape: ``net6412`` now
  reaches ``wire6412``'s output from below (met1 at y = 745.79 um, an
  li1-to-met1 via at (2,270.79, 746.13)), and the router's own checker,
  ``drt::check_drc`` run on that database in a session of its own, finds
  nothing in the box (x = 2,250 to 2,290 um, y = 735 to 760 um). On the
  first round's database the same command finds the short. Over the whole
  die it finds one marker on the second round's database: an li1
  minimum-step marker on the port net ``sts_drop`` at (3,473.6, 93.4),
  which the router's report does not name and which was not read further.
  The third round of the trial was stopped.

So the second round did clear the short, and the router's marker file
named it still. The stage now checks each marker of the report with
``drt::check_drc`` in a box 2 um round the markers before a spot round
and at the end of the rounds (``confirmed_markers`` in flow/eco_drt.tcl),
and treats or counts only the markers found again; a checker that cannot
run confirms them all. The check was run on the two saved databases with
their marker files: it finds the marker on the first round's database
(1 of 1) and not on the second's (0 of 1). The same may have held for
run 14's outline A, whose later rounds' databases were not saved. The
check was also run in the session of a detailed route, as the stage runs
it (the second round's database read, one iteration of
``detailed_route``, then the check): it ran and did not find the marker
there either (0 of 1).

3 The make to global route
==========================

Start. The make was started at 07:22 (2026-12-27) at commit ``75488cb``
in a clean clone with an empty build folder, stopped at 07:25 with
synthesis written (the clock tree change of section 1 was to go in
before the clock tree stage), run to placement of both outlines
(``make -j2 THREADS=7 place-a place-b``), and started again at 07:36 at
``968864e`` (``make -j2 THREADS=7 signoff``), which kept synthesis to
placement by their content stamps. The times are in the clone's
``start.txt``.

Placement repeats run 14 where its inputs do: outline A's placement
summary is run 14's line for line (second repair -0.007 ns, 92,593
cells), and outline B's is section 8's trial of run 14 but for the
fourth decimal of two TNS figures (same floorplan, 7 threads against 4).
From the clock tree on, both outlines differ from run 14, since the port
delay groups changed: outline A's stage placed 26 delay cells for 9 early
groups (run 14: 24), outline B's 32 for 14 early groups and moved 36 late
port registers (run 14: 1 delay cell, 49 late).

Global route (``grt_summary.rpt``, slow corner unless named):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - A, run 14
     - A, run 15
     - B, run 14
     - B, run 15
   * - setup WNS, global route before repair (ns)
     - -1.186
     - -1.278
     - -1.681
     - -1.345
   * - setup WNS after repair (ns)
     - -1.149
     - -0.561
     - -0.643
     - -2.969
   * - setup WNS / TNS after antenna repair (ns)
     - -1.251 / -45.669
     - -1.989 / -15.880
     - -2.276 / -18.357
     - -0.640 / -6.414
   * - hold WNS after antenna repair, slow / fast (ns)
     - -0.017 / -0.038
     - -0.435 / -0.503
     - +0.256 / +0.033
     - +0.057 / -0.008
   * - overflow after repair (tracks)
     - 0
     - 0
     - 5
     - 0

Outline B: overflow 0 at the first global route and after repair, and
-0.640 ns after the antenna repair, on ``u_forward.u_kalman.st_wdata[28]_reg``
to ``u_state1``; then ``u_subtractor.calc_slot[1]_reg`` into the slots'
word registers (-0.37 ns). No gain multiplier path is among the failing
ones. This is the best outline B at global route of any run at this
freeze.

Outline A: -1.989 ns (``u_forward.u_kalman.st_addr[1]_reg`` to
``u_state1``, then ``u_sequencer.sm_bank_reg`` to ``u_state0``) and hold
-0.435 ns at slow, -0.503 ns at fast on ``u_subtractor.read_symbol[*]_reg``
to ``u_sequencer.sb_st_seen[*]_reg``. Cause of the hold miss, read with
``report_checks -format full_clock_expanded`` on ``5_1_grt.odb`` and a
probe of its guides: the capture clock arrives 1.69 ns after the launch
clock, 1.36 ns of it on ``net9813``, a net of the tree between the repair
buffer ``wire9813`` (buf_12, at (2,363, 762), which the clock tree
stage's electrical repair put on ``clknet_4_11_0_clk_regs``) and five
sinks, two leaf buffers among them, within x = 2,111 to 2,363 um and
y = 762 to 941 um (0.48 pF at slow). Its global-route guides cover x =
1,780 to 2,374 um and y = 242 to 1,125 um, 3,878 um of guide for a half
perimeter of about 430 um: the clock net, which may use met3 and met4
only, was sent (by the stage's antenna repair, section 5) round the crowded mouth of the state banks' read channel
on the west side of the bank column, the same block of logic where run
14's repair route kept its short (section 2). Cell density there, in 40
um windows, is 62 to 87% (x = 2,080 to 2,320 um, y = 680 to 1,000 um).
This stage repairs neither; the repair stage works on the routed clock
(port registers, clock slew, hold).

4 Detailed route, repair stage (to this session's end)
======================================================

Outline B's detailed route (flow/drt.tcl) ended its main route clean
after 20 iterations and its diode round (90 antenna nets, 127 diodes)
clean; ``5_2_route.odb`` was written at 10:37, 2 h 23 min after global
route. Its repair stage (flow/eco.tcl, ``eco_summary.rpt``; slow corner
unless named), against run 14's outline B:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - B, run 14
     - B, run 15
   * - setup WNS / TNS on the extracted route (ns)
     - -2.959 / -23.018
     - -1.253 / -4.837
   * - hold WNS at ss / ff on the extracted route (ns)
     - +0.193 / 0.000
     - -0.205 / -0.062
   * - pins over the slew limit, over the capacitance limit
     - 2,335, 7
     - 1,920, 10
   * - buffer runs taken out (runs, buffers)
     - 110, 1,070
     - 29, 433
   * - setup WNS after that, estimated wires (ns)
     - -0.479
     - +0.028
   * - clock-slew buffers
     - 27
     - 27
   * - nets to route again
     - 6,224
     - 5,951

The repair route of outline B (flow/eco_drt.tcl, at ``968864e``, the
script before section 2's check) started at about 11:00.

Outline A's detailed route ended its main route clean after 22
iterations and its diode rounds clean (179 diodes and a jumper, then 4
diodes, then 1, then 2); ``5_2_route.odb`` was written at 11:21, 2 h 42
min after global route. Its repair stage, against run 14's outline A:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - A, run 14
     - A, run 15
   * - setup WNS / TNS on the extracted route (ns)
     - -2.737 / -20.951
     - -3.000 / -17.478
   * - hold WNS at ss / tt / ff on the extracted route (ns)
     - -0.129 / -0.083 / -0.044
     - -1.089 / -0.757 / -0.486
   * - pins over the slew limit, over the capacitance limit
     - 2,189, 5
     - 2,557, 8
   * - buffer runs taken out (runs, buffers)
     - 71, 690
     - 140, 701
   * - setup WNS after that, estimated wires (ns)
     - -0.222
     - -0.464
   * - slew and capacitance pins after the long nets' repair, estimated
     - 158, --
     - 180, 4
   * - nets to route again
     - 6,531
     - 6,664

Outline A's hold on the extracted route is about 1 ns worse than in run
14 at every corner; the paths were not read from this stage, but the
size and the corners match the 1.69 ns late capture clock of section 3
(``net9813``'s detour), which detailed route follows from the guides.
The repair stage's hold repair then works on it with delay cells.
Its repair route started at 11:44.

5 Repair route to sign-off (second session)
==========================================

The make was started again at 12:53 at ``783681e`` (``start.txt`` of the
build folder lists every start and every step run by hand); the last
step, the views' read-back check, ended at 17:24. Only the
repair route was redone, from ``5_3_eco_grt.odb`` of both outlines.

5.1 A call with a missing argument
----------------------------------

Outline A's repair route ended its main route clean after 31 iterations
(14:38), its diode
rounds clean (53 diodes, a jumper and a diode, then one diode; no antenna
net left at 14:57), and then stopped with a Tcl error: the call of
``clear_violation_spots`` after the diode rounds lacked the halo argument
that commit ``968864e`` added to that procedure (the trial of section 2
ran only the call before the diode rounds). The make then waited for
outline B, whose script had the same call. Commit ``298e91c`` passes the
halo (5 um). Outline B had by then ended its main route clean after 37 iterations
(14:46) and was in its first diode round; it was
stopped there, since it would have stopped at the same line.

Both stages were then run by hand from their saved main routes
(``ECO_DRT_RESUME=1``, which reads ``5_3_eco_drt.odb`` and the list of
changed nets), with the make's environment and 7 threads:

- outline A (``298e91c``, 15:07 to 15:27): diode rounds clean (53 diodes
  and one diode, no jumper this time), extraction and reports. Its
  ``5_3_eco.odb`` was kept for the later commits, which change only the
  resumed stage's first route (below), by touching it and the later
  products after the stamp was rewritten (content unchanged).
- outline B, first resumed start (``298e91c``): its first diode round
  (90 diodes and one) stopped with DRT-1231 (a pin without access point)
  at ``u_forward.u_kalman.phase_type[1].frequency_data[14]_reg/RESET_B``,
  and after the stage's retry, which routes that pin's net (``net368``,
  25 pins) again, kept 701 violations from its 12th iteration on (the
  stopped stage's own first diode round had 303 after 6 iterations). It
  was stopped.
- second start (``400ffb7``, a route before the diode rounds): the same
  DRT-1231 in that route, without diodes.
- third start (``88abfd4``, that route with ``-no_pin_access``, on the
  preferred access points that the saved database stores, one of them
  on this pin): the same DRT-1231.
- fourth start (``40cd991``, that route with the diode rounds' retries):
  the retry routed ``net368`` again and the route ended clean after 3
  iterations (17, 4, 0 violations); the first diode round (90 diodes)
  went 1,943, 716, 549, 356, 356, 338, 329, 303, 303 (from the fourth
  iteration on the stopped stage's own figures) and ended clean after
  17 iterations; the second round (1 diode) ended clean after 7, and no
  antenna net was left (15:41 to 16:31).

So a stage resumed from the saved route meets DRT-1231 on a pin that the
stopped stage's own session routed without it, with or without the
diodes and with the stored access points; the retry (the pin's net
routed again) clears it. Why the new session finds no access point there
was not read.

5.2 Repair-route results
------------------------

From ``eco_drt_summary.rpt`` (extracted again after the repair route;
slow corner unless named):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A
     - B
   * - setup WNS / TNS (ns)
     - -0.368 / -24.122
     - -0.413 / -2.502
   * - hold WNS at ss / tt / ff (ns)
     - -0.305 / -0.247 / -0.126
     - +0.131 / +0.071 / +0.032
   * - pins over the slew limit, over the capacitance limit
     - 1,101, 6
     - 702, 3
   * - changed nets routed over 4 times their half perimeter
     - 36 (worst ``fw_st_addr[1]``, 3,655 um for 207 um)
     - 25 (worst ``net9742``, 3,413 um for 481 um)

The hold stage (flow/eco_hold.tcl) found outline A's one hold miss,
``sm_write_bank[1]_reg/SCD`` (-0.305 ns at ss), put a
``dlygate4sd3_1`` in front of it and routed 2 nets again: hold +0.077 /
+0.047 / +0.026 ns at ss / tt / ff, setup unchanged.

6 Trial: diode-only antenna repair at global route (outline A)
===============================================================

Cause (section 3 and the rerun of section 5 of the first session): the
global-route stage's ``repair_antennas`` took outline A's clock net
``net9813`` from 1,484 to 3,878 um of guide, and setup from -0.561 to
-1.989 ns and hold from -0.001 to -0.435 ns at ss. Its first iteration
put 203 jumpers on 185 nets (``GRT-0302``) besides 2,255 diodes; a
jumper reroutes a net's segment on a higher layer.

Trial: the stage's script with ``repair_antennas ... -diode_only`` (no
jumpers), on run 15's outline-A clock tree (``4_cts.odb``), outside the
flow (worktree of ``968864e``, ``flow/grt_probe_diode.tcl``, 1 thread,
clock-net guides measured after each step, database and the 10 worst
paths written at the end). Until the antenna repair it repeats the make's
figures exactly. After it (``grt_summary.rpt`` of the trial):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the antenna repair
     - stage as run (jumpers and diodes)
     - diodes only
   * - diodes inserted (five iterations)
     - 2,255, 186, 51, 8, 5 (and 227 jumpers)
     - 2,484, 193, 79, 36, 20
   * - ``net9813`` guide (half perimeter about 430 um)
     - 3,878 um
     - 1,725 um
   * - ``clknet_0_clk_regs`` guide (half perimeter 718 um)
     - 2,601 um
     - 2,505 um
   * - setup WNS / TNS at slow (ns)
     - -1.989 / -15.880
     - -6.709 / -28.191
   * - hold WNS at slow / fast (ns)
     - -0.435 / -0.503
     - +0.159 / -0.006

Without jumpers the clock detour of ``net9813`` is gone and hold is
nearly met, but one address net of ``u_state1`` reads 5.6 ns: the worst
path, ``u_smoother.st_we_reg`` to ``u_state1`` ``addr0[1]``, runs
through a chain of 23 repeaters (``wire4092`` to ``wire4070``, most of
them ``clkbuf_1``) that repair strung on the address wire, and
``wire4086``, one of them, drives 418 fF (7.6 ns of slew); with jumpers
that path is not among the worst (-1.989 ns is on another path). How the
diode-only repair made that net so long was not read. So the jumpers are
what sends the clock nets round, and without them a long data net goes
wrong; the diode-only repair is not taken. The
next attempt keeps the jumpers for signal nets and gives the clock nets
back their guides from before the repair (section 8).

7 Sign-off
==========

The make target's sign-off step was run as its own commands, each level
as soon as its GDS was written (the make had stopped on outline A's
failed repair route, section 5.1): ``signoff run signoff/pcc.toml
--record -j 7`` from 15:48:54 to 16:27:55 (39 min) and ``signoff run
signoff/pcc_narrow.toml --record -j 7`` from 16:35:53 to 17:13:30 (38
min), in the clone (``40cd991`` checked out; the flow scripts that made
both layouts are those of ``298e91c`` to ``40cd991`` as section 5 says).
runs/signoff.csv comes from these two runs; runs/excerpts_run15.rst has
the excerpts (scripts/excerpts.py). The lock item reads "there is no
lock folder, so nothing was compared" in the clone; ``signoff lock``
passes in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - outline A (``pcc``)
     - outline B (``pcc_narrow``)
   * - verdict
     - SIGNOFF FAIL, 25 passed; failed clocks; open slack, electrical
     - SIGNOFF FAIL, 26 passed; failed clocks (only the stale pending
       row: every clock item passes); open slack, electrical
   * - setup, ss (ns)
     - -0.368 (119 of 21,521 endpoints, 24.12 ns in all); run 12 -0.446
     - -0.413 (8 of 21,511, 2.502 ns in all); run 14 -2.944
   * - hold, ss / tt / ff (ns)
     - +0.077 / +0.047 / +0.026
     - +0.131 / +0.071 / +0.032
   * - slew over 0.5 ns, ss / tt / ff (pins)
     - 1,101 / 142 / 118 (worst 3.325 ns)
     - 702 / 116 / 73 (worst 2.46 ns); run 14 1,031 at ss
   * - capacitance over the limit, ss (pins)
     - 6 (worst 558.1 fF against 341.5 fF)
     - 3 (worst 468.4 fF against 365.3 fF)
   * - port-register skew of clk, ss (ns)
     - 0.679 in func (3 of 179 over 0.5)
     - 0.388 (run 14: 0.875)
   * - clock slew, tt (ps)
     - 129.1
     - 148.0 (run 14: 599.9)
   * - DRC (kit deck), LVS, antenna, routing, IR, gatesim
     - pass (0 DRC markers; IR 0.068%)
     - pass (0 DRC markers; IR 0.068%)
   * - power at the workload's activity (mW)
     - 164.11
     - 163.54

Causes of the misses, read from the sign-off's own reports and the final
databases:

- Outline A setup: ``u_forward.u_tap_update.step[19]_reg`` to
  ``echo[3].u_mult.row_carry_q[20]_reg``, 35 cells (8 of them repair
  buffers) through the step-size fan-out and the multiplier rows, 11.74
  ns of data path; the capture clock is 1.00 ns earlier than the launch,
  0.28 ns once reconvergence pessimism is taken off.
- Outline B setup: ``u_sequencer.write_index[7]_reg`` to
  ``soft_count[5]_reg``, 31 cells, 11.5 ns of data path; the launch
  register is a port register clocked through the repair stage's
  port-register delay cell ``eco_port_delay_3513161`` (0.57 ns), and
  launches 0.34 ns after the capture clock once reconvergence pessimism
  is taken off. The port-register step does not look at the setup slack
  of the paths that a delayed register launches.
- Outline A electrical: the worst slew (``_079215_/B``) and capacitance
  (``u_forward.u_kalman.st_addr[1]_reg/Q``, 558.1 fF) are on
  ``fw_st_addr[1]``, a 4-pin net of 207 um half perimeter that the repair
  route laid with 3,655 um of wire (36 such nets over 4 times their half
  perimeter).
- Outline B electrical: the worst slew and capacitance are on
  ``u_subtractor.u_echo_fir.dual.tap_mult[2].u_mult_q.a[14]``, a 6-pin
  net of 354 um half perimeter that ``tap[46]_reg`` drives alone (468.4
  fF); its route was not read.
- Both: read-data pins of ``u_state0`` carry 80 to 97 fF against their
  27.56 fF limit; not read.
- Outline A clocks: ``u_subtractor.replica_q[12]_reg``, which drives
  ``scan_out[5]``, is 0.679 ns before the mean arrival at ss in func; the
  repair stage's port-register step left the scan chains' ends out of its
  list (section 9).

Own checks and hand-off views (the make target's last steps): outline A's
scan shift (8 of 8 chains), X check and floorplan check were run by hand
with the make's commands after its sign-off, and ``make views-a`` wrote
its views; then ``make own-checks`` and ``make THREADS=7 views
check-views`` ran on both outlines (section 10).

8 Attempts added by runs 13 to 15
=================================

The tables of runs/closure_run11.rst (section 5) and runs/closure_run12.rst
(sections 5 and 11) gain these rows. "Signed off" means a whole
``signoff run`` judged the result.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - check
     - attempt (record)
     - effect
   * - slack, setup
     - 8. A second repair round on the extracted result of the first
       (runs/closure_run13.rst, section 6)
     - outline B -0.645 to -0.508 ns, signed off (earlier freeze)
   * -
     - 9. RTL: the Kalman filter's frequency step shifted and saturated a
       step earlier (runs/closure_run14.rst, sections 1 to 4; new freeze)
     - about 4 ns of logic off the state write-data paths; outline A's
       worst path is no longer the Kalman filter's (run 15, signed off)
   * -
     - 10. Outline B's strip east of the state banks soft-blocked but for
       bands at the read ports' side pins (runs/closure_run14.rst,
       section 8; section 3 here)
     - outline B -2.944 ns (run 14) to -0.413 ns (run 15), signed off;
       the gain multiplier stays west of the banks
   * -
     - 11. Repair route: stubborn spots treated with more room, markers
       counted only where the router's checker finds them again (sections
       2 and 5)
     - outline A's repair route ends clean (run 14's stopped on one
       marker); outline A -0.368 ns, signed off
   * - slack, hold
     - 6. Global-route antenna repair without jumpers, outline A (section
       6, trial at global route)
     - hold -0.435 to +0.159 ns at ss and -0.503 to -0.006 ns at ff, but
       setup -1.989 to -6.709 ns on a long address net; not taken. Hold is
       met at every corner on both outlines in run 15's sign-off with the
       hold stage
   * - electrical
     - 7. The slew and setup attempts above (floorplan strip, repair
       route) in one run
     - outline B 1,031 slew pins at ss (run 14) to 702; outline A 1,101
       (run 12 at the earlier freeze: 830), signed off
   * - clocks
     - 5. Early port registers share a delay cell only within 30 um
       (section 1)
     - outline B, with run 15's other changes: port skew 0.875 to 0.388
       ns, clock slew 599.9 to 148.0 ps at tt; clocks pass (signed off,
       section 7)
   * -
     - 6. The scan chains' end registers counted as port registers
       (commit ``16864e3``; clock-tree and repair-stage trials on run 15's
       outline A, section 9)
     - at the clock tree: 218 port registers instead of 204, figures
       unchanged; on the extracted route the repair stage's step takes 3
       more early groups (single subtractor registers 0.59 to 0.69 ns
       early) and 2 late registers. Not yet through a sign-off

9 Trial: the scan chains' ends as port registers (outline A)
============================================================

Cause (section 7): sign-off's port-skew check in func mode counts the
register that drives ``scan_out[5]`` as a port register, and the clock
tree and repair stages' port-register list (``eco_port_registers`` in
flow/eco_clock.tcl) left out every ``scan_in*`` and ``scan_out*`` port,
on the ground that scan enable reaches every register; only scan enable
and scan mode do.

Change (commit ``16864e3``): the list skips clocks, resets, scan enable
and scan mode only. A probe on run 15's final database of outline A
(both lists) finds 218 registers instead of 204; the 14 new ones are the
chains' first and last registers, ``u_subtractor.replica_q[12]_reg``
among them.

Trials in a worktree of ``16864e3`` (4 threads, outside the make):

- clock tree stage on run 15's placement of outline A: 218 port
  registers, the same 9 early groups and every figure of the stage's
  summary as the make's (the new registers are inside the 0.30 ns window
  there);
- repair stage (flow/eco.tcl) on run 15's extracted route of outline A:
  45 early groups instead of 42 (three single subtractor registers 0.688,
  0.687 and 0.592 ns early, on ``clknet_leaf_84``, ``_115`` and
  ``_119`` of ``subtractor_clk_regs``) and 2 late registers
  (``u_forward.u_tap_update.derot_held[7]`` and ``[8]``, 0.388 ns late)
  moved to an earlier leaf; 4 more cells, 8 more nets to route again;
  the stage's slack after the buffer-run removal unchanged (-0.464 ns,
  estimated).

It changes the clock-tree stage's stamp, so both outlines take it from
the clock tree on in the next run; it has not been through a repair
route or a sign-off.

10 Own checks, views and the pending list
=========================================

- Outline A, by hand with the make's commands after its sign-off:
  ``scripts/scan_shift.py`` on ``a/final.v`` (8 of 8 chains return the
  pattern at their length), ``scripts/xcheck.py`` (0 control outputs
  unknown in or after reset), ``make check-final-a`` (floorplan check
  passed); ``make views-a`` wrote its hand-off views. A first ``make
  views-a``, started while outline A's sign-off was still running, began
  by streaming ``a/final.gds`` again, which make took as out of date
  (why was not found: ``final.odb`` and the stamps were older); it was
  stopped at once. The GDS it wrote differs from a fresh stream of
  ``final.def`` only in 1,036 bytes of date stamps, and the sign-off's
  DRC of that layout passed.
- ``make own-checks`` after outline B's sign-off (17:13 to 17:19): scan shift 8 of
  8 chains on both final netlists, X check on both, pin comparison (154
  pins in each, 104 south, 20 west, 2 north, 28 east, south and north
  pins west of the narrow east edge), floorplan check of each outline:
  0 failed.
- ``make THREADS=7 views check-views`` (17:19 to 17:24): outline B's
  views written (outline A's existed from ``make views-a``), the
  read-back check passed, 29 items (mean clock-to-output of the Liberty
  models 9.899 / 5.475 / 3.602 ns on A and 8.630 / 4.747 / 3.117 ns on B
  at ss / tt / ff, each corner's model written in a session of its own).

signoff/pending now lists exactly what run 15 failed: slack and
electrical of both levels and clocks of ``pcc``; the row
``pcc_narrow:clocks`` is gone, since nothing fails under it.

11 Open after run 15
====================

- Setup on both outlines (-0.368 and -0.413 ns), each on one long path
  with the clock against it (section 7). Outline B's launch register is
  delayed by the port-register step without a look at the setup slack of
  the paths it launches: the step should leave a register whose
  launched paths have less slack than the delay it would add.
- Slew and capacitance: the worst of each outline is one long net, on A
  from the repair route's detours (36 changed nets over 4 times their
  half perimeter). The ``u_state0`` read-data loads are not read.
- Outline A's clocks: commit ``16864e3`` (section 9), not yet signed off.
- The global-route stage's jumpers and the clock nets (section 6): keep
  the clock nets' guides from before the antenna repair.
- The resumed repair route's DRT-1231 (section 5.1) is handled by the
  retry; its cause in the router was not read.
- No uninterrupted ``make signoff`` has signed off both levels.
